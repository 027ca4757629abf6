Project checks
==============

lenok-raim has checks of its own beside the sign-off command, for the targets that the command does not
measure. The scan shift simulation pushes a pattern through every scan chain of a placed netlist, because the
sign-off command does not trace chains. The four-state reset check runs the RTL of ``raim_top`` from unknown
values through the power-on reset and fails if any control output is then unknown. The layout checks measure
the clock trees, flat timing across the hierarchy and the cell mix, and the grade switch simulation runs the
top with the routed partitions through grade changes under traffic. None of them runs in CI.

Scan shift
----------

``make scan-shift-raim_channel`` and ``make scan-shift-raim_top`` run ``scripts/scan_shift.py`` on the level's
routed netlist (``build/LEVEL/final.v``) and the chain order that is handed off (``build/LEVEL/scan_chains_cts.txt``).
The clock tree stage writes that order when it regroups each chain by clock branch, and the routed repair and the
top's edit stage change the shift paths after it, so only the final netlist shows the chains in the GDS. At the top
the partitions' chains are traced in the partition's final netlist and order. The target runs the back end of the
level first when its inputs have changed. To check the netlists as they stand, add ``-o build/LEVEL/final.def`` (at
the top, also ``-o build/raim_channel/final.def``). The script copies its inputs into
``build/checks/scan_shift/LEVEL`` before it reads them, so that a run that rewrites them cannot mix two versions.

The script first traces each chain in the netlist. It sets ``scan_en`` and ``test_mode`` to 1, carries these
constants through the logic with the gate functions of the kit's cell models, and then follows the shift path.
From ``scan_in[c]`` it passes through every cell whose output follows the shifted value while the constants fix
its other inputs, for up to 64 cell levels, to the next scan input: the ``SI`` pin of a scan flop, or the ``D``
pin of a listed flop with a clear or preset, whose scan mux lies in front of it. It takes the flop's ``QN``
output and goes on until it reaches ``scan_out[c]``. The path is found by its function, not by cell names,
because the routed repair renames the scan muxes, swaps their inputs and merges them with the logic around them
(an AND-OR-invert cell with an inverter, or a mux split into two AND-OR cells that join again). Every stage must
appear in the chain file in the same order, every link must reach exactly one scan input, and the chain must
end on its own output port. At the top, a link into a partition's ``scan_in[j]`` takes in the partition's chain
``j``, traced from the partition's own netlist and chain file. The expected polarity at the output counts one
inversion for each ``QN`` stage and each inversion on the links.

It then writes a testbench and runs the simulator on the netlist from unknown values, with the kit's standard
cell models read from the ASAP7 platform at run time. The testbench holds ``test_mode`` and ``scan_en`` at 1 and
every other input at 0, asserts the resets for 16 scan cycles, releases them, and waits 16 more cycles for the
channel clock muxes to settle on ``clk_scan``. It then drives a different random pattern into every chain at
100 MHz for as many cycles as the longest chain has stages, plus 256. A chain passes when the 256 bits at its
output, taken exactly its length later, equal its input with the traced polarity, with no bit unknown. A
failing chain is reported with its wrong and unknown bits and with the delay, if any, at which its pattern does
appear. The script exits with 1 on any failing chain, on a missing or unreadable file, on a chain that
cannot be traced, and when the simulator does not start, exits with an error or reports fewer chains.

In test mode the partition's ``clk_fab`` pin comes from the top's clock test mux, which gives it ``clk_scan``,
so the partition's testbench drives ``clk_fab`` and ``clk_scan`` with the same scan clock and holds the memory
clocks at 0. The top's testbench drives ``clk_scan`` alone and holds ``clk_fab``, ``clk_mem_a`` and ``clk_mem_b``
at 0. The SRAMs run on the model ``tb/models/fakeram7_64x256.sv``.

The option ``--hold-clears`` (``make scan-shift-LEVEL SCAN_SHIFT_OPTIONS=--hold-clears``) is a diagnosis and
not a pass. It holds every flop's clear and preset inactive after the
resets are released, as a reset bypass in test mode would, so that you can tell a broken chain from a chain that
is only disturbed by the internal resets. Its last line then reads "diagnosis only".

Reset check
-----------

``make xcheck`` simulates the RTL files that the top's design description lists, the SRAM model and the kit's
cell models (the wrappers name the clock gate and mux cells) in four states, from unknown values, with the
testbench ``scripts/xcheck.sv``. Every clock runs at its period. Every input is idle: no request, ``fab_rsp_ready``
at 1, no read data, ``dfi_init_complete`` at 1, ``test_mode`` and ``scan_en`` at 0. All resets are asserted
together from time 0 for the longest of the specification's minimum lengths (see the Interface page, section
Resets), and are then released together. The testbench holds them for 2.7 us, longer than the 2,400
``clk_fab`` cycles (2.13 us) of the fabric reset.

From the release on, for 5 us, the testbench samples the control outputs in the middle of every cycle of
``clk_fab``, ``clk_mem_a`` and ``clk_mem_b`` and at every change of a top output. It fails when any bit of one is X
or Z. It checks these signals:

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
   * - top ports
     - ``fab_req_ready``, ``fab_rsp_valid``, ``fab_rsp_tag``, ``fab_rsp_status``, ``dfi_cs_n``, ``dfi_wrdata_en``,
       ``dfi_rddata_en``, ``dfi_reset_n``, ``dfi_init_start``, ``dfi_frequency``
   * - each partition ``u_ch0`` to ``u_ch7``
     - ``ch_req_credit``, ``ch_rd_valid``, ``ch_rd_half``, ``ch_rd_id``, ``ch_rd_status``, ``ch_stat_in_reset``,
       ``ch_stat_busy``, ``ch_stat_grade``, ``ch_stat_wr_empty``, ``dfi_address``, ``dfi_cs_n``, ``dfi_wrdata_en``,
       ``dfi_rddata_en``, ``dfi_reset_n``, ``dfi_init_start``, ``dfi_frequency``

The target fails when the simulator exits with an error or when the log has no pass line. To run it on changed
RTL, give the file list on the command line, for example
``make xcheck XCHECK_RTL="..." CHECKS=build/checks/variant``.

Results
-------

The scan shift runs below were made on the routed layouts of RTL 1477f72 (``route-channel-10`` and
``route-top-40``), as ``scan-1``. The failing inputs were copies of the partition's routed netlist and chain file.

.. list-table:: Scan shift
   :header-rows: 1

   * - Command
     - Chains and lengths
     - Result
   * - ``make -o build/raim_channel/final.def scan-shift-raim_channel``
     - 0: 3,694, 1: 3,695, 2 and 3: 2,713
     - all 4 pass, in 6 s
   * - ``make -o build/raim_channel/final.def -o build/raim_top/final.def scan-shift-raim_top``
     - 0 to 3: the top's own, 4 to 35: the partitions' chains in order
     - all 36 pass, in 46 s
   * - the partition's netlist with the shift input of one merged scan mux (``remap5076``, an AND-OR-invert
       cell in front of stage 2,224 of chain 0) cut
     - chain 0 cannot be traced
     - fails before the simulation: "the link after ... reaches no scan element"
   * - the same netlist with that mux's shift enable tied to 0
     - as above
     - fails in the same way
   * - the partition's chain file with two neighbours of chain 2 swapped
     - as above
     - fails before the simulation: "stage 500 is ... in the netlist and ... in the chain file"
   * - a netlist path that does not exist
     - none
     - fails: "missing file"

The reset synchronizers of both levels, and the top's reset copies, are chain stages that are held inactive while
``test_mode`` is 1, so the shifted data never clears a flop. The simulation itself was seen to fail on a placed
partition (``route-channel-4``) whose shift enable was tied low at one stage of chain 2, run with every clear held
inactive (``SCAN_SHIFT_OPTIONS=--hold-clears``): that chain gave 132 wrong bits of 256 (``scan-shift-3``).

.. list-table:: Reset check
   :header-rows: 1

   * - Command
     - Result
   * - ``make xcheck`` before the fix below
     - fails. ``fab_rsp_tag`` and ``fab_rsp_status`` are unknown in all 12,638 samples, because their registers in
       ``raim_fabric_port`` had no reset and loaded only with a response. Every other signal is 0 or 1
   * - ``make xcheck`` after those two registers gained a reset in the RTL
     - passes, 12,638 samples
   * - ``make xcheck`` on the frozen RTL (34196c9), ``xcheck-2``
     - passes, 12,638 samples
   * - as above, with a copy of ``raim_dfi.sv`` whose read-enable history has lost its reset
     - fails. ``dfi_rddata_en`` of every partition, and so of the top, is unknown in 36 samples after the release

The failing inputs were made as copies under ``build/``. For the scan shift, the partition's merged scan mux in
front of stage 2,224 of chain 0 lost its shift input or had its enable tied low, and two neighbours of chain 2
changed places in the chain file::

  mkdir -p build/checks/scan_shift_bad
  cp build/raim_channel/final.v build/raim_channel/scan_chains_cts.txt build/checks/scan_shift_bad/
  cd build/checks/scan_shift_bad
  sed '/^ AOI22x1_ASAP7_75t_R remap5076 /,/\.Y(/s/\.B2([^)]*)/.B2(scan_link_cut)/' final.v > final_cut.v
  sed "/^ AOI22x1_ASAP7_75t_R remap5076 /,/\.Y(/s/\.B1([^)]*)/.B1(1'b0)/" final.v > final_se_low.v

Each copy was then checked by the command that ``make -n scan-shift-raim_channel`` prints, with ``--netlist``
and ``--chains`` pointing at the copies. For the reset check, the
copies of ``raim_fabric_port.sv`` and ``raim_dfi.sv`` took the place of the originals in the list that
``XCHECK_RTL`` gives, with ``CHECKS`` set to a folder of their own.

What they leave out
-------------------

The scan shift simulation has no cell timing, so it shows connectivity, order, polarity and the shift path's
control, and says nothing of hold on the shift paths, which the scan-shift mode's timing covers. Each register
and latch output is given a 10 ps delay in the run-time copies of the models, because a flop whose clock passes
one more gate than its neighbour's (a clock gate or the clock mux) would otherwise take the neighbour's new value
in the same edge. The kit has Verilog models of its RVT cells only, so the LVT and SLVT cells run on renamed
copies of the RVT models. Capture is not simulated, and no pattern is checked for stuck-at coverage. The flops of
the partition's clock mux are left out of the chains by the flow and are not checked.

The reset check runs one power-on reset with every reset released in the same cycle and idle inputs. It does
not assert a reset alone or in mid-traffic, does not start from a random state, does not check data outputs
(``fab_rsp_data``, ``dfi_wrdata``, ``ch_rd_data``, ``scan_out``), and does not look inside the partitions beyond
their ports. It runs on RTL, not on a netlist.

Clock trees
-----------

``make clock-check-raim_channel`` and ``make clock-check-raim_top`` measure the clock trees of a level's routed
layout in every mode (``ddr6400``, ``ddr4800``, ``scan_shift``) at the SS and FF corners, one timing session for
each, with ``scripts/clock_check.tcl``. A session reads the corner's Liberty, the level's ``final.v`` and
``final.spef``, and the mode's constraints with the tree built (``clock_tree_built`` set), so that each
partition's channel clock is the generated clock on its mux output. At the top it reads the partition's routed
netlist and wires under every copy as well, as the flat timing below does, and adds the constraints that the
partition's own files hold. The check fails when an input is missing, so it fails at the top until the top is
routed. To run one mode and corner, name it, for example ``make clock-check-raim_channel-ddr6400-SS``.

The sinks are found in the netlist. From the ``clk_fab`` port (at the top in scan shift, from the output of the
root mux ``u_fab_clk_mux``) and from each partition's mux output ``u_clk_mux/u_out/Y``, the script follows the
clock through buffers, inverters, clock gates and muxes, across the partitions' boundaries, to the clock pins of
registers and SRAMs. The mux's own enable registers lie before the mux and belong to neither tree. Every sink
must be reached by exactly one clock with an arrival of both edges, or the check fails. Each arrival is taken
from the timer with the constraints' derates and port drivers, so it counts the clock port's driving cell (about
11 ps at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - fabric insertion
     - latest late arrival of the rising edge from the ``clk_fab`` port (``clk_scan`` at the top in scan shift)
     - 595 ps
   * - fabric skew
     - latest less earliest late arrival over every fabric sink of the level
     - 100 ps
   * - channel insertion
     - latest late arrival from the memory clock port of the mode (``clk_scan`` in scan shift), through the mux
     - 700 ps
   * - channel skew
     - latest less earliest late arrival over one partition's channel sinks
     - 80 ps
   * - duty-cycle distortion, SS only, DDR modes only
     - largest difference, late or early, between the falling edge's and the rising edge's latency at one sink
     - 15 ps
   * - channel pulse width
     - narrower phase at each sink, half the period plus or minus that sink's distortion
     - 600 ps

Skew is taken within one analysis, because the derates on both ends are on-chip variation, which the timing
checks already count. Each session also prints the earliest early arrival, from which you can read the skew with
that variation counted in. In scan shift the shift enable is left free, because the timer passes no rising edge
through a clock gate whose test enable is held at 1, which would leave the gated sinks without an arrival.

Every session fails when a driver that has a load has no wires in the parasitics it read, so that a wrong or
stale SPEF cannot pass unnoticed. Tie cells and outputs that drive nothing are passed over.

The constraints set no slew limit on clock paths (``set_max_transition -clock_path``), so the project has no
clock slew check of its own.

Flat timing
-----------

``make flat-timing`` times the top flat, with each partition's routed netlist and its SPEF read under every copy
(``read_spef -path u_chN``), in every mode at both corners, setup and hold, with ``scripts/flat_timing.tcl``. The
top's constraints are read as they are, and ``scripts/flat_constraints.tcl`` adds what the partition's own files
hold and the top's do not:

* case analysis on the enables of the mux gates that the mode stops in every copy,
* a generated channel clock on every copy's mux output, with the source's uncertainty,
* the bounds of the crossing FIFOs between ``clk_fab`` and each channel clock at the shorter period without hold,
  as in the partition, and
* the bounds of the mux handshake between the sources and from the channel clocks to the other sources.

In scan shift the fabric side and the memory side both run on ``clk_scan`` at the top, so the crossings are
timed there as paths of one clock.

The top's DFI budgets count from the virtual clocks ``clk_phy_a`` and ``clk_phy_b``, whose latency the
constraints estimate at 600 ps. The script finds the DFI registers inside the partitions (the registers that
drive the top's DFI outputs or take its DFI inputs), replaces that latency by their mean clock arrival, late for
setup and early for hold, and times the DFI ports again. It fails on any negative slack.

Until the top is routed, the target runs on the placed top (``build/raim_top/placed.v``). The wires of its nets
are then estimated from ``build/raim_top/placed.def`` by ``scripts/top_wire_estimate.tcl``, and every clock is
kept ideal, because the top's clock nets are not yet buffered. Every figure of a path that crosses the top's
wires is then an estimate, and the partitions' own trees are left out. A session of the flat top takes about a
minute, and the six take about seven.

Cell mix and utilization
------------------------

``make cell-mix-raim_channel`` and ``make cell-mix-raim_top`` read the level's layout (``final.def``, and at the
top ``placed.def`` until the top is routed) with ``scripts/cell_mix.tcl``. The threshold flavour of each standard
cell is read from its master's suffix (``_R``, ``_L``, ``_SL``). Fill and decap cells (class spacer) and well taps
are physical only. Every other standard cell counts as a logic cell, tie cells and antenna diodes included. The
specification does not say which cells it counts, so the SLVT share must be at most 32% both of the logic cells
and of every standard cell. At the top, the share over the top's logic cells and the eight copies of the
partition's is held too, with the partition's counts from its own run, which the top's target runs first.

The utilization at the start of placement is read from the placement stage's report (``place.rpt``) and must be
52% within one point. The layout's own utilization of the core less the partitions, with the SRAMs as used
area, is printed beside it. At the top, each channel between two partitions that stand side by side with no
other macro between them is measured in the layout and must be at most 10 um.

Results of the layout checks
----------------------------

These runs were made on the routed partition of 06:30 UTC on 25 December 2026 and on a placement of the top from
the same checkout.

.. list-table:: Clock trees of the partition, ``make -k clock-check-raim_channel``
   :header-rows: 1

   * - Mode and corner
     - Fabric insertion / skew (ps)
     - Channel insertion / skew (ps)
     - Duty-cycle distortion (ps)
     - Narrowest pulse (ps)
     - Result
   * - ``ddr6400`` SS
     - 277.2 / 29.5
     - 368.7 / 31.7
     - 28.6
     - 596.4
     - fails, distortion and pulse width
   * - ``ddr4800`` SS
     - 277.2 / 29.5
     - 386.4 / 31.7
     - 25.1
     - 808.2
     - fails, distortion
   * - ``scan_shift`` SS
     - 277.2 / 29.5
     - 380.0 / 31.7
     - not held
     - 4,974.4
     - passes
   * - ``ddr6400`` FF
     - 167.0 / 18.9
     - 221.2 / 23.9
     - not held
     - 609.5
     - passes
   * - ``ddr4800`` FF
     - 167.0 / 18.9
     - 229.7 / 23.9
     - not held
     - 817.3
     - passes
   * - ``scan_shift`` FF
     - 167.0 / 18.9
     - 226.5 / 23.9
     - not held
     - 4,984.7
     - passes

The worst distortion lies at ``u_dram_seq/entry_id[5][2]$_DFFE_PP_`` in ``ddr6400``, whose falling edge arrives
28.6 ps later than its rising edge. Its low phase is then 596.4 ps. The check also prints the distortion at the
mux output, which carries 24.0 ps of it in ``ddr6400`` and 20.6 ps in ``ddr4800`` at SS. With the earliest early arrival counted in,
the skew would be 86.9 ps for the fabric tree and 109.7 ps for the channel tree at SS.

.. list-table:: Flat timing of the placed top, ``make -k flat-timing``, worst slack in ps (violating endpoints)
   :header-rows: 1

   * - Mode and corner
     - PHY clock latency, late / early
     - Setup
     - Hold
     - DFI outputs, setup / hold
     - DFI inputs, setup / hold
   * - ``ddr6400`` SS
     - 133.4 / 94.1
     - -612.5 (6,655)
     - -5.2 (592)
     - 427.7 / -5.2 (592)
     - 273.0 / 223.8
   * - ``ddr6400`` FF
     - 74.2 / 54.0
     - 14.8
     - -17.2 (2,937)
     - 531.7 / -17.2 (2,912)
     - 497.5 / 119.4
   * - ``ddr4800`` SS
     - 133.4 / 94.1
     - -612.5 (6,651)
     - -5.3 (608)
     - 832.0 / -5.3 (608)
     - 677.1 / 223.8
   * - ``ddr4800`` FF
     - 74.2 / 54.0
     - 14.8
     - -17.2 (2,937)
     - 935.9 / -17.2 (2,912)
     - 901.7 / 119.5
   * - ``scan_shift`` SS
     - none
     - -79.2 (14)
     - 10.6
     - 8,821.2 / 128.2
     - 8,902.4 / 145.9
   * - ``scan_shift`` FF
     - none
     - 278.3
     - -9.8 (25)
     - 8,965.2 / 57.0
     - 9,061.1 / 65.4

Every figure of this table rests on estimated top wires and ideal clocks, so it is an estimate, and the top's
setup figure at SS is the placed top's own (the placement stage reported -612.1 ps for ``clk_fab``). The worst
setup path in scan shift runs from ``rst_ch_n[0]`` to ``u_ch0/u_channel_up_sync/first_stage``, against the
constraints' 888.9 ps bound on the resets. The DFI outputs miss hold in ``u_ch3``, whose DFI registers are clocked
earlier than the mean of all eight partitions, since ``u_ch3`` stands nearest the memory clock ports and the
top's clock nets are not yet buffered. Once the top has its tree, the same figure shows how well the top
balances the memory clocks over the partitions, because one PHY latency serves all eight.

.. list-table:: Cell mix, ``make cell-mix-raim_channel`` and ``make cell-mix-raim_top``
   :header-rows: 1

   * - Level and layout
     - Logic cells (SLVT)
     - SLVT of logic / of all cells
     - Start utilization
     - Layout utilization
     - Widest channel
     - Result
   * - partition, ``final.def``
     - 36,586 (111)
     - 0.30% / 0.31%
     - 52.01%
     - 56.99%
     - none
     - passes
   * - top, ``placed.def``
     - 166,751 (29,306)
     - 17.57% / 16.23%, 6.57% with the eight copies
     - 47.46%
     - 54.72%
     - 10.04 um, ``u_ch0`` to ``u_ch1``
     - fails, start utilization and channel

The top's other five channels measure 10.00 um. ``u_ch1`` stands 48 nm east of the pitch of its neighbours, so the
channel west of it is 10.04 um.

Each check was seen to fail on a bad input made as a copy under ``build/``:

.. list-table::
   :header-rows: 1

   * - Check and run
     - Bad input
     - Result
   * - ``make clock-check-raim_channel-scan_shift-SS BUILD=build/checks/bad_clock CHECKS=build/checks/bad_clock/checks``
     - ``final.v`` with the clock inverters ``clkbuf_7_1__f__0001_`` and ``clkbuf_leaf_13__0001_`` of the channel tree
       resized from ``INVx8`` to ``INVx1``
     - fails, channel skew 232.9 ps, insertion 584.2 ps
   * - ``make clock-check-raim_top-ddr6400-SS``
     - no routed top
     - fails, "missing input build/raim_top/final.v"
   * - flat timing ``ddr6400`` FF with ``BUILD=build/checks/bad_spef``
     - the partition's SPEF with every tenth net left out
     - fails, "28576 drivers with loads have no wires"
   * - flat timing ``ddr6400`` FF with ``BUILD=build/checks/bad_flat``
     - the top's SPEF in place of the partition's
     - fails, the timer stops on a net that leaves ``u_ch0`` by a port
   * - ``make cell-mix-raim_channel BUILD=build/checks/bad_mix CHECKS=build/checks/bad_mix/checks``
     - ``final.def`` with 21,759 RVT inverters, buffers and simple gates swapped to their SLVT twins
     - fails, 59.78% of logic cells. The share of all cells is 9.83%, diluted by the fill
   * - cell mix of the top with ``BUILD=build/checks/bad_channel``
     - ``placed.def`` with ``u_ch1`` moved 5 um east
     - fails, widest channel 15.04 um

The flat runs were made with the command that ``make -n flat-timing-ddr6400-FF`` prints, and the top's cell mix
with that of ``make -n cell-mix-raim_top``, each with ``BUILD`` pointing at the copy.

What the layout checks leave out
--------------------------------

The clock check reads the timer's arrivals, so its distortion is that of the Liberty's rise and fall delays and
of the extracted wires, with no jitter or supply noise. Its pulse width is the static width at each sink and says
nothing of the pulses around a grade change, which only the switch simulation shows. The check has not yet run at
the top, whose clock tree is not built. The flat timing of the placed top keeps every clock ideal, so it shows
the data paths across the boundary but no skew between the levels. The cell mix takes the flavour from the
master's name and the start utilization from the placement stage's own report, not from a measurement of its
own.

Grade switch simulation
-----------------------

The grade switch simulation is the project's third simulation. It runs the RTL of ``raim_top`` with each of its
eight partitions replaced by the routed partition's netlist, timed at the slow corner, and switches every partition
from grade A to grade B and back under read and write traffic. It fails on any channel clock pulse narrower than
the specification's 600 ps and on any line that is lost or corrupted. ``make switch-sim`` runs it, one run a seed.

The target takes the routed partition (``build/raim_channel/final.v``, ``final.odb`` and ``final.spef``) as it
stands and never starts the layout flow, which takes hours. It fails when one of these files is missing.
``tb/switch/write_sdf.tcl`` reads the routed database, its SPEF and the SS libraries (0.63 V, 100 C) in the router's
timer, clocks the four clock ports without any mode's case analysis, so that every input of the clock mux gets its
delays, and writes an SDF of every cell arc and wire. It also lists the channel clock's sinks, the register clock
pins that both memory clocks reach through the mux (7,368 in this layout, on 286 clock nets). The simulator takes
the late value of every SDF entry and counts time in femtoseconds, so that the delays are not rounded.

Harness
~~~~~~~

``tb/switch/raim_switch_tb.sv`` holds ``raim_top``, the bench's eight DDR5 models, and the bench's fabric driver and
scoreboard, which ``tb/switch/raim_switch_pkg.sv`` extends by the switch test. ``tb/switch/raim_channel.sv`` takes the
partition's module name in the top and wraps the netlist. Two parts of the harness stand in for the top's own
layout.

- The top is RTL and clocks its registers at the ``clk_fab`` edge itself, while the partition's registers see the
  edge after their own tree (190 to 277 ps at SS). The wrapper therefore delays every signal that a top register
  launches into the partition by 444 ps, which lies inside the window that the partition's input budget allows,
  from 40 ps to 600 ps after its clock arrival.
- Each DDR5 model is clocked from the clock pin of its partition's ``dfi_cs_n[0]`` register, so it samples the DFI
  outputs and drives the read data half a channel cycle after the tree, as a PHY on the same distribution would. The
  models' clocks are held for the first 10 ns, while the asserted resets reach the registers through the cells'
  delays.

The four clocks start at phases that the seed sets. The test runs these steps.

1. All resets are asserted together for 2,400 ``clk_fab`` cycles and released.
2. ``STRIPES`` is set to 16 (96 lines), and random reads and writes of these lines start, half of each, one request
   every 12 ``clk_fab`` cycles on average.
3. ``CH_CTRL`` of all eight channels is written with grade B, back to back. Once the writes are answered, each
   channel's ``CH_CTRL`` is read until bit 4 is clear and bit 0 is B, and its ``dfi_frequency`` is then checked. The
   top takes the changes one at a time, in the order of the writes.
4. Step 3 is repeated with grade A.
5. The traffic stops. Once no write has reached DRAM for 1,000 cycles, every stripe that was written is checked in
   the models' DRAM, and all 96 lines are read back through the fabric port.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Where
     - Fails when
   * - Pulse width, listed pins
     - ``u_clk_mux/u_out/Y``, and the clock pins of the DFI registers ``dfi_cs_n[0]``, ``dfi_wrdata[0]``,
       ``dfi_wrdata_en[0]``, ``dfi_rddata_en[0]``, ``read_beats[0]`` and ``dfi_init_start``, in every partition
     - a high or low pulse is narrower than 600 ps, the clock turns unknown after its first edge, or no high pulse
       of either grade is seen
   * - Pulse width, every clock net
     - the clock pin of one sink on each of the 286 channel clock nets, in every partition
     - a pulse is narrower than 600 ps or the clock turns unknown
   * - Lines
     - the bench's scoreboard at the fabric port and on the models' DRAM
     - a response has a wrong status or wrong data, a stripe in DRAM disagrees with its data lines or with the
       scoreboard, or no response comes for 8,000 ``clk_fab`` cycles while requests are open
   * - DRAM protocol
     - the bench's DDR5 models
     - a command breaks the DRAM timing or the frequency handshake
   * - Watchdog
     - the harness and the target
     - a run is still going after 40 us of simulated time or 900 s of wall time

A pulse is measured between two known edges. The first narrow pulse of each partition and edge is reported as an
error, and the rest are counted in the table at the end. A sink behind a clock gate may see no pulse of one grade,
so only the listed pins must see both. In the SDF the wire from a clock net's driver to any of its sinks changes
the pulse width by at most 0.4 ps, so one sink stands for the whole net.

A run prints a progress line every microsecond of simulated time and a line when each change ends. At the end it
prints the listed pins' rows (narrowest high and low pulse with its time, high pulses at each grade, pauses of the
clock), up to 40 failing sinks, each partition's narrowest high and low pulse with its pin and net, and these
figures: ``narrowest_high_ps_u_chN``, ``narrowest_low_ps_u_chN``, ``switch_lines_compared`` (reads whose data was
compared), ``switch_writes_answered``, ``switch_requests_unanswered`` and ``switch_requests``. A run passes only with
the line ``SWITCH PASS``, and the target fails unless every seed passes. The cells' timing checks stay on, but a
violation does not make a flop unknown. The target lists the violations after the resets' release by register,
for diagnosis only, because synchronizers and the fabric side's read data register, which loads in every cycle,
see them by design (see the Tools page, section Grade switch simulation).

.. list-table:: Settings
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``SWITCH_SEEDS``
     - ``1 2``
     - seeds, one run each
   * - ``SWITCH_OPTIONS``
     - none
     - plusargs for the run, such as ``+traffic_gap=N`` (0 runs the changes without traffic, a diagnosis and never
       a pass), ``+write_percent=N``, ``+stripes=N``, ``+corrupt_line``, ``+fabric_launch_ns=T`` and
       ``+time_limit_ns=T``
   * - ``SWITCH_NETLIST``
     - ``build/raim_channel/final.v``
     - the netlist to time
   * - ``SWITCH_SDF``
     - none
     - an SDF to use instead of the one written from the routed layout
   * - ``SWITCH``
     - ``build/switch``
     - work folder, with a log and a timing check report for each seed

Results
~~~~~~~

Run ``switch-2`` was made on the routed partition of ``route-channel-3`` and the top's RTL once the write
engine's planner pointer had its reset. ``make switch-sim`` passes in both seeds, in 128 and 131 s.

The harness runs the bench's power-up ahead of its first reset, and the DRAM models judge from two cycles after
that reset falls, since the routed partitions take that long to carry the clear to ``dfi_reset_n``; without the
two cycles one start phase failed its first DRAM sample. ``switch-4``, on the partition of ``route-channel-5``
and the frozen RTL, passes both seeds with narrowest pulses of 625.0 ps high and 613.2 ps low.

.. list-table::
   :header-rows: 1

   * - Seed
     - Requests
     - Lines compared
     - Writes answered
     - Unanswered
     - Narrowest high pulse
     - Narrowest low pulse
   * - 1
     - 356
     - 199
     - 96
     - 0
     - 618.2 ps
     - 622.3 ps
   * - 2
     - 331
     - 178
     - 94
     - 0
     - 618.2 ps
     - 622.3 ps

The narrowest pulses are the same in all eight partitions, on 417 watched clock pins each, because the
partitions share one SDF. The timing checks of the cell models report setup and hold violations at the
partition's fabric-side input registers (``u_fabric/ch_rd_data``, ``u_write_data/half_data``), which come from
the harness's fixed 444 ps launch delay of the top's RTL, and at the first stages of the synchronizers, which
sample asynchronous data by design. They are listed in the run's report and do not decide the result.

The first run, ``switch-1``, was made on the routed partition of ``route-channel-1``, whose mux joined the gated
clocks in one OR3 cell, and on the top's RTL before that reset. Its results follow.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make switch-sim``
     - fails in every seed. Reads of a line on a channel whose grade change is in progress are never answered, and
       some time after the eighth change to grade B no request is answered at all. The bench's deadlock check ends
       the run at about 12 us, so no change back to grade A runs under traffic. The low pulses at grade A are 598.1
       ps at the narrowest, in all eight partitions, on 21 of the 286 clock nets (sinks in ``u_dram_seq`` and the
       DFI address registers). The narrowest high pulse is 639.6 ps, and the mux output's are 647.7 ps high and
       602.3 ps low
   * - the same with ``SWITCH_OPTIONS=+traffic_gap=0``, a diagnosis
     - all sixteen changes end, every ``dfi_frequency`` follows, and the 96 lines read back match. The pulses are
       those above, so the run fails on them alone
   * - the same as the first, with write traffic alone (``+write_percent=100``)
     - fails by the same deadlock, two writes open
   * - the harness with the partitions' RTL, as a scratch copy
     - fails by the same deadlock, so it comes from the RTL and not from the layout or its timing
   * - the first command's runs with ``planner_entry`` of ``u_write_engine`` set to 0 at time 0, in scratch copies
     - all sixteen changes end under traffic in both seeds, and every stripe in DRAM and every line read back
       matches. Seed 1 then fails on one read (below), seed 2 on the pulses alone, with 199 reads compared and 101
       writes answered

The deadlock is an unknown value in the write engine. ``planner_entry`` has no reset and is loaded only when the
planner starts, but the planner's choice of the next entry (``plan_after``, hence ``plan_pick`` and
``planner_start``) depends on it. In four states it stays unknown, so no entry that needs planning, which is every
write and every degraded read, is ever planned. Verilator, which runs the bench, starts every register at a known
value. The register now has its reset, and ``switch-2`` passes.

With that register set at time 0, seed 1 returned wrong data for one read: "read tag 66 address 0x1c ... data word
0 is eb46d7522a613e1a, expected 7eecb18a2262db37". The value is the one written to line 0x4b about 800 ns before,
a line of the same channel (2) whose write was still pending, and the top sent no read of line 0x1c to the channel
before the response. The read was therefore answered from the pending-write buffer with another line's data. The
partition takes no part in that path, so this is the top's fault, which this run's timing exposed. It is the
race of a pending-buffer hit in the cycle in which its entry hands over, which the write engine now closes, and
``switch-2`` did not see it again.

A rise of the mux's OR cell 50 ps slower from input A, in a scratch copy of the SDF, made every grade A high pulse
narrower: 597.7 ps at the mux output and 589.6 ps at the narrowest sink, on 272 of the 293 pins of each partition.
The mux's A clock gate replaced by a plain AND cell in a scratch copy of the netlist, which switches the clock
without its gating latch, gave high pulses of 266.1 ps at the mux output and 260.4 ps at the sinks, on 115 pins of
each partition, in each switch. A line changed behind the block's back in the models' DRAM, with valid check bits
(``+corrupt_line``), failed on that line's read: "data word 0 is 1386674e35d0220d, expected 1386674e35d0228d". The
netlist with its ``ch_rd_data[7]`` output tied to 0 failed on 73 of the 96 lines read back. Each of these ran with
``SWITCH_SEEDS=1 SWITCH_OPTIONS=+traffic_gap=0``. They were made under ``build/`` like this::

  python3 - <<'EOF'
  text = open('build/switch/raim_channel_ss.sdf').read()
  start = text.index('(INSTANCE u_clk_mux\\/u_out)')
  text = text[:start] + text[start:].replace('(25.938::27.925)', '(75.938::77.925)', 1)
  open('build/switch_bad/slow_mux_rise.sdf', 'w').write(text)
  EOF
  make switch-sim SWITCH=build/switch_bad/slow_mux_rise SWITCH_SDF=build/switch_bad/slow_mux_rise.sdf ...

and for the netlists, ``SWITCH_NETLIST`` named a copy of ``final.v`` in which the cell
``\u_clk_mux/u_gate_a/u_icg`` became ``AND2x2_ASAP7_75t_R`` (``A`` the clock, ``B`` the enable, ``Y`` the gated
clock), or in which the driver of ``ch_rd_data[7]`` drove a new wire and ``ch_rd_data[7]`` was assigned 0.

What it leaves out
~~~~~~~~~~~~~~~~~~

- The top is RTL, not the top's netlist. Its clock trunks are absent, so every partition's clock pins see ideal
  clock edges, and the trunk's own duty-cycle distortion, which the plan budgets together with the partition's,
  would make the pulses narrower still. The eight partitions time from one SDF, so their figures differ only by
  the traffic.
- One corner is timed (SS, the late values), without the 5% derates and without the fast corner. The derates
  are what the sign-off's pulse-width check adds, and the flow's own timer reports the limit missed by up to 57 ps
  with them.
- The simulator delays are inertial, so a glitch shorter than a cell's delay is swallowed rather than shown.
- Metastability is not modelled. A synchronizer takes whatever value the cell model gives under a violation.
- The top's launch into the partition is one fixed delay, and the PHY samples and drives at half a channel cycle,
  so neither budget is swept.
- Only the fabric port's view of the lines and the models' DRAM are checked. The traffic covers 96 lines.

Testbench
---------

The self-checking testbench (top ``raim_tb``) drives the fabric port of ``raim_top``, models the eight DDR5
subchannels and their PHYs behind the DFI ports, and judges what it sees by the Interface page alone. Every
response is compared with a scoreboard of the values each line may hold, every DRAM command with the timing in
effect, and after each phase the P and Q of every stripe the run touched with the data lines in the models' DRAM.
The sign-off command builds the testbench in Verilator and runs each of its twelve runs as a simulation of its
own, so you run them all with ``signoff run signoff/raim_top.toml --only bench``. Each run prints its progress,
its figures as ``FIGURE`` lines, and ``BENCH PASS`` or ``BENCH FAIL`` last. A watchdog ends a run after 50 us
of simulated time, and a run in which no response arrives for 4,000 cycles while requests are open ends with a
deadlock report. Cycles in which the bench itself holds ``fab_rsp_ready`` low do not count toward the 4,000.

The bench drives ``rst_fab_n`` and ``rst_ch_n`` from variables of ``raim_tb``, which a process copies from the
bench's interface in the time step in which the bench writes them. In Verilator 5.046 a value written through the
virtual interface reached a partition's reset port only at the next clock edge, so the partition's asynchronous
clear came late and the DRAM model reported "dfi_reset_n high while rst_ch_n is low" in the ``reset_channel``,
``reset_all`` and ``ecc`` runs. The model checks at each falling edge of the channel clock that ``dfi_reset_n``
is low whenever ``rst_ch_n`` is low.

Each run starts with a power-up of 64 ``clk_fab`` cycles in which every reset port is high, the clocks run and
nothing is judged; the first power-on reset then lowers every reset port together. A simulator applies an
asynchronous clear only on an edge of its reset. From random start values, as the sign-off command's gate-level
runs use, a reset port or a synchronizer output that started low gave no edge, and a partition's memory side,
whose clock the partition's mux stops while ``rst_ch_n`` is low, kept random DFI outputs through the whole reset:
every such run of the top failed in its first cycle with "dfi_reset_n high while rst_ch_n is low". Built with
random start values (``--x-initial unique``, ``+verilator+rand+reset+2``), the RTL failed the same way at start
seeds 2, 3, 4 and 6 of the ``config`` run before the power-up and passes at start seeds 1 to 12 with it; every
run gives the same result and figures at start seeds 1 to 3 as with zero start values (``bench-4``).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it drives and checks
     - Figures
   * - ``workload``
     - a stream of random reads and 400 random writes at DDR5-6400, the written stripes in DRAM, 200 lines read
       back, then the response hold at DDR5-6400
     - ``gf_lanes``, ``read_cycles_per_line``, ``write_cycles_per_line``
   * - ``writes``
     - the bring-up over random power-on content, 256 whole stripes written in order at the port's full rate,
       then reads and writes to eight stripes with stalls on both sides of the port
     - ``sequential_write_cycles_per_line``
   * - ``strides``
     - a stream of reads at each stride of 1, 16, 64 and 4,096 lines
     - ``read_cycles_per_line_stride_N``
   * - ``degraded``
     - writes to every position of stripes with one and with two erased channels, read back before and after
       the rebuild; a burst of degraded reads that outnumbers the stripe entries; writes to stripes ahead of the
       rebuild pointer
     -
   * - ``fold``
     - writes timed on the return of old values, folded writes against degraded reads, erasure in the middle of
       a folded update, erasure while a hand-over loads its line and the replacement that follows
     -
   * - ``grade``
     - grade changes of all channels under traffic, a stream of random reads at DDR5-4800, the response hold at
       DDR5-4800, a change that waits for an erased channel, replaced channels that change grade, erased channels
       replaced by the other grade, a channel changed to a set with a ``tRTW`` of 40 and a ``tREFI`` of 300 cycles
       that gets reads and writes until it has refreshed three times, and another channel changed to an ``RL`` of
       63 right behind 24 reads and writes of its lines
     - ``read_cycles_per_line_ddr4800``
   * - ``reset_channel``
     - each ``rst_ch_n`` alone in traffic, swept over a crossing, with an access in the first cycle after it, and
       one held low for 2 us while a slower grade B set (``tRCD`` 35) and a change to grade B are written and read
       back, followed by the change and a rebuild that the DRAM model judges by that set
     -
   * - ``reset_fabric``
     - a fabric reset while a committed update waits behind reads that the mesh holds back, fabric resets between
       hand-overs, with two erased channels in reads and writes, during a rebuild, with reads in flight, and with
       sixteen reads in flight in one channel whose PHY returns them later than the reset lasts
     -
   * - ``reset_all``
     - every reset together at the minimum length, from traffic, a rebuild and a waiting grade change
     -
   * - ``ecc``
     - corrected beats, an uncorrectable beat that erases its channel, a third failure, a rebuild and writes with
       three channels lost
     -
   * - ``config``
     - every register, undefined addresses, addresses out of range, configuration writes in order with requests,
       ``REBUILD`` after a rebuild
     -
   * - ``ordering``
     - reads against writes and hand-overs of their stripe, rebuilt reads against a hand-over that waits for a busy
       channel, a read that loses a line, fabric resets that meet a committed update and folded pairs
     -

Every run also prints ``FIGURE cycles``. A read figure comes from a stream of healthy reads offered one a cycle, with
every response taken at once. The stream holds as many reads as the longest refresh interval that the DRAM models
accept (``tREFI`` and ``tWRC`` and 8 cycles) and the longest refresh (``tRFC`` or ``tXS``) have ``clk_fab`` cycles,
plus 16, which makes 4,748 reads with the default timing at DDR5-6400 and 4,761 at DDR5-4800 (``bench-14``). At one
read a cycle or slower every channel therefore issues a REFab, and finishes its refresh, while the stream is still
offered. The bench notes each channel's first REFab after the first acceptance and reports an error for a channel
whose first REFab does not come at least the longest refresh before the last acceptance.

The figure is the larger of two ratios, each taken while the stream is offered. The request ratio is
the cycles between the first and the last acceptance, divided by the reads after the first, so every cycle in which
``fab_req_ready`` held a read back is in it. The response ratio is the cycles from the first response to the last
acceptance, divided by the responses in that stretch less one, so every cycle in which no response was ready while
reads were still offered is in it. The drain after the last acceptance is left out, because in a longer stream its
late lines would go out among later ones. The cycles before the first acceptance, in which the block leaves its
reset, are not counted either. The log gives both ratios, the cycle of each channel's first REFab, the cycles of the
last acceptance and the last response, the latency and the cycles in which ``fab_req_ready`` was low.

A write figure counts the acceptances from the first quarter of a batch to its end, once the pending-write buffer
is full, so the window holds 300 lines in the workload run. The sequential figure of the ``writes`` run is taken
over the first 480 writes of the bring-up, so its window holds 360 lines.

Every channel refreshes right after its initialization and then every 4,387 cycles at the default timing. At
DDR5-6400 the eight channels start together at power-on, so they refresh together, and each read stream of the
workload and strides runs meets one refresh of all eight at once. A channel that is idle past half its interval
refreshes early, so a stream can also meet single early refreshes. At DDR5-4800 the grade changes, made one
channel at a time, spread the channels' refreshes out, though some of them still overlap.

DRAM timing
~~~~~~~~~~~

Each DRAM model judges every command by the timing in effect on its channel. It takes that timing from the
registers as the bench wrote them through the fabric port, and never from the block. A channel's registers return
to their defaults when its ``rst_ch_n`` is asserted, a write is kept whenever it is made, also while the reset is
low, and a model loads the set of its grade when the channel's DRAM reset ends and when the frequency handshake of
a grade change ends. A read's ``dfi_rddata_en`` is expected in the two cycles that start ``RL`` cycles after its
RDA, with the ``RL`` in effect at the RDA, and an enable in any other cycle is reported.

A model counts the refresh interval from the last REFab, from the cycle after the one in which it raises
``dfi_init_complete`` at the end of a DRAM reset, and from the end of ``tXS`` after SRX. It reports a REFab, or a
cycle without one, that comes more than ``tREFI`` cycles after that point. The count stops during self-refresh,
where the DRAM refreshes itself, and a DRAM reset ends it, since the content is then lost.

Response hold
~~~~~~~~~~~~~

The mesh may leave a response untaken for as long as it likes, and the block must still refresh every channel.
The response hold checks this at both grades, at the end of the ``workload`` run at DDR5-6400 and after the
read figure of the ``grade`` run at DDR5-4800, with every channel at the grade named. The bench holds
``fab_rsp_ready`` low three times, with 100 cycles of ready high between the holds, and sends reads throughout.

The case under test is the one that the Interface page's Start and refresh rule names: refresh falls due while
reads wait with their rows open for a read FIFO slot, and the partition must close every row with PREab and then
issue REFab within its interval. A channel is in that case only when more reads back up in it than its read FIFO
slots and line credits hold (10 lines), so the bench fills the channels evenly. Each read goes to a random line of
the channel that has the fewest reads waiting, that is reads the block has accepted and the channel's DRAM model
has not yet seen an RDA for. The first 192 reads fill the response queue and every channel's slots. The other 64
follow once no channel has issued an RDA for 64 cycles or a REFab for 400, and pause while any channel is within
400 cycles of a REFab, so that a channel that is refreshing is not taken for full while its waiting reads can still
take free slots. Every channel then holds reads beyond its slots with their rows open. With reads to random lines instead, the about 130 reads held behind the full queue spread over the channels
by chance, and a channel with too few of them refreshed with no row open.

The first hold lasts until every channel has issued a PREab that closed open rows while reads of the hold waited
in it, followed by a REFab, and at most twice the longest refresh interval that the DRAM models accept (8,776
cycles with the default timing). A channel that does not do so within the limit fails the run, and the log gives
its REFab and PREab in the hold, its open rows and its waiting reads. The log also gives each channel's waiting
reads at its PREab. The DRAM models judge the rest of the rule in every run: each channel issues REFab with every
bank idle, within ``tREFI`` of the last one (see `DRAM timing`_), no sooner than ``tRP`` after
a PREab, and a PREab no sooner than ``tRAS`` after the ACT of each bank that it closes. The second and third holds
last 600 cycles. At the end of each hold a response must be presented and at least 128 reads must be open, or the
section fails, so the hold is known to have backed the reads up into the partitions. Afterwards every read must be
answered with the scoreboard's data. The section's last log line gives the number of REFab and PREab that the
channels issued.

The check relies on the partition opening rows for reads that have no read FIFO slot yet. The Interface page
allows this but does not require it. A partition that opened no row until a slot was free would never need the
PREab, and this check would fail on it although it meets the rule.

In the runs of bench-5 the first hold ended after 1,917 cycles at DDR5-6400, where the eight channels refresh
together, and after 4,881 cycles at DDR5-4800, where the grade changes have spread their refreshes apart. Before
bench-5 the three holds lasted 3,500 cycles each, which the deadlock check did not allow to exceed 4,000 cycles,
so a channel whose refresh fell due in a gap between holds was not tested. The section then took 3.3 us at
DDR5-6400 and 6.1 us at DDR5-4800, against 9.9 us at each grade before.

On the RTL with the response reserve, parked reads and early refresh, the first hold with reads to random lines
failed at workload seeds 1 to 5 and 8 and at every grade seed, and ran to its limit each time (bench-7). With the
reads spread by channel (bench-8), each channel has 3 to 8 reads waiting at its PREab, and the first hold ends
after 3,053 to 5,154 cycles at DDR5-6400 (workload seeds 1 to 16) and 4,352 to 5,642 cycles at DDR5-4800 (grade
seeds 1 to 20). The section takes 4.3 to 6.1 us at DDR5-6400 and 5.4 to 6.6 us at DDR5-4800, against 9.5 and
9.6 us in the failing runs of bench-7 at seed 1.

The check was tried on a scratch copy of the RTL under ``build/``, never committed, in which the partition no
longer closes its rows with PREab when refresh is due while its reads wait for a read FIFO slot
(``refresh_precharge`` held at 0 in the sequencer). Bench-8 ran it at seed 1 of both runs.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - ``workload``, DDR5-6400
     - ``grade``, DDR5-4800
   * - PREab on refresh due removed, three holds of 3,500 cycles (bench-3)
     - 14 errors "no REFab for 3181 cycles, tREFI is 3120", on all eight channels in the first hold and on six
       in the second, no PREab
     - 10 errors "no REFab for 2389 cycles, tREFI is 2340" or "no REFab for 2055 cycles, tREFI is 2000", on all
       eight channels, no PREab
   * - PREab on refresh due removed, first hold until every channel refreshes (bench-5)
     - 16 errors "no REFab for 3181 cycles, tREFI is 3120", on all eight channels twice in the first hold, which
       runs to its limit of 8,956 cycles with no channel refreshed, no PREab; with the hold's own check on its
       limit, 19 errors, among them "response hold 1: channels 11111111 did not refresh behind a PREab within 8956
       cycles"
     - 14 errors of the same two kinds, on all eight channels in the first hold, which runs to its limit, no PREab
   * - unchanged, bench-3
     - no error, 20 PREab
     - no error, 16 PREab
   * - unchanged, bench-5
     - no error, 8 PREab, first hold 1,917 cycles
     - no error, 9 PREab, first hold 4,881 cycles
   * - PREab on refresh due removed, reads spread by channel (bench-8)
     - 17 errors besides the write figure: 16 "no REFab for 3181 cycles, tREFI is 3120", on all eight channels
       twice, and "response hold 1: channels 11111111 did not refresh behind a PREab of waiting reads within 8956
       cycles", with 4 to 6 rows open and 5 to 7 reads waiting in each channel, no PREab
     - 13 errors: 12 "no REFab for 2389 cycles, tREFI is 2340" or "no REFab for 2055 cycles, tREFI is 2000", on
       all eight channels, and the hold's own error, with 3 to 7 rows open and 4 to 7 reads waiting in each
       channel, no PREab. Six channels issued one REFab early in the hold, before their rows were held, which the
       check does not count
   * - response reserve, parked reads and early refresh, reads to random lines (bench-7)
     - "response hold 1: channels 01000000 did not refresh behind a PREab within 8956 cycles", 14 PREab
     - "response hold 1: channels 10000101 did not refresh behind a PREab within 8956 cycles", 11 PREab
   * - the same RTL, reads spread by channel (bench-8)
     - no error from the hold, 8 PREab, first hold 3,489 cycles
     - no error, 8 PREab, first hold 5,599 cycles

Bring-up
~~~~~~~~

The ``writes`` run starts with step 4 of the bring-up in the integration notes (Bring-up), right after the run's
power-on reset of all nine resets at the minimum length. From then on each DRAM model holds random beats with
random check bits in every line not written since power-on, so nearly every beat of such a line is
uncorrectable, and it reports each RDA of such a line as an error ("RDA of stripe N, which was never written since
power-on"). Each PHY model returns every read 0 to 6 channel cycles after its first ``dfi_rddata_en`` cycle,
drawn at random for each read and kept in order, where the other runs use a fixed latency.

The bench writes ``STRIPES`` to 256 and then lines 0 to 1,535 in address order, so that the six lines of each
stripe come in consecutive requests. A request is offered in every cycle from the first in which
``fab_req_ready`` is high, and every response is taken at once. The pending-write buffer fills early in the
stream, and while the stream lasts every channel refreshes, which holds the request port and the commits back.
The six writes of each stripe must make one update that reads nothing, so no RDA may come at all. Once every
write is in DRAM, the bench reads ``CH_MAP`` of each channel, which must be healthy, checks P, Q and the check bits
of all 256 stripes in DRAM against the scoreboard, and reads 120 of the lines back through the port. The rest of
the run goes on with the channel states that ``CH_MAP`` gave.

The case fails as not set up unless ``STRIPES`` waited for ``fab_req_ready`` to rise, each write was offered in
the cycle after the request before it was accepted, and every channel issued a REFab at least the longest refresh
before the last write was accepted. The log gives each channel's first REFab in the stream, the cycles that the
stream took and its longest gap between acceptances. For a diagnosis, ``+bring_up_stripes=N`` (80 or more)
changes the number of stripes, and the section with stalls then uses the last eight of them.

A write engine that lets an entry's wait end while the stripe's next accepted write still waits for a place in
the pending-write buffer fails the case at the first refresh of the stream. The update of the partly pending
stripe reads its old lines and parity, the DRAM models report those RDAs, the uncorrectable beats erase the
channels, and ``CH_MAP`` then reads 1 ("bring-up: CH_MAP of channel 2 reads 1, expected healthy").

Cases from the protocol models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each case of the Protocol models page (section Cases for the testbench) is part of a run. The table names the
check that reports a breach of the case's rule.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check that reports a breach
   * - 1, folded lines take effect together
     - ``ordering``
     - six stripes each get two writes, one of them to a channel held in refresh (grade B with a tREFI of 360 and
       a tRFC of 240 cycles), and one fabric reset falls 20 to 220 cycles after the pairs. Both lines of each
       pair must read back new or both old. The stripe check follows, and a line on the erased channel is read
       rebuilt
   * - 2, a fabric reset drains the committed update
     - ``ordering``
     - the reset is asserted in the cycle in which the data line is seen in DRAM while P on the slow channel is
       not yet, with the slow channel's request window filled by reads. The data line must then read new, the
       stripe check must hold, and the other line must read its old value rebuilt once its channel is erased.
       The case runs once with line 0 written and once with the whole stripe written, whose P and Q need no
       old values. If P is never seen to wait, the run fails
   * - 3, a fabric reset keeps the erased channel
     - ``reset_fabric``
     - channel 3 is erased by its own reset and a fabric reset follows in reads and writes. ``CH_MAP`` must read
       erased, and the line on channel 3 must read its last value with status ``rebuilt``
   * - 4, two replaced channels change grade
     - ``grade``
     - both changes, the rebuild (``REBUILD`` bit 31) and ``CH_MAP`` must end within their limits, ``dfi_frequency``
       must show grade B, stripe 0 must read ``ok``, and both replaced channels must enter self-refresh ahead of
       a healthy channel's change that was requested first
   * - 5, a read holds its stripe against a later write
     - ``ordering``
     - a degraded read accepted in the cycle before a write to its line, with P's channel loaded by 16 to 48 reads,
       must return the value the line held at the read's acceptance
   * - 6, a degraded read that loses a line
     - ``ordering``
     - channel 3 is reset 2 to 19 cycles after a degraded read of a line on a channel that changes grade. The read
       must return ``rebuilt`` with the line's value, and the stripe check must hold after the write's update
   * - 7, a degraded read waits for a hand-over
     - ``ordering``
     - twelve degraded reads, 20 to 130 cycles after a write to their stripe, with one channel changing grade
       and another erased, must return the values of their lines
   * - 8, an old value returns with a write to its line
     - ``fold``
     - a third write to a line is presented 0 to 15 cycles after the PHY returns the line's old value. The stripe
       check follows, and the lines are read rebuilt once their channel is erased
   * - 9, a write in the closing cycle
     - ``fold``
     - a second write is presented 0 to 15 cycles after the PHY returns old Q, with the same checks
   * - 10, two hand-overs that share channels
     - ``reset_fabric``
     - eight pairs of stripes of rotation r and r + 2 are written, the later ones every 6 cycles, and one fabric
       reset falls 100 to 159 cycles after the first write command. The stripe check must hold with every
       channel trusted, and every line must read back with channel 2 erased. The run ends with the same reset
       on two pairs with reads in flight and channel 3 erased, and the reads stop after the reset
   * - 11, a channel erased during loading takes its line and the commit
     - ``fold``
     - one data line of stripe 0 is written and its channel is erased by a map write 11 to 13 cycles after the
       PHYs return the update's old values, then replaced. ``REBUILD`` bit 31 must fall within 6,000 cycles and
       ``CH_MAP`` must read healthy, the DRAM models check the channel's refresh interval, and the stripe is read
       back

The ordering rule that a degraded read accepted before a write, and not yet sent to the channels, returns the old
data is tested in the ``ordering`` run as well. Eight degraded reads are each accepted just before writes of
their whole stripe, 10 to 45 cycles after writes to another stripe whose update, and a degraded read of it,
delay them. Each must return the value its line held when it was accepted. A trial with 40 such reads, 10 to
49 cycles after the other stripe's writes in steps of one, found no error either, so the gap that reading the
write engine found is not shown by any run.

The new checks were tried on scratch copies of the RTL with one fault each, or two where one alone left the
check untouched. The copies were built and run under ``build/`` and never committed. The two faults in the stripe
map were tried again on the merged RTL with the same results.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - Result
   * - the write engine's partial-sum forward removed (``s2_forward`` held at 0)
     - ``fold``
     - the timed writes fail the stripe check: "stripe 0: P in DRAM is not the XOR of the data lines"
   * - writes never fold into an open entry (``d2_joinable`` held at 0)
     - ``ordering``
     - "folded pair: stripe 1 lines 0 and 2 did not take effect together"
   * - the channel state table cleared by the fabric reset
     - ``reset_fabric``
     - ``CH_MAP`` of channel 3 reads 0 where 1 is expected, and reads of its lines return ``ok`` with wrong data
   * - erased and replaced channels no longer go ahead of waiting changes
     - ``grade``
     - "replaced grade changes: healthy 0 and replaced 2 and 5 began self-refresh in cycles 13887, 14318 and
       14760"
   * - a line lost to a channel reset is not re-planned
     - ``ordering``
     - the stripe check after the read that loses a line fails ("stripe 0 line 0x1: DRAM word 0 is ...").
       The next section's degraded read of channel 3 returns ``ok`` where ``rebuilt`` is expected, and the run
       ends in a deadlock
   * - the commit of a hand-over leaves out channel 2
     - ``reset_fabric``
     - the shared hand-overs fail the stripe check ("stripe 0: P in DRAM is not the XOR of the data lines") and
       a read of line 0 with channel 2 erased returns wrong data
   * - the top does not wait for the drain, and the partition discards committed writes in its flush
     - ``ordering``
     - the folded pairs fail the stripe check ("stripe 1: Q in DRAM is not the field sum of the data lines")
       and the pair check. The drain case itself passes

These faults left every new check passing. The top's hold of a stripe for reads that have issued removed,
the planner's wait for a hand-over of the read's stripe removed, degraded reads issued line by line instead of
all at once, the partition's order of requests to one bank removed, the partition's hiding of requests behind
an uncommitted write removed, and the top's wait for the drain removed. In the runs' sequences the partitions
keep every request to one DRAM address in order, and they keep committed writes through a fabric reset, so
each of these protections is backed by another. The checks of cases 2, 5 and 7 and of the read that holds its
stripe were therefore not seen to fail on the rule they guard. They are comparisons of read data and stripe
parity that the faults above make fail in other sections.

The DRAM model's reset check was tried the same way once the bench drove the resets from module variables. The
unchanged RTL passes the ``reset_channel``, ``reset_all`` and ``ecc`` runs, and each fault below fails all three.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``dfi_reset_n`` cleared synchronously, in a register of its own on the channel clock
     - the channel clock stops during the reset, so "dfi_reset_n high while rst_ch_n is low" is reported at each
       falling edge from the first reset of a running channel until the run ends at its error limit
   * - the DFI output registers cleared only at the next rising edge of ``clk_mem_a`` after ``rst_ch_n`` falls,
       as Verilator did before
     - 4, 8 and 8 errors "dfi_reset_n high while rst_ch_n is low", at the same times and channels as the runs
       reported before the change

Cases of resets, rebuilds and hand-overs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases drive inputs that meet a rule of the Interface page only with a particular timing or load. Each is part
of a run, and the table names the check that reports a breach.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it drives
     - Check that reports a breach
   * - the rebuild pointer after a rebuild
     - ``config``
     - A channel erased by a map write is replaced and rebuilt with ``STRIPES`` at 16
     - ``REBUILD`` must read 0x00000010, ``STRIPES`` with bit 31 clear
   * - a rebuild of stripes with three unknown lines
     - ``ecc``
     - With three channels erased and ``STRIPES`` at 8, one of them gets a new DIMM and a map write of replaced
     - once ``REBUILD`` bit 31 has fallen, ``CH_MAP`` of the channel must read erased, and each of its six data
       lines must read ``error``
   * - writes that cannot be planned while three channels are lost
     - ``ecc``
     - With three channels erased and ``STRIPES`` at 96, 66 writes go to a lost data line each, one in each of 66
       stripes with a second lost data line, so that none of them can rebuild its old line. They outnumber the
       stripe entries. A lost channel then gets a new DIMM and a map write of replaced, ``REBUILD`` and ``CH_MAP``
       are polled, and lines on the other channels are read and written
     - the last write must be answered within 2,000 cycles, and every request after it within the deadlock
       watchdog's 4,000 cycles
   * - an erasure while a hand-over loads its line
     - ``fold``
     - With ``STRIPES`` at 1, one data line of stripe 0 is written, and its channel is erased by a map write 12, 11
       or 13 cycles after the PHYs have returned the update's old line, P and Q. Six reads of the stripe, a new DIMM
       and a map write of replaced follow. This is done for lines 0, 1 and 2, one offset each
     - ``REBUILD`` bit 31 must fall within 6,000 cycles and ``CH_MAP`` must read healthy, the DRAM models check the
       channel's refresh interval meanwhile, and the stripe is read back at the end
   * - rebuilt reads against a hand-over that waits for credits
     - ``ordering``
     - With channel 3 erased and responses taken in 60% of cycles, one data line of a stripe is written while its
       channel is kept busy with 24 reads of other stripes. From the return of the update's old Q until 300 cycles
       after its first write command, the stripe's line on channel 3 is read every 3 to 6 cycles, with at most 8 of
       these reads open. Two stripes are tried, the second with two lines in the update
     - the scoreboard: each read must return its line's own value
   * - a fabric reset while a committed update waits behind reads
     - ``reset_fabric``
     - Stripe 5 is written whole while channel 4, which holds its line 5, changes grade, so that the update waits.
       The bench takes no response, and 108 reads of the other channels and 60 reads of channel 6, which holds Q,
       fill the response queue and then channel 6's read FIFO and request window. The update then commits, and
       ``rst_fab_n`` is asserted for its minimum length once line 0 is in DRAM and Q is not
     - the stripe check after the reset, with every line of stripe 5 expected new ("Q in DRAM is not the field sum
       of the data lines"). If Q reaches DRAM with line 0, the run fails, because the drain was not tested
   * - degraded reads that outnumber the stripe entries
     - ``degraded``
     - With one channel erased and ``STRIPES`` at 16, 72 reads of its lines (each of its data lines in stripes 0 to
       15, six times over) are offered back to back, so that the reads fill the stripe entries and the next one
       waits at dispatch for a free entry
     - the scoreboard, each read ``rebuilt`` with its line's value, and the deadlock watchdog
   * - writes ahead of the rebuild
     - ``degraded``
     - The same channel is made ``replaced`` with ``STRIPES`` at 16. The map write is followed at once by writes to
       stripes 0 and 1, and each later stripe is written 60 to 160 cycles after the channel's write command for
       the stripe two below it, that is, about when the rebuild takes the stripe below it. Each write goes to the
       replaced channel's line, or to a data line where the channel holds P or Q, so that the update, planned
       with that channel's line lost, leaves that line to the rebuild
     - once ``CH_MAP`` reads healthy, the stripe check of all 16 stripes ("P in DRAM is not the XOR of the data
       lines") and a read of every written line

The erasure case depends on timing that you should check after a change of the write engine. An erasure can split
a line only when it falls between the line's two halves, and in every trial made, on five lines of three stripes,
the hand-over sent those halves in the one cycle that lies 12 cycles after the old values returned. The offsets 11
and 13 allow for a cycle of drift.

The reset case relies on the partition holding its committed Q write behind reads that wait for read FIFO slots,
which the Interface page allows but does not require, and a partition that issues the write first makes the case
fail without a fault.

Together the six cases add about 8,500 ``clk_fab`` cycles to the twelve runs, about 1.4 s of CPU: 3,500 in
``reset_fabric``, 2,500 in ``ordering``, 1,700 in ``fold``, about 800 in ``ecc`` and a few in ``config``. The
figures for ``fold`` and ``ecc`` are estimates for RTL that passes, because on RTL that fails these cases the rebuild
poll runs to its limit in ``fold`` and the ``ecc`` run ends in a deadlock.

The last two cases were added because a fault in each of the two rules they guard passed every run. Each was
tried on a scratch copy of the RTL with that one fault, built as the sign-off command builds the testbench but
under ``build/`` and never committed, at seeds 1 to 6 of the ``degraded`` run (``+seed=N``). The unchanged RTL
passes the run at the same seeds.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - the solve of a degraded read defers to any read at dispatch, not only to a request that needs the response
       register (``d2_wants_own`` with the last term's AND before ``d2_degraded`` made an OR)
     - at every seed the burst of degraded reads ends in a deadlock: "no response for 4000 cycles with 72 requests
       outstanding", because the read that waits at dispatch for an entry holds back the solves that would free one
   * - the rebuild takes a stripe beside any write entry of it, not only beside one that waits (``d2_owner_held``
       with the AND made an OR)
     - 12 to 28 errors at each seed: the stripe check after the rebuild ("stripe 2: P in DRAM is not the XOR of
       the data lines" at seed 1, 20 such errors), and the read-back of the written lines returns old data
       (5 errors at seed 1)

The two cases add 6,811 ``clk_fab`` cycles to the ``degraded`` run: 14,963 cycles before them and 21,774 with
them in ``bench-17``. The 72 reads take about 1,530 cycles, the rebuild of 16 stripes with the writes among them
about 4,610, and the quiet wait, the stripe check and the read-back after it about 670. The twelve runs now take
251,212 cycles at seed 1 (``bench-17``). Two runs of ``make bench`` with these cases summed 79 and 86 s of CPU in
the top's bench part and 87 and 90 s in the partition's; the testbench before them summed 84 s in the top's bench
part on the same machine. The load moves the sum by more than the cases add.

Run time
~~~~~~~~

The sign-off command sums the CPU time that Verilator reports for each run (figure ``rtl_simulation_s``) and
asks for less than 40 s in all, because its gate-level and mutant checks repeat the runs many times. On this
machine the same build's sum moves by a fifth or more with the load, so the runs of bench-5 were also counted in
executed instructions with valgrind's callgrind tool, which gives the same count at any load. The counts below
come from a build made as the sign-off command makes it (``-O1``, ``--x-initial unique``, with its probe), before
and after bench-5, on the same RTL.

Profiles of the runs before bench-5 put about 95% of the time in Verilator's evaluation of the block itself, most
of it paid at every edge of each of the four clocks, and about 4% in the bench's classes, the DRAM models and
their event handling. A run's time therefore follows its simulated time, at about 0.17 ms of CPU per ``clk_fab``
cycle. Resets and rebuilds take about half of it. Every run starts with the power-on reset of 2,400 cycles, ten
fabric or power-on resets inside the runs take 2,400 cycles each, and a rebuild takes about 160 cycles a stripe,
one stripe at a time. Bench-4 shortened the runs in four ways, and no check was removed or relaxed:

- The block's fabric outputs and DFI grades reach the bench through package variables (``dut_*`` in
  ``raim_tb_pkg``) instead of members of the bench's interface. Verilator counts each write of an interface
  member as an event for the bench's processes, and the block writes its registered outputs at every ``clk_fab``
  edge, so the simulator ran its event loop and the block's register update a second time in each cycle. This
  saves 7.0% of the instructions for the same simulated time. The variables are declared public, because
  Verilator 5.046 silently drops an assignment to a package variable that only class code reads.
- The driver writes a request signal only when its value changes, and a response's request is described only in
  an error message. This saves 1.8% of the instructions.
- The response hold's first hold ends once every channel has refreshed behind a PREab, instead of three holds of
  3,500 cycles (see Response hold). The ``workload`` and ``grade`` runs are 11,700 cycles shorter.
- A written line on a channel that is not trusted counts as landed once its stripe's parity in DRAM agrees with
  the scoreboard (see below), which shortens the quiet waits of the ``degraded``, ``reset_fabric`` and
  ``ordering`` runs by 2,600 cycles.

Bench-5 measured each figure over the same lines as the bench before it: 700 lines for the workload's read
figure, 420 lines for each strided batch and for the DDR5-4800 reads, 300 lines for the workload's write figure
and 360 for the sequential writes. Every run keeps its seed-1 result and every ``FIGURE`` line but ``cycles``, and
the logs of all twelve runs stay the same as before up to the first changed wait. The runs that fail still fail
only on their throughput figures, with the same values. With a random start state (``+verilator+rand+reset+2`` and
``+verilator+seed+N`` for N from 1 to 3, in a build with ``--x-initial unique`` and ``--x-assign unique``) every
run gives its seed-1 result. The coverage that all twelve runs reach together on the RTL, from the sign-off
command's coverage build (``--only coverage``, whose verdict is open while three runs fail), is the same before and
after bench-5: 561 of 565 line points and 776 of 794 branch points, with no point lost or gained.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_fab`` cycles before
     - ``clk_fab`` cycles, bench-5
     - Instructions before (10^9)
     - Instructions, bench-5 (10^9)
     - Result, before and in bench-5
   * - ``config``
     - 9,062
     - 9,062
     - 5.51
     - 4.97
     - pass
   * - ``degraded``
     - 14,720
     - 13,956
     - 9.15
     - 7.84
     - pass
   * - ``ecc``
     - 7,345
     - 7,345
     - 4.07
     - 3.69
     - pass
   * - ``fold``
     - 13,772
     - 13,772
     - 8.56
     - 7.71
     - pass
   * - ``grade``
     - 32,143
     - 26,159
     - 19.97
     - 14.56
     - fails, reads at DDR5-4800 take 1.045 cycles per line
   * - ``ordering``
     - 25,208
     - 24,357
     - 15.63
     - 13.29
     - pass
   * - ``reset_all``
     - 11,821
     - 11,821
     - 6.59
     - 5.97
     - pass
   * - ``reset_channel``
     - 19,227
     - 19,227
     - 12.03
     - 10.83
     - pass
   * - ``reset_fabric``
     - 21,927
     - 20,974
     - 13.13
     - 11.23
     - pass
   * - ``strides``
     - 5,223
     - 5,223
     - 3.11
     - 2.84
     - fails, 1.002, 1.010, 1.012 and 1.012 cycles per line
   * - ``workload``
     - 20,364
     - 12,917
     - 12.93
     - 7.40
     - fails, 1.007 read and 12.120 write cycles per line
   * - ``writes``
     - 6,455
     - 6,455
     - 3.89
     - 3.53
     - pass
   * - all twelve
     - 187,267
     - 171,268
     - 114.57
     - 93.86
     -

In all, bench-5 runs 8.5% fewer ``clk_fab`` cycles and 18.1% fewer instructions. Three runs of
``signoff run signoff/raim_top.toml --only bench -j 2`` for each bench, at load averages between 5 and 16, gave
``rtl_simulation_s`` of 36.8, 30.2 and 39.4 s before bench-5 (35.5 s on average) and 28.0, 25.0 and 34.1 s with
it (29.0 s on average). The third run of each followed the other within two minutes, at a load of about 10.

When each read figure took a stream of 4,838 reads (see Testbench), where bench-5 took batches of 1,000 and 600,
the ``workload``, ``strides`` and ``grade`` runs took 19,916, 23,848 and 32,372 cycles at seed 1, and the twelve
runs 211,351 cycles against 183,997 with the batches. ``signoff run signoff/raim_top.toml --only design,bench -j 2``
gave ``rtl_simulation_s`` of 35.7 s at a load average of about 7, against 30.9 s for the batches at a load of
about 5. Run two at a time at a load of about 11, the twelve runs took 40.8 s of CPU with streams of 4,494 reads
and 37.1 s with the batches, so the streams add about a seventh, and the sum stays under 40 s only on a machine
that is not heavily loaded.

Holding ``clk_scan`` still in every run but one would save another 2.4% of the instructions in the ``strides``
run, since each of its edges costs an evaluation of the block. It was not done, because the other runs would no
longer show that the scan clock stays out of the channel clocks in functional mode.

Every run begins with the power-on reset of 2,400 cycles, so 28,800 of the roughly 171,000 cycles of a full set are
spent in reset. The fabric resets of the ``reset_fabric`` and ``ordering`` runs add 2,400 cycles each. The quiet
waits before each stripe check last as long as the longest refresh or self-refresh exit that the programmed
timing allows, plus 200 cycles once every written line is seen in DRAM, and twice that plus 400 cycles
otherwise. A written data line counts as seen when its channel is trusted and holds the line's value. A line on a
channel that is not trusted counts as seen when the stripe's P, or its Q where P's channel is not trusted either,
agrees with the scoreboard's six data lines, because the data, P and Q writes of one update reach their partitions
in the same cycle. Before bench-5 such a line always took the longer wait.

The section of the ``reset_fabric`` run that writes two pairs of stripes does so with reads in flight and channel 3
erased by its own reset. The reads stop once the section's fabric reset has ended, because the quiet wait that
follows cannot end while they keep the request queue filled. Before that change the run was still going when
the watchdog ended it at 50 us.

The ``reset_fabric`` run ends with a fabric reset while channel 0 holds as many reads as it can take, eight in its
read FIFO slots and eight in its request window with their rows open. The channel's PHY model returns every read
1,906 cycles late, 200 cycles more than the reset lasts at DDR5-6400. The Interface page allows this (section DFI
port, Data), because it bounds no PHY latency. The flush of the reset issues the window's eight reads as well, so
sixteen reads are in flight, and the partition must take no request until all sixteen lines have come back. Eight
reads of other lines of the channel follow the release, and each must return its own line. One that returns a line
of the reads before the reset is reported as "late reads: the read of ... after the reset returned the line of ...,
a read before it". The case fails as not set up unless the channel has issued eight reads, holds eight rows open
and has returned no line when the reset is asserted, so a partition that opened no row for a read without a read
FIFO slot would fail it without a fault. Because a refresh would close those rows with PREab, the case first waits
for the channel's next REFab when that REFab is due within 600 cycles. The case adds about 2,900 ``clk_fab`` cycles
(2.6 us) to the run.

The runs use seed 1. With seeds 2 to 8 (``+seed=N``) the ``reset_fabric`` run passed at seeds 2 and 3 and failed
at seeds 4 to 8 in the stripe check after its second fabric reset, which falls while random reads and writes
run with channels 2 and 3 erased. Every line that the check reported lay in a stripe whose data lines on both
erased channels were lost, and its write reached a data line on an erased channel. At seed 4, writes to lines
2, 3 and 5 of stripe 13 (channels 0, 1 and 3) were accepted 25 to 28 ns after the reset ended and answered
``ok``, and 1.2 us later, with no reset in between, channels 0 and 1 still held the old lines. The Writes section
of the Interface page has the old value of a line on an unavailable channel rebuilt from the stripe, which P and
Q allow with two lines lost, and no rule there lets such a write wait for the channel. The write engine instead
waited for a lost data line that the update did not write, so the update waited while channel 3 stayed erased,
and the run's next fabric reset discarded it.

The write engine now rebuilds that unwritten lost line first. The entry reads every available line of the
stripe into its partials, solves for the two lost lines, solves once more with the Q partial cleared to leave
the unwritten line's P and Q terms, and then plans the update again as a read-modify-write that keeps those
partials, as long as the same channels are lost. With that change ``reset_fabric`` passes at seeds 1 to 13, and
every other run keeps its result and figures. The case in which the lost channels change between the two rounds,
and the partials are dropped, did not occur in any run.

The ``reset_channel`` run fails at seeds 2, 4 and 5 (seed 2 before that change too, seeds 4 and 5 only after
it), in reads first sent to a channel that is then reset and retried from the other channels. At seeds 2 and
4 the retry is made after a later write to the line has been handed over, so it returns the new data where the
read must return the value at its acceptance; at seed 5 the read had already been answered and the retry
answers its tag a second time. The retry of a reset channel's reads was changed after that (design review case
S8), and ``reset_channel`` has passed at seeds 1 to 30 since (``bench-3`` to ``bench-8``).

What the runs leave out
~~~~~~~~~~~~~~~~~~~~~~~

The sweeps of the model cases are sampled. Each fabric reset is one point, placed by the seed within the window
that the case names, and the writes timed on old values cover 0 to 15 cycles after the PHY's return in steps
of one. Each read stream lasts a little more than one refresh interval, so a read figure carries one refresh of
each channel, and where the refreshes fall in the stream moves the figure. A refresh whose lines come back only
after the last acceptance counts only as far as it holds the request port back. Each run uses one seed, and seeds 1
to 3 gave 1.059 to 1.066 for the workload's read figure, 1.064 to 1.066 for the strides of 1, 16 and 64 lines,
1.106 to 1.114 for the stride of 4,096 lines and 1.071 to 1.089 at DDR5-4800. The response hold is run from
one starting point at each grade. Its first hold ends once every channel has refreshed behind a PREab that closed
the rows of its waiting reads, which shows that each channel met that case once. Later refreshes are judged only by
the DRAM models' checks, which a channel meets as long as REFab follows within ``tREFI`` with every bank idle.
The reads are spread by what the bench sees of each channel, which is the accepted reads and the RDA commands, not
the free read FIFO slots. Every seed tried left 3 to 8 reads waiting in each channel, but the spread is not proven
to leave one in every channel for every timing.

The bring-up is run from one starting point. The seed moves only the clocks' phases and the data, and the eight
channels refresh together, so the first REFab falls at the same point of the stream at every seed and the stream
meets no second one. A write engine whose fault shows only where a refresh falls elsewhere in a stripe can pass
the case.

A write whose row is open when refresh falls due, and which waits behind reads for ``tRTW``, is the case that the
``grade`` run's refresh case meets at every refresh, through its ``tRTW`` of 40 cycles. At the default timing
``tRTW`` is 8 cycles, so the wait is short, and whether random traffic meets it at a refresh depends on the seed.
No run at the default timing is known to meet it.

The case of writes ahead of the rebuild meets its rule only while a stripe's rebuild takes about as long as it does
now, about 170 cycles at the default timing, since it times each write from the rebuild's write command two
stripes below. The run cannot see inside the block whether the rebuild met an update past its window. A scratch
copy of the RTL that printed each such meeting, and was never committed, showed the rebuild reaching 5 to 7 of the
14 paced stripes while their update was planned, reading or being handed over, at seeds 1 to 6, and stripe 0
with its update still in the window. A write engine whose rebuild is much faster or slower can pass the case
without meeting the rule.
