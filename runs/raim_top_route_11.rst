Top: the repair of the routed layout and the short branches into the SRAMs
===========================================================================

These runs start from the detailed route of ``route-top-32`` (the landed RTL, c1f0592, and the flow of 149f1c1
up to the detailed route) and redo only the flow's repair of the routed layout and the finish, on four threads.
Figures are at SS in ``ddr6400`` for setup and at FF for hold, on the flow's timer, unless a line names sign-off.

``route-top-33``: five rounds and the further rounds of the routed repair
  With three rounds, the routed repair of ``route-top-32`` kept its second round and undid the third, and left -6.8
  ps, -0.26 ns. Five rounds with the repair's further rounds kept rounds 1, 2, 4, 6 and 8 (setup -6.7 ps, then
  +0.1, +0.3 and +0.45 ps in the repair's working parasitics) and undid every round that repaired hold: each
  reached +6.9 ps of hold but lost setup, to between -82.0 and -86.7 ps, and most of its cells could not be routed
  at the SRAMs' pin edge. The hold edit after the rounds added 1,332 buffers and left hold at -4.4 ps. After the
  finish: setup -1.7 ps, -24.2 ps at three ends from the write halves' side copies into ``u_ch7`` and ``u_ch1``;
  hold -4.4 ps, on ``fab_rsp_ready`` into the response-queue SRAMs' enables. A trial on a branch, not landed and
  not signed off.

Why the SRAM enables miss hold
  ``fab_rsp_ready`` reaches the enables (``ce_in``, ``we_in``) of the four response-queue SRAMs through about ten
  gates, and the same port's late paths into ``ce_in`` run through the same trunk. The SRAM's model asks 50 ps of
  setup and 50 ps of hold. The port's budget counts from the registers' mean clock arrival, and at FF the SRAMs'
  leaf came 62.4 ps after the register that sign-off took for that mean (sign-off's report on ``route-top-32``), so
  that the shortest path must take about 126 ps at FF, while the late paths leave 3.4 to 15.3 ps of setup slack at
  ``ce_in`` and under 1 ps on the trunk from the port. A buffer on the trunk therefore breaks setup, and only the
  short branches, where they part from the late paths, have room. In ``scan_shift`` the miss grows to 27.8 ps
  (sign-off): the scan clock runs 138 ps from its port to the fabric clock's test mux, and that stretch is derated
  early for the port's reference and late for the SRAMs' clock with no common-path credit, since a port's budget
  has no clock path of its own; that is 21.4 ps more than in ``ddr6400``.

``route-top-34``: delay buffers on the short branches (cb032d4)
  The stage now walks each end that still misses 5 ps of hold back along its shortest path and puts one or two
  delay buffers before the first cell input where the late paths keep 5 ps of setup slack (the top's ECO settings),
  beside that cell and away from the SRAMs' pin edge. It padded 13 of the 30 ends short of 5 ps: the SRAMs'
  ``we_in`` came to +5.5 and +6.7 ps, their ``addr_in`` ends from +2.1 to +3.7 ps to between +10.3 and +12.5 ps,
  and the ``ce_in`` ends to -2.3, -1.5 and -1.0 ps: no branch into ``ce_in`` had setup room for the rest. After the
  finish: setup -1.7 ps, -24.2 ps (unchanged), hold -2.3 ps, -7.1 ps, 13 router violations where the SRAM rows
  abut, no wiring fault, 225,643 cells, 35,292.2 um2, SLVT 29.66%. The stage took 2,637 s and 10.5 GB.

``route-top-35``: the rounds aim at 8 ps of setup slack (586183b)
  On ``route-top-32`` sign-off's own extraction put the fabric port's request registers' clock 5.7 ps earlier than
  the flow's did, and ``fab_req_data[308]`` missed setup there by 4.0 ps where the flow read +0.8 ps: the path runs
  through ten hold buffers, since at FF those registers' clock comes after the mean arrival that the port's budget
  counts from. With 8 ps of margin the rounds kept rounds 1, 2 and 4 to 9 (setup +0.3, +0.8, then +1.6 ps in the
  working parasitics) and undid round 3, which repaired hold and lost setup as on ``route-top-33``, and rounds 10
  to 12, which won too little; the margin was not reached. The hold edit added 1,353 buffers; the branch padding
  then padded 8 of the 20 ends short of 5 ps (``we_in`` to +5.7 and +8.0 ps, six ``addr_in`` ends to between +6.8
  and +7.3 ps) and found no room on the branches into ``ce_in``. After the finish: setup +1.1 ps with no failing
  end, hold -2.3 ps, -7.0 ps at FF, at three of the SRAMs from ``fab_rsp_ready``, 13 router violations where the
  SRAM rows abut, no wiring fault, 227,591 cells (1,948 more than ``route-top-34``), 35,453.7 um2, utilization
  48.3%, SLVT 29.32%. This is the layout that this round keeps.

The project's checks on ``route-top-35`` (``checks-7``, ``switch-8``)
  Run with two threads from the layout's worktree: the top's clock trees, cell mix, flat timing in every mode and
  corner, the top's scan shift, the partition's clock trees, and the grade switch simulation. The clock trees are
  those of ``route-top-32``: ``clk_fab`` insertion 652.3 ps at SS (limit 595), skew 97.3 ps at SS and 122.3 ps at
  FF (limit 100); the channel trees pass (at most 687.4 ps, 21.5 ps of skew, 11.9 ps of duty-cycle distortion,
  narrowest pulse 613.1 ps). Cell mix: SLVT 29.27% of the top's logic cells and 13.25% of the block's, the start
  utilization 40.24% against 52% (fail), channels 9.99 um. Flat timing: setup at SS misses by 17.3 ps at 201 ends,
  the worst from ``fab_req_data[132]`` into the fabric port's request register, where the flow reads +1.1 ps,
  because flat timing counts the fabric ports from the mean arrival over both levels; hold at FF misses by 10.1 and
  15.9 ps on ``scan_out[24]`` in the two grades; every DFI budget passes (hold at FF +23.4 ps on the inputs, +10.2
  ps on the outputs); in ``scan_shift`` hold misses by 308.9 ps on the partitions' crossings and 97.3 ps on the DFI
  outputs, as before. The top's 36 chains shift their pattern. The switch simulation, which runs the top's RTL with
  the routed partitions and so does not see the top's layout, passes both seeds with 447 requests answered and
  narrowest pulses of 619.4 ps high and 620.4 ps low.

Sign-off of ``route-top-32``, continued (``signoff-top-8``)
  The DRC check, run alone on four cores, passed its three items in 8,848 s: the deck ran on 436 of the die's 2,180
  windows, which the command draws, and found 281,901 markers in 16 rules that stock blocks break too and that it
  does not judge; the SRAMs, which have no layout, were taken as their LEF pins. The clock, sdc, exceptions and
  constrained checks, run alone on two cores beside it, were stopped after six of their nine timing scenes, to give
  ``route-top-35``'s sign-off the memory, so they have still not ended on any top layout.

``route-top-36`` and ``route-top-37``: threshold-voltage swaps after the padding, a trial on a branch
  ``route-top-36`` added, after the padding, a pass over every end under 8 ps of setup slack that swaps the RVT
  buffers on its late path to LVT, one at a time, keeping a swap only if the end gains and every path through the
  buffer keeps 5 ps of hold (61e25c0); it was stopped in its rounds and started again as ``route-top-37`` with a
  second swap (26a82ec): before padding a hold miss, the cells of its shortest path go, one at a time, to a slower
  threshold voltage (SLVT to LVT, LVT to RVT) where the late paths through the cell keep 5 ps of setup slack. On
  ``route-top-35``'s layout, timed without routing again, the late-end pass swapped 45 buffers, among them the hold
  buffers of the fabric request data inputs that sign-off found short, and left 105 ends under 8 ps, whose late
  paths have no RVT buffer or whose RVT buffer holds a short path. ``route-top-37`` after the finish: setup +1.5
  ps, hold -1.2 ps and -3.0 ps at FF, at the response-queue SRAMs from ``fab_rsp_ready``, 13 router violations
  where the SRAM rows abut, no wiring fault, 227,588 cells, 35,453.5 um2, SLVT 29.31%. One padding was taken out
  again after its late paths lost their setup slack; the net that it split then lacks its extracted wires until the
  stage extracts again, so later choices in that pass time it without them. The run ended too late in the round for
  sign-off; it stays on the branch routed-eco-swap.

Sign-off of ``route-top-35`` (``signoff-top-9``)
  In three parts on two cores each, one beside the other as memory allowed. LVS passes (1,250 s) and routing passes
  (3,669 s, 4.04 m of wire). Lock, design, structure, equivalence, crossings, grid, placement, macros and the RTL
  proof pass (1,139 s); size stays open at 1.3243e5 cells, and antenna does not apply (the kit has no antenna
  rules). Slack: setup misses by 2.0 ps at SS in ``ddr6400`` and ``ddr4800``, at 11 ends, all from the fabric
  port's request data inputs into its first request register through ten RVT hold buffers, where the flow reads
  +2.3 to +3.8 ps and the ends keep over 40 ps of hold slack at FF (-4.0 ps at 27 ends on ``route-top-32``); TT and
  FF meet setup, and ``scan_shift`` meets setup at every corner. Hold misses by 3.8 ps at FF in ``ddr6400`` and
  ``ddr4800``, at two ends, the ``ce_in`` of the response-queue SRAMs ``u_rspq0_lo`` and ``u_rspq0_hi`` from
  ``fab_rsp_ready`` (-6.4 ps at 8 ends on ``route-top-32``; their ``we_in`` now pass, and ``u_rspq1``'s ``ce_in``
  by 0.1 and 0.6 ps), by 3.0 ps at TT in ``scan_shift`` on the same two ends, and by 25.4 ps at FF in
  ``scan_shift`` at 44 ends: the four response-queue SRAMs' enables and addresses from ``fab_rsp_ready`` (32 ends,
  -27.8 ps at 43 ends on ``route-top-32``), and now also the partitions' scan inputs (12 ends, up to 12.0 ps into
  ``u_ch6``), which passed on ``route-top-32``: the routed repair, aiming at 8 ps of setup slack in the functional
  mode, is the likely cause, since the flow does not time scan shift, but their paths were not traced; SS meets
  hold in every mode. The partitions' ``clk_mem_a`` pins miss the pulse width that the partition's views ask, by
  61.2, 38.1 and 25.8 ps at SS, TT and FF, as on ``route-top-32``. Electrical: 51 pins over the 0.32 ns slew limit
  at SS, 48 of them the partitions' DFI address outputs on their wires to the die's edge (0.359 ns and less) and
  three on top nets, the worst 0.367 ns at ``max_length156922``'s input (0.394 ns on ``route-top-32``). The part
  that holds slack, electrical, parasitics, corners and the four audits gave its verdicts on the first four after
  10,719 s: slack open (60 of 69 items), electrical open (15 of 19: slew in the three modes and the DFI ports'
  buffers), parasitics and corners pass; the four audits were still running at hand-in. DRC was not run on this
  layout.
