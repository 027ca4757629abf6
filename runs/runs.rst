Runs
====

Each row is one run of a flow stage or check. Timing is at the SS corner in the main mode (``ddr6400``)
with the placement's parasitics and ideal clocks unless a record says otherwise. Hold is not timed before
the clock tree. A dash means that the stage does not produce the figure. Runs that decided something have a
record of their own in this folder.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 12 8 10 8 12

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cells
     - Area (um2)
   * - ``synth-top-1``
     - top
     - trial synthesis
     - about -3,700 / not read
     - -
     - -
     - -
     - 182,942
     - not read
   * - ``synth-top-2``
     - top
     - trial synthesis
     - about -1,055 / not read
     - -
     - -
     - -
     - 98,842
     - not read
   * - ``synth-channel-1``
     - partition
     - trial synthesis
     - met by the synthesis estimate
     - -
     - -
     - -
     - 26,690
     - 5,354
   * - ``place-channel-1``
     - partition
     - global placement
     - +182.8 / 0 (``clk_fab``), +264.2 / 0 (``clk_mem_a``)
     - -
     - 0
     - -
     - 34,351
     - core 79.4 x 158.8 um
   * - ``place-top-1``
     - top
     - global placement
     - -803.5 / -1,546,064 (``clk_fab``), -124.7 / -1,944 (``clk_mem_a``)
     - -
     - 14,261
     - -
     - 166,056
     - core 973.9 x 183.6 um
   * - ``place-top-2`` to ``place-top-5``
     - top
     - global placement
     - -625.2 to -991.9 (``clk_fab``)
     - -
     - 45,420 to 64
     - -
     - about 96,000 after synthesis
     - see the top placement records
   * - ``place-top-6``
     - top
     - global placement, RTL of f2fc370
     - -498.7 / -1,189,967 (``clk_fab``), -157.6 / -5,737 (``clk_mem_a``)
     - -
     - 229
     - -
     - 101,489 after synthesis, 178,907 placed
     - core 986.9 x 183.6 um
   * - ``place-channel-2``
     - partition
     - global placement
     - +144.6 / 0 (``clk_fab``), +171.4 / 0 (``clk_mem_a``)
     - -
     - 0
     - -
     - 27,710 after synthesis, 34,426 placed
     - core 79.4 x 158.8 um
   * - ``route-channel-1``
     - partition
     - detailed route and fill, whole sign-off
     - +97.4 / 0 (worst mode, SS, sign-off)
     - +6.7 at FF, +19.0 at SS
     - 0
     - 0 router, 0 beyond stock DRC markers
     - 36,586
     - 7,182 cells, utilization 57.5%
   * - ``scan-shift-1``
     - both levels
     - scan shift simulation of the placed netlists
     - -
     - -
     - -
     - -
     - -
     - partition chains 0, 1 and 3 and all 36 top chains fail; all pass with the clears held
   * - ``xcheck-1``
     - top RTL
     - four-state reset check
     - -
     - -
     - -
     - -
     - -
     - passes, 12,638 samples
   * - ``bench-1``
     - top RTL
     - testbench, RTL of f2fc370
     - -
     - -
     - -
     - -
     - -
     - six of eleven runs pass
   * - ``route-channel-2``
     - partition
     - detailed route and fill; sign-off of crossings, slack and clocks
     - +107.1 / 0 (worst mode, SS, sign-off)
     - +1.7 at FF
     - 0
     - 0 router violations; DRC not run
     - 37,008
     - 7,224 cells, utilization 57.5%
   * - ``route-channel-3``
     - partition
     - detailed route and fill; sign-off of slack, clocks, crossings and electrical
     - +79.8 / 0 (worst mode, SS, sign-off)
     - +12.1 at FF, +30.3 at SS
     - 0
     - 0 router violations; DRC not run
     - 38,464
     - 7,385 cells, utilization 58.8%
   * - ``checks-1``
     - partition
     - the project's layout checks on ``route-channel-1``
     - -
     - -
     - -
     - -
     - 36,586
     - duty-cycle distortion 28.6 ps, SLVT 0.30%
   * - ``place-top-rtl-0``
     - top
     - global placement, RTL of 9716457
     - -612.1 / -1,659,854 (``clk_fab``)
     - -
     - 151
     - -
     - 180,636 placed
     - not read
   * - ``place-top-rtl-1``
     - top
     - global placement, top units reworked
     - -484.9 / -861,836 (``clk_fab``)
     - -
     - 59
     - -
     - 176,683 placed
     - not read
   * - ``place-top-e4``
     - top
     - global placement, write engine reworked
     - -401.4 / -502,584 (``clk_fab``), -157.6 / -5,737 (``clk_mem_a``)
     - -
     - 23
     - -
     - 106,809 after synthesis, 184,043 placed
     - not read
   * - ``synth-top-3``
     - top
     - flow synthesis of the merged top RTL
     - -
     - -
     - -
     - -
     - 103,583
     - 32,854
   * - ``scan-shift-2``
     - both levels
     - scan shift simulation with the test-mode reset bypass
     - -
     - -
     - -
     - -
     - -
     - partition 4 of 4 chains pass; top 36 of 36 in a trial with ``test_mode`` connected
   * - ``switch-1``
     - top RTL, routed partitions
     - grade switch simulation on ``route-channel-1``
     - -
     - -
     - -
     - -
     - -
     - fails: no response after the changes to grade B, low pulses of 598.1 ps
   * - ``switch-2``
     - top RTL, routed partitions
     - grade switch simulation on ``route-channel-3``
     - -
     - -
     - -
     - -
     - -
     - passes both seeds, narrowest pulses 618.2 ps high and 622.3 ps low
   * - ``bench-2``
     - top RTL
     - testbench, twelve runs, merged RTL
     - -
     - -
     - -
     - -
     - -
     - eight of twelve runs pass
   * - ``route-top-1``
     - top
     - detailed route (40-minute limit), fill, GDS and views, RTL of 9716457
     - -498.2 / -1,443,304 (``clk_fab``, global route); -410.4 / -1,112,832 after detailed route
     - -71.6 at FF (global route), -61.8 after detailed route
     - 0
     - 7,856 router violations (sign-off routing: 9,251 markers, 2 opens)
     - 176,906
     - core 996.6 x 183.6 um
   * - ``route-channel-4``
     - partition
     - detailed route, fill, GDS and views; whole sign-off
     - +107.7 / 0 (worst mode, SS, sign-off)
     - +11.8 (sign-off, worst corner)
     - 0
     - 0 router violations; sign-off DRC passes
     - 27,821 after synthesis, 38,937 routed
     - 7,403.5 cells, utilization 58.4%
   * - ``route-top-2``
     - top
     - detailed route (40-minute limit), fill, GDS and views, merged RTL
     - -383.5 / -551,849 (``clk_fab``, global route); -302.5 / -356,101 after detailed route
     - -15.4 at FF (``clk_fab``)
     - 0
     - 3,906 router violations, 12,164 wiring faults
     - 104,165 after synthesis, 174,403 routed
     - core 998.2 x 184.1 um
   * - ``scan-shift-3``
     - both levels
     - scan shift simulation of ``route-channel-4`` and ``route-top-2``'s placed netlists
     - -
     - -
     - -
     - -
     - -
     - partition 4 of 4 chains pass, top 36 of 36
   * - ``route-channel-5``
     - partition
     - ``route-channel-4``'s flow rebuilt from the committed files on another machine, to the views; whole
       sign-off with ``--record``
     - +107.7 / 0 (worst mode, SS, sign-off); flow +104.0
     - +11.8 (sign-off, worst corner); flow +14.2 at FF
     - 0
     - 0 router violations; sign-off DRC passes
     - 27,821 after synthesis, 38,937 routed
     - 7,403.5 cells, utilization 58.4%
   * - ``place-top-7``
     - top
     - global placement, with one internal reset register for each unit, bus and partition
     - -298.2 / -291,053
     - -
     - 0
     - -
     - 104,707 after synthesis, 181,518 placed
     - core 998.6 x 184.1 um, start utilization 46.3%
   * - ``route-top-3``
     - top
     - clock tree and global route of ``place-top-7``, first with the DFI outputs' hold repaired at the fast corner
       against the slow latency (overflow 1, stopped), then with that hold left to sign-off; detailed route stopped
       by hand
     - +0.2 at the clock tree stage; -405.6 / -641,013 at global route
     - -39.9 at FF (global route)
     - 0 (1 in the first try)
     - -
     - 174,837 at global route; 10,573 hold buffers at the tree stage and 12,317 at global route
     - -
   * - ``place-top-8``
     - top
     - global placement with the core slot held to 55% instead of 65% (trial)
     - -463.0 / -639,782
     - -
     - 0
     - -
     - 192,338 placed
     - core 1,029.2 x 184.1 um, start utilization 43.3%; the wider slot lengthened the engine's paths, not kept
   * - ``place-top-9``
     - top
     - global placement of the pipelined RTL: channel-bus core stage, write halves per side of the slot,
       registered picks in the read tracker, the GF array's registered operand selects, the hand-over's next pick
     - -193.6 / -70,724 (1,997 failing ends)
     - -
     - 0
     - -
     - 115,268 after synthesis, 193,418 placed
     - start utilization 46.9%
   * - ``cts-top-1``
     - top
     - clock tree stage with the partitions' ``clk_fab`` pins on a trunk of their own and the register tree built
       apart, delayed at its root
     - -12.9 at the tree stage; -349.4 at global route
     - -55.3 at FF after repair
     - 0
     - -
     - hold buffers 8,159 at the tree stage (10,321 before) and 9,849 at global route (12,317 before)
     - -
   * - ``route-top-4``
     - top
     - RTL with the reset copies and the lost-line rebuild (1b5b771): clock tree, global route without hold repair,
       40-minute detailed route, no routed repair, fill, GDS and views; whole sign-off of the top
     - -359.3 / -614,172 (global route); -318.2 / -584,566 after detailed route
     - -139.7 at FF (no hold repair after the tree stage)
     - 0
     - 4,751 router violations and 265 wiring faults after the finish
     - 165,510 routed
     - utilization 52.4%, SLVT 15.6%
   * - ``bench-3``
     - both levels
     - the twelve-run testbench on the frozen RTL (34196c9), in Verilator
     - -
     - -
     - -
     - -
     - -
     - 9 of 12 runs pass; workload, strides and grade fail only on their figures
   * - ``route-top-6``
     - top
     - frozen RTL, routability-driven timing placement, detailed route ended after its twentieth iteration, routed
       repair, fill, GDS and views (b4b5965)
     - -220.9 / -92,690 placed; -480.2 / -436,857 (global route); -339.1 / -246,407 routed (flow)
     - -64.4 at FF (flow)
     - 0 (2 after the first routes)
     - 109 router violations and 1 wiring fault (297 and 21 after the detailed route)
     - 178,455 routed
     - 27,424.3 (utilization 53.0%, SLVT 11.6%)
   * - ``route-top-7``
     - top
     - as ``route-top-6``, with soft keep-outs along the SRAM pin edges of the middle logic column (8864123)
     - -358.4 / -92,567 placed; -406.1 / -450,506 (global route); -325.9 / -214,623 routed (flow)
     - -61.3 at FF (flow)
     - 0
     - 94 router violations and 1 wiring fault (199 and 0 after the detailed route)
     - 176,439 routed
     - 27,305.4 (utilization 52.9%, SLVT 11.0%)
   * - ``route-top-8``
     - top
     - frozen RTL, ``route-top-7``'s flow with the grid's stacks from M5 to M8 kept within six rows of cuts;
       stopped at global route
     - -189.5 / -82,246 placed; -429.2 / -501,977 (global route)
     - -107.9 at FF (global route)
     - 0
     - -
     - 178,472 (global route)
     - 27,411.4
   * - ``route-top-9``
     - top
     - as ``route-top-8``, with the wires before global route estimated from the extraction rules; stopped at
       global route
     - -458.8 / -112,076 placed; -354.5 / -372,974 (global route)
     - -60.3 at FF (global route)
     - 0
     - -
     - 173,485 (global route)
     - 27,126.0
   * - ``route-top-10``
     - top
     - as ``route-top-9``, with the slew margin of repair at 60% and buffers on the scan ports; stopped at global
       route
     - -388.4 / -397,947 placed; -325.9 / -269,137 (global route)
     - +8.9 at FF (global route)
     - 0
     - -
     - 187,704 (global route)
     - 28,680.1
   * - ``route-top-11``
     - top
     - as ``route-top-10``, with the landing slots and the write halves' side copies free of the core slot;
       stopped after placement
     - -761.3 / -1,899,348 placed
     - -
     - 1,587,971 (placement's global route)
     - -
     - 238,833 placed
     - utilization 64.1% placed
   * - ``route-top-12``
     - top
     - as ``route-top-10``, with only the write halves' side copies free; stopped at global route
     - -497.9 / -285,238 placed; -469.6 / -561,645 (global route)
     - +2.8 at FF (global route)
     - 0
     - -
     - 193,486 (global route)
     - 29,221.1
   * - ``route-top-13``
     - top
     - as ``route-top-10``, with repair's price of timing against area raised (``-area_per_period 10``); stopped
       at global route
     - -318.0 / -85,061 placed; -305.7 / -248,796 (global route)
     - +8.7 at FF (global route)
     - 0
     - -
     - 185,683 (global route)
     - 28,472.5
   * - ``route-top-14``
     - top
     - as ``route-top-13``, on an RTL trial with a corridor stage for the write halves and the configuration port;
       stopped after placement, trial not merged
     - -689.5 / -590,939 placed
     - -
     - 275,126 (placement's global route)
     - -
     - 211,222 placed
     - utilization 57.0% placed
   * - ``route-top-15``
     - top
     - as ``route-top-13``, with setup repair on the global routes; GDS and views
     - -207.9 / -33,058 (global route); -118.2 / -12,359 routed (flow)
     - +7.7 at FF (flow)
     - 0 (195,774 tracks over 115% of what detailed routing fills)
     - 161,333 router violations and 180 wiring faults; the router gave up
     - 186,107 routed
     - 30,284.4 (utilization 56.5%, SLVT 16.4%)
   * - ``route-top-16``
     - top
     - ``route-top-13``'s flow to GDS and views (hold only on the global routes), THREADS 5
     - -318.0 / -85,061 placed; -305.7 / -248,796 (global route); -242.4 / -169,068 routed (flow)
     - +6.9 at FF (flow)
     - 0
     - 661 router violations and 18 wiring faults (721 and 24 after the detailed route)
     - 185,743 routed
     - 28,477.1 (utilization 54.3%, SLVT 11.4%)
   * - ``route-channel-6``
     - partition
     - the partition with the early refresh (b0bac4a's RTL), to GDS and views; whole sign-off, then bench and
       gatesim again with the bench's response hold by channel
     - +86.4 / 0 (worst mode, SS, sign-off); flow +81.7
     - +10.2 (sign-off, worst corner); flow +11.4 at FF
     - 0
     - 0 router violations; sign-off DRC passes
     - 27,835 after synthesis, 38,731 routed
     - 7,394.2 cells, utilization 58.4%
   * - ``route-top-17``
     - top
     - the RTL with the response reserve and parked reads, ``route-top-16``'s flow with up to three gcell edges
       over capacity allowed into the detailed route; GDS and views, on ``route-channel-6``
     - -259.8 / -186,289 placed; -363.2 / -400,629 (global route); -312.2 / -313,266 routed (flow)
     - +10.4 at FF (flow)
     - 3 gcell edges one track over (6 in the full route)
     - 3,764 router violations and 80 wiring faults (2,342 and 112 after the detailed route)
     - 132,755 after synthesis, 215,235 routed
     - 34,142.7 (utilization 56.5%, SLVT 13.6%)
   * - ``route-top-18``
     - top
     - the landed RTL (c1f0592) with the core slot sized for its cells after repair (1.25 times the synthesized
       area at 65%); to global route
     - -394.3 / -466,852 placed; -372.9 / -386,774 (global route)
     - +3.2 at FF (global route)
     - 0 (39,517 tracks over 115% of what detailed routing fills)
     - not routed
     - 219,126 at global route
     - 34,459.5 (start utilization 43.5%, core 1,103.2 x 184.1 um)
   * - ``route-top-19``
     - top
     - ``route-top-18`` with the corridor at 1.4 times one side's bus wires (33.2 um); to global route, its detailed
       route stopped
     - -469.7 / -334,448 placed; -310.5 / -349,382 (global route)
     - +1.8 at FF (global route)
     - 0 (19.4% of the die over what detailed routing fills, at most 124%)
     - not reached
     - 220,850 at global route
     - 34,516.3 (start utilization 40.2%, core 1,084.3 x 194.7 um)
   * - ``route-channel-7``
     - partition
     - ``route-channel-6`` with the fabric-side budgets input 600 ps (minimum 40 ps) and output 560 ps; GDS, views
       and whole sign-off
     - +50.0 / 0 (flow); sign-off in the record of sign-off runs below
     - +15.9 at SS, flow
     - 0
     - 0 router violations
     - 27,835 after synthesis
     - see the sign-off row
   * - ``route-top-20``
     - top
     - ``route-top-19`` on ``route-channel-7``; GDS
     - -403.7 / -454,867 placed; -251.6 / -182,843 (global route); -188.2 / -133,530 routed (flow)
     - -25.0 at FF (flow)
     - 0 (13,560 tracks over 115%)
     - 13 router violations, 1 wiring fault (13 and none after the detailed route, in 457 s)
     - 224,195 routed
     - 34,851.1 (utilization 47.7%, SLVT 13.9%)
   * - ``route-top-21``
     - top
     - ``route-top-20`` with M6 and M7 for the 2,505 nets to the partitions of 300 um or more and M4 to M7 for the
       1,454 of 100 um or more; to global route
     - -358.6 / -482,172 placed; -448.8 / -253,526 (global route)
     - +9.0 at FF (global route)
     - 0 (16.1% of the die over what detailed routing fills)
     - not routed
     - 222,230 at global route
     - 34,686.0
   * - ``route-top-22``
     - top
     - ``route-top-20`` with three passes of setup repair on the global routes; detailed route stopped in its
       fifth iteration
     - -83.8 / -17,068 (global route)
     - +5.8 at FF (global route)
     - 0 (148,893 tracks over 115%, at most 144%)
     - 451,904 after the detailed route's first iteration, 137,717 after its fifth
     - 224,154 at global route
     - 36,239.7
   * - ``route-top-23``
     - top
     - ``route-top-22`` with sizes and threshold voltages only in that repair; to global route
     - -94.0 / -16,684 (global route)
     - +5.8 at FF (global route)
     - 0 (147,518 tracks over 115%)
     - not routed
     - 222,882 at global route
     - 36,161.1
   * - ``route-top-24``
     - top
     - ``route-top-20`` with a hold edit of the routed layout after the routed repair; GDS and views
     - -189.4 / -138,264 routed (flow)
     - +1.6 at FF (flow)
     - 0
     - 13 router violations, all where the two SRAM rows abut; no wiring fault
     - 227,550 routed
     - 35,104.3 (utilization 47.9%, SLVT 13.7%)
   * - ``route-top-25``
     - top
     - ``route-top-24``'s flow with 0.54 um between the two SRAM rows and the PHY latency estimates of 242b27d,
       whose constraints synthesis reads, so the netlist differs; stopped in its routed repair
     - -200.6 / -75,905 (global route); -177.4 / -31,160 after the detailed route (flow)
     - -16.2 at FF after the detailed route (flow)
     - 0 (14,371 tracks over 115%)
     - 192 router violations and 20 wiring faults after the detailed route (1,298 s at 4 threads)
     - 220,608 at global route
     - -
   * - ``route-channel-8``
     - partition
     - the RTL of ``bench-9`` (not merged) with ``route-channel-7``'s flow, one gcell edge over the kept-back
       capacity allowed into the detailed route; GDS and views
     - +14.8 / 0 (flow)
     - +16.5 at FF (flow)
     - 1 gcell edge one track over the kept-back capacity (101%)
     - 0 router violations
     - 34,508 after synthesis, 48,332 routed
     - 9,613.2 (utilization 58.4%, 92.9 x 183.6 um)
   * - ``route-top-26``
     - top
     - the RTL of ``bench-9`` (not merged) with ``route-top-24``'s flow on ``route-channel-8``; stopped at global
       route, which the flow's check refuses
     - -627.9 / -1,279,349 placed; -203.4 / -39,153 after the tree; -465.2 / -792,200 (global route)
     - +6.8 at FF (global route)
     - 2,429 gcell edges (2,706 in the full route), 195,346 tracks over 115%
     - not routed
     - 166,705 after synthesis, 270,742 at global route
     - 41,717.9 (start utilization 41.3%, core 1,202.9 x 211.1 um)
   * - ``route-top-27``
     - top
     - ``route-top-24``'s placement with the top's clock tree of LVT inverters in place of SLVT; to the tree stage
     - -61.6 / -4,112 after the tree (-42.2 / -990 on ``route-top-24``)
     - +3.9 at FF after the tree
     - -
     - -
     - -
     - ``clk_fab``'s latest register at FF 373.6 ps after the tree (376.1 ps with SLVT); not taken further
   * - ``route-channel-9``
     - partition
     - ``route-channel-7`` with the DFI outputs held 70 ps past the mean arrival and the DFI and scan inputs 50 ps
       before it; GDS, views and whole sign-off
     - +46.9 / 0 (flow); sign-off in the record of sign-off runs below
     - +15.0 at FF (flow)
     - 0
     - 0 router violations
     - 39,877 routed
     - 7,509.4 (utilization 59.3%)
   * - ``route-top-28``
     - top
     - ``route-top-24``'s placement, the tree onwards on ``route-channel-9``'s views; GDS and views (8 threads)
     - -212.4 / -91,743 (global route); -149.1 / -48,984 routed (flow)
     - +1.0 at FF (flow)
     - 0
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 216,844 routed
     - 34,200.8 (SLVT 13.4%)
   * - ``route-top-29``
     - top
     - ``route-top-28`` with the write halves' side copies placed and held at the middle of their partitions'
       pins; stopped in the detailed route, not kept
     - -409.1 / -366,811 placed; -334.5 / -127,530 (global route)
     - +7.9 at FF (global route)
     - 0
     - not routed
     - 224,133 at global route
     - 34,859.1
   * - ``route-top-30``
     - top
     - an RTL trial with a configuration word for each side, and the side copies of both placed 60% of the way
       from their driver to their pins; stopped in the detailed route, not kept
     - -294.9 / -234,468 placed; -461.5 / -172,261 (global route)
     - +11.2 at FF (global route)
     - 0 (20,395 tracks over 115%)
     - not routed
     - 132,979 after synthesis, 221,995 at global route
     - 34,568.4
   * - ``route-top-31``
     - top
     - ``route-top-28`` with a setup margin of 150 ps in the repair after the tree; GDS and views (8 threads)
     - -10.3 after the tree; -154.1 / -21,063 (global route); -109.9 / -7,417 routed (flow)
     - +4.3 at FF (flow)
     - 0 (9,107 tracks over 115%)
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 218,645 routed
     - 34,602.3 (SLVT 24.3%)
   * - ``route-top-32``
     - top
     - ``route-top-31`` with 250 ps and five passes; GDS and views (4 threads); the layout this round keeps
     - +5.6 after the tree; -111.8 / -24,093 (global route); -6.8 / -262 routed (flow)
     - -4.4 at FF (flow), ``fab_rsp_ready`` into an SRAM's ``ce_in``
     - 0 (10,536 tracks over 115%)
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 225,644 routed
     - 35,286.7 (utilization 48.1%, SLVT 29.7%)
   * - ``route-top-33``
     - top
     - the routed repair of ``route-top-32``'s detailed route again with five rounds and the further rounds; GDS;
       a trial on a branch, not landed
     - -1.7 / -24 routed (flow)
     - -4.4 at FF (flow), ``fab_rsp_ready`` into an SRAM's ``ce_in``
     - -
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 225,630 routed
     - 35,291.3 (SLVT 29.66%)
   * - ``route-top-34``
     - top
     - ``route-top-33`` with delay buffers on the short branches into the SRAMs after the hold edit (cb032d4); GDS
     - -1.7 / -24 routed (flow)
     - -2.3 at FF (flow), ``fab_rsp_ready`` into the response-queue SRAMs
     - -
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 225,643 routed
     - 35,292.2 (SLVT 29.66%)
   * - ``route-top-35``
     - top
     - ``route-top-34`` with the routed repair aiming at 8 ps of setup slack (586183b); GDS and views (4 threads);
       the layout this round keeps
     - +1.1 / 0 routed (flow)
     - -2.3 at FF (flow), ``fab_rsp_ready`` into the response-queue SRAMs
     - -
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 227,591 routed
     - 35,453.7 (utilization 48.3%, SLVT 29.32%)
   * - ``route-top-36``
     - top
     - ``route-top-35`` with the late ends' RVT buffers swapped to LVT (61e25c0); stopped in its routed repair
     - -
     - -
     - -
     - not finished
     - -
     - -
   * - ``route-top-37``
     - top
     - ``route-top-36`` with the short paths' cells swapped to a slower threshold voltage before padding (26a82ec);
       GDS; a trial on the branch routed-eco-swap, not signed off
     - +1.5 / 0 routed (flow)
     - -1.2 at FF (flow), the response-queue SRAMs' ``ce_in``
     - -
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 227,588 routed
     - 35,453.5 (SLVT 29.31%)
   * - ``route-top-38``
     - top
     - ``route-top-37`` with the scan clock fed from its port to the root mux before the routed repair (b9e56a8);
       GDS; the rounds took another course; not kept
     - -1.0 / -1.2 routed (flow)
     - -1.0 at FF (flow), a response-queue SRAM's ``ce_in``
     - -
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 225,692 routed
     - 35,323.7 (SLVT 29.69%)
   * - ``route-top-39``
     - top
     - ``route-top-37`` with the scan clock fed from its port to the root mux after the routed repair (1c299cb);
       GDS; kept
     - +1.3 / 0 routed (flow)
     - -1.3 at FF (flow), the response-queue SRAMs' ``ce_in``
     - -
     - 13 router violations where the SRAM rows abut; no wiring fault
     - 227,588 routed
     - 35,453.6 (SLVT 29.31%)
   * - ``checks-6``
     - both levels
     - the project's checks on ``route-top-32`` and ``route-channel-9``: clock trees, cell mix, flat timing in
       every mode and corner, scan shift
     - -27.9 flat at SS in ``ddr6400`` and ``ddr4800`` (520 ends, scan inputs into the partitions' chains); the
       functional paths meet
     - at FF -10.1 (``ddr6400``) and -16.4 (``ddr4800``) on two scan outputs; every DFI budget passes (FF: inputs
       +24.8, outputs +9.7); in ``scan_shift`` -307.8 on the partitions' crossings and -96.0 on DFI outputs
     - -
     - -
     - -
     - ``clk_fab`` insertion 651.8 ps at SS (fail), skew 97.8 ps at SS and 122.5 ps at FF (fail); channel trees
       pass (689.2 ps, 21.5 ps, 11.9 ps, 613.1 ps); SLVT 29.61% and 13.33%; start utilization 40.24% (fail);
       channels 9.99 um; scan shift 4 of 4 and 36 of 36
   * - ``switch-7``
     - top
     - grade switch simulation of c1f0592's top RTL and the eight routed partitions of ``route-channel-9``
     - -
     - -
     - -
     - -
     - -
     - passes both seeds (365 and 447 requests, every one answered, no error); narrowest pulses 619.4 ps high
       and 620.4 ps low
   * - ``checks-5``
     - both levels
     - the project's checks on ``route-top-24`` and ``route-channel-7``: clock trees, cell mix, scan shift, flat
       timing in every mode and corner
     - -189.4 flat at SS in ``ddr6400`` and ``ddr4800`` (3,710 ends)
     - at FF -21.3 (``ddr6400``) and -30.3 (``ddr4800``) on DFI inputs, -13.9 and -22.5 on DFI outputs; -5.9 at SS
       on 56 DFI inputs in ``ddr4800``; in ``scan_shift`` -365.1 on the partitions' crossings and -175.3 on DFI
       outputs; the reset synchronizers' -49.3 at FF is left out since
     - -
     - -
     - -
     - ``clk_fab`` insertion 693.4 ps and skew 111.6 ps at SS, 489.5 ps and 149.8 ps at FF (fail); channel trees
       pass; SLVT 13.70% and 6.61%; start utilization 40.24% (fail); channels 9.99 um; scan shift 4 of 4 and 36
       of 36 with the trace followed through 64 repeaters
   * - ``checks-3``
     - both levels
     - ``make -k checks`` on ``route-top-6``
     - -339.1 flat at SS
     - -46.2 at FF from ``scan_in[26]``
     - -
     - -
     - -
     - ``clk_fab`` insertion 643.1 ps, skew 105.6 ps; start utilization 46.9%; reset check passes
   * - ``switch-4``
     - both levels
     - grade switch simulation of the top's RTL with the routed partitions, with the bench's power-up (5821154)
     - -
     - -
     - -
     - -
     - -
     - passes both seeds; narrowest pulses 625.0 ps high, 613.2 ps low
   * - ``checks-4``
     - both levels
     - the project's checks on ``route-top-17`` and ``route-channel-6`` but flat timing: four-state reset check,
       scan shift, clock trees, cell mix
     - -
     - -
     - -
     - -
     - -
     - xcheck passes (12,640 samples); scan shift 4 of 4 and 36 of 36 chains; ``clk_fab`` insertion 741.4 ps and
       skew 102.4 ps at SS (fail); channel trees pass (576.2 ps, 17.3 ps, 8.1 ps, 616.9 ps); SLVT 13.62% and
       6.06%; start utilization 48.33% (fail); channels 9.99 um
   * - ``switch-5``
     - top
     - grade switch simulation of the RTL with the response reserve and parked reads and the eight routed
       partitions of ``route-channel-6``
     - -
     - -
     - -
     - -
     - -
     - passes both seeds; narrowest pulses 620.5 ps high and 619.9 ps low
   * - ``switch-6``
     - top
     - grade switch simulation of c1f0592's top RTL and the eight routed partitions of ``route-channel-7``
     - -
     - -
     - -
     - -
     - -
     - passes both seeds (365 and 451 requests, every one answered, no error); narrowest pulses 618.2 ps high
       and 621.4 ps low
   * - ``bench-4``
     - both levels
     - the twelve-run testbench with its power-up ahead of the first reset (c67900a), in Verilator, with zero and
       with random start values (start seeds 1 to 3, and 1 to 12 for ``config``)
     - -
     - -
     - -
     - -
     - -
     - 9 of 12 runs pass at every start state; reads 1.007, strides 1.002 / 1.010, DDR5-4800 1.045, writes 12.12
       cycles a line
   * - ``bench-5``
     - both levels
     - the twelve-run testbench with the shorter response hold, the parity rule for writes to erased channels and
       the fabric outputs passed through package variables (208f04a), in Verilator
     - -
     - -
     - -
     - -
     - -
     - 9 of 12 runs pass with the figures of ``bench-4``; 171,268 ``clk_fab`` cycles and 93.9e9 instructions
       over the twelve runs against 187,267 and 114.6e9; the sign-off command's bench check at 5821154 (with the
       DRAM models judging from two cycles after the first reset) timed the twelve runs at 32.9 s, against 44 and
       46 s in its whole runs with ``bench-4``
   * - ``bench-6``
     - both levels
     - the twelve-run testbench on b6b87c2 in Verilator, workload at seeds 1 to 8, the other runs at seeds 1 to
       3, ``reset_channel`` at seeds 1 to 30 and ``reset_fabric`` at seeds 1 to 13
     - -
     - -
     - -
     - -
     - -
     - 9 of 12 runs pass at every seed; workload writes 11.83 cycles a line over seeds 1 to 8 (10.97 to 13.11),
       reads 1.003 to 1.009; the workload's response hold fails at seeds 4, 6 and 8 and the grade run's at seed 2
   * - ``bench-7``
     - both levels' RTL
     - the twelve-run testbench on the response reserve, parked reads and early refresh (eb4d573), in Verilator;
       workload 1 to 8, strides 1 to 3, grade 1 to 10, the other runs at 1 to 3, ``reset_channel`` 1 to 30,
       ``reset_fabric`` 1 to 13; ``make synth-raim_top`` of the same RTL
     - -767.5 / -4,613,176 by synthesis's own timer (main's RTL: -760.5 / -4,484,158)
     - -
     - -
     - -
     - 132,801 after synthesis
     - every read figure 1.000; workload and grade fail the response hold's PREab check (and workload its write
       figure), all other runs pass
   * - ``bench-8``
     - both levels' RTL
     - the twelve-run testbench with the response hold's reads spread by channel, on 1884d61, in Verilator;
       workload 1 to 16, grade 1 to 20, the other runs at 1 to 3, ``reset_channel`` 1 to 30, ``reset_fabric`` 1 to
       13, and a scratch copy of the RTL with ``refresh_precharge`` held at 0
     - -
     - -
     - -
     - -
     - -
     - every response hold passes; workload fails only its write figure, all other runs pass; the scratch copy
       fails the hold on all eight channels; 184,007 cycles over the twelve runs against 193,823
   * - ``bench-9``
     - both levels' RTL
     - trial, not merged (branch ``write-rate-trial``): the twelve-run testbench with 16 request credits a
       partition, the write engine's parity cache, a write bus for each channel, reads past a reserved hand-over
       and old P and old Q lines in pairs (7a8cef7), in Verilator; workload 1 to 8, the other runs at 1 to 3,
       ``grade`` 1 to 20, ``reset_channel`` 1 to 30, ``reset_fabric`` 1 to 13
     - -601.9 (partition) and -776.6 (top, 5120615) by synthesis's own timer
     - -
     - -
     - -
     - 34,508 a partition and 166,705 top after the flow's synthesis of the merged trial
     - workload writes 7.46 cycles a line over seeds 1 to 8 (7.08 to 8.32), against 11.69 on c1f0592; workload
       fails only its write figure, all other runs pass; every read figure 1.000, DDR5-4800 at seeds 1 to 20 too;
       sequential writes 3.630
   * - ``xcheck-2``
     - top
     - four-state reset check of the frozen RTL
     - -
     - -
     - -
     - -
     - -
     - passes, 12,638 samples
   * - ``scan-shift-4``
     - both levels
     - scan shift simulation of ``route-channel-5``'s and ``place-top-9``'s placed netlists
     - -
     - -
     - -
     - -
     - -
     - partition 4 of 4 chains pass, top 36 of 36
   * - ``switch-3``
     - top
     - grade switch simulation of the frozen RTL with the eight routed partitions of ``route-channel-5``
     - -
     - -
     - -
     - -
     - -
     - passes both seeds; narrowest pulses 625.0 ps high and 613.2 ps low
   * - ``route-top-5``
     - top
     - the frozen RTL (34196c9) through the whole back end against ``route-channel-5``, with ``cts-top-1``'s
       tree: clock tree, global route with hold repair, 40-minute detailed route, routed repair (every round
       undone; its routing calls cleared most of the detailed route's violations), fill, GDS and views
     - -18.3 at the tree stage; -505.4 / -645,108 at global route; -389.5 / -372,677 after detailed route;
       -393.8 / -381,110 after the finish
     - -55.1 at FF, -26.3 at SS (``clk_fab``, flow); the DFI outputs' hold left to sign-off
     - 0
     - 14,384 router violations and 11,240 wiring faults after detailed route; 3,844 and 88 after the finish
     - 115,268 after synthesis, 193,418 placed, 177,317 routed; hold buffers 5,906 at the tree stage and 7,873
       at global route
     - core 1,012.7 x 184.1 um, start utilization 46.9%, 52.9% routed, SLVT 9.95%
   * - ``checks-2``
     - both levels
     - the project's layout checks on ``route-top-5`` and ``route-channel-5``: ``make -k clock-check-raim_top
       cell-mix-raim_top flat-timing clock-check-raim_channel``
     - flat setup -393.9 at SS in both grades
     - flat hold -46.6 at FF from ``scan_in[22]``; DFI outputs -0.9 and inputs -3.3 at FF in ``ddr6400``
     - -
     - -
     - -
     - ``clk_fab`` insertion 675.7 ps and skew 120.6 ps at SS; channel trees pass (at most 604.9 ps, 31.8 ps,
       7.9 ps of distortion, 617.1 ps pulses); channels 9.99 um (after the check read the routed abstract)
   * - ``signoff-top-1``
     - top
     - whole sign-off of ``route-top-4`` from a checkout of 1b5b771, stopped after 2 hours 6 minutes
     - not reached
     - not reached
     - -
     - LVS: 621 shorts, 5 opens
     - 105,150 by sign-off's count
     - size open; design, structure, sdc, equiv, rtl, grid, placement and crossings pass; bench, lvs and
       gatesim fail
   * - ``signoff-top-2``
     - top
     - sign-off's size, equiv, slack (one mode a run) and gatesim on ``route-top-5``
     - -371.5 / -265,600 at SS, both grades (sign-off)
     - -79.2 at FF (``scan_in[22]``), -105.1 at FF in ``scan_shift``
     - -
     - -
     - 1.15e5 by sign-off's count
     - equiv passes; pulse width at the partitions' ``clk_mem_a`` -82.6 ps at SS against the views; gatesim
       fails every run in its first cycle
   * - ``signoff-top-3``
     - top
     - whole sign-off of ``route-top-5`` with the bench's power-up (b302261), stopped after 68 minutes
     - not reached
     - not reached
     - -
     - LVS 590 shorts, 1 open net
     - 1.15e5 by sign-off's count
     - gatesim passes every run but the three throughput runs at every start state; equiv, rtl and crossings pass
   * - ``signoff-top-4``
     - top
     - whole sign-off of ``route-top-6`` (b4b5965), every check
     - -335.7 / -174,400 at SS, both grades (sign-off)
     - -87.8 at FF (``scan_in[26]``), -112.0 at FF in ``scan_shift``
     - -
     - LVS 55 shorts, no open; DRC 532 markers of 5 rules in 388 of 1,938 windows
     - 1.15e5 by sign-off's count
     - see Sign-off of the routed top
   * - ``signoff-top-5``
     - top
     - sign-off's drc, and lvs, slack, electrical, parasitics and corners, on ``route-top-16``
     - -224.2 / -119,800 at SS, both grades (sign-off)
     - -14.9 at FF (``scan_in[26]``), -33.8 at TT (a scan output), recovery -79.5 at SS (sign-off)
     - -
     - LVS 198 shorts, no open; DRC 104 markers of 7 spacing rules in 388 of 1,938 windows, none at the grid's
       via stacks; slew 48 pins at SS
     - -
     - -
   * - ``signoff-top-6``
     - top
     - sign-off's lvs and slack on ``route-top-17``, the landed RTL's layout; slack had not ended at hand-in
     - not reached
     - not reached
     - -
     - LVS 640 shorts
     - -
     - -
   * - ``signoff-channel-7``
     - partition
     - whole sign-off of ``route-channel-7``, then its slack and bench checks again with the figures recorded
     - +47.5 / 0 at SS, every mode (sign-off)
     - +17.2 (sign-off, worst corner)
     - -
     - DRC and LVS pass
     - 27,803 logic cells by sign-off's count
     - 20 checks pass; record failed on the moved slack figures and the unlisted DDR5-4800 read figure, which the
       second run recorded; bench and gatesim open on the workload run's write figure; coverage, mutants, power
       and IR cannot run
   * - ``signoff-top-7``
     - top
     - sign-off of ``route-top-24`` in three parts with the constraints of 242b27d: drc; lock, design, size, equiv,
       rtl, structure, crossings, placement, macros, grid and antenna; lvs, slack, electrical, parasitics, corners,
       clocks, sdc, exceptions, constrained and routing, of which the last five had not ended at hand-in
     - -175.2 / -98,190 at SS, both grades (sign-off)
     - -17.3 at FF in ``ddr4800`` on DFI inputs, -34.1 at FF in ``scan_shift`` on scan inputs (sign-off)
     - -
     - DRC no marker in 436 of 2,180 windows; LVS no short, no open net; slew 21 pins at SS
     - 1.3242e5 logic cells by sign-off's count (size open)
     - lock, design, structure, equiv, rtl, crossings, placement, macros, grid, parasitics and corners pass;
       pulse width -61.3 ps at SS on ``u_ch5/clk_mem_a``; antenna has nothing to judge
   * - ``signoff-channel-8``
     - partition
     - whole sign-off of ``route-channel-9`` with ``--record``, then its sdc check again once the scan inputs' bound
       in the configuration was mended
     - +43.9 / 0 at SS, every mode (sign-off)
     - +15.3 (sign-off, worst corner)
     - -
     - DRC, LVS and routing pass
     - 27,847 after synthesis
     - 20 checks pass (sdc on its second run); bench and gatesim open on the workload run's write figure; coverage,
       mutants, power and IR cannot run
   * - ``signoff-top-7``, routing and audits
     - top
     - the routing check of ``route-top-24`` alone, and its clocks, sdc, exceptions and constrained checks alone
     - -
     - -
     - -
     - routing passes (2,466 s)
     - -
     - the four audits ended in an error after 9,323 s: the machine ran out of memory and one of their timing
       sessions was stopped
   * - ``signoff-top-8``
     - top
     - sign-off of ``route-top-32`` in parts: lock, design, size, equiv, rtl, structure, crossings, placement,
       macros, grid and antenna; lvs and routing; slack, electrical, parasitics, corners, clocks, sdc, exceptions and
       constrained, of which the last four had not ended at hand-in; drc alone (passes, 8,848 s, next round); the
       four audits alone again, stopped after six of their nine scenes to free memory
     - -4.0 / -56 at SS, both grades, 27 ends (sign-off)
     - -6.4 at FF on the response-queue SRAMs' enables; -27.8 at FF in ``scan_shift`` (sign-off)
     - -
     - LVS, routing and DRC pass (DRC on 436 of 2,180 windows)
     - 1.3243e5 logic cells by sign-off's count
     - size open; pulse width -61.2 ps at SS on the partitions' memory clock pins; slew over the limit at 51 pins at
       SS; port buffers open; parasitics and corners pass
   * - ``checks-7``
     - both levels
     - the project's checks on ``route-top-35`` and ``route-channel-9``: clock trees, cell mix, flat timing in
       every mode and corner, the top's scan shift
     - -17.3 flat at SS in ``ddr6400`` and ``ddr4800`` (201 ends; the worst from the fabric request data inputs
       into the fabric port's request register, where the flow reads +1.1 ps)
     - at FF -10.1 (``ddr6400``) and -15.9 (``ddr4800``) on two scan outputs; every DFI budget passes (FF: inputs
       +24.8, outputs +10.2); in ``scan_shift`` -308.9 on the partitions' crossings and -97.3 on DFI outputs
     - -
     - -
     - -
     - ``clk_fab`` insertion 652.3 ps at SS (fail), skew 97.3 ps at SS and 122.3 ps at FF (fail); channel trees
       pass (687.4 ps, 21.5 ps, 11.9 ps, 613.1 ps); SLVT 29.27% and 13.25%; start utilization 40.24% (fail);
       channels 9.99 um; top scan shift 36 of 36
   * - ``switch-8``
     - top
     - grade switch simulation of c1f0592's top RTL and the eight routed partitions of ``route-channel-9``, again
       beside ``checks-7``
     - -
     - -
     - -
     - -
     - -
     - passes seeds 1 and 2, 447 requests answered, narrowest pulses 619.4 ps high and 620.4 ps low
   * - ``signoff-top-9``
     - top
     - sign-off of ``route-top-35`` in three parts: lock, design, size, equiv, rtl, structure, crossings,
       placement, macros, grid and antenna; lvs and routing; slack, electrical, parasitics, corners, clocks, sdc,
       exceptions and constrained, whose four audits had not ended at hand-in
     - -2.0 / -11 at SS, both grades, 11 ends (sign-off)
     - -3.8 at FF on two response-queue SRAM enables; -3.0 at TT and -25.4 at FF (44 ends) in ``scan_shift``
     - -
     - LVS and routing pass; DRC not run
     - 1.3243e5 logic cells by sign-off's count
     - size open; slack open (pulse width -61.2 ps at SS on the partitions' memory clock pins); electrical open
       (slew over the limit at 51 pins at SS, port buffers); parasitics and corners pass
   * - ``checks-8``
     - both levels
     - the project's checks on ``route-top-39`` and ``route-channel-9``: clock trees, cell mix, flat timing in
       every mode and corner, the top's scan shift, and the grade switch simulation
     - -17.2 flat at SS in ``ddr6400`` and ``ddr4800`` (207 ends; the worst from ``fab_rsp_ready`` into the
       fabric port's queue pointer)
     - at FF -10.1 (``ddr6400``) and -15.7 (``ddr4800``) on two scan outputs; every DFI budget passes (FF: inputs
       +24.8, outputs +16.0 and +10.4); in ``scan_shift`` -235.9 on the partitions' crossings and -43.0 on DFI
       outputs
     - -
     - -
     - -
     - ``clk_fab`` insertion 652.3 ps at SS (fail), skew 95.6 ps at SS and 121.5 ps at FF (fail); channel trees
       pass (686.5 ps, 21.5 ps, 11.9 ps, 613.1 ps); SLVT 29.27% and 13.25%; start utilization 40.24% (fail);
       channels 9.99 um; top scan shift 36 of 36; switch simulation passes seeds 1 and 2 (447 requests, 619.4 and
       620.4 ps)
   * - ``signoff-top-10``
     - top
     - sign-off of ``route-top-37`` in part: four of the nine timing scenes of slack, electrical, parasitics and
       corners, then stopped; DRC
     - +2.0 at SS in ``ddr6400`` and ``ddr4800`` (sign-off)
     - -2.3 at FF in ``ddr6400`` on two response-queue SRAM enables
     - -
     - DRC passes (436 of 2,180 windows)
     - -
     - DRC passes; the timing part gave no verdicts, since it was stopped
   * - ``signoff-top-11``
     - top
     - sign-off of ``route-top-39`` in parts: lock, design, size, equiv, rtl, structure, crossings, placement,
       macros, grid and antenna; slack, electrical, parasitics, corners, clocks, sdc, exceptions and constrained;
       routing; LVS; DRC
     - +2.6 at SS in every mode (sign-off)
     - +0.015 at FF in ``ddr6400`` and ``ddr4800``; -8.4 at FF in ``scan_shift`` at four response-queue SRAM
       enables
     - -
     - routing, LVS and DRC pass (436 of 2,180 windows)
     - 1.3243e5 logic cells by sign-off's count
     - size open; slack failed on the pending row for the setup miss that this layout closed, which is now
       taken out, and stays open for the pulse width and the ``scan_shift`` hold; electrical open (51 slew pins
       at SS, port buffers); parasitics and corners pass; the four audits had not ended at hand-in

Records
-------

The records in this folder are First synthesis of the top, First placement of both levels, Equivalence of the
placed partition, Protocol models, the five top placement records (the core slot's logic, the corridor height, the
channel-bus stage, the held slot on the newer RTL and the SRAM column), Routed partition and its sign-off, Channel
clock duty-cycle distortion (``route-channel-2``), Hold margin of the routed partition (``route-channel-3``),
Layout checks of the routed partition (``checks-1``), Top placement: the stripe map, fabric port, channel buses
and rebuild sequencer (``place-top-rtl-0`` and ``place-top-rtl-1``), Top placement: the write engine's hand-over
and paths (``place-top-e4``), First routed top (``route-top-1``), Routed top on the merged RTL (``route-top-2``), Top: reset copies, pipelining, the partition trunk and the routed
tops (``place-top-7`` to ``place-top-9``, ``cts-top-1``, ``route-top-3`` to ``route-top-5`` and ``checks-2``),
Sign-off of the routed top (``signoff-top-1`` to ``signoff-top-4``), Top: room for wires at placement
(``route-top-6``, ``checks-3`` and ``route-top-7``), Top: wire estimates, repair prices and the grid's via stacks
(``route-top-8`` to ``route-top-17``, ``checks-4``, ``signoff-top-5`` and ``signoff-top-6``), Bench: throughput accounting, Bench: bounds of the random-write
rate (``bench-6``), Bench: read rate and grade run on the top RTL, Bench: refresh and deadlock in the fabric reset
run, Bench: response reserve, parked reads and early refresh (``bench-7``), Bench: response hold by channel
(``bench-8``), Bench: random-write rate, third attempt (``bench-9``), and Top: corridor, slot and the partition's
budgets (``route-top-18`` to ``route-top-26``, ``route-channel-7`` and ``route-channel-8``, ``checks-5`` and the
sign-off runs of ``route-top-24``), and Top: hold budgets of the partition, side copies and the repair after the
tree (``route-channel-9``, ``route-top-28`` to ``route-top-32``, ``checks-6`` and the sign-off runs of
``route-top-32``), and Top: the repair of the routed layout and the short branches into the SRAMs (``route-top-33``
to ``route-top-37``, ``checks-7``, ``switch-8``, the DRC of ``route-top-32`` and ``signoff-top-9``), and Top: the
scan clock's feed to the root mux (``route-top-38`` and ``route-top-39``, ``signoff-top-10``, ``signoff-top-11`` and
``checks-8``), each under that title.
``place-top-2`` to ``place-top-5`` are the runs of the top placement records.

``bench-1`` is the testbench built from the design description at the RTL of f2fc370, in Verilator, with
``+period_ns=0.8889``. It passed six of eleven runs and printed ``read_cycles_per_line`` 1.005 and
``write_cycles_per_line`` 13.626. ``bench-2`` is the twelve-run testbench on the merged RTL that ``route-top-2`` was built from,
built the same way. It passes writes, degraded, fold, reset_fabric, reset_channel, ecc, reset_all, config and
ordering, and fails workload (``read_cycles_per_line`` 1.007, ``write_cycles_per_line`` 12.980), strides (1.014,
1.007, 1.000 and 1.019) and grade (``read_cycles_per_line_ddr4800`` 1.026), each only on its figure. The
sign-off command counts 33.3 s for the twelve runs, three side by side. ``scan-shift-1`` to ``scan-shift-3``,
``xcheck-1``, ``switch-1`` and ``switch-2`` are described with their commands in the project's checks page.
``bench-3`` is the same testbench on the frozen RTL: it passes the same nine runs and fails workload
(``read_cycles_per_line`` 1.004, ``write_cycles_per_line`` 12.084), strides (1.014, 1.010, 1.017 and 1.000) and
grade (1.086), each only on its figure; ``reset_channel`` also passes at seeds 1 to 30 and ``reset_fabric`` at
seeds 1 to 13. ``scan-shift-4``, ``xcheck-2`` and ``switch-3`` repeat the earlier commands on the frozen RTL.
