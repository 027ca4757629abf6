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
deadlock report.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - What it drives and checks
     - Figures
   * - ``workload``
     - 1,000 random reads and 400 random writes at DDR5-6400, the written stripes in DRAM, 200 lines read back
     - ``gf_lanes``, ``read_cycles_per_line``, ``write_cycles_per_line``
   * - ``writes``
     - 480 sequential writes, then reads and writes to eight stripes with stalls on both sides of the port
     - ``sequential_write_cycles_per_line``
   * - ``strides``
     - 600 reads at each stride of 1, 16, 64 and 4,096 lines
     - ``read_cycles_per_line_stride_N``
   * - ``degraded``
     - writes to every position of stripes with one and with two erased channels, read back before and after
       the rebuild
     -
   * - ``fold``
     - writes timed on the return of old values, folded writes against degraded reads, erasure in the middle of
       a folded update
     -
   * - ``grade``
     - grade changes of all channels under traffic, reads at DDR5-4800, a change that waits for an erased
       channel, replaced channels that change grade, erased channels replaced by the other grade
     - ``read_cycles_per_line_ddr4800``
   * - ``reset_channel``
     - each ``rst_ch_n`` alone in traffic, swept over a crossing, with an access in the first cycle after it
     -
   * - ``reset_fabric``
     - fabric resets between hand-overs, with an erased channel in reads and writes, during a rebuild, and with
       reads in flight
     -
   * - ``reset_all``
     - every reset together at the minimum length, from traffic, a rebuild and a waiting grade change
     -
   * - ``ecc``
     - corrected beats, an uncorrectable beat that erases its channel, a third failure
     -
   * - ``config``
     - every register, undefined addresses, addresses out of range, configuration writes in order with requests
     -
   * - ``ordering``
     - reads against writes and hand-overs of their stripe, a read that loses a line, fabric resets that meet a
       committed update and folded pairs
     -

Every run also prints ``FIGURE cycles``. A read figure is the number of ``clk_fab`` cycles between the responses
at the 20th and the 90th percentile of a batch, divided by the lines between them, so the window holds 700 lines
in the workload run and 420 lines in the strided and DDR5-4800 batches. A write figure counts the acceptances
from the first quarter of a batch to its end, once the pending-write buffer is full, so the window holds 300
lines in the workload run and 360 in the sequential batch. Every channel refreshes right after its
initialization and then every 4,387 cycles, all eight together. The read windows of the workload and strides
runs lie between the first two refreshes, so they contain none.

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
       on two pairs with reads in flight and channel 3 erased

The ordering rule that a degraded read accepted before a write, and not yet sent to the channels, returns the old
data is tested in the ``ordering`` run as well. Eight degraded reads are each accepted just before writes of
their whole stripe, 10 to 45 cycles after writes to another stripe whose update, and a degraded read of it,
delay them. Each must return the value its line held when it was accepted. A trial with 40 such reads, 10 to
49 cycles after the other stripe's writes in steps of one, found no error either, so the gap that reading the
write engine found is not shown by any run.

The new checks were tried on scratch copies of the RTL with one fault each, or two where one alone left the
check untouched. The copies were built and run under ``build/`` and never committed.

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
     - "healthy channel 0 entered self-refresh in cycle 16512, channels 2 and 5 in 16942 and 17381"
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

Run time
~~~~~~~~

The sign-off command sums the CPU time that Verilator reports for each run (figure ``rtl_simulation_s``). Run one
at a time from its own build on the shared machine, at a load average of about 13, the twelve runs take
25.7 s in all. The eleven runs before the model cases took 28.2 s the same way, at a load of about 9.

.. list-table::
   :header-rows: 1

   * - Run
     - CPU time (s)
     - ``clk_fab`` cycles
     - Result
   * - ``config``
     - 1.75
     - 8,194
     - pass
   * - ``degraded``
     - 1.98
     - 12,900
     - pass
   * - ``ecc``
     - 0.88
     - 7,365
     - pass
   * - ``fold``
     - 2.00
     - 12,412
     - pass
   * - ``grade``
     - 2.72
     - 18,155
     - fails, reads at DDR5-4800 take 1.057 cycles per line
   * - ``ordering``
     - 4.33
     - 23,830
     - pass
   * - ``reset_all``
     - 1.57
     - 11,805
     - pass
   * - ``reset_channel``
     - 3.22
     - 19,415
     - fails, five reads return wrong data after channel resets, and two ``dfi_reset_n`` errors
   * - ``reset_fabric``
     - 3.88
     - ends in a deadlock
     - fails, see below
   * - ``strides``
     - 0.81
     - 5,227
     - fails, 1.014, 1.007, 1.000 and 1.019 cycles per line
   * - ``workload``
     - 1.75
     - 10,094
     - fails, 1.007 read and 13.097 write cycles per line
   * - ``writes``
     - 0.84
     - 6,333
     - pass

Every run begins with the power-on reset of 2,400 cycles, so 28,800 of the roughly 159,000 cycles of a full set are
spent in reset. The fabric resets of the ``reset_fabric`` and ``ordering`` runs add 2,400 cycles each. The
quiet waits before each stripe check last as long as the longest refresh or self-refresh exit that the
programmed timing allows, plus 200 cycles once every written data line is seen in DRAM, and twice that plus
400 cycles otherwise.

The last reset of the ``reset_fabric`` run, with two pairs of hand-overs, reads in flight and channel 3 erased
by its own reset, stops the refresh of several channels ("channel 0 cycle 14130: no REFab for 3181 cycles")
and leaves a request without a response for 4,000 cycles. The run also fails when its random writes reach a
line on an erased channel while another data line of the stripe is lost, since that write never completes and
the next fabric reset discards it.

What the runs leave out
~~~~~~~~~~~~~~~~~~~~~~~

The sweeps of the model cases are sampled. Each fabric reset is one point, placed by the seed within the window
that the case names, and the writes timed on old values cover 0 to 15 cycles after the PHY's return in steps
of one. The read windows of the workload and strides runs contain no refresh, so they do not show whether the
block sustains one line per cycle while all eight channels refresh together. Channel resets of the model cases
are asserted just after a falling edge of the channel clock, because in Verilator ``dfi_reset_n`` falls only at
the next edge of that clock and the DRAM model, which samples on the falling edge, would report it.
