Top: the routed repair of the test_mode tree and the request inputs
===================================================================

Sign-off of ``route-top-50`` (``signoff-top-16``) left two items that an edit of the routed layout can reach: slew
up to 0.742 ns at SS on the tree of the ``test_mode`` port, and hold at FF 1.6 ps short at one partition request
input (7.2 ps short at six fabric-side scan inputs in ``scan_shift``). These runs change only the top's routed
repair stage (its script and the top's settings for it), so each restarts from ``route-top-50``'s detailed route
on eight threads. The partition is ``route-channel-14``: its repair stage ran again under the changed script and
wrote the same database byte for byte, so its views and layout are unchanged. Figures are at SS for setup and at
FF for hold, on the flow's timer with the partitions' views, unless a line names flat timing or sign-off.

The cause of the slew
  The flow's constraints hold ``test_mode`` at 0 by case analysis, so the placement's port buffering passed the
  port by and the routed repair left its net alone. The port sits on the die's top edge and drove 76 fF of wire to
  four loads up to 134 um away (0.623 ns at the far load on the flow's timer), and behind it an INVx1 drove a
  130 um wire to a repeater (0.504 ns). In a trial session on ``route-top-50``'s routed database, a larger driver
  for that inverter, up to INVx8 in six steps, left the far slew at 0.505 ns, because the wire sets it, and added
  M1 shorts beside the inverter; a buffer where the port meets the core, and one repeater halfway along the
  130 um wire, left no pin over the limit and the router's 13 violations as they were.

Changes for ``route-top-51``
  The repair stage buffers each listed input port where it meets the core (``test_mode``, BUFx12f), then puts a
  repeater (BUFx4) halfway along the wire of each instance pin still over the slew limit, a pass at a time. The
  hold padding aims each end at the level's 5 ps plus the largest extra that applies to it: 12 ps more at the
  partitions' input pins, for the 7.9 ps (``route-top-50``) and 12.2 ps (``route-top-49``) by which sign-off read
  hold there below the flow, and 20 ps more on paths from the scan input ports, for the 19.6 ps by which sign-off's
  ``scan_shift`` read ``u_ch1``'s ``scan_in[2]`` below the flow's functional timing.

``route-top-51``
  The repair rounds repeated ``route-top-50``'s (rounds 2 to 8 kept). The padding found 14 ends short of their
  targets and padded 11; four stayed short (worst 11.4 ps against 25 ps), and three of the four partition scan
  inputs that it padded kept only 5.3 to 8.4 ps of setup on the flow's timer. No pin was over the slew limit after one repeater. The
  finished layout has +6.4 ps setup, +7.7 ps hold, 236,752 cells, 36,578.2 um2 and 13 router violations where the
  SRAM rows abut. Flat timing over both levels (``checks-11``, stopped once the functional modes and ``scan_shift``
  at SS were timed) missed setup by 25.8 ps at 22 ends at SS in both grades, the worst from ``scan_in[14]`` into a
  scan register of ``u_ch2``'s request FIFO, behind the ``scan_in[2]`` pin that the padding had left 8.4 ps of setup
  on the flow's timer through the partition's views. The layout was not kept.

Changes for ``route-top-52``
  The extra takes a pattern of partition input pins, and the top gives it to ``u_ch*/ch_req_*`` alone; the scan
  inputs keep the level's 5 ps.

``route-top-52``, the layout this round keeps
  The repair stage took 2,197 s. The padding found six request inputs short of 17 ps and brought each to 17.3 to
  27.0 ps, with 312 ps or more of setup left; ``u_ch4``'s ``ch_req_id[4]`` went from 6.3 to 20.1 ps. The
  ``test_mode`` buffer and one repeater left no pin over the slew limit, and the flow's limit report of the
  finished layout lists only the partitions' memory clock pulse widths. The finished layout has +8.6 ps setup,
  +7.7 ps hold, 236,751 cells, 36,578.2 um2, utilization 48.87%, SLVT 27.51%, no wiring fault and the 13 router
  violations where the SRAM rows abut. The routed picture at the README's scale is the same as ``route-top-50``'s.
