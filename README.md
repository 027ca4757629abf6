# lenok-raim

lenok-raim is a double-parity (RAID-6) memory controller for a server processor's core mesh. It takes
512-bit line requests at 1.125 GHz and stripes them over eight DDR5 subchannels, six data lines, a P line
and a Q line to a stripe, so that any two lost lines of a stripe are rebuilt in-line. It is built in ASAP7
as one top level, `raim_top`, with five units and ten SRAMs, and eight copies of one hardened channel
partition, `raim_channel`.

![Placed top level: the eight partitions along the PHY edge, the core slot with its ten SRAMs in the centre](doc/images/raim_top_placed.png)

**The design is not signed off.** The channel partition is routed and passes every layout, timing,
DRC, LVS, equivalence and crossing check of the sign-off command in all three modes, but its bench-based
checks fail with the top's testbench. The top is placed. Its logic is about four times its planned size, it
misses the fabric clock by 499 ps at placement, and six of the eleven testbench runs pass. The top's clock
tree, routing, GDS and sign-off are still to come. Every miss stands in `signoff/pending`.

## Targets

Measured figures name the run that made them (see `runs/runs.rst`). Figures at placement use ideal clocks
and placement parasitics. The partition's routed figures are the sign-off command's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, every mode | met | partition +97.4 ps routed; top `clk_fab` -498.7 ps and `clk_mem_a` -157.6 ps at placement | `route-channel-1`, `place-top-6` |
| Hold at SS and FF, every mode | met | partition +19.0 ps at SS and +6.7 ps at FF routed; top not built | `route-channel-1` |
| Size | 208,000 cells (24,000 a partition, 16,000 top) | 27,710 a partition and 101,489 top after synthesis, about 323,000 in all | `place-channel-2`, `place-top-6` |
| Top logic ceiling | 48,000 logic cells at synthesis | 101,489 | `place-top-6` |
| Utilization at start of placement | 52% | 52.0% partition, 47.5% top | `place-channel-2`, `place-top-6` |
| Global-route overflow | none | 0 partition, 229 top | `place-channel-2`, `place-top-6` |
| Router and DRC violations | none beyond a stock block's | 0 and 0 partition | `route-channel-1` |
| SLVT share | at most 32% | 0.3% partition routed, 7.3% top after synthesis | `route-channel-1`, `place-top-6` |
| Healthy reads | one line a fabric cycle | 1.005 cycles a line | `bench-1` |
| Writes | one line in four cycles with 32 lanes | 13.6 cycles a line random, 3.64 sequential | `bench-1` |
| `clk_fab` insertion and skew | 595 ps, 100 ps block-wide | partition alone 190 to 277 ps; top not built | `route-channel-1` |
| `clk_ch` insertion and skew | 700 ps, 80 ps a partition | 259 to 386 ps from the ports; skew 26.2 ps by sign-off | `route-channel-1` |
| Duty-cycle distortion | 15 ps at SS | about 20 ps | `route-channel-1` |
| Static IR drop | 3% per rail | not measured: the power check needs a passing workload run | |
| Grade-switch netlist simulation | no pulse under 600 ps, no lost line | not written yet | |
| Scan shift through every chain | every chain delivers its pattern | fails at both levels: the reset synchronizers are chain stages with no test-mode bypass | `scan-shift-1` |
| No control output unknown after reset | four-state simulation clean | passes, 12,638 samples | `xcheck-1` |

## Running

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock,
design and testbench checks at both levels, the partition's flow through global placement, the
equivalence proof of that placed netlist, the early sign-off checks of both levels and the floorplan and
scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth-raim_channel`, `make synth-raim_top` | synthesis of a level |
| `make place-raim_channel`, `make place-raim_top` | floorplan, pins, tap cells, power grid, scan and global placement |
| `make equiv-raim_channel` | equivalence of the placed partition with the RTL |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make early` | the sign-off command's early checks of constraints and taps |
| `make model` | the Murphi protocol models (outside CI) |
| `make images` | the layout pictures in `doc/images` |
| `make backend-raim_channel` | the partition's clock tree, routing, fill and GDS |
| `make scan-shift-raim_channel`, `make scan-shift-raim_top`, `make xcheck` | the scan shift simulation and the four-state reset check |
| `make signoff` | every level to GDS and the full sign-off (the top's back-end stages are not written yet) |

You need the installed ASAP7 flow platform (`FLOW_HOME`, by default `/opt/orfs/flow`), the machine's
sign-off command `signoff`, Verilator, OpenROAD, KLayout, Python 3 and, for `make model`, Debian's
`rumur`. The synthesis, layout, simulation and equivalence tools and the version of each are listed in
`tools/README.rst`. Build products go to `build/`.

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | the plan: levels, units, memories, clocking, floorplan, power and test |
| `doc/interface.rst` | the specification of ports, registers and behaviour |
| `doc/integration.rst` | notes for chip integration and the hand-off views |
| `doc/design_review.rst` | the review findings and their fixes |
| `doc/constraints.rst` | the timing constraints and the derivation of each budget |
| `doc/protocol_models.rst`, `doc/model.rst` | the Murphi models and the reference model |
| `doc/checks.rst` | the project's own scan shift and reset checks |
| `rtl/` | the RTL: `top/`, `channel/`, and `common/` for the package and the wrappers |
| `tb/` | the self-checking top-level testbench and its DDR5 subchannel model |
| `model/` | the reference model and the Murphi models |
| `constraints/` | one SDC for each level and mode |
| `flow/`, `scripts/`, `tools/` | the layout stages, the project's own checks, and the tool-specific files |
| `signoff/` | the sign-off configuration of both levels, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
