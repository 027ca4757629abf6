Top: the scan clock's feed to the root mux
==========================================

These runs start, as those of Top: the repair of the routed layout and the short branches into the SRAMs did, from
the detailed route of ``route-top-32`` (the landed RTL, c1f0592) and redo only the flow's repair of the routed
layout and the finish, on four threads. Figures are at SS for setup and at FF for hold, on the flow's timer,
unless a line names sign-off.

Sign-off of ``route-top-37``, in part (``signoff-top-10``)
  The slack, electrical, parasitics and corners checks of ``route-top-37`` (the threshold-voltage swaps of that
  record) ran on two cores and were stopped after four of their nine timing scenes had ended, once ``route-top-39`` had
  reproduced the layout, to give that layout's sign-off the memory. In the scenes that ended: setup +2.0 ps at SS
  in ``ddr6400`` and ``ddr4800`` (-2.0 ps at 11 ends on ``route-top-35``, ``signoff-top-9``), so the swaps of the
  fabric request inputs' hold buffers to LVT closed the setup miss; hold at FF in ``ddr6400`` -2.3 ps at the
  ``ce_in`` of ``u_rspq0_hi`` and ``u_rspq0_lo`` (-3.8 ps before), whose setup slack at SS is now +5.7 ps (+13.7 ps
  before): the slower threshold voltage on their shortest path bought 1.5 ps of hold for 8 ps of setup. TT met
  both. A fourth part, the clock and constraint audits, ran beside it for an hour and was stopped as well, since it
  timed the same scenes again. The DRC check of ``route-top-37`` ran on four cores beside the
  others and passed its three items in 9,317 s: the deck ran on 436 of the die's 2,180 windows, which the command
  draws, and found 285,132 markers in the 16 rules that stock blocks break too and that it does not judge
  (281,901 on ``route-top-32``); the SRAMs were taken as their LEF pins. It ran again on ``route-top-39``, which differs
  from this layout by the scan feed's two buffers and the nets that were routed again for them (below).

Why the scan inputs and the SRAM enables miss hold in ``scan_shift``
  In ``scan_shift`` every register runs on ``clk_scan``, which reaches the fabric clock's root mux from its port
  on the PHY edge, while ``clk_fab`` enters at the mux from the mesh edge. The tree builder hung the mux's scan
  input on the scan clock's tree along the PHY edge, four inverters deep and some 240 um round, so that at FF the
  scan clock reached the mux 160 ps after its port (sign-off's report on ``route-top-35``) where ``clk_fab`` takes
  30 ps. A port's budget counts from a register's clock arrival and has no clock path of its own, so sign-off, a
  corner at a time with the constraints' early and late derates, gives no common-path credit between the port's
  reference and the register or SRAM that captures the input: every stage of the feed is counted early for the one
  and late for the other. That cost each input port's hold path about 21 ps more than in the functional modes: the
  response-queue SRAMs' enables from ``fab_rsp_ready`` missed by 25.4 ps, and the partitions' scan inputs, which
  the top's scan ports reach through a port buffer, by up to 12.0 ps into ``u_ch6`` (``signoff-top-9``), where
  ``ddr6400`` gave them +9.6 ps and more. The mux passes ``clk_fab`` in the functional modes, so a shorter scan
  feed changes no functional path.

Trial edits of the feed
  Four edits of ``route-top-37``'s repaired layout were timed with the ``scan_shift`` constraints on the flow's
  timer, in sessions of their own that are not part of the flow: the feed's two inverters that served only the
  mux were taken out, the mux's input was joined to the port's net through new buffers, beside the port and beside
  the mux, and only the changed nets were routed again. Before the edit, ``u_rspq0_hi``'s ``ce_in`` read -20.9 ps
  and the scan inputs of ``u_ch6``, ``u_ch4`` and ``u_ch0`` -5.8, -2.1 and +6.7 ps. BUFx12f and BUFx4f: -9.4 ps,
  and +10.6, +14.2 and +23.0 ps, with the scan clock at the mux 96 ps after its edge at FF (early). BUFx12f and
  BUFx6f: -8.8 ps, and +7.2, +10.9 and +19.6 ps. Two BUFx12f and a BUFx4f, the middle one halfway: -9.9 ps, and
  +5.8, +9.5 and +18.2 ps. Two edits that placed the port's buffer at the mux and the mux's at the port, from an
  error in the trial's ordering, lost 1 ps and more, and showed that a BUFx16f at the port doubles the port's load
  and slows its edge. The flow takes the first.

``route-top-38``: the feed before the routed repair (b9e56a8)
  The routed repair stage now takes a list of clock pins to feed from their ports (the top's ECO settings: the
  mux's scan input from ``clk_scan``, through a BUFx12f beside the port and a BUFx4f beside the mux). It takes the
  pin off its tree, removes the tree cells that then drive nothing, inserts the buffers, places them with every
  other cell held, and routes the nets that changed. Run before the rounds of repair, the edit changed the routed
  layout that the rounds start from by a few nets, and the rounds took another course: they kept rounds 1, 2 and
  4 and undid rounds 3, 5, 7 and 9, which left setup at -0.8 ps in the repair's working parasitics (+1.6 ps on
  ``route-top-37``). After the finish: setup -1.0 ps, -1.2 ps, hold -1.0 ps, -3.4 ps at FF, 225,692 cells, SLVT
  29.69%. Not kept, not signed off.

``route-top-39``: the feed after the routed repair (1c299cb)
  With the feed last, the rounds, the hold edit, the padding and the swaps repeated ``route-top-37`` exactly, in
  the same order and with the same counts (rounds 1, 2 and 4 to 9 kept; 7 ends padded; 45 buffers swapped to
  LVT). The feed's edit then took out ``clkbuf_leaf_0_clk_scan`` and ``clkbuf_2_2__f_clk_scan`` and put in
  ``u_fab_clk_mux/clock_feed195805`` and ``clock_feed195806``; the scan clock reaches the mux 131.7 ps after its
  port at the latest (SS) and 74.1 ps at the earliest (FF), on the flow's timer. After the finish: setup +1.3 ps
  with no failing end, hold -1.3 ps, -3.4 ps at FF, at three of the response-queue SRAMs' enables from
  ``fab_rsp_ready``, 13 router violations where the SRAM rows abut, no wiring fault, 227,588 cells, 35,453.6 um2,
  utilization 48.28%, SLVT 29.31%. The stage took 2,870 s and 10.1 GB. This is the layout that this round keeps. The stage was run again from
  the same detailed route with c150c52, which only gathers the edits' placement and routing steps into two
  procedures, and wrote a byte-identical database (2,698 s).

Sign-off of ``route-top-39`` (``signoff-top-11``)
  In four parts, beside one another as memory allowed. Lock, design, structure, equivalence, crossings, grid,
  placement, macros and the RTL proof pass (1,285 s), size stays open at 1.3243e5 cells, and antenna does not
  apply. Routing passes (4,660 s, 4.04 m of wire) and LVS passes (1,365 s). The slack part gave its verdicts after
  11,505 s. Setup is met in every mode at every corner, +2.6 ps at SS in ``ddr6400`` and ``ddr4800`` (-2.0 ps at
  11 ends on ``route-top-35``). Hold is met in both functional modes at every corner: +0.015 ps at FF at
  ``u_rspq0_hi``'s ``ce_in`` (-3.8 ps on ``route-top-35``, -2.3 ps on ``route-top-37``), a margin that moved
  by 2.3 ps between ``route-top-37`` and ``route-top-39``, which differ only by the feed and its routing, and that
  so small a change could take away again. In ``scan_shift`` hold is met
  at SS and TT (+12.6 ps, -3.0 ps on ``route-top-35``) and at every scan input (the worst +4.3 ps into ``u_ch6``,
  -12.0 ps before), and missed at FF by 8.4 ps at four ends, the ``ce_in`` of the four response-queue SRAMs
  (-25.4 ps at 44 ends before). The partitions' ``clk_mem_a`` pins miss the views' pulse width as before (-61.3,
  -38.1 and -25.8 ps at SS, TT and FF). The slack check failed rather than stayed open, because the pending row
  for the setup miss that this layout closed was still listed; the row is taken out. Electrical stays open as
  before: 51 pins over the slew limit at SS, the worst 0.367 ns at ``max_length156922``'s input, and the DFI
  ports without a top buffer. Parasitics and corners pass. The four audits were still running at hand-in. DRC, run
  on eight cores beside the audits, passed its three items in 6,220 s, on the same 436 windows, with 285,220 markers
  in the 16 unjudged rules.

The project's checks on ``route-top-39`` (``checks-8``)
  Run with two threads from the layout's worktree, as ``checks-7`` was. Beside ``checks-7``: ``clk_fab`` skew
  95.6 ps at SS and 121.5 ps at FF (97.3 and 122.3 ps), insertion unchanged at 652.3 ps at SS; in ``scan_shift``
  the fabric tree's insertion at SS fell from 847.3 to 770.5 ps with the shorter feed. Flat timing: setup at SS
  misses by 17.2 ps at 207 ends, the worst now from ``fab_rsp_ready``; hold at FF by 10.1 and 15.7 ps on
  ``scan_out[24]``; every DFI budget passes; in ``scan_shift`` the partitions' crossings miss hold by 235.9 ps
  and the DFI outputs by 43.0 ps (308.9 and 97.3 ps), since that mode times both trees as one clock and the fabric
  tree now starts earlier. The channel trees, cell mix, the top's scan shift (36 of 36) and the switch simulation
  give the figures of ``checks-7`` and ``switch-8``.

What is left at the SRAM enables
  The response-queue SRAMs ask 50 ps of setup and 50 ps of hold at ``ce_in``, and ``fab_rsp_ready`` reaches it
  both through about ten gates and through the port's longer logic, with the port's budget of 0 to 355 ps. On
  ``route-top-35`` sign-off gave ``u_rspq0_hi``'s ``ce_in`` +13.7 ps of setup at SS and -3.8 ps of hold at FF, a
  window of 9.9 ps; on ``route-top-37`` +5.7 and -2.3 ps, a window of 3.4 ps. A delay cell on the short branch
  costs about 2.6 times as much at SS as it gives at FF (a BUFx2 in SLVT: 6 ps against 16 ps), so that even from
  ``route-top-35``'s window the best split leaves about 1 ps on each side, finer than one buffer, and the slower
  threshold voltage that ``route-top-37`` chose traded worse. Moving the SRAMs' clock trades at the same rate. The
  window belongs to the RTL: the port's ready signal drives the SRAMs' enables through logic, with no register
  between, and the RTL is frozen. In ``scan_shift`` the enables need the rest of the feed's derate on top.
