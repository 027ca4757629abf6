Top: the layout of the held stripe wait
=======================================

The write engine's held stripe wait (2e69645) changes the top's RTL, so both levels were laid out again from the
committed files: the partition on four threads and the top on eight. Figures are at SS for setup and at FF for
hold, on the flow's timer with the partitions' views, unless a line names sign-off.

``route-channel-14``
  The partition's RTL and flow are those of ``route-channel-13``. Run again from synthesis it gave the same
  figures: +9.0 ps setup, +17.5 ps hold, 39,837 cells, 7,507.9 um2, SLVT 1.45%, no router violation. Its whole
  sign-off with ``--record`` (``signoff-channel-12``, four cores, 60 minutes) is OPEN: 19 checks pass, and bench,
  coverage, mutants, gatesim, power and ir stay open on the workload, strides and grade runs' rate figures (read
  1.070, write 11.649, strides 1.068, 1.067, 1.067 and 1.106, DDR5-4800 1.094 at seed 1); setup +11.7 ps and hold
  +16.4 ps in every mode; the twelve runs took 61 s. Its lock check had no locked limits beside the checkout to
  compare with and was not applicable; ``signoff lock`` passes.

``route-top-50``, the layout this round keeps
  Synthesis gave 135,151 cells (134,859 before the change). Placement 114 s, clock tree 201 s (+2.1 ps setup,
  +7.9 ps hold), global route 92 s at -191.5 ps (TNS -13,040 ps) with no overflow, the worst from the side copies of
  the write halves into ``u_ch7`` and ``u_ch6``; detailed route 428 s at -38.8 ps (TNS -663 ps) with 55 violations;
  the routed repair (2,193 s) kept rounds 2 to 8 and undid rounds 1, 9 and 10, and its route left only the 13
  violations where the SRAM rows abut (M4 at y 48.96 um) and no wiring fault. The finished layout has +8.0 ps setup,
  +6.3 ps hold, 236,745 cells, 36,577.5 um2, utilization 48.87% and SLVT 27.51%.

Sign-off of ``route-top-50`` (``signoff-top-16``)
  Run in parts as before: the static parts on two cores (1,212 s) pass but size (1.3484e5 cells against 48,000);
  routing on one core (4,721 s) and DRC on six (6,298 s, its sample of 440 of 2,200 windows) pass. Slack,
  electrical, parasitics and corners on three cores took 11,189 s. Setup meets at +5.6 ps at SS in both grades,
  and hold at TT (+12.7 ps), so the two earlier rows of setup and output hold are gone. Hold misses at FF by 1.6 ps
  at one end in both grades (``g_bus[4].u_bus``'s ``ch_req_id[4]`` into ``u_ch4``) and by 7.2 ps at six
  fabric-side scan inputs of the partitions in ``scan_shift`` (``scan_in[10]`` into ``u_ch1``). The partitions'
  ``clk_mem_a`` pins miss their views' pulse width by 80.2, 48.0 and 36.9 ps at SS, TT and FF. Nine pins at SS,
  seven at TT and three at FF are over the 0.32 ns slew limit in every mode, all on the ``test_mode`` tree (at most
  0.742 ns, at the repeater after an INVx1 that drives 28 loads), which the flow's limit report of the routed layout
  lists too; the partitions' DFI address outputs are no longer over the limit. LVS ran last, alone on one core, and passes (1,169 s).

Not run
  The clock and constraint audits of the top, and the project's own checks (clock trees, cell mix, flat timing,
  scan shift and the grade switch simulation) on ``route-top-50``.
