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

The project's checks on ``route-top-52`` (``checks-12``)
  The make targets of the clock trees, cell mix, flat timing, scan shift and the grade switch simulation, with
  ``-k`` on two threads, on ``route-top-52`` and ``route-channel-14``. The ``clk_fab`` tree misses as before: 691.4 ps of
  insertion at SS (776.6 ps in ``scan_shift``) and 147.7 ps of skew at SS, 140.0 ps at FF. The channel trees pass
  (at most 630.7 ps insertion in ``ddr4800`` at SS, 17.3 ps skew, 14.2 ps of duty-cycle distortion, narrowest
  pulse 614.3 ps). SLVT is 27.46% of the top's logic cells, the start utilization 40.26% (fail), the channels
  9.97 um. Scan shift passes 4 of 4 partition chains and 36 of 36 top chains, and the switch simulation passes
  both seeds. Flat timing fails in every mode:

  - setup at SS misses by 22.9 ps at 22 ends in both grades, all from input ports: the fabric port's request
    valid, op and data, ``fab_rsp_ready`` into the response queue's write pointer, and the partitions' scan inputs;
  - hold misses by 0.1 ps at SS on ``scan_out[0]``, at FF by 6.6 ps at 20 ends in ``ddr6400`` (``scan_out[2]``)
    and by 9.0 ps at 28 ends in ``ddr4800`` (``scan_out[33]``), where the DFI outputs also miss by 6.7 ps at 5
    ends (``dfi_reset_n``);
  - in ``scan_shift`` hold misses by 200.6 ps at SS and 190.5 ps at FF on the partitions' crossings into their
    synchronizers, which that mode times as one clock, and by 31.7 and 38.6 ps on the DFI outputs.

Flat setup at the input ports on ``route-top-50``
  The flat session of the check, run on ``route-top-50``'s saved files in ``ddr6400`` at SS and listing every
  end under 0 ps, found the same ends 8.2 to 9.0 ps better: 15 under 0 ps, the worst -14.0 ps (``fab_req_valid``
  into a request clock gate's enable), so the miss predates this round's repair. The input budget counts from a
  register at the mean clock arrival, which that helper of the constraints picks in each session: the mean
  stayed at 552.2 and 551.8 ps, but the register's late arrival moved from 614.9 to 623.1 ps, and every
  input-port path moved with it. The flow's own timing, which reads the partitions as views, put these ends at
  +8 ps or more.

Sign-off of ``route-top-52`` (``signoff-top-18``)
  Run in parts: the static parts on two cores (1,070 s) pass but size (1.3484e5 cells against 48,000); routing on
  one core (3,860 s) and DRC on six (5,636 s, its sample of 440 of 2,200 windows) pass; slack, electrical,
  parasitics and corners on three cores took 9,395 s. DRC first ran beside the timing and routing parts and the
  project's checks, and the machine ran out of memory and ended it; it was started again once routing had ended.
  No pin is over the slew limit in any mode or corner, so the ``test_mode`` tree's row is gone; electrical fails
  only because that row was still listed, and on the DFI ports' missing buffers, which stay open. Setup meets at
  +5.6 ps at SS. Hold at FF passes at ``u_ch4``'s ``ch_req_id[4]`` and misses on the partitions' fabric-side scan
  inputs: by 0.6 ps at 2 ends in ``ddr6400`` and ``ddr4800`` and by 7.9 ps at 5 ends in ``scan_shift``
  (``scan_in[10]`` into ``u_ch1``'s ``scan_in[2]`` the worst, +12.4 ps on the flow's timer). The partitions'
  ``clk_mem_a`` pins miss their views' pulse width by 80.2, 48.0 and 36.9 ps at SS, TT and FF, as before. LVS ran
  last, alone on one core, and passes (1,043 s).

Not run
  The clock and constraint audits of the top. What makes sign-off read the scan inputs' hold 13 ps below the flow
  was not looked for.
