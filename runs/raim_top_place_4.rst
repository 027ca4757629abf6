Top placement: the held slot on the newer top RTL
=================================================

The top's RTL changed while the floorplan was being fixed. Both flows were run again on the RTL of commit
a3a0637, which synthesizes to 95,773 cells (5.5% SLVT): the flow as it stood before the slot's cells were
held, and the flow with the held slot. Both read the same partition abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow before the held slot
     - flow with the held slot
   * - core
     - 973.9 x 183.6 um, slot 241.3 um
     - 974.3 x 183.6 um, slot 241.7 um
   * - what sets the slot's width
     - the SRAM block
     - its cells at 65%
   * - utilization at start and placed
     - 46.8% and 54.4%
     - 46.9% and 55.1%
   * - slot's own utilization at the start
     - not held
     - 65.3%
   * - cells after placement
     - 167,361
     - 175,594
   * - ``clk_fab`` WNS and TNS
     - -744.2 ps and -1,363 ns
     - -618.5 ps and -1,412 ns
   * - ``clk_mem_a`` WNS
     - -124.7 ps
     - -124.7 ps
   * - global-route overflow
     - 24,233
     - 79

The held slot keeps its effect on the newer netlist. The slot's cells have grown enough that they, and no
longer the SRAM block, set its width, by 0.4 um. The floorplan check passes every item on the held run. The
router's summary of that run:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M4             2225207       1117660           50.23%             1 /  0 / 38
   M6             4955772       1386230           27.97%             1 /  0 / 23
   Total         19902907       6425593           32.28%             3 /  3 / 79

The worst fabric-clock path is again the status register of a partition's bus stage into the stripe
mapper's configuration registers:

.. code-block:: text

   Startpoint: g_bus[1].u_bus/stat_grade$_DFF_PN0_
   Endpoint: u_stripe_map/cfg_data[32]$_DFFE_PP_
   -618.49   slack (VIOLATED)

The floorplan check now also measures how much of the cell area of the slot's units (fabric port, stripe
mapper, write engine, tracker, rebuild sequencer and reset controller) stands outside the core slot, and
fails above 2%. The held run shows 0.5%. On the layout of ``place-top-1`` the same item fails at 26.8%.
