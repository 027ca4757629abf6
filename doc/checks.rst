Scan shift and reset checks
===========================

lenok-raim has two simulations of its own beside the sign-off command. The scan shift simulation pushes a
pattern through every scan chain of a placed netlist, because the sign-off command does not trace chains. The
four-state reset check runs the RTL of ``raim_top`` from unknown values through the power-on reset and fails if
any control output is then unknown. Neither runs in CI.

Scan shift
----------

``make scan-shift-raim_channel`` and ``make scan-shift-raim_top`` run ``scripts/scan_shift.py`` on the level's
placed netlist (``build/LEVEL/placed.v``) and chain file (``build/LEVEL/scan_chains.txt``), which the placement
stage writes. The target places the level first when its inputs have changed. To check the netlist as it stands,
without a new placement, add ``-o build/LEVEL/7_place.odb`` (at the top, also ``-o build/raim_channel/7_place.odb``).
The script copies its inputs into ``build/checks/scan_shift/LEVEL`` before it reads them, so that a placement
run that rewrites them cannot mix two versions.

The script first traces each chain in the netlist. It starts at ``scan_in[c]``, follows buffers and inverters
to the next scan input (the ``SI`` pin of a scan flop, or the scan mux in front of a flop with a clear or
preset), takes the flop's ``QN`` output, and goes on until it reaches ``scan_out[c]``. Every stage must appear in
the chain file in the same order, every link must reach exactly one scan input, and the chain must end on its
own output port. At the top, a link into a partition's ``scan_in[j]`` takes in the partition's chain ``j``, traced
from the partition's own netlist and chain file. The expected polarity at the output counts one inversion for
each ``QN`` stage and one for each inverter on the links.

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

These runs were made on the placed netlists and RTL of 25 December 2026. The partition's rows come from its
placement of 06:27 UTC, except the failing inputs, which were copies of its placement of 05:56. The top's rows
come from its placement of 05:23 with the partition placed at 05:56.

.. list-table:: Scan shift
   :header-rows: 1

   * - Command
     - Chains and lengths
     - Result
   * - ``make -o build/raim_channel/7_place.odb scan-shift-raim_channel``
     - 0 and 1: 3,684, 2 and 3: 2,713
     - chains 0, 1 and 3 fail with 129, 122 and 118 wrong bits of 256. Chain 2 passes, since in this
       placement it holds no flop with a clear or preset. The placement before it failed all four chains
   * - the same with ``SCAN_SHIFT_OPTIONS=--hold-clears``
     - as above
     - all 4 pass
   * - ``make -o build/raim_channel/7_place.odb -o build/raim_top/7_place.odb scan-shift-raim_top``
     - 0 to 3: 8,029, 4 to 35: the partitions' chains in order
     - all 36 fail. Chains 0 to 3 and the partitions' chains 2 and 3 give 256 unknown bits
   * - the same with ``SCAN_SHIFT_OPTIONS=--hold-clears``
     - as above
     - all 36 pass, after 45 minutes
   * - the partition's netlist with the ``SI`` pin of stage 1,000 of chain 2 cut
     - chain 2 cannot be traced
     - fails before the simulation: "the link after ... reaches no scan element"
   * - the partition's netlist with the ``SE`` pin of that stage tied to 0, with ``--hold-clears``
     - as above
     - chain 2 fails with 132 wrong bits, chains 0, 1 and 3 pass
   * - a netlist path that does not exist
     - none
     - fails: "missing file"

Every chain fails on the netlists as they are, because no level bypasses its reset synchronizers in test mode.
The synchronizers (``u_fab_reset_sync`` and ``u_channel_reset_sync`` in the partition, and at the top
``u_reset_ctrl/u_sync_port`` and the register behind ``rst_internal_n``) are stages of the chains, so the shifted data reaches their outputs, which clear and preset the flops
of their domains while they shift. With every clear held inactive all 36 chains of the top, and the partition's
four alone, deliver their patterns exactly, so their stitching, order and polarity are sound.

A run of the partition takes about a minute and a half, and the top's about the same while most flops are held
unknown. With every clear held inactive the top's flops all toggle, and its run took 45 minutes.

.. list-table:: Reset check
   :header-rows: 1

   * - Command
     - Result
   * - ``make xcheck`` before the fix below
     - fails. ``fab_rsp_tag`` and ``fab_rsp_status`` are unknown in all 12,638 samples, because their registers in
       ``raim_fabric_port`` had no reset and loaded only with a response. Every other signal is 0 or 1
   * - ``make xcheck`` after those two registers gained a reset in the RTL
     - passes, 12,638 samples
   * - as above, with a copy of ``raim_dfi.sv`` whose read-enable history has lost its reset
     - fails. ``dfi_rddata_en`` of every partition, and so of the top, is unknown in 36 samples after the release

The failing inputs were made as copies under ``build/``. For the scan shift, stage 1,000 of the partition's
chain 2 (``u_xfifo_wr/g_section[0].g_entry[2].word[82]$_DFF_P_`` in that netlist) lost its scan input, or had
its shift enable tied low::

  mkdir -p build/checks/scan_shift_bad
  cp build/raim_channel/placed.v build/raim_channel/scan_chains.txt build/checks/scan_shift_bad/
  cd build/checks/scan_shift_bad
  stage='u_xfifo_wr\/g_section\[0\]\.g_entry\[2\]\.word\[82\]\$_DFF_P_ '
  sed "/$stage/,/\.SI(/s/\.SI([^)]*)/.SI(scan_link_cut)/" placed.v > placed_cut.v
  sed "/$stage/,/\.SI(/s/\.SE([^)]*)/.SE(1'b0)/" placed.v > placed_se_tied.v

Each copy was then checked by the command that ``make -n scan-shift-raim_channel`` prints, with ``--netlist``
and ``--chains`` pointing at the copies (and ``--hold-clears`` for the tied enable). For the reset check, the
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
