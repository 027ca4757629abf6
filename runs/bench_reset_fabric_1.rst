Bench: refresh and deadlock in the fabric reset run
===================================================

The ``reset_fabric`` run of the testbench failed on the RTL of commit 2bfb8a0 in its last case, a fabric
reset while two pairs of hand-overs load, reads are in flight and channel 3 is erased. Channels 0, 1, 2 and 6
stopped issuing REFab ("no REFab for 3181 cycles, tREFI is 3120") and one request was never answered. This
record gives what a value-change trace of a copy of the RTL showed, for seed 1. The copy and its trace stayed
under ``build/`` and are not part of the repository.

Cause in the top
  ``rst_fab_n`` falls at 14,783 ns and the reset controller enters its stop state at 14,785 ns. It then
  waits for ``handover_idle``, which is ``~hand_active`` in the write engine. The hand-over of entry 1
  (rotation 2, ``hand_targets`` 0x14) became active at 14,653 ns but never reserved its credits, because
  ``hand_clear`` was held at 0 by ``read_hold`` (a degraded read of the stripe waiting for its lines) and,
  from the stop on, by ``quiesce``. The degraded read's lines sit behind answer lines in the channels'
  landing slots, and the response select takes no answer while ``stop`` clears ``room``. ``hand_active``
  therefore stays 1, the controller never leaves the stop state, ``rst_internal_n`` never falls, and the
  request is never answered. Nothing of an unreserved hand-over has reached a partition, so it can be
  dropped in full. Counting only a reserved hand-over as busy,
  ``handover_idle = ~(hand_active & (hand_reserved | hand_op_request))``, lets the reset go ahead.

Cause in the partition
  With the top stopped, no ``ch_rd_credit`` returns after 14,800 ns. The sequencer of each of channels 0, 1,
  2 and 6 had opened rows for reads that then waited for a read FIFO slot (``read_slots`` 0, channel 0 with
  ``entry_open`` 0xaf and ``bank_open`` 0x1570 from 14,850 ns on). Refresh waits for every bank to be idle,
  so ``refresh_due`` rose at 17,520 ns and stayed 1. Channels 4, 5 and 7 still had slots, had no open rows
  and refreshed. The same stop of refresh follows from any hold of the response port longer than
  ``tREFI``: in a trial section added to a copy of the testbench, reads with ``fab_rsp_ready`` held low three
  times for 3,500 cycles gave "no REFab for 3181 cycles" on seven channels.

Fix
  Once refresh is due, a partition whose open reads wait for a read FIFO slot now closes every row with
  PREab, no sooner than ``tRAS`` after the last ACT, and issues REFab ``tRP`` later. The reads open their rows
  again after ``tRFC``. Reserving the slot at the ACT instead was tried first and dropped, because it held
  each slot longer and slowed reads at DDR5-4800 from 1.010 to 1.196 cycles per line.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_fabric`` (seed 1)
     - Response port held low (trial section)
   * - 2bfb8a0
     - deadlock, no REFab on channels 0, 1, 2 and 6
     - no REFab on seven channels
   * - partition fix
     - deadlock, refresh kept
     - pass, 14 PREab
   * - partition fix, ``handover_idle`` change in a copy
     - no error, and the watchdog ends the run at 50 us
     - not run
   * - both, with the traffic stopped after the reset in a copy of the testbench
     - pass, 20,235 cycles
     - pass

The run stops at the watchdog with both RTL changes because its last case calls ``wait_quiet`` while the
random reads it started still run, and ``wait_idle`` cannot end while they keep the request queue filled.

On the RTL of main at 5cc6e80, the write engine already counts only a reserved hand-over as busy
(``handover_idle = ~(hand_active & hand_reserved)``), and the run fails earlier in the same case: "shared
hand-overs: no write command of the first pair within 3000 cycles". The hand-over of stripe 0 became active at
15,358 ns with ``hand_read_mask`` 0x3ffc, and ``read_hold`` stayed 1 until the reset at 18,026 ns. The degraded
reads of the mask ended, but the running traffic's new degraded reads took the same entries (entry 3 again at
15,402 ns, entry 2 at 15,464 ns), so the mask never emptied. Clearing each bit of the mask as its entry stops
waiting (``hand_read_mask <= hand_read_mask & read_waiting`` in every cycle after ``hand_start``) lets the
hand-over go. With that change and the traffic stopped after the reset, both in a copy, ``reset_fabric`` passes
in 20,992 cycles, and the other runs keep their results and cycle counts. The trial section fails on 5cc6e80
too, with 7 refresh errors at DDR5-6400 and 12 at DDR5-4800, and passes with the partition fix, which issued
14 and 15 PREab for refresh. PREab was not issued in the ``reset_fabric`` run on the merged RTL.

Every other run gives the same result, figures and cycle count with the partition fix as on 2bfb8a0. The
placed partition has 34,796 cells (34,527 before) and a setup WNS of 199.4 ps on ``clk_mem_a`` (164.7 ps
before), and the placed netlist is equal to the RTL.

Seeds 2 to 13 of ``reset_fabric`` were also run with both changes, and seeds 2, 5 and 11 on 2bfb8a0 as well.
Eleven of the twelve fail the stripe check after the second fabric reset, with the same first error with and
without the changes (seed 11: "stripe 0 line 0x0: DRAM word 0 is 74f2af1c5f994c81, expected
043abe87aaf372e7"). That failure was not looked into.

The cause was later found in the write engine, which waited for a lost data line that an update did not write
where the specification rebuilds it first. With that rebuild in the write engine, seeds 1 to 13 of
``reset_fabric`` pass (``bench-3`` in the run table).
