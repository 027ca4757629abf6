Routed top on the merged RTL
============================

``route-top-2`` took the top from the merged RTL through the whole back end, against the
routed partition of ``route-channel-4``: ``make THREADS=8 backend-raim_top``. It is the first top whose RTL,
partition and flow all match the checkout. The timing is far from closed, so the detailed route was run once,
to give the layout, GDS, SPEF and views on which the project's own checks and the sign-off command can run,
and not as a closing run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - ``clk_fab`` setup WNS / TNS at SS (ps, ns)
     - ``clk_fab`` hold WNS at FF (ps)
     - Overflow or violations
     - Time
   * - synthesis
     - 104,165
     - -
     - -
     - -
     - 34 s
   * - global placement
     - 181,357
     - -590.2 / -501
     - -
     - overflow 0, utilization 46.3% at start
     - 86 s
   * - clock tree and global route
     - 174,403
     - -383.5 / -552
     - -21.2
     - overflow 0
     - 130 s and 93 s
   * - detailed route and finish
     - 174,403
     - -302.5 / -356
     - -15.4
     - 3,906 router violations, 12,164 wiring faults
     - 2,442 s and 54 s

The flow's report after the finish stage::

  setup slow clk_fab wns_ps -302.5 tns_ps -356100.6
  hold slow clk_mem_a wns_ps -375.4 tns_ps -2991.3
  hold fast clk_fab wns_ps -15.4 tns_ps -124.3
  hold fast clk_phy_a wns_ps -204.7 tns_ps -600036.5
  router_violations 3906

Cause
  The worst setup path is the recovery check of the top's internal reset register into the write engine's
  registers: one flip-flop, clocked 610 ps after the port at the end of a 24-inverter branch of the tree,
  drives the asynchronous clears of the units through about 700 ps of repair buffers::

     609.87 ^ u_reset_ctrl/internal_reset_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     757.71 ^ u_reset_ctrl/_205_/Y (OR2x4_ASAP7_75t_SL)
    1419.42 ^ u_write_engine/s2_kind[0]$_DFF_PN0_/RESETN (DFFASRHQNx1_ASAP7_75t_L)

  Behind it come the write engine's pending-line lookup into its entry states, the channel
  bus head through the fabric port into the pending-buffer address, and the shared write bus into the
  partitions' write-data inputs. The detailed route stopped at its time limit. Where its violations lie was not
  read for this run; those of ``route-top-1`` lay in the core slot's north-west. The hold
  misses on ``clk_mem_a`` and ``clk_phy_a`` lie on ports wired straight to partition pins (``scan_in`` and the
  DFI outputs), whose constraints count from the bare memory clock port and from the virtual clock's SS latency
  estimate.

Checks on this layout
  ``make -k clock-check-raim_top`` gives ``clk_fab`` insertion 681.2 ps and skew 122.8 ps at SS, flat over both
  levels, against 595 and 100, while the channel clocks pass (603 to 607 ps, 31.8 ps of skew, at most 10.5 ps of
  duty-cycle distortion, pulses of 614.5 ps). ``make cell-mix-raim_top`` gives SLVT 13.2% of the top's logic
  cells and 5.4% over both levels, a start utilization of 46.3%, and channels of 10.26 to 10.31 um between the
  partitions against 10. ``make -k flat-timing`` fails in every scene, as the pending list gives.
  ``make scan-shift-raim_top`` passes all 36 chains.

Next
  Give each unit its own reset register, so that no single register drives every clear; pipeline the engine's
  lookup and the landing select; spread the write engine's buses at the SRAM block; constrain the scan and DFI
  ports against the clocks that really reach their registers; snap the partitions' pitch so that the channels
  stay within 10 um.
