First synthesis of the top
==========================

The first complete top RTL was synthesized at the slow corner with the partitions as black boxes, to count
cells before ``GF_LANES`` was set. The run used a trial script of the RTL's own build folder, not the flow's
synthesis, so its figures are counts, not sign-off figures.

.. list-table::
   :header-rows: 1

   * - Unit
     - ``synth-top-1`` cells
     - ``synth-top-2`` cells
   * - write engine without the GF lanes
     - 91,300
     - 43,764
   * - channel buses, eight
     - 37,600
     - 18,736
   * - fabric port
     - 17,000
     - 9,748
   * - read tracker
     - 15,900
     - 7,879
   * - stripe map
     - 11,000
     - 7,269
   * - GF array, 32 lanes
     - 8,800
     - about 8,800
   * - rebuild sequencer and reset controller
     - 452
     - 498
   * - total
     - 182,942
     - 98,842

Cause
  The write engine read many 64-entry tables at a dynamic index and kept rotation logic for every entry.
  Each channel bus held wide landing registers with enables, and the tracker had 64-to-1 lookups. The worst
  path, about 3.7 ns against 888.9 ps, ran through single-cycle picks over 64 entries.

Fix
  The write engine was rewritten around one table of 64 pending slots and three stages that each take one
  entry a cycle from a registered pick, with a registered stripe match. The write halves share two bus
  registers, the read id carries the tracker entry, and the storage registers load through clock gates
  instead of hold muxes.

Result
  ``synth-top-2`` gave 98,842 cells, 31,606 of them registers, and a worst path of about 1.9 ns. Both are
  still far from the plan, which allows about 28,000 cells for the top, and from the locked ceiling of 32,000
  logic cells at synthesis (sign-off's size check allows 1.5 times it, 48,000). With eight partitions of
  27,719 cells (``place-channel-1``) the block comes to about 317,000 cells, so the sizing rule of the plan
  points at the smallest array, 16 lanes, which saves about 4,400 cells. The GF array and the write engine's
  schedule work only at 32 lanes so far, so ``GF_LANES`` stays at 32 and the rule's choice stands as an open
  item, as do the size and the timing.
