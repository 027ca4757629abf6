# lenok-raim

lenok-raim is a double-parity (RAID-6) memory controller for a server processor's core mesh. It takes
512-bit line requests at 1.125 GHz and stripes them over eight DDR5 subchannels, six data lines, a P line
and a Q line to a stripe, so that any two lost lines of a stripe are rebuilt in-line. It is built in ASAP7
as one top level, `raim_top`, with five units and ten SRAMs, and eight copies of one hardened channel
partition, `raim_channel`.

![Placed top level: the eight partitions along the PHY edge, the core slot with its ten SRAMs in the centre](doc/images/raim_top_placed.png)

**The design is not signed off.** Both levels are placed. The partition meets its clocks at placement. The
top's logic is more than three times its planned size, misses the fabric clock by 803 ps at placement and
overflows in global routing. Clock trees, routing, GDS and the sign-off runs of both levels are still to
come. Every miss stands in `signoff/pending`.

## Targets

Measured figures name the run that made them (see `runs/runs.rst`). Figures before the clock tree use ideal
clocks and placement parasitics.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 1.125 GHz (888.9 ps) | partition `clk_fab` WNS +182.8 ps; top `clk_fab` WNS -803.5 ps | `place-channel-1`, `place-top-1` |
| DDR5-6400 channel clock | 1250 ps | partition WNS +264.2 ps; top WNS -124.7 ps | `place-channel-1`, `place-top-1` |
| DDR5-4800 channel clock | 1666.7 ps | partition WNS +634.7 ps | `place-channel-1` |
| Setup and hold at SS with OCV in every mode, hold at FF | all met | not measured: no clock tree yet | |
| Size | 208,000 cells (24,000 a partition, 16,000 top) | 27,719 a partition, 95,168 top, about 317,000 in all | `place-channel-1`, `place-top-1` |
| Top logic ceiling | 48,000 logic cells at synthesis | 95,168 | `place-top-1` |
| Utilization at start of placement | 52% | 52.0% partition, 46.8% top | `place-channel-1`, `place-top-1` |
| Global-route overflow | none | 0 partition, 14,261 top | `place-channel-1`, `place-top-1` |
| SLVT share | at most 32% | 5.9% partition, 5.4% top | `place-channel-1`, `place-top-1` |
| Healthy reads | one line a fabric cycle | not measured yet | |
| Writes | one line in four cycles with 32 lanes | not measured yet | |
| `clk_fab` skew and insertion | 100 ps, 595 ps | not measured: no clock tree yet | |
| `clk_ch` skew and insertion | 80 ps, 700 ps | not measured: no clock tree yet | |
| Static IR drop | 3% per rail | not measured | |
| Grade-switch netlist simulation | no pulse under 600 ps, no lost line | not written yet | |

## Running

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock,
design and testbench checks at both levels, the partition's flow through global placement, the
equivalence proof of that placed netlist, the early sign-off checks of both levels and the floorplan and
scan check. Other targets:

| Target | What it does |
|---|---|
| `make synth-raim_channel`, `make synth-raim_top` | synthesis of a level |
| `make place-raim_channel`, `make place-raim_top` | floorplan, pins, tap cells, power grid, scan and global placement |
| `make eqcheck-raim_channel` | equivalence of the placed partition with the RTL |
| `make bench` | the testbench on the RTL, through the sign-off command |
| `make early` | the sign-off command's early checks of constraints and taps |
| `make model` | the Murphi protocol models (outside CI) |
| `make images` | the layout pictures in `doc/images` |
| `make signoff` | every level to GDS and the full sign-off (its back-end stages are not complete yet) |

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
| `rtl/` | the RTL: `top/`, `channel/`, and `common/` for the package and the wrappers |
| `tb/` | the self-checking top-level testbench and its DDR5 subchannel model |
| `model/` | the reference model and the Murphi models |
| `constraints/` | one SDC for each level and mode |
| `flow/`, `scripts/`, `tools/` | the layout stages, the project's own checks, and the tool-specific files |
| `signoff/` | the sign-off configuration of both levels, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
