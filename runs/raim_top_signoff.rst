Sign-off of the routed top
==========================

The sign-off command ran on the top twice, on two layouts, and neither run finished every check before the
runs had to stop. What each run checked, and what it found, is below; what neither run reached is listed at the
end.

Whole run on ``route-top-4``
----------------------------

``signoff run signoff/raim_top.toml -j 2`` ran from a checkout of 1b5b771, whose RTL has the reset copies and
the lost-line rebuild but not the read-retry fix or the pipelining, on the layout of ``route-top-4`` (no hold
repair after the tree stage, 4,751 router violations). It ran for 2 hours 6 minutes and was then stopped, with
its timing at the third corner of the first mode and its DRC part way through its windows. The checks that
ended::

  OPEN  size         1 of 2 items passed, 93 s
  PASS  design       14 of 14 items passed, 148 s
  PASS  structure    6 of 6 items passed, 149 s
  PASS  sdc          32 of 32 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 1182 s
  PASS  rtl          6 of 6 items passed, 2026 s
  FAIL  bench        14 of 18 items passed, 2260 s
  PASS  grid         7 of 7 items passed, 2270 s
  PASS  placement    4 of 4 items passed, 2866 s
  PASS  crossings    7 of 7 items passed, 3040 s
  FAIL  lvs          5 of 7 items passed, 3463 s
  FAIL  gatesim      0 of 24 items passed, 5134 s

- size: 105,150 cells against the limit's 48,000.
- bench: besides the three throughput runs, ``reset_channel`` failed with a second answer to tag 161, the
  read-retry fault that the frozen RTL fixes (``bench-3`` passes it at seeds 1 to 30).
- lvs: 621 shorts and 5 opens of 177,033 nets, from the detailed route's violations.
- gatesim: every run fails in its first cycle on both netlists and every start state, with the eight
  partitions' DFI outputs (modelled by their RTL at this level) at their start values in the first sampled
  cycle: ``channel 0 cycle 0: dfi_reset_n high while rst_ch_n is low``, then commands on every phase. The
  partition's own gate-level runs, with its netlist under the top's RTL, pass every run but the three throughput
  runs. The cause was not found.
- coverage and mutants stopped on the workload run's throughput figure, as at the partition.
- The timing reports of ``ddr6400`` at TT that it wrote show the minimum pulse width at every partition's
  ``clk_mem_a`` pin failing: 618 to 630 ps against 670 to 675 ps required. The partition's timing view asks for
  that width, because the view writer counts the late falling edge against the early rising edge through the
  partition's mux and tree and credits the common path for one transition only. Flat over both levels the
  narrowest channel-clock pulse at a register is 617.1 ps at SS against 600 (``checks-2``), and the partition's
  own sign-off passes its pulse widths.

Runs on ``route-top-5``
-----------------------

On the frozen RTL's layout, ``signoff run signoff/raim_top.toml --only slack,size,equiv -j 2`` gave::

  OPEN  size         1 of 2 items passed
        fail cells: 1.15e+05 cells (at most 48000), buffers and ties aside; 32000 planned
  PASS  equiv        6 of 6 items passed, 195 s

and was then stopped, because its timing ran one scene at a time, about 20 minutes each. The slack check was
then run three times side by side, each from a copy of ``signoff/raim_top.toml`` that keeps one of the three
modes and nothing else changed, kept outside the repository (``--only slack -j 2``, 47 to 51 minutes each)::

  ddr6400     FAIL  slack  16 of 24 items passed, 2790 s
  ddr4800     FAIL  slack  19 of 24 items passed, 2804 s
  scan_shift  FAIL  slack  18 of 21 items passed, 3032 s

  fail setup/ddr6400/SS: -0.3715 ns, wr_side_q[640]$_DFF_P_/QN to u_ch6/ch_wr_data[128]; 4656 of 80039 endpoints miss
  fail setup/ddr4800/SS: -0.3715 ns, the same path
  fail hold/ddr6400/FF: -0.079189 ns, scan_in[22] to u_ch4/scan_in[2]; 16 of 80014 endpoints miss
  fail hold/scan_shift/FF: -0.10509 ns, scan_in[22] to u_ch4/scan_in[2]; 142 of 77412 endpoints miss
  fail output_hold/ddr4800/TT: -0.042376 ns, u_ch0/scan_out[1] to scan_out[5]; 338 of 3720 endpoints miss
  fail pulse_width/ddr6400/SS: -0.082637 ns, u_ch6/clk_mem_a; 8 of 36677 endpoints miss

Setup passes at TT and FF, and every corner of ``scan_shift``; the DFI ports pass setup and hold in every mode and
corner, with the PHY latency that each corner's role chooses. Hold misses only on the scan ports of the
partitions' fabric-side chains, which are wired straight from the top's ports and count from the top registers'
mean arrival. ``signoff run signoff/raim_top.toml --only gatesim -j 2`` on this layout gave ``OPEN gatesim 0 of
24 items passed`` with the same first-cycle failure as on ``route-top-4``, also with the bench's reset ports
started high and lowered 1 ps later, which was therefore taken back.

Not run on either layout
------------------------

Clocks, electrical, corners, parasitics, sdc, constrained and exceptions on the routed top, and drc, routing,
power, ir and the record. The whole sign-off of the top takes longer than the hours that these runs had; its
timing alone, nine scenes of about 20 minutes, takes three hours when its modes are not split.
