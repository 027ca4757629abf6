Top: wire estimates, repair prices and the grid's via stacks
============================================================

These runs took the frozen RTL's top (34196c9, the netlist of ``route-top-5`` to ``route-top-7``) through the flow
again, on the partition of ``route-channel-5``, whose views came out byte for byte the same when it was built
again. Each run changed the flow at the stage named and was judged at global route before any detailed route.
Figures are at SS in ``ddr6400`` on the flow's timer. The paths were read with the router's per-register report
of failing paths, which splits each path's time into logic, buffers, wire and skew and gives what the best wires
would take.

Where the time went on ``route-top-7``
  The worst paths ran from the core slot to the far partitions and back: the write halves' side copies
  (``wr_side_q``) into ``u_ch6`` and ``u_ch7``, the corridor registers of the read halves into the landing slots,
  and the stripe map's configuration word into ``u_ch0``. Their wires took 1,600 to 3,100 ps a millimetre against
  the 335 ps that the best wires would take, behind x1 to x3 buffers, mostly RVT, with slews up to 307 ps and 150
  to 220 ps a stage. At placement and after the tree the same paths had looked met (the tree stage's worst was
  -25.5 ps).

``route-top-8``: the grid's stacks from M5 to M8 (grid stage)
  Each stack from an M5 strap to a 1.6 um M8 strap drew M6 and M7 pads as tall as the strap (1.536 and
  1.592 um). Sign-off's DRC found 404 markers of M6's 640 nm width rule and 120 of V7's enclosure by M7 there on
  ``route-top-6``, and each such pad walls off about 19 M6 tracks. With at most six rows of cuts a stack the pads
  are 0.444 um tall (5,094 stacks, the same number). Global route: -429.2 ps, total -502.0 ns (``route-top-7``:
  -406.1 and -450.5), no overflow; placement -189.5 ps.

``route-top-9``: wire estimates from the extraction rules (every stage before global route)
  On ``route-top-8``'s global routes the long wires carried 32 to 46 fF a segment where the kit's flat values gave
  about half, so that placement's repair sized them for the wrong load: estimating the same placement from the
  extraction rules moved one such path from +37 to -222 ps. With the rules for the top's placement and tree
  stage, global route gave -354.5 ps and -373.0 ns, and placement now reads -458.8 ps, a truer figure.

``route-top-10``: slew margin and scan port buffers (placement)
  Repair keeps 60% of the slew limit in hand at the top (128 ps at SS). The scan ports wired straight to a
  partition's chain had been left untouchable with the DFI ports, so hold repair could not pad ``scan_in[26]``
  into ``u_ch5``, which missed hold by 88 ps at FF in sign-off; they now get a buffer. Global route: -325.9 ps,
  -269.1 ns, hold +7.1 ps at SS and +8.9 ps at FF (-60.3 before), 187,704 cells, 28,680 um2.

``route-top-11`` and ``route-top-12``: freeing more of the channel buses from the core slot (placement)
  With the landing slots of the read halves free as well as the corridor stage, 8,192 registers with their
  selects moved into the corridor, and the placement's own global route overflowed by 1,587,971 at 238,833
  cells; the run was stopped there. With only the write halves' side copies free, global route lost 144 ps
  (-469.6 ps, -561.6 ns) because the corridor stage moved. Neither was kept.

``route-top-13``: a higher price of timing against area (every repair)
  At the default price, repair far from the target spends little. With ``-area_per_period 10`` (the top's rows
  stand about half full) global route gave -305.7 ps and -248.8 ns, with 2,000 fewer cells than ``route-top-10``
  (185,683, 28,472 um2); placement -318.0 ps.

``route-top-14``: a corridor stage for the write halves and the configuration port (RTL trial)
  One register set above each partition for the write halves, in place of the side copies in the slot, and one
  for the configuration port. The corridor stages, free of the slot, were placed far from their partitions (one
  of ``u_ch3``'s at x 686 um, over the east side), placement read -689.5 ps at 211,222 cells and its global route
  overflowed by 275,126. The change was taken back; it passed nine bench runs at seed 1, but was not merged.

``route-top-15``: setup repair on the global routes
  Three passes took global route from -305.7 to -207.9 ps and from -248.8 to -33.1 ns, for 6.4% more cell area
  (30,284 um2), with no gcell edge over capacity, but 195,774 tracks over 115% of what detailed routing can fill
  against 44,052. The detailed route started at 506,348 violations after its first iteration (81,677 on
  ``route-top-7``), most of them at y 140 to 180 um between x 200 and 700 um (the corridor and the slot's upper
  rows), and gave up after 24 minutes with 161,333 violations and 180 wiring faults, although its setup read
  -118.2 ps. The flow repairs only hold on the global routes again.

``route-top-16``: the whole flow on ``route-top-13``'s settings (frozen RTL, THREADS 5)
  With only hold repaired on the global routes, the run reproduced ``route-top-13``'s placement, tree and global
  route exactly at five threads (-305.7 ps, -248.8 ns). Detailed route: 721 violations and 24 wiring faults after
  2,084 s (``route-top-7``: 199 and 0), setup -242.4 ps (TNS -175.1 ns) and hold +6.9 ps on the extracted wires.
  The routed repair kept its first round (-242.4 ps, -174.5 ns) and ended, since that round gained little.
  Finish: setup -242.4 ps (TNS -169.1 ns) against -325.9 ps on ``route-top-7``, hold +15.3 ps at SS and +6.9 ps
  at FF (-61.3 ps at FF on ``route-top-7``), 661 router violations and 18 wiring faults, 185,743 cells,
  28,477.1 um2, utilization 54.3%, SLVT 11.4%. Better timing came with more cells in the corridor and a route
  that left more violations.

``route-top-17``: the RTL with the response reserve and parked reads (THREADS 8)
  The top's synthesis counts 132,755 cells (115,268 on the frozen RTL), so the slot is 316.8 um wide and the core
  1,049.8 x 184.1 um, with a start utilization of 48.3%. Placement: -259.8 ps (TNS -186.3 ns), 212,604 cells.
  The first global route left 6 gcell edges over capacity, and 3 after the hold repair's routing, all one track
  over, at the mouth of the channel between ``u_ch4`` and ``u_ch5`` (x 738.7 to 742.7 um, y 163.0 um), where the
  write halves' repeaters stand at the partitions' top edge; 150 rounds of the global router in place of its early
  end left the same 3. The flow now lets the top's detailed route start with at most 3 such edges. Global route:
  -363.2 ps (TNS -400.6 ns), 215,235 cells, 58,757 tracks over 115% of what detailed routing can fill. Detailed
  route: 151,904 violations after the first iteration, 2,342 and 112 wiring faults when it ended after 3,963 s;
  setup -312.2 ps (TNS -320.0 ns) and hold +10.4 ps on the extracted wires. The routed repair undid all three
  rounds, and its routing calls left 3,764 violations and 80 wiring faults. Finish: setup -312.2 ps (TNS
  -313.3 ns), hold +10.7 ps at SS and +10.4 ps at FF, 34,142.7 um2, utilization 56.5%, SLVT 13.6%. The route
  is the worst of the round: the parked reads' 15,000 cells sit in the slot's upper rows beside the corridor, where
  the channel buses already crowd the tracks.

  The project's checks on it (``checks-4``): the four-state reset check, the scan shift through all 4 and 36
  chains and the channel trees pass; ``clk_fab`` insertion is 741.4 ps at SS (643.1 ps on ``route-top-6``) and
  block-wide skew 102.4 ps, at the stripe map's configuration registers; the start utilization is 48.3% against
  52%. The grade switch simulation on its partitions passes both seeds (``switch-5``). Flat timing and the
  sign-off command were not run on this layout.

Sign-off of ``route-top-16`` (``signoff-top-5``)
  The sign-off command ran ``--only drc`` (-j 4, 7,528 s) and ``--only lvs,slack,electrical,parasitics,corners``
  (-j 3, 9,453 s) on ``route-top-16``'s layout, on the frozen RTL.

  - drc, on 388 of the die's 1,938 windows: the 404 markers of M6's width rule and 120 of V7's enclosure at the
    grid's stacks from M5 to M8 on ``route-top-6`` are gone, and so is the M2 corner marker. What is left is 104
    markers of seven spacing rules (M4.S.2 34, M5.S.2 16, M6.S.2 20, M7.S.2 4, V4 1, V5 9, V6 20), all but one at
    the pending-write buffer's pin edge in the SRAM block's middle column (x 511 to 523 um, y 85 to 97 um), where
    the router's violations lie. 313,702 markers of 16 rules that stock blocks also break are not judged.
  - lvs: 198 shorts (55 on ``route-top-6``) and no open net; the SRAMs are taken as their LEF pins and the
    partitions traced to their pins.
  - slack (fails, 53 of 69 items, after 9,452 s): setup -224.2 ps at SS in both grades (write half
    ``wr_side_q[997]`` into ``u_ch7``, 2,619 of 80,039 ends; -335.7 ps on ``route-top-6``); hold -14.9 ps at FF
    from ``scan_in[26]`` into ``u_ch5`` (-87.8 ps on ``route-top-6``); output hold -22.0 ps at TT and -8.4 ps at
    FF from ``u_ch7`` to ``scan_out[33]``, and -33.8 ps at TT in ``ddr4800`` from ``u_ch0`` to ``scan_out[5]``;
    the partitions' ``clk_mem_a`` pulse width -79.4, -55.2 and -44.9 ps at SS, TT and FF against their views;
    and a recovery check that ``route-top-6`` met, -79.5 ps at SS from the channel bus's reset copy
    ``rst_bus_q[1]`` to ``g_bus[1].u_bus/stat_in_reset``, one end.
  - electrical (open, 9 of 19 items): 48 pins over the 0.32 ns slew limit at SS, 16 at TT and 9 at FF (259, 75 and
    66 on ``route-top-6``), worst 0.4945 ns at ``g_bus[4].u_bus/corridor_data[154]``; the 5,760 DFI ports without
    a buffer at the top, as listed (the scan ports now have one).
  - parasitics and corners pass.

Sign-off of ``route-top-17`` (``signoff-top-6``)
  ``--only slack,lvs`` (-j 4) on the landed RTL's layout: lvs finds 640 shorts (fab_req_data nets among them) from
  the route's 3,764 violations. The slack check had not ended when this record was written.
