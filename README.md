# lenok-raim

lenok-raim is a double-parity (RAID-6) memory controller for a server processor's core mesh. It takes
512-bit line requests at 1.125 GHz and stripes them over eight DDR5 subchannels, six data lines, a P line
and a Q line to a stripe, so that any two lost lines of a stripe are rebuilt in-line. It is built in ASAP7
as one top level, `raim_top`, with five units and ten SRAMs, and eight copies of one hardened channel
partition, `raim_channel`.

![Routed top level (route-top-52, drawn by flow/image.py): the eight partitions along the PHY edge, the core slot with its ten SRAMs in the centre, layers M4 to M7](doc/images/raim_top_routed.png)

**The design is not signed off.** The RTL carries the mends of ten defects found by driving the block at its ports,
each with a testbench case that fails on the RTL before (`bench-10`) and passes after (`bench-11`), and of the
bring-up defect: the write engine now holds a stripe entry's wait while the next accepted write is on its way, so
that the integration notes' bring-up, every stripe written in full at the port's full rate over DRAM that holds
random data, leaves every channel healthy; the writes run's bring-up case fails before the mend (`bench-15`) and
passes after it (`bench-16`). The channel partition (`route-channel-14`, the same layout as `route-channel-13`)
passes every sign-off check but those that need a passing workload run (`signoff-channel-12`). The top
(`route-top-52`, `route-top-50` with an edit of its routed layout that buffers the `test_mode` tree and pads six
partition request inputs) reaches GDS at +8.6 ps setup and +7.7 ps hold on the flow's timer, with the 13 router
violations where the two SRAM rows abut and no wiring fault; its logic is about 4.2 times its ceiling. On that layout sign-off
(`signoff-top-18`, run in parts) meets setup at +5.6 ps and the slew limit everywhere, and passes its design,
equivalence, RTL, structure, crossing, placement, macro, grid, routing, DRC and LVS checks, and size stays open;
its timing misses hold at FF on the partitions' fabric-side scan inputs, by 0.6 ps in the functional modes and by
7.9 ps in `scan_shift`, and the pulse width that the partitions' timing views ask of their memory clock pins; the
clock and constraint audits were not run. The testbench measures healthy reads over streams that hold refreshes at both ports,
and they miss: sustained over 20,000 reads at 64 seeds they run at up to 1.112 cycles a line at DDR5-6400 and 1.125
at DDR5-4800 (`bench-14`), because the eight partitions refresh together; random writes miss at 11.65 cycles a line
against 4.0, and the twelve runs take 87 to 90 s of CPU in the partition's bench check (`bench-17`), over the limit. Coverage, mutants,
power and IR drop cannot be judged while the workload run fails. The project's checks on `route-top-52` (`checks-12`) pass scan
shift, the switch simulation and the channel clock trees, and fail the fabric clock tree and flat timing, whose
setup misses by 22.9 ps on input-port paths (by 14.0 ps on `route-top-50`). Every miss stands in `signoff/pending`.

## Targets

Measured figures name the run that made them (see `runs/runs.rst`). Figures at placement use ideal clocks
and placement parasitics; figures marked "flow" come from the flow's timer on the routed layout.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS with OCV, every mode | met | partition +9.0 ps (flow) and +11.7 ps (sign-off, every mode); top +8.6 ps (flow) and +5.6 ps (sign-off, every mode); flat over both levels missed by 22.9 ps at SS on input-port paths (-14.0 ps on `route-top-50`) | `route-channel-14`, `signoff-channel-12`, `route-top-52`, `signoff-top-18`, `checks-12` |
| Hold at SS and FF, every mode | met | partition +17.5 ps (flow) and +16.4 ps (sign-off, every mode and corner); top +7.7 ps at FF (flow); sign-off misses at FF on the partitions' fabric-side scan inputs by 0.6 ps at 2 ends in both grades and by 7.9 ps at 5 ends in `scan_shift`; flat over both levels misses by 6.6 ps at FF in `ddr6400` and 9.0 ps in `ddr4800` on the top's scan outputs | `route-channel-14`, `signoff-channel-12`, `route-top-52`, `signoff-top-18`, `checks-12` |
| Size | 208,000 cells (24,000 a partition, 16,000 top) | 27,892 a partition and 135,151 top after synthesis, about 358,000 in all | `route-channel-14`, `route-top-52` |
| Top logic ceiling | 32,000 logic cells at synthesis, twice the planned 16,000 (sign-off's size check allows 1.5 times it, 48,000) | 135,151 (1.3484e5 by sign-off's count; 115,268 on the frozen RTL; the parked reads add about 15,000) | `route-top-50`, `signoff-top-16` |
| Utilization at start of placement | 52% | 51.99% partition, 40.26% top (the slot is sized for its cells after repair, and the corridor for the routes) | `checks-12` |
| Outline | about 6:1 | 5.6:1 (core 1,091.6 x 194.1 um) | `route-top-52` |
| Channels between partitions | at most 10 um | 9.97 um | `checks-12` |
| Global-route overflow | none | 0 at both levels | `route-channel-14`, `route-top-50` (whose global and detailed route `route-top-52` keeps) |
| Router and DRC violations | none beyond a stock block's | partition 0, and sign-off's DRC, routing and LVS checks pass; top 13 router violations where the SRAM rows abut and no wiring fault; sign-off's DRC (on its sample of 440 windows) and routing check pass, and its LVS passes | `signoff-channel-12`, `route-top-52`, `signoff-top-18` |
| SLVT share | at most 32% | 1.45% partition, 27.51% top | `route-channel-14`, `route-top-52` |
| Healthy reads | one line a fabric cycle | missed: sustained 1.112 cycles a line at DDR5-6400 and 1.125 at DDR5-4800, the worst of 64 seeds over streams of 20,000 random reads that each hold four to eight refreshes of every channel, counted at both ports (1.064 to 1.111, median 1.078, and 1.097 to 1.125, median 1.105); strides of 1, 16, 64 and 4,096 lines at most 1.067, 1.076, 1.073 and 1.073. Over the testbench's own stream of 4,748 reads the figure is 1.070 at seed 1 and spreads to 1.083 at DDR5-6400, and to 1.165 at DDR5-4800 (4,761 reads). The partitions refresh together, and the slowest streams hold extra early refreshes (Bench: sustained read rate over long streams) | `bench-14` |
| Writes | one line in four cycles with 32 lanes | 11.65 cycles a line random at seed 1 (11.23 to 12.06 over seeds 1 to 3 before the held stripe wait, `bench-11`), 3.76 sequential (the first 480 writes of the bring-up; 3.696 to 3.758 over seeds 1 to 8); 7.46 (7.08 to 8.32) in a trial not merged, whose top synthesizes to 166,705 cells and overflowed its global route | `signoff-channel-12`, `bench-16`, `bench-9` |
| Testbench | at most 12 runs, under 40 s together in Verilator | missed: 12 runs, 87 to 90 s of CPU in the partition's bench check (`bench-17`; 61 s in `signoff-channel-12` on an earlier machine, before the degraded run's burst of degraded reads and writes ahead of the rebuild); the read streams longer than `tREFI`, the cases of the mends and the bring-up case added to the simulated cycles | `bench-17`, `signoff-channel-12` |
| `clk_fab` insertion and skew | 595 ps, 100 ps block-wide | missed: 691.4 ps and 147.7 ps at SS, 140.0 ps of skew at FF, flat over both levels | `checks-12` |
| `clk_ch` insertion and skew | 700 ps, 80 ps a partition | at most 630.7 ps (DDR5-4800 at SS) and 17.3 ps, flat | `checks-12` |
| Duty-cycle distortion | 15 ps at SS | at most 14.2 ps, flat; narrowest pulse 614.3 ps | `checks-12` |
| Static IR drop | 3% per rail | not measured: the power check needs a passing workload run | |
| Grade-switch netlist simulation | no pulse under 600 ps, no lost line | passes both seeds | `checks-12` |
| Scan shift through every chain | every chain delivers its pattern | partition 4 of 4 and top 36 of 36, on the routed netlists and the chain orders that are handed off | `checks-12` |
| No control output unknown after reset | four-state simulation clean | passes, 12,640 samples | `xcheck-3` |

The RTL is frozen at commit 34196c9, with the misses above still open; a later RTL change needs a reason from
a report, a review or a failing test (see the plan's RTL freeze section, which lists the changes made since and
the failing cases that asked for each).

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
