Bench: defects seen at the ports
================================

Ten defects were found by driving ``raim_top`` at its ports against the Interface page. Each now has a case in
one of the twelve testbench runs, written from the Interface page, that fails on the RTL of 1477f72 and passes on
the mended RTL. ``bench-10`` is the testbench of this round on the RTL of 1477f72 and ``bench-11`` the same
testbench on the mended RTL (344ff74), both through the sign-off command with three runs side by side. A
further defect of the same kind, found while mending the first, is the last row of the table.

Causes and mends
  Fabric reset (``reset_fabric``). The fabric port cleared its room while stopped, so during the drain no line
  left a channel head and no read credit returned. A partition's committed write then waited behind reads that
  could not finish, and the reset controller reset anyway after 2,048 cycles, leaving Q of a committed update
  unwritten. The top now takes and drops the lines that return while it is stopped, and the drain waits for
  every running partition's ``ch_stat_wr_empty`` with no cycle limit.

  Three unknown lines (``ecc``). A write with a lost data line, no prebuild and three unknown lines waited at
  every planner tick, so its entry never closed and the rebuild and later requests queued behind it. Such a
  write is now planned without the lost line, which is dropped (the model's decision 6). A rebuild pass that
  meets a stripe with three unknown lines now ends there, before it writes anything, and every replaced
  channel returns to ``erased``; the sequencer used to skip the stripe and mark the channel healthy, so the new
  DIMM's contents read back with status ok.

  Erasure during loading (``fold``). The hand-over's targets followed the channel state in every cycle, so a map
  write in the middle of loading left a partition with the low half of a line. The set is now fixed when the
  hand-over reserves its credits, and each target receives its whole line and the commit.

  Degraded read against a hand-over (``ordering``). A degraded read waited only for a reserved hand-over of its
  stripe. One that had started but not reserved let the read send its requests, the hand-over's write overtook
  the request parked at a busy channel, and the read combined old P with the new line. A degraded read that
  opens while a hand-over of its stripe is under way now waits until it has committed.

  Rebuild pointer (``config``). The last stripe's branch stopped the sequencer without loading the next
  pointer, so ``REBUILD`` read ``STRIPES - 1``.

  Timing written in reset (``reset_channel``). The partition dropped configuration words while its memory side
  was down. The top now sends a channel's eight timing words again each time ``ch_stat_in_reset`` falls.

  Refresh interval (every run, and ``grade``). The bank timers load at the column command, which can come well
  after ``tRCD``, and the refresh timer restarted at the late REFab. Refresh now falls due early enough that a
  count of ``tRAS`` from it, a PREab of every open row and ``tRP`` still fit in ``tREFI``. The DRAM model now
  accepts exactly ``tREFI``.

  Read enable after a grade change (``grade``). The DFI's history of RDAs was tapped at the new RL after a
  timing load, so old RDAs raised ``dfi_rddata_en`` in self refresh. The history now clears at SRE, and the tap
  is RL itself, exact from RL 0 to 63.

  Reads in flight after a fabric reset (``reset_fabric``). With the link down the sequencer issues its window's
  reads without read slots, so sixteen can be in flight and the 4-bit count wrapped to 0. After the reset, old
  lines were handed to new reads with status ok. The count is now 5 bits wide.

.. list-table::
   :header-rows: 1

   * - Run and case
     - ``bench-10`` (RTL of 1477f72)
     - ``bench-11`` (344ff74)
   * - ``reset_fabric``, committed Q behind held reads
     - "stripe 5: Q in DRAM is not the field sum of the data lines"
     - pass
   * - ``ecc``, 66 writes to stripes with three lost lines, then a replacement
     - deadlock: no response for 4,000 cycles
     - pass
   * - ``ecc``, rebuild with three lost channels
     - "channel 5 reads state 0 once the pass has ended, expected erased", six lines with status 0
     - pass
   * - ``fold``, erasure while a hand-over loads its line
     - "no REFab for 3121 cycles after the last REFab", "end of the rebuild: register 0x001 still 0x80000000
       after 6000 cycles"
     - pass
   * - ``ordering``, degraded reads against a hand-over of their stripe
     - "read tag 77 address 0x1 ...: data word 0 is 54b567c9b6179dee, expected 5daf0a916395693c"
     - pass
   * - ``config``, ``REBUILD`` after a rebuild
     - "REBUILD reads 0x0000000f once the rebuild has ended, expected 0x00000010 (STRIPES)"
     - pass
   * - ``reset_channel``, timing written while ``rst_ch_n`` is held low
     - "column command 40 clocks after ACT, tRCD is 35 cycles", eight times
     - pass
   * - ``workload``, first REFab after start-up
     - "REFab 3121 cycles after dfi_init_complete, tREFI is 3120"
     - pass
   * - ``grade``, a set with ``tRTW`` 40 and ``tREFI`` 300
     - "no REFab for 301 cycles after the end of tXS, tREFI is 300"
     - pass
   * - ``grade``, a change to ``RL`` 63
     - "dfi_rddata_en 1111 with no read due"
     - pass
   * - ``reset_fabric``, sixteen reads in flight at a fabric reset, the PHY 1,906 cycles late
     - "the read of 0x120 after the reset returned the line of 0x64"
     - pass

In ``bench-11`` nine runs pass, at seeds 1 to 3. ``workload``, ``strides`` and ``grade`` fail only on their read
figures at those seeds, which
the testbench now measures over a stream longer than ``tREFI`` at both ports (Bench: read rate over a refresh
interval), and ``workload`` also on its write figure. The twelve runs took 40.07 s of CPU at a load average of
6.8 (``rtl_simulation_s``), against 32.2 s for the testbench before this round.

Not checked
  Random writes with three unknown lines hung in only some seeds, so the ``ecc`` case runs out of
  stripe entries instead, which reaches the same cause every time. The erasure-during-loading case depends on the
  erasure falling in the one cycle between a line's halves, which the case finds by its offset from the return
  of the old values; a change of the write engine's timing can move that cycle. The rebuild pass that ends at a
  stripe with three unknown lines is reached only with three channels lost at once, which the configuration
  rules forbid but a loss can cause. Coverage and mutants were not run, because three runs fail on their
  figures.
