# lenok-raim

lenok-raim is a double-parity (RAID-6) memory controller for a server processor's core mesh. It takes
512-bit line requests at 1.125 GHz and stripes them over eight DDR5 subchannels, six data lines, a P line
and a Q line to a stripe, so that any two lost lines of a stripe are rebuilt in-line. It is built in ASAP7
as one top level, `raim_top`, with five units and ten SRAMs, and eight copies of one hardened channel
partition, `raim_channel`.

![Routed top level (route-top-49, drawn by flow/image.py): the eight partitions along the PHY edge, the core slot with its ten SRAMs in the centre, layers M4 to M7](doc/images/raim_top_routed.png)

**The design is not signed off.** The RTL carries the mends of ten defects found by driving the block at its ports,
each with a testbench case that fails on the RTL before (`bench-10`) and passes after (`bench-11`), and this round
closes the top's setup on the flow's timer: the write engine's plan step is formed both ways beside its compare with
the rebuild pointer, a spill register keeps `fab_rsp_ready` off the response queue's SRAMs, each partition takes its
own copy of the configuration word, and the partitions at the strip's ends are clocked 40 ps late (Top: closing
setup on the mended RTL). The channel partition (`route-channel-13`, its DFI outputs now sized for the top's wires)
passes every sign-off check but those that need a passing workload run (`signoff-channel-11`). The top
(`route-top-49`) reaches GDS at +5.7 ps setup and +5.9 ps hold on the flow's timer, with the 13 router violations
where the two SRAM rows abut and no wiring fault; its logic is about 4.2 times its ceiling. On that layout sign-off
(`signoff-top-15`, run in parts) passes its design, equivalence, RTL, structure, crossing, placement, macro, grid,
routing, DRC and LVS checks, and size stays open; its timing misses setup by 1.9 ps at SS at two partition outputs
into their channel buses, in the partitions clocked late, hold by up to 19.3 ps at TT on the partitions' memory-side
scan outputs and by up to 12.5 ps at FF on their fabric-side scan inputs, the pulse width that the partitions'
timing views ask of their memory clock pins, and the slew limit at TT on 24 of their DFI address outputs; the clock
and constraint audits were not run. The testbench measures healthy reads over a stream longer than `tREFI` at both
ports, and they miss at 1.060 to 1.111 cycles a line, because the eight partitions refresh together; random writes
miss at 12.06 cycles a line against 4.0, and the twelve runs take 40 to 45 s of CPU, over the limit. Coverage,
mutants, power and IR drop cannot be judged while the workload run fails. Every miss stands in `signoff/pending`.

## Targets

Measured figures name the run that made them (see `runs/runs.rst`). Figures at placement use ideal clocks
and placement parasitics; figures marked "flow" come from the flow's timer on the routed layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, every mode | met | partition +9.0 ps (flow) and +11.7 ps (sign-off, every mode); top +5.7 ps (flow) and +5.7 ps flat over both levels in both grades; sign-off -1.9 ps at SS in both grades, at two partition outputs into their channel buses | `route-channel-13`, `signoff-channel-11`, `route-top-49`, `checks-10`, `signoff-top-15` |
| Hold at SS and FF, every mode | met | partition +17.5 ps (flow) and +16.4 ps (sign-off, every mode and corner); top +5.9 ps at FF (flow), and flat -2.1 ps at FF on `scan_out[0]`; sign-off misses by up to 19.3 ps at TT on the partitions' memory-side scan outputs and by up to 12.5 ps at FF on their fabric-side scan inputs (6.3 ps in the functional modes) | `route-channel-13`, `signoff-channel-11`, `route-top-49`, `checks-10`, `signoff-top-15` |
| Size | 208,000 cells (24,000 a partition, 16,000 top) | 27,892 a partition and 134,859 top after synthesis, about 358,000 in all | `route-channel-13`, `route-top-49` |
| Top logic ceiling | 32,000 logic cells at synthesis, twice the planned 16,000 (sign-off's size check allows 1.5 times it, 48,000) | 134,859 (1.346e5 by sign-off's count; 115,268 on the frozen RTL; the parked reads add about 15,000) | `route-top-49`, `signoff-top-15` |
| Utilization at start of placement | 52% | 51.99% partition, 40.25% top (the slot is sized for its cells after repair, and the corridor for the routes) | `checks-10` |
| Outline | about 6:1 | 5.6:1 (core 1,091.6 x 194.1 um) | `route-top-49` |
| Channels between partitions | at most 10 um | 9.97 um | `checks-10` |
| Global-route overflow | none | 0 at both levels | `route-channel-13`, `route-top-49` |
| Router and DRC violations | none beyond a stock block's | partition 0, and sign-off's DRC and routing checks pass; top 13 router violations where the SRAM rows abut and no wiring fault; sign-off's DRC (on its sample of 440 windows) and routing check pass, and its LVS passes | `signoff-channel-11`, `route-top-49`, `signoff-top-15` |
| SLVT share | at most 32% | 1.45% partition, 29.54% top | `route-channel-13`, `route-top-49` |
| Healthy reads | one line a fabric cycle | missed: 1.070 cycles a line at DDR5-6400 over a stream of 4,838 random reads that holds a refresh of every channel (1.060 to 1.070 over seeds 1 to 3), counted at both ports; strides of 1, 16 and 64 lines 1.066 to 1.068, of 4,096 lines 1.106 to 1.111; DDR5-4800 1.070 to 1.086. The eight partitions refresh together, and no line reaches the top for 358 cycles in each interval (Bench: read rate over a refresh interval) | `bench-11` |
| Writes | one line in four cycles with 32 lanes | 12.06 cycles a line random (11.23 to 12.06 over seeds 1 to 3), 3.73 sequential; 7.46 (7.08 to 8.32) in a trial not merged, whose top synthesizes to 166,705 cells and overflowed its global route | `bench-11`, `bench-9` |
| Testbench | at most 12 runs, under 40 s together in Verilator | missed: 12 runs, 40.07 s of CPU at a load average of 6.8 (`bench-11`) and 45 s in the partition's sign-off (`signoff-channel-10`); the read streams longer than `tREFI` and this round's cases added about 30% to the simulated cycles | `bench-11`, `signoff-channel-10` |
| `clk_fab` insertion and skew | 595 ps, 100 ps block-wide | missed: 694.2 ps and 114.2 ps at SS, 126.3 ps of skew at FF, flat over both levels | `checks-10` |
| `clk_ch` insertion and skew | 700 ps, 80 ps a partition | at most 595.6 ps (DDR5-4800 at SS) and 17.3 ps, flat | `checks-10` |
| Duty-cycle distortion | 15 ps at SS | at most 14.3 ps, flat; narrowest pulse 613.2 ps | `checks-10` |
| Static IR drop | 3% per rail | not measured: the power check needs a passing workload run | |
| Grade-switch netlist simulation | no pulse under 600 ps, no lost line | passes both seeds; narrowest pulses 621.2 ps high, 614.5 ps low | `checks-10` |
| Scan shift through every chain | every chain delivers its pattern | partition 4 of 4 and top 36 of 36, on the routed netlists and the chain orders that are handed off | `checks-10` |
| No control output unknown after reset | four-state simulation clean | passes, 12,640 samples | `xcheck-3` |

The RTL is frozen at commit 34196c9, with the misses above still open; a later RTL change needs a reason from
a report, a review or a failing test (see the plan's RTL freeze section, which lists the changes made since and
the failing cases that asked for each). The clock, scan, cell-mix, flat-timing and switch figures above come from
this round's layouts (`checks-10` on `route-top-49` and `route-channel-13`) unless another run is named.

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
| `make backend-raim_channel`, `make backend-raim_top` | a level's clock tree, routing, routed repair, fill and GDS |
| `make final-views-raim_channel`, `make final-views-raim_top` | a level's LEF and Liberty views, one corner a session |
| `make scan-shift-raim_channel`, `make scan-shift-raim_top`, `make xcheck` | the scan shift simulation and the four-state reset check |
| `make clock-check-LEVEL`, `make cell-mix-LEVEL`, `make flat-timing` | the project's clock tree, cell mix and flat timing checks |
| `make switch-sim` | the grade switch simulation of the top with the routed partitions |
| `make checks` | every project check of the routed layouts: four-state reset check, scan shift, clock trees, cell mix, flat timing and the grade switch simulation |
| `make signoff` | both levels to GDS and views, the full sign-off of each, then `make checks` |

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
| `doc/checks.rst` | the project's own checks and the testbench |
| `rtl/` | the RTL: `top/`, `channel/`, and `common/` for the package and the wrappers |
| `tb/` | the self-checking top-level testbench and its DDR5 subchannel model |
| `model/` | the reference model and the Murphi models |
| `constraints/` | one SDC for each level and mode |
| `flow/`, `scripts/`, `tools/` | the layout stages, the project's own checks, and the tool-specific files |
| `signoff/` | the sign-off configuration of both levels, the locked limits and the pending list |
| `runs/` | the run table and the records of runs that decided something |
