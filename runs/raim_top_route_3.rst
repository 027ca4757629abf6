Top: reset copies, pipelining, the partition trunk and the routed tops
======================================================================

These runs took the top from ``route-top-2`` (-302.5 ps after detailed route, with the internal reset's release
as its worst path) to the frozen RTL. All of them ran on the rebuilt partition of ``route-channel-5``. The
flow's numbers are at SS in ``ddr6400`` unless a line says otherwise.

Reset copies (``place-top-7``)
  The internal reset left the reset controller as one register and crossed the core slot through about 700 ps
  of buffers. With one copy for each unit, channel bus and partition, all loaded in the same cycle, placed setup
  went from -590.2 ps to -298.2 ps (TNS -501 to -291 ns), and the reset's recovery paths now end inside their
  units. The reset, fabric reset, channel reset, degraded, ordering and configuration runs passed with the
  change.

Global route and the hold buffers (``route-top-3``)
  The clock tree stage met setup on estimated wires (+0.2 ps), but global route read -452.3 ps: long
  corridor and channel-bus nets on the routes' layers came out much slower than the placement's estimate. The
  first try stopped on one overflowing gcell edge after hold repair had added 14,929 buffers. Part of these
  were on the DFI outputs, whose hold the back-end session judged at the fast corner against the slow corner's
  600 ps PHY latency, since one source latency serves both corners there; the back end now leaves that hold to
  sign-off, which times each corner alone. Global route then added 12,317 hold buffers, overflow 0, at
  -405.6 ps. The tree builder had balanced the top's registers against the partitions' inner delay branch by
  branch (latency 259.8 to 511.8 ps, 11 to 26 inverters deep, 252 ps of skew before its own repair), so hold
  between neighbouring registers paid the derates on most of the tree. The global route left 22% of the die
  asking for more than detailed routing can fill, worst at the pin edges of the SRAM block's middle column
  (144% near 502.7, 43.3 um). A map of the route guides showed the corridor full on M6 and M7 near the slot and
  the slot crowded on M4 to M7, with little use of M6 and M7 over the partitions away from the slot.

Wider slot (``place-top-8``)
  Holding the slot to 55% instead of 65% widened it from 265.6 to 296.1 um and lowered the start utilization to
  43.3%, but placed setup fell to -463.0 ps on longer engine paths (with the lost-line rebuild's RTL as well),
  so the slot stayed at 65%.

Pipelining (``place-top-9``)
  The channel buses got a core stage in the slot ahead of the corridor register, the write halves one register
  per side of the slot instead of one for all eight partitions, the read tracker registered picks, the GF array
  registered one-hot operand selects, the hand-over its next pick and line index, and each bus now chooses its
  request's address and id after its core stage. Placed setup reached -193.6 ps (TNS -70.7 ns, 1,997 failing
  ends) against about -44 ps. Placement reacts strongly to small netlist changes here: whole units moved by
  100 to 200 um between nearly equal netlists, and WNS moved between -190 and -480 ps, so each figure belongs to
  one netlist. What still fails: the configuration register that drives all eight partitions (-193.6 ps; a copy
  per side added a configuration cycle, and one grade run then failed its figure), the read return from the
  outer partitions into their corridor register, which placement puts beside the slot (about -190 ps), the
  write engine's decision stage into its entry tables and the pending-write buffer (-70 to -164 ps, about 1,000
  ends), and the fabric port's response select behind the engine's ready (-130 ps, 464 ends).

Partition trunk (``cts-top-1``)
  The partitions' ``clk_fab`` pins now get a trunk of their own, and the register tree is built alone (10 to 14
  inverters deep) and delayed at its root. Hold buffers fell from 10,321 to 8,159 at the tree stage and from
  12,317 to 9,849 at global route; setup at the tree stage went from +0.5 to -12.9 ps, and the estimated flat
  skew from 72.5 to 78.6 ps. The partition spreads its own fabric-side registers over about 66 ps, which bounds
  the block-wide skew from below.

Routed top for sign-off (``route-top-4``)
  To learn what the sign-off command makes of the top, the RTL of 1b5b771 (reset copies and lost-line rebuild,
  before the pipelining) was routed without hold repair at global route and without routed repair: detailed
  route 40 minutes, 4,971 router violations left (4,751 after the finish), setup -318.2 ps, hold -139.7 ps at FF
  on the flow's timer. Its sign-off is recorded in Sign-off of the routed top.

Routed frozen RTL (``route-top-5``)
  The frozen RTL (34196c9) with the pipelining and the partition trunk went through the whole back end
  (``make THREADS=8 build/raim_top/final.gds final-views-raim_top``). The clock tree stage read -18.3 ps and added
  5,906 hold buffers; global route read -505.4 ps (TNS -645 ns) with 7,873 more hold buffers and overflow 0,
  22.6% of the die again above what detailed routing can fill (worst 136% at the corridor's edge near 676, 161
  um). The detailed route stopped at its 40-minute limit with 14,384 violations and 11,240 wiring faults. The
  routed repair undid each of its rounds, because each brought violations (the first re-wired 55,852 nets whose
  pins had moved), but its own routing calls went on clearing the detailed route's violations: the finish left
  3,844 router violations and 88 wiring faults, setup -393.8 ps (TNS -381 ns) and hold -55.1 ps at FF on the
  flow's timer. The worst setup path runs from a write-half register of the slot's east side (``wr_side_q``,
  clocked at 692 ps) through about 600 ps of repeaters into ``u_ch6``'s write-data inputs, whose clock pin sees
  282 ps: from placement to routing the register tree's latency grew by about 170 ps and the partition trunk's by
  50 ps, so top-to-partition paths lost what the root delay was meant to balance.

Checks on ``route-top-5`` (``checks-2``)
  ``make -k clock-check-raim_top`` gives ``clk_fab`` insertion 675.7 ps and skew 120.6 ps at SS (111.2 ps at
  FF), against 595 and 100; the channel trees pass (at most 604.9 ps insertion, 31.8 ps skew, 7.9 ps of
  duty-cycle distortion and 617.1 ps pulses at SS). ``make cell-mix-raim_top`` passes the SLVT shares (9.94% of
  the top's logic cells, 4.23% over both levels) and the channels (9.99 um at most), and fails the start
  utilization (46.9% against 52%). ``make -k flat-timing`` fails setup at SS in both grades (-393.9 ps, 6,041
  ends, the same path), hold at FF from ``scan_in[22]`` (-46.6 ps), the DFI outputs' and inputs' hold at FF in
  ``ddr6400`` by 0.9 and 3.3 ps, and in ``scan_shift`` the partitions' crossings from the memory side into the
  fabric side's synchronizers (-287.4 ps at SS), which that mode times as one clock across the two trees, and
  the DFI outputs' hold (-174.5 ps at SS). The memory-side chains' scan inputs, which missed hold by 375 ps on
  ``route-top-2``, now pass.

Next
  The routed top misses setup by about 390 ps and its detailed route is not clean. The clock tree has to be
  balanced on routed wires, or its root delay aimed at the routed growth; the write halves and the
  configuration register still cross half the die in one cycle; and the slot and the corridor's mouths need
  room for routes before the detailed route can close.
