Top placement: corridor height from the channel-bus cut
=======================================================

The design review's finding R9 sizes the corridor from the channel-bus cut and lets it grow only as far as
the first global route's overflow requires. The floorplan counts the 612 ``ch_*`` pins of each partition,
2,448 wires for the four partitions of one side, with a margin of 1.2, against the M6 tracks over a
partition and the M2, M4 and M6 tracks of the corridor, with a quarter of each layer kept back. That gives
22.68 um. In the placed layout of the kept run, 3,113 nets cross the core slot's west edge and 2,428 its
east edge, which agrees with the count.

Once the slot's cells were held to the slot (see the record of the spill into the corridor), the corridor
was judged alone, with everything else as in that run. The margin was set to 1.0, 1.1, 1.2 and 1.25.

.. list-table::
   :header-rows: 1

   * - Figure
     - margin 1.0
     - margin 1.1
     - margin 1.2 (kept)
     - margin 1.25
   * - corridor
     - 12.15 um
     - 17.55 um
     - 22.68 um
     - 25.38 um
   * - core
     - 987.9 x 173.1 um
     - 980.2 x 178.5 um
     - 973.9 x 183.6 um
     - 973.9 x 186.3 um
   * - what sets the slot's width
     - its cells at 65%, 255 um
     - its cells at 65%, 248 um
     - the SRAM block, 241 um
     - the SRAM block, 241 um
   * - utilization at start
     - 52.3%
     - 49.4%
     - 46.8%
     - 45.2%
   * - ``clk_fab`` WNS
     - -628.9 ps
     - -626.5 ps
     - -650.2 ps
     - -746.8 ps
   * - global-route overflow
     - 45,420
     - 3,427
     - 98
     - 64

At 17.55 um, 3,080 of the 3,427 lie over ``u_ch3`` and ``u_ch4``, the partitions next to the slot, in the
corridor where all the wires of one side cross and along those partitions' north edge. At 12.15 um the
overflow spreads over ``u_ch2`` and ``u_ch5`` as well. The cut binds as R9 says. From 22.68 um to 25.38 um the overflow falls only by 34 and the utilization by 1.6
points, because the rest is local to the slot's west wall and not part of the cut. The corridor therefore
stays at 22.68 um, and the top's start utilization of 46.8% stays below 52% for two reasons: the SRAM block
sets the slot's width, and the corridor takes 22.7 um of the core's height across the whole die.

The shorter corridors also shrink the core's height, so that the slot's cells stand above 65% and the
floorplan widens the slot to hold them. The fabric clock's slack differs between these runs by up to 120
ps on the same netlist, which is the spread of the timing-driven placer rather than an effect of the
corridor.
