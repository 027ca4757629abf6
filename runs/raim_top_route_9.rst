Top: corridor, slot and the partition's budgets
===============================================

These runs took the landed RTL's top (c1f0592, the netlist of ``route-top-17``) through the flow again. Each run
changed the floorplan, the partition's constraints or a stage of the flow, and was judged at global route before
any detailed route. Figures are at SS in ``ddr6400`` on the flow's timer unless a line names sign-off or flat
timing. Paths were read with the router's per-register report of failing paths.

Where ``route-top-17`` lost
  Its global route found 24% of the die over what detailed routing can fill, 54,374 tracks over 115%, worst at
  140% at the corridor's east mouth (698.8, 164.2 um). The core slot, sized for the synthesized cells at 65%
  density, stood at 75% once placement and hold repair had added 29% to them. The detailed route left 2,342
  violations in the slot's upper rows and the corridor, and the routed repair's first step, which routes late
  long nets again on faster layers, raised them to 3,764. Setup: the write halves' side copies into the far
  partitions at -363.2 ps, through chains of nine or ten BUFx2 to BUFx4 at about 55 ps each, 1,400 to 1,650 ps a
  millimetre against the 336 ps of the best wire.

``route-top-18``: the slot sized for its cells after repair (floorplan)
  The slot's logic is taken at 1.25 times its synthesized area before the 65% density limit: slot 370.2 um, core
  1,103.2 x 184.1 um (6.0:1), start utilization 43.5%. Global route: -372.9 ps, -386.8 ns; 39,517 tracks over
  115%, at most 139%. Stopped at global route.

``route-top-19``: and a taller corridor (floorplan)
  Bus wires a side against the corridor and the M6 tracks over a partition at 1.4 instead of 1.2: corridor
  33.2 um, slot 351.2 um, core 1,084.3 x 194.7 um (5.6:1), start utilization 40.2%. Global route: -310.5 ps,
  -349.4 ns; 19.4% of the die over what detailed routing can fill, at most 124% (in the SRAM block). Its
  detailed route was stopped for ``route-top-20``.

``route-channel-7``: the partition's fabric-side budgets
  The partition took half of the spare time each way (input 470 ps, output 420 ps, input minimum 0), and padded
  every ``ch_*`` input by three hold buffers, about 135 ps at SS, which the top paid on its longest wires. Input
  600 ps with a 40 ps minimum and output 560 ps (the derivation is in the constraints page, Partition interface):
  the partition meets setup by 50.0 ps and hold by 15.9 ps on the flow's timer, and its view asks about 90 ps less
  setup at the ``ch_*`` inputs (``ch_wr_data[224]`` -80.6 ps against -18.7 ps at the lightest load) and gives the
  read halves up to 150 ps sooner under load.

``route-top-20``: ``route-top-19`` on ``route-channel-7``
  Global route: -251.6 ps, -182.8 ns; 13,560 tracks over 115%, at most 134%. The detailed route took 457 s and left
  13 violations and no wiring fault (2,342 and 112 after 3,963 s on ``route-top-17``). Routed: -188.4 ps. The
  routed repair left 44 ends at FF short of hold by up to 25.0 ps, at the partitions' inputs from the corridor
  stage and at ``scan_in[18]``, after its own round that had mended them was undone for lost setup slack.

``route-top-21``: layers for the long nets to the partitions (placement), not kept
  The 2,505 nets to the partitions' pins spanning 300 um or more were given M6 and M7, and 1,454 spanning 100 um or
  more M4 to M7. The wire of the worst path fell from 186 to 120 ps, but the repair left chains of twelve BUFx2 at
  about 67 ps each: global route -448.8 ps, -253.5 ns.

``route-top-22`` and ``route-top-23``: setup repair on the global routes, not kept
  Three passes of setup repair on the global routes of ``route-top-20``: -83.8 ps and -17.1 ns (``route-top-23``,
  sizes and threshold voltages only: -94.0 ps, -16.7 ns), for 4% more cell area, but 148,893 tracks over 115%,
  at most 144% in the corridor over ``u_ch5``. The detailed route of ``route-top-22`` began at 451,904 violations
  (68,823 on ``route-top-20``) and held 137,717 after its fifth iteration, when it was stopped.

``route-top-24``: ``route-top-20`` with a hold edit after the routed repair (ECO stage)
  A hold repair on the extracted wires with every placed cell locked, then an incremental global route and a
  detailed route: 3,355 hold buffers, hold +1.6 ps at FF, setup -189.4 ps, -138.3 ns, 13 router violations, no
  wiring fault, 227,550 cells, 35,104.3 um2, utilization 47.9%, SLVT 13.7%. Every one of the 13 violations lies
  where the two SRAM rows abut at y 48.96 um: the SRAMs' own M4 obstructions come within M4's spacing there.

``route-top-25``: 0.54 um between the two SRAM rows (floorplan), not kept
  With the rows apart the SRAMs' obstructions no longer meet, but this run also took the PHY latency estimates of
  the constraints that synthesis reads, so its netlist and placement differ from ``route-top-24``'s. Global route:
  -200.6 ps, -75.9 ns, 14,371 tracks over 115%. Its detailed route, on 4 threads, left 192 violations and 20
  wiring faults after 1,298 s, and the run was stopped in its routed repair. The 13 violations of ``route-top-24``
  stay listed.

``route-top-26``: the RTL of the third write-rate attempt (not merged)
  On the partition of that RTL (``route-channel-8``, 92.9 x 183.6 um), the same flow gave a core of 1,202.9 x
  211.1 um and a global route that overflowed by 2,429 gcell edges, with setup at -465.2 ps; the flow stopped
  there (Bench: random-write rate, third attempt).

.. list-table:: Top, SS, ``ddr6400``, flow's timer
   :header-rows: 1

   * - Run
     - Global route WNS / TNS (ps)
     - Tracks over 115%
     - Routed WNS / TNS (ps)
     - Hold at FF (ps)
     - Router violations
   * - ``route-top-17``
     - -363.2 / -400,629
     - 54,374
     - -312.2 / -313,266
     - +10.4
     - 3,764
   * - ``route-top-19``
     - -310.5 / -349,382
     - about 19% of the die over 100%
     - not routed
     - -
     - -
   * - ``route-top-20``
     - -251.6 / -182,843
     - 13,560
     - -188.2 / -133,530
     - -25.0
     - 13
   * - ``route-top-24``
     - as ``route-top-20``
     - 13,560
     - -189.4 / -138,264
     - +1.6
     - 13

Flat timing of ``route-top-24`` (``checks-5``)
  At SS setup misses by 189.4 ps at 3,710 ends in both grades, from ``wr_side_q[181]`` into ``u_ch0``'s
  ``write_data_q[181]``, and every DFI budget passes in ``ddr6400``. At FF hold missed by 49.3 ps from the top's
  reset copy ``rst_part_q[4]`` into ``u_ch4``'s reset synchronizer; the flat constraints now leave the partitions'
  reset hold out, as the partition's own constraints do, and the scenes were timed again so. Hold at FF then
  misses on the DFI ports alone: by 21.3 ps at 1,842 DFI inputs and 13.9 ps at 606 DFI outputs in ``ddr6400``,
  by 30.3 ps and 22.5 ps in ``ddr4800``, where the DFI inputs also miss by 5.9 ps at SS. In ``scan_shift``, which
  times the partitions' crossings as one clock across two trees, hold misses by up to 365.1 ps there and by
  175.3 ps on the DFI outputs, as on ``route-top-6``. The mean arrival at the DFI registers was 583.3 ps late and 459.6 ps early at
  SS, 407.6 and 322.7 ps at FF, against the constraints' estimates of 600 and 400 ps, which are now 520 and
  365 ps (445 ps at TT).

Sign-off of ``route-top-24`` (``signoff-top-7``)
  Sign-off ran on ``route-top-24`` in three parts, with the constraints of 242b27d. DRC ran its deck on 436 of
  the die's 2,180 windows and found no marker in any rule that it judges (104 markers of seven spacing rules on
  ``route-top-16``, at the pending-write buffer's pin edge); the SRAMs have no layout and are taken as their LEF
  pins. LVS found no short and no open net (198 shorts on ``route-top-16``, 640 on ``route-top-17``). Lock, design,
  structure, equivalence with the synthesized netlist, the RTL proof (46,106 of 46,128 registers' next states, every
  output, clock, reset and macro input), the grid, placement, macros and crossings pass; size stays open at
  1.3242e5 logic cells; antenna has nothing to judge in this kit. In the third part slack misses setup by 175.2 ps at SS in both grades (2,749 of 98,983
  ends, from ``wr_side_q[181]`` into ``u_ch0``; -224.2 ps on ``route-top-16``) and hold by 7.5 ps at FF in
  ``ddr6400``, 11.7 and 17.3 ps at SS and FF in ``ddr4800`` on DFI inputs and 34.1 ps at FF in ``scan_shift`` on
  scan inputs; the scan outputs' hold and the reset copy's recovery, which missed on ``route-top-16``, pass. With
  the PHY clock now counted from the measured mean arrival, the DFI inputs come that much sooner against the
  partitions' registers, whose DFI inputs keep a minimum delay of 0. Pulse width misses by 61.3 ps at SS on
  ``u_ch5``'s memory clock pin, slew is over the limit at 21 pins at SS, and parasitics and corners pass. Its
  clocks, sdc, exceptions, constrained and routing checks had not ended after 2 h 50 min at four cores when the
  round closed. An earlier start of that part was stopped by the machine running out of memory.

Clock trees of ``route-top-24`` (``checks-5``)
  ``clk_fab`` reaches the partitions' clock pins at 386 to 411 ps late at SS, the west side 23 ps after the east,
  and their registers at 641 to 692 ps; the top's own registers arrive at 591 to 693 ps (mean 631 ps) and the
  SRAMs at 582 to 651 ps. Insertion is therefore 693.4 ps against 595 and skew 111.6 ps. At FF the partitions'
  registers arrive at 441 to 490 ps and the top's at 340 to 428 ps (mean 373 ps), so skew grows to 149.8 ps: the
  top's tree is built of SLVT inverters and the partitions' of LVT, and the LVT delay at the register tree's root
  follows the partitions only in part. The channel trees pass, but the longer die takes their insertion at SS in
  ``ddr4800`` to 698.6 ps against 700, and the duty-cycle distortion to 14.1 ps against 15.

Not run
  ``route-top-18`` and ``route-top-19`` were not routed, ``route-top-21`` to ``route-top-23`` not past global
  route or the detailed route's fifth iteration, and ``route-top-25`` not past its detailed route.
