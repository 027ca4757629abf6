Top placement: the write engine's SRAM column
=============================================

On the top RTL of commit d177f04 (96,764 cells after synthesis, 10.2% SLVT), the flow with the held core
slot gave 239 of overflow. Nearly all of it (217) lies in the middle logic column of the SRAM block,
between x = 497 and 520 um, which faces the pin edges of ``u_wbuf_lo`` and ``u_wbuf_hi`` on one side and of
``u_ppart_lo`` and ``u_ppart_hi`` on the other, 1,042 SRAM pins a row into 15 um of rows. The corridor
shows almost none.

All three logic columns were widened from 15 um to 18 um to see whether that column binds. The SRAM block
then sets the slot's width at 256 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - columns of 15 um (kept)
     - columns of 18 um
   * - core
     - 975.3 x 183.6 um, slot 242.7 um
     - 988.8 x 183.6 um, slot 256.2 um
   * - utilization at start and placed
     - 47.0% and 54.9%
     - 45.4% and 53.4%
   * - slot's own utilization at the start
     - 65.3%
     - 59.8%
   * - cells after placement
     - 175,017
     - 177,567
   * - ``clk_fab`` WNS and TNS
     - -662.6 ps and -1,484 ns
     - -733.8 ps and -1,626 ns
   * - ``clk_mem_a`` WNS
     - -124.7 ps
     - -124.7 ps
   * - global-route overflow
     - 239
     - 116

The wider columns halve the overflow, to 39 in the middle column and 27 at the slot's west wall in the
corridor, but cost 1.6 points of utilization, and the fabric clock's slack is no better. The columns stay at
15 um, and the 239 tracks are left to detailed routing. Both runs pass every item of the floorplan check.

The layout picture in the documents is drawn from the kept run with columns of 15 um.
