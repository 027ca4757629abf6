Bench: read rate over a refresh interval
========================================

The requirement is that healthy reads sustain one line per fabric cycle. The testbench counted responses between
the 20th and 90th percentile of batches placed between the first two refreshes, so the response reserve kept the
figure at 1.000 while the request port stalled, and no window held a refresh. Each read figure now comes from a
stream of 4,838 reads offered one a cycle, the longest refresh interval that the DRAM models accept plus the
longest refresh plus 16, and is the larger of the cycles per accepted request and the cycles per response, both
taken while the stream is still offered. The run fails if a channel's first refresh does not fall at least 344
cycles before the last acceptance, so every stream holds a refresh of every channel.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seeds 2 and 3
     - Before
   * - ``read_cycles_per_line`` (the goal)
     - 1.066
     - 1.064, 1.059
     - 1.000
   * - strides of 1, 16 and 64 lines
     - 1.066, 1.065, 1.064
     - 1.065 to 1.066
     - 1.000
   * - stride of 4,096 lines
     - 1.112
     - 1.106, 1.114
     - 1.000
   * - DDR5-4800
     - 1.089
     - 1.076, 1.071
     - 1.000

These figures come from the testbench on the RTL of 1477f72. On the mended RTL of ``bench-11`` the workload
reads 1.070 and stride 1 reads 1.068.

Cause
  In every cycle in which ``fab_req_ready`` was low after the first acceptance, the two-entry request buffer was
  full because the stripe mapper's skid register was full, because the write engine's dispatch held a healthy
  read that waited for a free read-tracker entry (all 128 in use) or for room in its channel's park (all 28
  places full). All eight partitions refresh together (pending row ``raim_refresh_alignment``). In the stride-1
  stream no line reached the top for 358 cycles (``tRFC`` and ``tRCD``), the response queue held 49 lines as the
  gap began, and the response port then stood idle for 307 cycles while ``fab_req_ready`` was low for 311, about
  7% of a refresh interval. To cover such a gap the top would need 358 lines on hand, more than the 128-line
  queue and, beside the reads in flight, more than the 256 tags. A partition that is idle past half its interval
  refreshes early, and a dispatch held by one refreshing channel idles the others, so early refreshes gather the
  partitions together again.

  Batches of 1,000 reads after 3,000 idle cycles at DDR5-6400, PHY latency one cycle, on strides of 4,096
  lines, did not stall the request port on any base or seed tried (1.000 at both ports). About 45 low cycles in
  1,000 appear only with a PHY latency of about 28 cycles, where each partition's eight read slots become the
  limit.

Trials
  On copies of the RTL at seed 1, not merged, the six read figures went from 1.064 to 1.112 to 1.007 to 1.018
  with four changes together: refreshes spread a sixteenth of ``tREFI`` apart by a phase input of each partition,
  no early refresh, 48 parked reads and 256 tracker entries. Without the spread the DDR5-6400 figures stayed at
  1.065 to 1.069; with 128 tracker entries they read 1.034 to 1.079, with 28 parked reads 1.052 to 1.093, and
  with the early refresh kept 1.007 to 1.023 at DDR5-6400 and 1.067 at DDR5-4800. The sizes add about 34,000
  cells to a top that is already over its ceiling (``bench-7``'s count), so the change was not made and the
  figures stand as misses.

Cost
  The streams add about a seventh to the testbench's simulated cycles, and the twelve runs took 35.7 s at a load
  average of about 7, so the 40 s budget holds only on a quiet machine.
