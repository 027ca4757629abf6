First placement of both levels
==============================

``make place-raim_channel`` and ``make place-raim_top`` took both levels from synthesis through floorplan,
pins, tap cells, power grid, scan swap and stitching to timing-driven global placement. The top read the
partition's placed abstract.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-channel-1``
     - ``place-top-1``
   * - cells after synthesis (SLVT share)
     - 27,719 (5.9%)
     - 95,168 (5.4%)
   * - cells after placement
     - 34,351
     - 166,056
   * - core
     - 79.4 x 158.8 um
     - 973.9 x 183.6 um, corridor 22.7 um, core slot 241 um
   * - utilization at start and placed
     - 52.0% and 54.1%
     - 46.8% and 54.1%
   * - ``clk_fab`` setup WNS and TNS
     - +182.8 ps and 0
     - -803.5 ps and -1,546 ns
   * - ``clk_mem_a`` setup WNS and TNS
     - +264.2 ps and 0
     - -124.7 ps and -1.9 ns
   * - global-route overflow
     - 0
     - 14,261
   * - scan chains
     - 3,683 and 3,684 on the memory side, 2,713 and 2,713 on the fabric side
     - four of about 8,029

The partition meets every clock at placement with margin, so its RTL needs no change for timing now.

The top's worst path starts at a partition's status register, crosses the die to the stripe map's grade
logic and ends at one of the 256 configuration data registers after about 20 logic levels and a wide fan-out:

.. code-block:: text

   Startpoint: g_bus[1].u_bus/stat_grade$_DFF_PN0_
   Endpoint: u_stripe_map/cfg_data[192]$_DFFE_PP_/D
   1633.96   data arrival time
   -803.48   slack (VIOLATED)

The internal fabric reset from the reset controller also fans out over the whole die. The overflow lies east
of the core slot, in the corridor and over ``u_ch4`` and ``u_ch5``, on channel-bus nets.

Two deviations from the plan come from this run. The top's utilization is 46.8%, below 52%, because the SRAM
block of five macros and three 15 um logic columns sets the core slot's least width. The outline is about
5.2:1, not 6:1, because the partition came out at 79 x 159 um from its 27,700 cells. Ports that are wired
straight to a partition pin are left without a buffer at the top, because with buffers each one stood in a
channel and the overflow rose to 32,809. Whether sign-off's electrical check accepts that is not checked yet.
