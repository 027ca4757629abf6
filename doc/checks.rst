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
