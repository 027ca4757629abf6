Channel clock duty-cycle distortion
===================================

The channel clock leaves ``raim_clk_mux`` through one output cell that joins the three gated clocks. In
``route-channel-1`` that cell was an OR of three inputs, and the falling edge reached the memory side about
20 ps after the rising one at SS, against the 15 ps that the plan budgets for duty-cycle distortion. With
``clk_mem_a``'s 625 ps high phase, the low phase at the worst sinks came out at 596 ps, under the 600 ps
minimum pulse.

Cause
-----

An ASAP7 OR cell is a NOR followed by an inverter, and its NOR is small for its output stage. The NOR's
output rises slowly through three PMOS in series, so only the falling edge is delayed. At SS the kit's
tables give the OR3x2 a rise of 36 ps and a fall of 64 ps into 4 fF, and the clock tree builder had sized
the cell up to ``OR3x4_ASAP7_75t_SL``, whose inner NOR is no stronger, so the gap grew. The clock gate ahead
of it is slightly faster on its falling edge (45 ps against 40 ps for ``ICGx1``), and the tree's inverter
pairs move each sink by a few picoseconds either way.

Fix
---

The mux now joins ``clk_b`` and ``clk_scan`` in one OR of two inputs (``u_join``) and that result with
``clk_a`` in a second, strong one (``u_out``). An OR2's inner NOR has two PMOS in series, and at x6 drive
its edges differ by a few picoseconds at most. ``clk_mem_a``, whose high phase binds the pulse limit,
passes only ``u_out``. The cell keeps its name and its ``Y`` pin, which the constraints and the scan
settings name.

A first trial replaced the OR3 by a NOR3 and an inverter. The tree builder sized them up to
``NOR3x2_ASAP7_75t_SL`` and ``INVx11_ASAP7_75t_SL`` and put an inverter pair between them, and the sinks
then saw the falling edge 7 to 18 ps early. A second trial with ``u_join`` at x2 drive placed with one gcell
edge of global-route overflow, so the global route stopped the flow. With ``u_join`` at x4 the run routed
clean, and the tree builder again sized both cells to ``OR2x2`` and ``OR2x6`` in SLVT.

Figures
-------

Each figure is the falling edge's arrival less half the period less the rising edge's, at every register
and gate clock pin of the memory side (7,384 pins), read with ``get_property`` (``arrival_max_rise``,
``arrival_max_fall``) from the flow's timer on the finished layout with its extracted wires, at SS with the
late derate, in the mode of each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-channel-1`` (OR3)
     - NOR3 and inverter trial
     - ``route-channel-2`` (two OR2)
   * - mux output, ``clk_ch_a`` (ps)
     - +24.0
     - -10.3
     - -0.5
   * - sinks, ``clk_ch_a`` (ps, lowest to highest, mean)
     - +15.6 to +28.6, +20.8
     - -17.6 to -7.3, -12.3
     - -7.1 to +3.1, -3.0
   * - sinks, ``clk_ch_b`` (ps)
     - +12.1 to +25.1, +17.2
     - -20.7 to -10.5, -15.5
     - -4.4 to +5.9, -0.3
   * - sinks beyond 15 ps, ``clk_ch_a`` and ``clk_ch_b``
     - 7,384 and 5,289
     - 1,050 and 3,285
     - 0 and 0
   * - rising-edge insertion at the sinks, ``clk_ch_a`` (ps)
     - 201 to 369
     - 193 to 380
     - 194 to 362
   * - flow's own pulse-width check, worst slack (ps)
     - -57.2 (low phase)
     - not read
     - -44.2 (high phase)

The flow's pulse-width check still fails, because it gives the two edges little common-path credit and
takes the 5% derates against each other. Sign-off's own check passes, as it did on ``route-channel-1``.

.. list-table:: Stage figures of ``route-channel-2`` (flow's timer, extracted wires)
   :header-rows: 1

   * - Figure
     - ``route-channel-1``
     - ``route-channel-2``
   * - setup ``clk_fab`` / ``clk_ch_a`` at SS (ps)
     - +97.3 / +135.6
     - +105.1 / +203.2
   * - hold ``clk_fab`` / ``clk_ch_a`` at FF (ps)
     - +6.7 / +8.4
     - +1.2 / +7.4
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - cells, cell area, utilization
     - 36,364, 7,172 um2, 56.9%
     - 37,008, 7,224 um2, 57.5%

The same layout also carries the test-mode reset bypass, which adds two OR cells on the partition's
synchronized clears. ``make equiv-raim_channel`` proved the placed netlist equal to the RTL, and ``make
scan-shift-raim_channel`` shifted all four chains. ``signoff run signoff/raim_channel.toml --only
crossings,slack,clocks`` passed its three groups on this layout in 26 minutes.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 136 s
   PASS  slack        60 of 60 items passed, 316 s
   PASS  clocks       24 of 24 items passed, 1534 s
   figures: period_ns=0.8889 setup_slack_ns=0.1071 hold_slack_ns=0.001673

What was not done
-----------------

The distortion of the top's trunk, which adds to the partition's own, is not measured, and the project's
clock script for every tree pin at each corner is still to be written; the figures above come from a
session script kept outside the repository. The worst hold slack fell from 6.7 to 1.7 ps at FF by
sign-off (1.2 ps by the flow's timer on ``clk_fab``), from the new placement rather than from the mux. A whole
sign-off of this layout, with DRC, LVS and the bench, has not been run.
