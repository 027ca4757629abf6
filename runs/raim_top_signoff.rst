Sign-off of the routed top
==========================

The sign-off command ran on the top on four layouts. The runs on ``route-top-4`` and ``route-top-5`` were stopped
before every check had ended; the whole run on ``route-top-6`` (``signoff-top-4``) ran every check. What each run
checked, and what it found, is below.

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

- size: 105,150 cells against the size check's 48,000, 1.5 times the limit's 32,000.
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

Whole run on ``route-top-5`` with the bench's power-up (``signoff-top-3``)
--------------------------------------------------------------------------

``signoff run signoff/raim_top.toml -j 5 --record`` ran from a checkout of b302261 (the bench's power-up, the
frozen RTL) on copies of ``route-top-5``'s files, and was stopped after 68 minutes, when ``route-top-6`` was ready,
with its timing, DRC and the checks after them unfinished. The checks that ended::

  PASS  lock, structure, design, equiv, rtl, crossings
  OPEN  size         1 of 2 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  bench        15 of 18 items passed
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      18 of 24 items passed
  OPEN  lvs          5 of 7 items passed

- gatesim: with the bench's power-up every gate-level run passes at every start state but the three throughput
  runs, on both netlists; before it, every run failed in its first cycle.
- lvs: 590 shorts and 1 open net of 188,913, from the 3,844 router violations.
- The bench's twelve runs took 44 s in this run (46 s in a first start of it that was restarted at once), against
  the specification's 40 s.

Whole run on ``route-top-6`` (``signoff-top-4``)
------------------------------------------------

``signoff run signoff/raim_top.toml -j 6 --record`` ran from a checkout of b4b5965 on copies of ``route-top-6``'s
files and the partition of ``route-channel-5``. The checks that had ended after 3 hours 20 minutes, with its
pending list of b4b5965, whose rows did not yet name the DRC, LVS and electrical misses below (the pending list
now does)::

  PASS  lock, structure, design, equiv, placement, rtl, grid, crossings, parasitics, corners, macros
  N/A   frozen, rebuilt, antenna
  OPEN  size         1 of 2 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  bench        15 of 18 items passed
  OPEN  mutants      0 of 1 items passed
  OPEN  gatesim      18 of 24 items passed
  OPEN  power        0 of 1 items passed
  OPEN  ir           0 of 1 items passed
  FAIL  drc          3 of 8 items passed
  FAIL  lvs          6 of 8 items passed
  FAIL  electrical   9 of 19 items passed
  OPEN  slack        51 of 69 items passed

- size: 1.15e5 cells against the size check's 48,000, 1.5 times the limit's 32,000.
- bench, gatesim: 9 of 12 runs pass, and 18 of 24 gate-level items; the three throughput runs fail only on
  their figures (reads 1.007, strides 1.002 to 1.012, DDR5-4800 1.045, writes 12.12 cycles a line).
- coverage, mutants, power and ir could not run, because the workload run fails.
- lvs: 55 shorts and no open net of the layout's nets, from the 109 router violations; the pending list's row
  for opens, which nothing failed under, was removed.
- drc, on 388 of the die's 1,938 windows: 404 markers of M6's width rule and 120 of V7's enclosure by M7, all at
  the power grid's via stacks from the M5 straps to the M8 straps, whose M6 and M7 pads are as tall as the
  1.6 um M8 strap; and 8 markers of M2, M6 and V6 spacing at the pending-write buffer's pin edge, where the
  router's violations lie. 325,709 markers of 16 rules that stock blocks also break are not judged.
- electrical: 259 pins over the 0.32 ns slew limit at SS (75 at TT, 66 at FF), worst 0.622 ns on the channel
  buses' long nets; and the 5,760 DFI ports and 64 partition scan ports, which the flow wires straight to the
  partitions' pins with no buffer at the top.
- slack: setup -335.7 ps at SS in both grades (3,600 of 80,039 ends), from ``g_bus[5]``'s corridor register to
  its slot register; hold only from ``scan_in[26]`` into ``u_ch5``'s fabric-side chain (-3.2 ps at SS, -54.5 ps
  at TT, -87.8 ps at FF in the functional modes) and on the partitions' fabric-side scan outputs wired to
  ``scan_out`` (-36.1 ps at TT); the pulse width at the partitions' ``clk_mem_a`` pins against the partition
  views' requirement (-81.2 ps at SS, -56.4 ps at TT, -45.5 ps at FF).

The run's timing audit, behind which the clocks, sdc, exceptions, constrained and routing checks and the record
wait, was still running after 40 minutes on the first scene when the work had to be handed in, so those checks
and the verdict of this run are not recorded here, and ``runs/signoff.csv`` keeps the partition's record only.
