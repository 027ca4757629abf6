Routed partition and its sign-off
=================================

``make backend-raim_channel`` takes the channel partition from its placed database through the clock tree
(``8_cts``), global route (``9_groute``), detailed route (``10_droute``) and fill (``11_finish``) to
``final.odb``, ``final.def``, ``final.v``, ``final.gds`` and ``final.spef`` in ``build/raim_channel``. ``make
final-views-raim_channel`` writes the routed abstract and one Liberty view for each corner, each corner in a
session of its own, into ``build/raim_channel/views``. Each stage repairs setup at SS and hold at SS and FF
in one session that passes both grades through the mux and leaves the scan enable free, so that the shift
paths get hold repair too. Sign-off then times each mode alone.

Stage figures
-------------

Slack is in ps, by the flow's own timer, at SS for setup and FF for hold. The clock tree and global route
stages time estimated wires, the last two the flow's extraction. ``clk_ch_b`` has more setup slack than
``clk_ch_a`` on every path, and the memory clocks' own registers (the mux's enable flops) have at least 20 ps
of hold slack.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ``clk_fab``
     - Setup ``clk_ch_a``
     - Hold ``clk_fab``
     - Hold ``clk_ch_a``
     - Overflow
     - Router violations
     - Cells
     - Utilization
     - Run time (s)
   * - ``8_cts``
     - +102.6
     - +149.7
     - +7.2
     - +8.0
     - -
     - -
     - 35,908
     - 56.5%
     - 82
   * - ``9_groute``
     - +94.1
     - +125.3
     - +8.1
     - +8.3
     - 0
     - -
     - 36,364
     - 56.9%
     - 58
   * - ``10_droute``
     - +97.3
     - +135.6
     - +6.7
     - +8.4
     - 0
     - 0
     - 36,364
     - 56.9%
     - 30
   * - ``11_finish``
     - +97.3
     - +135.6
     - +6.7
     - +8.4
     - 0
     - 0
     - 36,364
     - 56.9%
     - 19

The total negative slack is 0 for every clock at both corners in every stage. Cells are counted without taps
and fillers (sign-off counts 36,586 placed cells), and their area is 7,172 um2. SLVT cells are 0.3% of them,
against 7.1% in the synthesized netlist. The run times are with 8 threads on a shared machine, and the views
take about 90 s a corner.

Clock trees
-----------

The trees are built from LVT inverters in pairs, with the channel clock's tree behind the mux's output cell.
The figures below are from the finished layout at SS with the flow's extraction, early and late derates
included and no common-path credit, so the spread overstates the skew that a path sees. Sign-off's own skew
between registers that a path joins is 26.2 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion from its port (ps)
     - Spread of arrivals (ps)
     - Budget
   * - ``clk_fab``
     - 190 to 277
     - 87
     - about 250 inside the partition, 100 skew block-wide
   * - ``clk_ch_a`` (from ``clk_mem_a``)
     - 259 to 369
     - 110
     - 700 with the top's trunk, 80 skew
   * - ``clk_ch_b`` (from ``clk_mem_b``)
     - 272 to 386
     - 114
     - 700 with the top's trunk, 80 skew

Without the derates the channel clock's spread at SS is about 78 ps. The falling edge reaches the memory side
about 20 ps after the rising one at SS, against the 15 ps that the plan budgets for duty-cycle distortion.
Nearly all of it comes before the tree, in the mux's clock gate and its OR cell (rising 80 to 101 ps and falling
102 to 125 ps at the mux output), and the inverter pairs of the tree change it by 5 ps at most. The flow's timer
reports the 600 ps pulse width missed by up to 57 ps on memory-side clock pins, because it gives little
common-path credit between the two edges, while sign-off's pulse-width check passes.

Decisions
---------

Pins beside the supply straps
  The first detailed route left 593 violations, all at the top and bottom edges. The pins had been placed
  before the grid on every M5 track, so some lay under or beside the M5 straps that run to those edges. With
  a free track between pins, 328 were left (shorts and spacing to the straps), and with pins kept 108 nm from
  each strap's centre, 38. Keeping them 144 nm away, which is the 72 nm that M5 keeps from a wide wire plus
  half a strap and half a pin, left none.

Scan order by clock leaf
  The chains were stitched by location before the tree, so neighbours on a chain sat behind different FIFO
  entries' clock gates. Of 13,742 endpoints that missed hold at FF after the tree, 11,610 were shift paths
  between flops of two different gated entries. Hold repair then added about 12,000 to 16,000 buffers and
  the cell count reached 50,053, over the configuration's ceiling of 48,000. The clock tree stage now
  reorders each chain by the leaf net of the tree, keeping each chain's ends, and writes the new order to
  ``scan_chains_cts.txt``. Hold repair then added 2,960 buffers at the tree and 442 at the global route.

Double spacing on the tree's roots only
  With the tree builder's default rule on half of the tree's levels, the global route left 4 tracks of
  overflow, at the memory clock pins and the mux. With double spacing on the roots alone it left none.

Sign-off
--------

``signoff run signoff/raim_channel.toml`` ran whole on the finished layout in 25 minutes. Every layout,
timing and deck check passed: placement, grid, routing, DRC, LVS, parasitics, corners, slack in all three
modes at SS, TT and FF, electrical limits, clocks, constraints, exceptions and crossings. The run failed on the
bench and on the checks that need a passing workload run, all of which fail on the RTL already, and on the
missing row of ``runs/signoff.csv``.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 31 s
   PASS  lvs          7 of 7 items passed, 153 s
   PASS  equiv        5 of 5 items passed, 178 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  electrical   19 of 19 items passed, 307 s
   PASS  slack        63 of 63 items passed, 311 s
   PASS  crossings    11 of 11 items passed, 424 s
   ERROR mutants      0 of 1 items passed, 827 s
           error run: with no mutant on, run test=workload of raim_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL 2 errors, after: ERROR 3849.253 ns: read_cycles_per_line is 1.133, above 1.000
   ERROR power        0 of 1 items passed, 844 s
   ERROR ir           0 of 1 items passed, 844 s
   ERROR coverage     1 of 2 items passed, 856 s
   FAIL  bench        10 of 18 items passed, 858 s
           fail pending/run/test=degraded: nothing fails under the pending row raim_*:bench:run/test=degraded:
           remove the row
   PASS  routing      6 of 6 items passed, 934 s
   FAIL  gatesim      8 of 22 items passed, 990 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 2 errors, after: ERROR
           3849.253 ns: read_cycles_per_line is 1.133, above 1.000
   PASS  drc          3 of 3 items passed, 992 s
   PASS  constrained  26 of 26 items passed, 1515 s
   PASS  clocks       24 of 24 items passed, 1515 s
   PASS  sdc          32 of 32 items passed, 1516 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for raim_channel: run once with --record, and commit it
   SIGNOFF FAIL raim_channel (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, power,
   ir, record

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode, SS
     - +97.4 ps
   * - hold slack, worst mode, FF (SS)
     - +6.7 ps (+19.0 ps)
   * - mean clock arrival at SS (``clk_fab``, ``clk_ch_a``, ``clk_ch_b``)
     - 234, 311 and 326 ps
   * - clock skew, clock-pin slew at TT, port register skew
     - 26.2 ps, 47.1 ps, 15.6 ps
   * - placed cells, cell area, utilization
     - 36,586, 7,182 um2, 57.5%
   * - router violations, DRC violations beyond stock blocks' markers
     - 0, 0 (14,056 stock markers)
   * - wire length, vias
     - 321,004 um, 398,949

A second whole run with ``--record`` on the same layout, with later top RTL in the bench, wrote the
partition's row of ``runs/signoff.csv`` and ended ``SIGNOFF FAIL raim_channel (not signed off): 20 passed;
failed: bench, gatesim; open: coverage, mutants, power, ir``. Every layout, timing and deck check passed
again with the same figures.

The gate simulations fail on the synthesized and the routed netlist exactly as the bench fails on the RTL,
so the layout adds no failure of its own. Each of these misses now stands in ``signoff/pending``. The
degraded run passed in this run, so its bench row there no longer matches a failure.

What was not done
-----------------

The flat timing of the top with these views, and the clock-slew and duty-cycle measurement at every tree pin
that the requirements ask for beside sign-off, were not run. The top still reads the placed abstract and
view, not the routed ones in ``build/raim_channel/views``, and the partition's pins have moved, so the top must
be placed again against them. The scan shift simulation reads ``scan_chains.txt`` and ``placed.v``, so it does
not yet cover the reordered chains of ``final.v``, which ``scan_chains_cts.txt`` lists.

Whole sign-off of ``route-channel-4`` and ``route-channel-5``
-------------------------------------------------------------

The partition was routed again as ``route-channel-4``, with the two-cell clock mux output, the 20 ps hold
margin and the DFI output budget of ``route-channel-3``, and the sequencer's PREab on refresh due. ``signoff run
signoff/raim_channel.toml -j 4`` ran every check in 55 minutes. It passed lock, design, placement, size,
structure, rtl, equiv, crossings, grid, routing, parasitics, corners, slack, electrical, clocks, sdc,
constrained, exceptions, drc and lvs. Bench, gatesim, coverage, mutants, power and ir were open on the pending
list, because the workload, strides and grade runs fail on their throughput figures. The record check failed,
because the figures had moved since the last recording (bench cycles 6,456 against 14,229, cell area 7,403.5
against 7,181.6 um2, wire length 329,000 against 321,000 um).

The partition was then built again from the committed files on another machine as ``route-channel-5``
(``make THREADS=8 build/raim_channel/final.gds final-views-raim_channel``, about three minutes to the views),
and came out with the same 38,937 cells and the same slack. ``signoff run signoff/raim_channel.toml -j 4
--record`` ran every check in 65 minutes and wrote the figures to ``runs/signoff.csv``, so the record check
was not compared in that run. The same 20 checks pass and the same six are open::

  PASS  slack        60 of 60 items passed, 647 s
  PASS  routing      6 of 6 items passed, 912 s
  PASS  crossings    11 of 11 items passed, 1143 s
  PASS  drc          3 of 3 items passed, 2093 s
  PASS  clocks       24 of 24 items passed, 3866 s
  OPEN  bench        15 of 18 items passed, 1438 s
  OPEN  gatesim      18 of 24 items passed, 2135 s
  figures: bench_sequential_write_cycles_per_line=3.758 bench_cycles=6498 synth_cells=27821
    cell_area_um2=7403.5 wire_length_um=3.2899e+05 setup_slack_ns=0.1077 hold_slack_ns=0.011787
  SIGNOFF OPEN raim_channel (not signed off): 20 passed; open: bench, coverage, mutants, gatesim, power, ir

The bench figures come from the top's testbench, so they move with the top's RTL; a later change of that RTL
needs the figures recorded again.
