Top placement: where the channel-bus stage stands
=================================================

With the core slot's cells held to the slot, the bus stage of each partition (its corridor registers, the
registers that drive its request and configuration pins, and its status registers, about 370 cells and 130
um2 a partition) is left free, and the placer puts it in the corridor between its partition and the slot.
The stages of ``u_ch0`` to ``u_ch3`` then crowd against the slot's west wall, where the remaining overflow of
98 lies. Two other placements of the stage were tried on the same netlist and floorplan.

In the first, the floorplan drew the corridor above each partition as a region of its own and held that
partition's stage to it, as the plan's table of the healthy read puts the channel-bus register above the
partition. The overflow rose to 30,067, over ``u_ch3`` and ``u_ch4`` in the corridor and along their north
edge. The likely causes, not separated by a run, are that each corridor register then drives its four
landing-slot registers in the slot over the whole corridor, and that the placer's own repair buffers, which
join no region, lost the corridor rows to stand in.

In the second, the stage was held to the slot with every other cell. The overflow fell to 74, but the slot's
cells then set its width (249 um at 65%), the fabric clock's WNS fell to -748.6 ps and its TNS to -2,210
ns, most likely because every partition output then crosses the corridor in one cycle to a register at
the slot's edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - stage free (kept)
     - stage above its partition
     - stage in the slot
   * - core
     - 973.9 x 183.6 um
     - 973.9 x 183.6 um
     - 982.1 x 183.6 um
   * - utilization at start and placed
     - 46.8% and 54.7%
     - 46.8% and 54.8%
     - 45.9% and 53.9%
   * - cells after placement
     - 172,988
     - 176,272
     - 177,173
   * - ``clk_fab`` WNS and TNS
     - -650.2 ps and -1,543 ns
     - -991.9 ps and -2,975 ns
     - -748.6 ps and -2,210 ns
   * - global-route overflow
     - 98
     - 30,067
     - 74

The stage stays free. The 98 tracks of overflow at the slot's west wall are left to detailed routing, which
has not been run yet.
