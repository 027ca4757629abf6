Bench: response reserve, parked reads and early refresh
=======================================================

The workload, strides and grade runs failed on their read figures at the frozen RTL (``bench-4``). These runs
found three causes, changed the top's fabric port and channel buses and the partition's refresh, and measured
each step in Verilator with the project's testbench (``bench-7``). A copy of the testbench top under ``build/``,
never committed, logged every line that reached the response select, every accepted read and every response,
and the channel buses' park and credit counts every 100 cycles. A replay of the logged arrivals in a short
script gave the figure that a given reserve would reach.

Causes
  The response queue's read waited a cycle whenever the next write fell on its bank. A late line stops the
  writes for a cycle while the reads go on, which puts both pointers on one bank, so in a full stream the next
  read waited and the port lost the cycle with 35 to 49 lines queued (workload seed 1 lost 6 cycles this way
  once a reserve was held).

  At DDR5-6400 single lines come back late after bank conflicts. The replay shows up to 16 lines late at once in
  the workload and strides runs at seeds 1 to 3, so a reserve of 16 lines brings every one to 1.000.

  At DDR5-4800 a refresh holds its channel for ``tRFC`` (about 295 ns), in which about 42 reads of it arrive.
  With in-order dispatch the ninth of them stopped every channel. With parked reads the other channels go on,
  but the refreshing channel drains its backlog only at its own rate afterwards (0.12 to 0.19 lines a cycle in
  the logs). Two channels refreshing together held 94 lines 145 cycles after the last request of the batch at
  seed 5, more than the 60 lines that the window leaves out at its end, so no reserve within the 128-line queue
  passes such a batch (1.208 with a reserve of 112).

Changes
  The queue stages a write that meets the read's bank for a cycle, and reads first. While 32 or more healthy
  reads are outstanding, responses gather until 64 are queued or the first has waited 96 cycles, then play one
  a cycle until the queue runs dry with fewer than 32 reads outstanding. A first version gathered whenever two
  reads were outstanding. It gave the same figures, but in the ecc run, whose reads come in bursts, the time from
  a line's arrival at the select to the next response rose from at most 1 cycle to 16.4 on average and up to 100.
  With the threshold of 32 it is 13.6 on average and still up to 100, because that run's bursts keep more than
  32 reads outstanding. Each channel bus parks up to 28 reads
  while its partition has fewer than two credits. A partition that is idle with half its refresh interval gone
  refreshes at once.

.. list-table:: Read figures, cycles a line
   :header-rows: 1

   * - Run and seeds
     - Frozen RTL
     - ``bench-7``
   * - workload, seeds 1 to 8
     - 1.007 1.007 1.003 1.003 1.006 1.006 1.009 1.007
     - 1.000 at every seed
   * - strides 1, 16, 64, 4,096, seed 1
     - 1.002 1.010 1.012 1.012
     - 1.000 1.000 1.000 1.000
   * - strides, seeds 2 and 3
     - not run
     - 1.000 for every stride
   * - grade (DDR5-4800), seeds 1 to 10
     - 1.045 1.220 1.002 1.007 1.315 1.029 1.360 1.267 1.029 1.038
     - 1.000 at every seed

.. list-table:: Trials on the way, grade run at seeds 1 to 10
   :header-rows: 1

   * - Trial
     - Figures
   * - staging register, reserve 48 (wait 48), 48 parked reads, 128 tracker entries
     - 1.000 at 4 seeds, up to 1.146; the tracker full at 126 to 127 while reads waited
   * - as above with 256 tracker entries
     - up to 1.093; the replay needs a reserve of 64 with a wait of 96 at these seeds
   * - reserve 64 (wait 96), 256 entries
     - 1.000 at 7 seeds, up to 1.124, because the changed timing moved the refreshes
   * - reserve 112 (wait 160), 256 entries
     - 1.000 at 6 seeds, up to 1.208 (refreshes near the end of the batch)
   * - early refresh, reserve 64, no parking, 128 entries
     - up to 1.683: an early refresh just before the batch stops every channel at the in-order dispatch
   * - early refresh with reserve 112 and 64, 48 parked reads and 256 entries, and with reserve 64, 48 and 24
       parked reads and 128 entries
     - 1.000 at every seed in each of the four
   * - ``bench-7``: early refresh, reserve 64 from 32 reads outstanding, 28 parked reads, 128 entries
     - 1.000 at every seed
   * - as ``bench-7`` before the threshold of 32, with parking closed while the queue has no room, without the
       early refresh
     - 1.310, 1.193, 1.038 and 1.208 at seeds 1, 5, 6 and 10, 1.000 at the others

Latency
  Under reads at one a cycle each response waits about 64 cycles longer: the workload's mean latency is 153.0
  cycles at seed 1 against 89.3, the strides' 143.0, 149.0, 145.0 and 244.5 against 77.7, 82.9, 88.3 and 82.3,
  and the DDR5-4800 batch's 180.5 against 112.7. At the stride of 4,096 lines ``fab_req_ready`` fell for 164
  cycles, against none on the frozen RTL, and the latency reached 244.5. At the start of that batch no line came
  back for about 200 cycles while every channel held its reads down to one credit and the tracker was full,
  which points to all eight channels refreshing together: they start together at power-on with the same
  interval, and the batches before it had left them idle past half of it. The figure stays at 1.000 because
  the reserve is gathered after that stop, before the window starts. Reads with fewer than 32 outstanding are
  not held.

Synthesis
  ``make synth-raim_top`` counts 132,801 cells against 115,318 for the frozen RTL (main, same script), 46,114
  registers against 36,661. The channel buses grow from 18,944 to 33,989 cells with the parked reads, the fabric
  port from 9,253 to 10,923 with the staging register and the play-out, the read tracker from 22,528 to 23,144
  with the count of its entries. The synthesis reports a worst slack of -767.5 ps against -760.5 ps, and its
  estimate of the layout misses the clock by 12 ps, on a DFI port's path through the top, against 72 ps. A
  one-cycle count of the tracker's 128 entries was the estimate's latest path (64 ps short) until it was split
  into groups of 16 added a cycle later. With 256 tracker entries and 48 parked reads the count was 166,457, the
  tracker alone 46,288 cells.

  ``make synth-raim_channel`` counts 27,835 cells for the partition with the early refresh against 27,821 for the
  frozen RTL, with a worst slack of -570.1 ps against -588.7 ps by synthesis's own timer. The partition's routed
  layout and its sign-off rest on the frozen RTL, so the early refresh needs a new layout of the partition and
  then of the top.

Other runs
  writes, degraded, fold, reset_all, ecc, config and ordering pass at seeds 1 to 3, ``reset_channel`` at seeds
  1 to 30 and ``reset_fabric`` at seeds 1 to 13. The workload's write figure is 11.749 at seed 1 (12.12 on the
  frozen RTL), 10.870 to 12.789 over seeds 1 to 8. The four-state reset check (``make xcheck``) passes, every
  control output 0 or 1 in 12,640 samples, and the sign-off command's design check passes. Its bench check
  gives OPEN, 16 of 18 items passed, with the workload and grade runs on their pending rows; the twelve runs took
  44 s against the 32.9 s of ``bench-5``, over the 40 s that the gate-level and mutant runs need, because a
  failing response hold runs to its limit of 8,956 cycles.

Still failing
  The response hold of the workload and grade runs, which holds ``fab_rsp_ready`` low until every channel has
  refreshed behind a PREab, fails at workload seeds 1 to 5 and 8 and at every grade seed. On the frozen RTL it
  fails at workload seeds 4, 6 and 8 and grade seeds 2, 4, 6, 8 and 9. A channel refreshes behind a PREab only
  when more than its landing slots and read FIFO hold (10 lines) are stuck in it, and the about 130 reads that
  the top holds behind a full queue spread over the channels by chance. At grade seed 8 the failing channel
  held 8 reads on both RTLs; with parking the fullest channel held 36 (11 of them parked) against 23 on the
  frozen RTL, so parking makes an uneven spread likelier. A trial that parked reads only while the queue had
  room gave the same hold results at every seed, with and without the early refresh (then all ten grade seeds
  and workload seeds 2, 7 and 8 failed the check), and was not kept. Without the early refresh and without that
  gate, with 256 tracker entries, six grade seeds of ten failed it.

  The channels' refreshes stay aligned in runs without grade changes, and a stream longer than half an interval
  then meets all eight refreshing together, which no reserve covers (about 330 cycles without a line). The
  partitions would need their refreshes spread over the interval, which was not done. The gate-level runs, the
  layout and the sign-off command's checks were not run on this RTL.
