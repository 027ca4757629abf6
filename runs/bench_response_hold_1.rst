Bench: response hold by channel
===============================

On the RTL with the response reserve, parked reads and early refresh (``bench-7``), the response hold of the
``workload`` and ``grade`` runs failed at workload seeds 1 to 5 and 8 and at every grade seed, with errors such as
"response hold 1: channels 10000101 did not refresh behind a PREab within 8956 cycles" (grade, seed 1). Every
failing hold ran to its limit of 8,956 cycles, which made the two runs 5,482 and 4,925 cycles longer at seed 1.
These runs (``bench-8``) changed only the testbench and the DRAM model, on the RTL of 1884d61.

Cause
  The Interface page's Start and refresh rule asks for PREab ahead of REFab only when refresh falls due while
  reads wait with their rows open for a read FIFO slot. A channel is in that state only when more reads back up
  in it than its eight read FIFO slots and two line credits hold. The bench sent reads to random lines, so the
  about 130 reads held behind the full response queue spread over the channels by chance. A channel with too few
  of them had no row open when its refresh fell due, refreshed without a PREab as the rule allows, and the hold
  waited for it until the limit.

Change
  Each read of the hold goes to a random line of the channel with the fewest reads waiting, counted from the
  reads that the block has accepted and the RDA commands that the channel's DRAM model has seen. The first 192
  reads fill the response queue and the slots. The other 64 follow once no channel has issued an RDA for 64
  cycles or a REFab for 400, and pause while any channel is within 400 cycles of a REFab, so that a channel that
  is refreshing is not taken for full while its waiting reads can still take free slots.
  The DRAM model now counts the PREab commands that close at least one open row and publishes its open banks.
  A channel passes the first hold once such a PREab, with reads of the hold waiting in it, is followed by a
  REFab. The DRAM models still check the interval, the idle banks at REFab, ``tRAS`` and ``tRP``.

.. list-table::
   :header-rows: 1

   * - Bench
     - ``workload`` seeds 1 to 8
     - ``grade`` seeds 1 to 10
   * - ``bench-7``, reads to random lines
     - hold fails at 1 to 5 and 8
     - hold fails at every seed
   * - ``bench-8``, reads spread by channel
     - every hold passes in 3,053 to 5,154 cycles, 4 to 7 reads waiting in each channel at its PREab; the
       write figure (10.870 to 12.789) is the only error
     - every run passes, hold in 4,643 to 5,599 cycles, 3 to 8 reads waiting at each PREab
   * - ``bench-8`` on a scratch copy of the RTL with ``refresh_precharge`` held at 0 (seed 1)
     - 16 "no REFab for 3181 cycles" on all eight channels, and the hold's error on channels 11111111
     - 12 "no REFab" errors on all eight channels, and the hold's error on channels 11111111

Workload seeds 9 to 16 and grade seeds 11 to 20 were also run. Every hold passes, in 3,370 to 4,657 and 4,352 to
5,642 cycles, with 4 to 8 reads waiting in each channel at its PREab. Grade seeds 14 and 15 fail on their
DDR5-4800 read figure (1.017 and 1.076), which is measured before the hold, and fail on it with the unchanged
testbench too.

Three earlier forms were tried. The first sent every read to the channel with the fewest reads waiting from the
start, with no wait for the slots to fill. It passed at workload and grade seed 1, the only seeds run, but one
channel of the grade run ended the hold with a single read counted as waiting, against 8 or 9 in others, which
left no margin. The second sent the first 192 reads to the channels in turn and counted reads that the block had
not yet accepted as waiting. It failed the hold at grade seeds 1, 9 and 10: two or three channels kept 11 to 14
reads that the others lacked, and a channel whose only read was still in the bench's queue counted as one with a
read waiting. The third was the present form without the pause for refreshes. It passed the same 36 seeds with
the same hold lengths but one (grade seed 19, 4,648 cycles) and with 3 to 8 reads waiting, but a channel that
refreshed while the last 64 reads were sent could have taken them into its free slots after the refresh and been
left with none.

Other runs
  writes, strides, degraded, fold, reset_all, ecc, config and ordering pass at seeds 1 to 3, ``reset_channel`` at
  seeds 1 to 30 and ``reset_fabric`` at seeds 1 to 13. At seed 1 each keeps its cycle count of ``bench-7``.

Run time
  At seed 1 the workload run takes 14,513 ``clk_fab`` cycles against 19,995 and the grade run 28,604 against
  32,938, so the twelve runs take 184,007 cycles against 193,823 (5.1% fewer). The other ten runs keep their
  cycle counts. Both testbenches were built by the project's run script (``-O2``), and each run was started for
  both at once, twice, on a loaded machine. Verilator's CPU time for the workload run fell from 6.0 and 5.7 s to
  4.7 and 4.2 s, and for the grade run from 10.2 and 8.9 s to 9.0 and 7.7 s. For the third form above, all twelve
  runs summed to 68.5 and 64.8 s before and 63.8 and 62.7 s after, a ratio of 0.95, while identical runs moved by
  up to 40% between the two passes. Scaled from the 44 s that the sign-off command counted for ``bench-7``, the
  twelve runs would take about 42 s, still above the 40 s that the sign-off command allows. Per ``clk_fab`` cycle
  the runs cost about a fifth more than in ``bench-5`` (32.9 s for 171,268 cycles, on the frozen RTL). The hold
  cannot recover that, and where the extra cost arises was not measured. The sign-off command's bench check was
  not run on this RTL and testbench.

Not run
  The sign-off command's checks (bench, gate-level runs, coverage and mutants) and the four-state reset check.
  The testbench changes touch no RTL, so the layouts are not affected.
