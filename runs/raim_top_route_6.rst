Top: room for wires at placement
================================

``route-top-6`` is the frozen RTL's top (34196c9, the same netlist as ``route-top-5``) laid out again with two
changes of the flow, on the partition of ``route-channel-5``, whose views came out byte for byte the same
when the partition was built again from the committed files. Figures are at SS in ``ddr6400`` on the flow's
timer unless a line says otherwise.

Why
  ``route-top-5`` left 3,844 router violations and 88 wiring faults, and the sign-off command's LVS found 590
  shorts and one open net on its layout (stopped whole run on that layout, see Sign-off of the routed top). The
  violations lay in two places: the corners where the corridor meets the core slot (x 300 to 400 um and 550 to
  650 um, y 140 to 184 um, 3,400 of them), and the middle logic column of the SRAM block (160). Global route
  reported no overflow, but 22% of the die asking for more than detailed routing can fill, with 50,621 tracks
  over 115%. The placement had made no room for wires: the placer judges congestion against the global
  router's track count, which the detailed router cannot fill at the corridor's mouths and the SRAM pin edges.
  The detailed route was also stopped by its 40-minute limit part way through its eleventh iteration: it had
  come down to 3,033 violations, and the stop left 11,024 nets torn up and open (14,384 violations, 11,240
  wiring faults), which the routed repair's routing calls then brought to 3,844 and 88.

What changed
  - The timing-driven global placement of the top is also routability-driven, with cells swelling where the
    global routes would exceed 85% of the global router's capacity (``timing_place_options`` in the top's
    settings).
  - The detailed route ends after its twentieth iteration, so that it stops between iterations; its time limit
    (90 minutes) is kept only as a guard.

Trial at global route (THREADS 6)
  The same placement settings, judged at global route before the whole run: the tracks over 115% of what
  detailed routing can fill fell from 50,621 to 22,612 (the share of the die stayed 22%, the worst spot 134%
  against 145%), and setup went from -505.4 to -480.2 ps (TNS -645 to -437 ns). The full run at THREADS 8 gave
  the same figures at placement, tree and global route.

Results (``route-top-6``, THREADS 8)
  - Placement: setup -220.9 ps (TNS -92.7 ns) against -193.6 ps; slot utilization at the start 65.3%.
  - Clock tree stage: setup -2.8 ps on estimated wires, hold -58.9 ps at FF; 7,345 hold buffers.
  - Global route: -480.2 ps (TNS -437 ns), 5,594 more hold buffers, 2 gcell edges short after the first
    routes and none after the hold repair's routing.
  - Detailed route: 297 violations and 21 wiring faults after 21 iterations in 19 minutes (route-top-5: 14,384
    and 11,240 after 40 minutes); setup -339.1 ps (TNS -246.6 ns), hold -64.4 ps at FF.
  - Routed repair: round 1 kept (no timing change), rounds 2 and 3 undone; the routing calls brought the route
    to 109 violations and 1 wiring fault. What is left is the SRAM block's middle column (x 512 to 513 um,
    y 72 to 93 um), shorts on M6 and end-of-line rules on M4 to M6.
  - Finish: setup -339.1 ps (TNS -246.4 ns) against -393.8 ps, hold -64.4 ps at FF (a removal check on a
    configuration register's asynchronous clear, which sign-off's hold does not count), 178,455 cells,
    27,424.3 um2, utilization 53.0%, SLVT 11.6%. The worst path now runs from a channel bus's corridor register
    to its slot register (``g_bus[5]``), no longer from the write halves to the outer partitions.

Project checks on ``route-top-6`` (``checks-3``, ``make -k checks``)
  - Four-state reset check: pass (12,638 samples).
  - ``clk_fab`` insertion 643.1 ps against 595 and block-wide skew 105.6 ps against 100, flat at SS (675.7 and
    120.6 on ``route-top-5``); the channel trees pass in every partition (at most 603.4 ps insertion, 31.8 ps
    skew, 7.6 ps duty-cycle distortion, narrowest pulse 617.4 ps).
  - Cell mix: SLVT 11.55% of the top's logic cells, 4.83% over both levels; the channels between partitions
    9.99 um; the start utilization 46.9% still misses 52%.
  - Flat timing: setup -339.1 ps at SS in both grades (4,786 ends); at FF hold misses by 46.2 ps from
    ``scan_in[26]`` into ``u_ch5``'s fabric-side chain, by 1.4 ps on two DFI outputs and 3.6 ps on six DFI
    inputs in ``ddr6400`` (0.7 ps on two inputs in ``ddr4800``); ``scan_shift`` at SS misses hold on the
    partitions' crossings (-275.3 ps) and the DFI outputs (-141.1 ps), as on ``route-top-5``.

Keep-out at the middle column's pin edges (``route-top-7``)
  Of ``route-top-6``'s violations, the last ones stood within 1 um of the pending-write buffer's pin edge on the
  middle logic column, short of tracks. ``route-top-7`` (8864123, THREADS 8) adds soft placement blockages of
  2 um beyond the SRAM halo along the two pin edges of that column (soft, since the rows' end and tap cells stand
  there; a hard blockage stopped the placement's legality check).

  - Placement: setup -358.4 ps (TNS -92.6 ns); slot utilization at the start 66.0%.
  - Clock tree stage: -25.5 ps; 6,528 hold buffers. Global route: -406.1 ps (TNS -450.5 ns), 5,760 more hold
    buffers, no overflow even after the first routes, and no longer a warning about what detailed routing can
    fill (tightest 126%, 22.1% of the die above 100%).
  - Detailed route: 199 violations and no wiring fault after 954 s; setup -325.8 ps (TNS -214.4 ns).
  - Routed repair: round 1 kept, rounds 2 and 3 undone; 94 violations and 1 wiring fault.
  - Finish: setup -325.9 ps (TNS -214.6 ns), hold -61.3 ps at FF, 176,439 cells, 27,305.4 um2, utilization
    52.9%, SLVT 11.0%.

  The violations left still stand at the buffer's pin edge (x 512.2 to 513.3 um), over the SRAM's own M4 pins,
  where the pins' escapes up to M5 and M6 run short of tracks; a keep-out of cells cannot make room there. The
  flow keeps the keep-out. The whole sign-off of this round ran on ``route-top-6``, not on ``route-top-7``, and
  the project's checks were not run on ``route-top-7``.
