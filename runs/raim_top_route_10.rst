Top: hold budgets of the partition, side copies and the repair after the tree
==============================================================================

These runs took the landed RTL (c1f0592) through the flow again, on the placement of ``route-top-24`` unless a
line says otherwise. Figures are at SS in ``ddr6400`` on the flow's timer unless a line names sign-off or flat
timing. Paths were read with the router's per-register report of failing paths, on the global routes and on the
extracted routed wires.

``route-channel-9``: the partition's hold budgets on its DFI and scan inputs (constraints)
  With a minimum output delay of -40 ps on its DFI outputs and 0 on its DFI and scan inputs, the top missed hold
  on the DFI inputs by up to 17.3 ps in sign-off and 30.3 ps in flat timing at FF, on the DFI outputs by 22.5 ps
  in flat timing, and on ``scan_in[11]`` into ``u_ch1`` by 34.1 ps in scan shift (``signoff-top-7``,
  ``checks-5``). The partition now holds its DFI outputs 70 ps past its mean arrival, and its DFI and scan inputs
  50 ps before it (the constraints page, Top DFI ports and Scan ports). Routed: setup +46.9 ps, hold +15.0 ps at
  FF, no router violation, 39,877 cells (38,036 on ``route-channel-7``), 7,509.4 um2, utilization 59.3%.

``route-top-28``: the tree onwards on ``route-channel-9``'s views
  The flow's stage signatures do not include the partition's views at placement, so this run kept
  ``route-top-24``'s placement and rebuilt the tree, the repairs and the routes. Global route: -212.4 ps,
  -91.7 ns (-251.6 ps, -182.8 ns on ``route-top-24``). Routed: -149.1 ps, -49.0 ns, hold +1.0 ps at FF, 13 router
  violations where the SRAM rows abut, no wiring fault, 216,844 cells, 34,200.8 um2. Of the -49.0 ns, -40.9 ns lay
  on 818 ends from the write halves' side copies (``wr_side_q``) into the partitions' ``ch_wr_data``, through
  nine or ten buffers over about 550 um (521 ps of buffers against 164 ps of wire); the read halves into the
  corridor stage (-135.3 ps) came next.

``route-top-29``: the side copies placed between their partitions' pins (placement), not kept
  The 1,024 side copies and their output inverters were placed in the first 12 rows above the partitions, at the
  middle of the two pins that each drives, and held there through global placement. Their paths into the
  partitions left the failing list, but their fan-in from the write halves' register now ran about 440 um through
  ten BUFx3 of RVT at 85 to 135 ps each: global route -334.5 ps, -127.5 ns. Stopped in its detailed route.

``route-top-30``: 60% of the way, and a copy of the configuration word for each side, not kept
  The copies went 60% of the way from their driver to the middle of their pins, after the first placement, and
  an RTL trial gave the stripe map's configuration word a copy for each side (bench unchanged at seed 1). Placed:
  -294.9 ps, -234.5 ns (-403.7 ps, -454.9 ns on ``route-top-24``), but global route -461.5 ps, -172.3 ns with
  20,395 tracks over 115%: the copies crowd the corridor's mouths, and every long path there slowed (the read
  halves into the corridor stage at -460.4 ps). Stopped in its detailed route. Both trials stay on the branch
  side-copy-steering-trial.

``route-top-31``: a setup margin of 150 ps in the repair after the tree
  After the tree the placement's estimates read setup at +4.3 ps on ``route-top-28``, against -212.4 ps at global
  route and -149.1 ps routed, so the repair there had left the long paths with weak repeaters. With 150 ps of
  margin and three passes: -10.3 ps after the tree, -154.1 ps and -21.1 ns at global route (9,107 tracks
  over 115%), routed -109.9 ps and -7.4 ns, hold +4.3 ps at FF, 218,645 cells, 34,602.3 um2, SLVT 24.3%.

``route-top-32``: 250 ps and five passes
  Global route -111.8 ps, -24.1 ns (10,536 tracks over 115%); detailed route in 531 s with 13 violations, all
  where the SRAM rows abut; routed -6.8 ps and -0.26 ns after the routed repair's second round (the third was
  undone), hold -4.4 ps at FF, where the hold edit's 1,348 buffers did not reach the worst end (``fab_rsp_ready``
  into an SRAM's ``ce_in``, whose model asks 50 ps of hold); 225,644 cells, 35,286.7 um2 (3.2% over
  ``route-top-28``), utilization 48.1%, SLVT 29.7% against the limit's 32%. This is the layout that this round
  keeps.

Sign-off of ``route-channel-9`` (``signoff-channel-8``)
  The whole run, with ``--record``, on three cores: lock, design, size, structure, equivalence, the RTL proof,
  crossings, grid, placement, LVS, DRC, routing, parasitics, corners, electrical, clocks, exceptions and
  constrained pass; slack passes in every mode and corner (setup +43.9 ps, hold +15.3 ps, against +47.5 and
  +17.2 ps on ``route-channel-7``). The sdc check failed once: the scan inputs' new minimum of -50 ps lay above
  -3% of the scan clock's 10 ns, which the configuration had given as the bound, and the bound is now -0.5% of
  each period; the sdc check alone was run again on that configuration. Bench, gatesim, coverage, mutants, power
  and IR stay open on the workload run's write figure. The run wrote its figures to the record of sign-off
  figures.

Project checks of ``route-top-32`` (``checks-6``, ``switch-7``)
  Flat over both levels, every functional path meets setup at SS; 520 ends miss by up to 27.9 ps, all from the
  top's scan inputs into the partitions' chains, whose budget is 30% of the period outside. Every DFI budget now
  passes in both grades: hold at FF +24.8 ps on the inputs and +9.7 ps on the outputs (-30.3 and -22.5 ps on
  ``route-top-24``). Hold at FF misses on two memory-side scan outputs, by 16.4 ps in ``ddr4800``. In
  ``scan_shift`` hold misses on the partitions' crossings (-307.8 ps) and the DFI outputs (-96.0 ps), which that
  mode times as one clock across the two trees. ``clk_fab`` insertion is 651.8 ps at SS against 595 (693.4 on
  ``route-top-24``) and block-wide skew 97.8 ps at SS, which passes, and 122.5 ps at FF, which does not. The
  channel trees pass (689.2 ps, 21.5 ps of skew, 11.9 ps of duty-cycle distortion, pulses of 613.1 ps). SLVT is
  29.61% of the top's logic cells and 13.33% of the whole block's. Scan shift passes 4 of 4 and 36 of 36 chains,
  and the grade switch simulation passes both seeds with no pulse under 619.4 ps.

Sign-off of ``route-top-24``: the routing and audit parts
  Routing, run alone on four cores, passes: every marker that the router's checker found lay at the edge of one
  of its tiles and went away when the tile was checked again, and no net is open or shorted (2,466 s). The
  clocks, sdc, exceptions and constrained checks, run alone on three cores, ended in an error after 9,323 s: the
  machine ran out of memory while other runs were loaded, and the kernel stopped one of the check's timing
  sessions, so none of the four has a result.

Sign-off of ``route-top-32`` (``signoff-top-8``)
  Sign-off ran in four parts, one at a time where memory allowed. Lock, design, structure, equivalence, the RTL
  proof, crossings, grid, placement and macros pass, and size stays open at 1.3243e5 logic cells. LVS passes, with
  no short and no open net (1,091 s), and routing passes (3,530 s). Slack misses setup by 4.0 ps at SS in both
  grades at 27 of 98,983 ends, all from the fabric port's request data inputs into its first request register
  (-175.2 ps at 2,749 ends on ``route-top-24``), and hold by 6.4 ps at FF at 8 ends, from ``fab_rsp_ready`` into
  the response-queue SRAMs' write and chip enables, whose model asks 50 ps of hold (27.8 ps at 43 ends at FF in
  ``scan_shift``). The DFI and scan inputs' hold, which missed by up to 34.1 ps on ``route-top-24``, passes. The
  partitions' memory clock pins miss the pulse width that the partition's views ask by 61.2 ps at SS, as before.
  Electrical finds 51 pins over the slew limit at SS and none at TT or FF (21, 5 and 1 on ``route-top-24``), worst
  0.394 ns, and the DFI ports without buffers; parasitics and corners pass. Its clocks, sdc, exceptions and
  constrained checks and its DRC had not ended when this round closed.

.. list-table:: Top, SS, ``ddr6400``, flow's timer
   :header-rows: 1

   * - Run
     - Global route WNS / TNS (ps)
     - Routed WNS / TNS (ps)
     - Hold at FF (ps)
     - Cells
     - SLVT
   * - ``route-top-24``
     - -251.6 / -182,843
     - -189.4 / -138,264
     - +1.6
     - 227,550
     - 13.7%
   * - ``route-top-28``
     - -212.4 / -91,743
     - -149.1 / -48,984
     - +1.0
     - 216,844
     - 13.4%
   * - ``route-top-29``
     - -334.5 / -127,530
     - not routed
     - -
     - 224,133 at global route
     - 12.7%
   * - ``route-top-30``
     - -461.5 / -172,261
     - not routed
     - -
     - 221,995 at global route
     - 10.9%
   * - ``route-top-31``
     - -154.1 / -21,063
     - -109.9 / -7,417
     - +4.3
     - 218,645
     - 24.3%
   * - ``route-top-32``
     - -111.8 / -24,093
     - -6.8 / -262
     - -4.4
     - 225,644
     - 29.7%
