Plan
====

lenok-raim is a double-parity redundant memory controller for the core mesh of a server processor. It takes
512-bit line requests at 1.125 GHz and stores them on eight DDR5 subchannels. Every stripe holds six data
lines, a P line and a Q line, and parity rotates over the channels, so any two lost lines of a stripe can be
rebuilt in-line. The block is implemented in ASAP7 as one top level with five units and ten SRAMs, and eight
copies of one hardened channel partition. What you see at the ports is given in the interface
specification. This page gives how the block is built, its floorplan and clocking, and how its sizes and
margins were derived.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned size
   * - top
     - ``raim_top``
     - 1
     - 16,000 cells by the requirements, about 28,000 by its registers, and ten SRAMs; 95,168 at the first
       flow synthesis and 115,268 at the frozen RTL (``route-top-5``)
   * - channel partition
     - ``raim_channel``
     - ``u_ch0`` to ``u_ch7``
     - 24,000 cells each; 27,719 at the first flow synthesis and 27,821 at the latest (``route-channel-5``)

The partition is instantiated with no parameter override. The channel number, grade and timing arrive as
configuration. The four copies east of the core slot are mirrored about the y axis, so one abstract
serves all eight. ``GF_LANES`` in ``raim_pkg`` sizes the GF array. It is allowed from 16 to 64, and it is
set from the first synthesis so that eight partitions and the top come nearest 208,000 cells.

The first synthesis of the flow counted 27,719 cells in a partition and 95,168 at the top, about 317,000 in
all, so the planned size is corrected to those counts. The partition is 15% over its estimate, mostly in the
read and write crossing FIFOs (about 8,500 registers together). The top is more than three times its
estimate, in its write engine, channel buses and read tracker, and it stands above the ceiling of its
locked limit. That is an open item of the RTL, not a new plan. Two reworks of the top's units cut registers
and wide selects, but the pipeline registers that its timing needed took the count back up, to 104,165 at the
latest synthesis. The sizing rule points at 16 lanes, which the write engine does not support yet, since its
pipeline takes the GF array's ports as 256-bit halves, so ``GF_LANES`` is 32.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Level
     - Function
   * - ``u_fabric_port``
     - top
     - request registers, credit-backed ready, the 128-line response queue on four SRAMs, the response
       register
   * - ``u_stripe_map``
     - top
     - divide by 6, rotation, channel numbers, range check, the channel state table and the configuration
       registers
   * - ``u_gf_array``
     - top
     - ``GF_LANES`` byte lanes that form Q updates and solve the 2x2 field system
   * - ``u_write_engine``
     - top
     - pending-write buffer, P and Q partials, stripe entries, hand-over and commit, degraded reads
   * - ``u_rebuild_seq``
     - top
     - rebuild of replaced channels in address order under traffic
   * - ``u_xfifo_*``
     - partition
     - crossing FIFOs for requests, write halves, read halves and configuration
   * - ``u_dram_seq``
     - partition
     - close-page DDR5 command sequencer with refresh and the grade-change sequence
   * - ``u_secded_enc``, ``u_secded_dec``
     - partition
     - SEC-DED per 40-bit beat
   * - ``u_dfi``
     - partition
     - the 1:4 DFI port
   * - ``u_clk_mux``
     - partition
     - glitch-free mux of the memory clocks and ``clk_scan``

SRAMs, clock gates, clock muxes and synchronizers are used only through the wrappers ``raim_sram_64x256``,
``raim_clk_gate``, ``raim_clk_mux``, ``raim_clk_test_mux`` and ``raim_sync``, so that only the wrappers
name kit cells.

Memories
--------

Ten ``fakeram7_64x256`` macros (64 words of 256 bits, single port, 33.25 x 46.8 um, every signal pin on
M4 along one 46.8 um edge) hold the top's stores. A line takes two macros.

.. list-table::
   :header-rows: 1

   * - Store
     - Instances
   * - pending-write buffer, 64 lines
     - ``u_wbuf_lo``, ``u_wbuf_hi``
   * - P partials, 64 stripe entries
     - ``u_ppart_lo``, ``u_ppart_hi``
   * - Q partials, 64 stripe entries
     - ``u_qpart_lo``, ``u_qpart_hi``
   * - response queue, two banks of 64 lines that alternate
     - ``u_rspq0_lo``, ``u_rspq0_hi``, ``u_rspq1_lo``, ``u_rspq1_hi``

The response queue writes one bank while it reads the other. When the next write and the next read fall on
the same bank, the read goes first and the line to be written waits a cycle in a one-line staging register.
The pointers then lie on different banks, so a stream of one line in and one out a cycle goes on; the read
waits only when a staged line still meets it while the next line arrives. A read that waited instead cost the
port a cycle each time a late line put both pointers on one bank, which happened several times in each
measured stream even with the queue full. A read line waits on the macros' outputs until it leaves; a read
made while it waits moves it to a one-line spill register, which leaves first, and no read is made while the
spill register is full. The reads, the writes and the macros' pins thus never depend on ``fab_rsp_ready``:
a line that goes straight out is also written to the free slot at the write pointer, which then does not
move. The macros have a typical timing view only, so their timing carries
a 10% derate and every figure that rests on it is an estimate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Reaches
   * - ``clk_fab``
     - top port, centre of the north edge
     - 888.9 ps
     - the top's units and the fabric side of every partition
   * - ``clk_mem_a``
     - top port, centre of the south edge
     - 1250 ps
     - every partition's clock mux
   * - ``clk_mem_b``
     - top port, beside ``clk_mem_a``
     - 1666.7 ps
     - every partition's clock mux
   * - ``clk_scan``
     - top port, beside the memory clocks
     - 10 ns
     - the top's ``clk_fab`` root mux and every partition's clock mux
   * - ``clk_ch_a``, ``clk_ch_b``, ``clk_ch_scan``
     - generated on the output of each partition's clock mux
     - as their sources
     - the partition's memory side
   * - ``clk_phy_a``, ``clk_phy_b``
     - virtual clocks of the top's constraints
     - as ``clk_mem_a`` and ``clk_mem_b``
     - reference for the top's DFI budgets

The fabric clock is asynchronous to the memory clocks and to ``clk_scan``. The two memory clocks come from one
PLL but are treated as asynchronous. Each partition's glitch-free mux is built from clock gates whose enable
flip-flops are clocked by the source that they gate. Two OR cells join the gated clocks, and ``clk_mem_a``
passes only the output cell, whose rise and fall delays are close, so that the fast grade's pulses keep their
width. The mux's three generated clocks are physically exclusive.
The top's ``clk_fab`` root has a test mux that selects ``clk_scan`` while ``test_mode`` is high.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - Channel clock
     - Purpose
   * - ``ddr6400`` (main)
     - 0
     - every mux on ``clk_mem_a``
     - DDR5-6400
   * - ``ddr4800``
     - 0
     - every mux on ``clk_mem_b``
     - DDR5-4800
   * - ``scan_shift``
     - 1 with ``scan_en`` 1
     - every mux and the fabric root on ``clk_scan``
     - shift at 100 MHz

All three modes close on one layout and one clock tree. Setup uncertainty is 3% of each period (26.7, 37.5,
50 and 300 ps), hold uncertainty 8 ps, and the derates are 5% early and late on cells and nets.

Clock budgets
  ``clk_fab`` has at most 595 ps of insertion from its port and at most 100 ps of skew over the whole block,
  about 250 ps at the top and 250 ps inside a partition. The memory clocks have at most 700 ps of insertion
  from either port through the mux, and 80 ps of skew inside each partition.

``clk_fab`` tree at the top
  The partitions' ``clk_fab`` pins get a trunk of their own along the corridor, split evenly along the strip so
  that every pin sees the same inverters, and the tree builder builds the top's register tree alone, 10 to 14
  inverters deep. The register tree is delayed at its root by inverter pairs that every register shares, to the
  partitions' pin arrival plus the middle of their inner clock paths as the slow view gives them (199 to 262.5 ps),
  so that the top's registers sit in the middle of the partitions' registers. The pins of the two partitions at
  each end of the strip then get buffers that put them 40 ps after the latest pin, since the wires into those
  partitions are the longest of the top and their outputs have the room to give. Each SRAM hangs on a leaf inverter
  of its own and is clocked about 20 ps ahead of the registers' mean. Balanced instead against the partitions' inner
  delay branch by branch, the register tree ran 11 to 26 inverters deep, and hold between neighbouring registers
  paid the derates on most of it; at the clock tree stage the separate trunk took the hold buffers from 10,321 to
  8,159, and at global route from 12,317 to 9,849. The partition spreads its own fabric-side registers over about
  66 ps, so the block-wide skew cannot come under that from the top alone.

Pulse width
  The high phase of ``clk_mem_a`` is 625 ps, and no channel clock pulse may be narrower than 600 ps. That
  leaves 25 ps, of which 15 ps is budgeted for duty-cycle distortion from a memory clock port to any
  channel-clock sink at the slow corner. The trees are built from inverter pairs, whose rise and fall delays
  cancel pairwise, and the constraints set a 600 ps minimum pulse width on the channel clocks.

Data flow
---------

Healthy read
  The mapper turns the line address into stripe ``s`` and data index ``i`` and finds the line's channel.
  A read that hits a pending write is answered from the pending-write buffer. Any other read goes to its
  channel, which issues ACT and RDA, corrects the 16 beats and returns two 256-bit halves.

.. list-table:: Healthy read from the partition to the fabric port
   :header-rows: 1

   * - Cycle
     - Stage
     - Place
   * - 0
     - crossing FIFO output register on the partition port
     - partition, north edge
   * - 1
     - channel-bus register
     - corridor above the partition
   * - 2
     - core entry register
     - core slot edge
   * - 3
     - second half arrives, line assembled
     - core slot
   * - 4
     - response select, queue bypass when the queue is empty
     - fabric port
   * - 5
     - ``fab_rsp_*`` output register
     - north edge

Requests to a partition
  A healthy or planned read that finds its partition without a spare request credit, or older reads parked,
  is parked at its channel bus, up to 28 reads a channel, and goes on as credits return, so that reads to the
  other channels are not held at the engine's in-order dispatch. Reads never take a partition's last credit,
  which stays for the hand-over's write. A request leaves the engine in the cycle in which it is decided and takes two registers of the channel bus
  before the partition's input register: a core stage in the core slot beside the engine, then the corridor
  stage above the partition. The write halves take the same two steps, through the shared register of the
  even or odd channels and then a copy of it for each side of the slot, so that a request, its write halves
  and a commit stay in step. The core stage keeps the engine's late decisions off the wires to the far
  partitions. It holds each request's source (hand-over, planned read or healthy read), and the address and id
  of each source come from one register set of the core, loaded in the same cycle, so that the late decisions
  select no fields. The request credits count each request from the core stage, and the credit check allows for
  the request held there.

Write
  The new line waits in the pending-write buffer and joins its stripe's entry. The entry gathers further
  writes to its stripe for up to 32 cycles, not counting the cycles in which the next accepted write is on its
  way to the entry table. A full stripe forms P and Q from its six lines, otherwise the old
  data and parity are read and the GF array forms the deltas. The entry then closes, its data lines and
  parity are loaded into the partitions' write FIFOs, and one commit releases them together.

Rebuild
  A read on an unavailable channel reads the rest of its stripe and is rebuilt in the GF array. The rebuild
  sequencer does the same for every stripe of a replaced channel, in address order, and writes the result.

Throughput
  A channel at DDR5-6400 moves a line in two DFI cycles (2.5 ns). Eight channels give about 3.2 lines per
  nanosecond, against 1.125 lines per nanosecond for one healthy read a fabric cycle, so the read rate is set
  by the four-activate window and bank conflicts rather than by the data bus. At about 45 ns from request to
  data, one line a cycle needs about 50 reads in flight, which the 128-line response queue and the 8
  request credits of each partition allow. Writes cost three reads and three writes for each line without
  folding, so one write a cycle in four needs about 1.5 DRAM accesses a fabric cycle over the eight
  channels.

  The request credits bound the rate of random writes. A partition keeps a write's credit until the write's
  data has left its write FIFO, at least ``tRCD`` + ``WL`` + the burst and 62 to 110 cycles in the workload run,
  against 10 to 14 cycles for a read (Bench: bounds of the random-write rate). A random write makes six
  requests, and the requests keep their credits 46.6 cycles on average, so the 64 credits of the eight
  partitions allow at best 4.37 cycles a line even if every credit were in use in every cycle. Four cycles a
  line therefore needs a partition that returns a write's credit sooner or holds more requests. The two write
  buses set a second limit: a random write loads four of its six halves on one bus, so hand-overs loaded one at
  a time cannot follow each other in fewer than four cycles.

  Requests arrive at most one a cycle and responses leave at most one a cycle, so a response port that runs
  dry loses the cycle for good. The queue therefore plays responses out of a reserve: while 32 or more healthy
  reads whose lines have not yet entered the queue are counted, which a stream at one a cycle reaches before
  its first line returns (after 61 cycles or more), it gathers 64 responses, or waits at most 96 cycles, before
  it plays. A refresh holds its
  channel for ``tRFC`` (about 295 ns at both grades), in which about 42 reads of that channel arrive at one a
  cycle; random reads at DDR5-6400 showed up to 16 lines late at once from bank conflicts. The reserve of 64
  covers one refresh and that lateness. The 42 reads of a refreshing channel wait at the top, less the 15 that
  the partition holds with one credit kept free, hence 28 parked reads a channel. Two channels that refresh
  together hold up to about 90 lines, which the 128-line queue does not cover once the lines in flight are
  counted. Each partition therefore refreshes early while it is idle and at least half of ``tREFI`` has passed,
  so that bursts shorter than half of ``tREFI`` (1.95 us with the default timing of either grade) see no refresh. The reserve costs
  about 64 cycles (57 ns) of latency under sustained reads and at most 96 cycles at the start of a burst of 32
  or more reads; while fewer are counted, a read is not held. The 96 cycles let the queue gather its reserve
  when a refresh at the start of a stream slows the returns to seven or six lines in eight cycles; 80 cycles
  left two of ten DDR5-4800 batches short in a replay of their returns.

Resets
------

Each clock domain has its own reset (``rst_fab_n`` and ``rst_ch_n[7:0]``). What each reset does alone, and its
minimum length, is given in the interface specification. Before the fabric logic is reset, the top drains the
committed writes, and that drain has no cycle limit. A committed write can wait in its partition behind reads
whose rows are open until a read FIFO slot frees, and a slot frees only when the PHY has returned a read and
the top has taken its line. The top therefore takes and drops every line that lands during the drain, and a PHY
that returns reads late only makes the drain longer. A partition's write FIFO holds at most 8 lines, and in the
worst case all of them go to one bank at DDR5-4800, at ``tWRC`` (40 cycles of 1.667 ns) each, behind a refresh
(``tRFC``, 295 ns), which takes 830 ns. Up to 16 reads can stand ahead of them in the partition, which on one
bank take another 770 ns (``tRC``, 48 ns each) when the PHY returns them at its usual latency. The stop, the
drain, the internal reset and the release then fit in the 2,400 cycles (2.13 us) that the specification gives
as the minimum length of ``rst_fab_n``. A drain that lasts longer holds ``fab_req_ready`` at 0 after the
release until it ends.

The internal reset leaves the reset controller as one register, which would reach some thousand registers in
every unit and the eight partitions' ``rst_fab_n`` pins through a buffer tree across the whole core slot. Its
release is a one-cycle recovery path, and on the routed top that tree took about 700 ps of the 889 ps period.
The top therefore copies the internal reset into one register for each unit, each channel bus and each
partition, all loaded from the controller's register in the same cycle, so that each release travels only
within its unit and every unit leaves reset in the same cycle, one cycle after the controller's register. In
test mode each copy's output is held inactive, as the synchronizers' are.

Floorplan
---------

The outline is a strip of about 6:1 between the core mesh on the north edge and the PHY row on the south
edge. Utilization is 52% at the start of placement at both levels.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - core slot
     - centre, full height
     - fabric port along the north edge, the ten SRAMs in two rows of five mirrored so that their pin edges face
       three logic columns, 15, 24 and 15 um wide, and the GF array, write engine, mapper and rebuild
       sequencer. The middle column faces both pending-buffer and P-partial pin edges, so it is wider, and the
       area north of the SRAM block is held to 50% density during global placement to leave its wires room
   * - partitions
     - four each side of the core slot along the south edge, 10 um channels, eastern four mirrored
     - DFI pins on the south edge facing their PHY, ``ch_*`` pins and ``clk_fab`` on the north edge, memory
       clock pins at the south edge
   * - corridor
     - along the north edge above the partitions
     - channel-bus pipeline registers and repeaters
   * - channels
     - 10 um between partitions
     - repeaters and the clock buffers of the top's trunks

The channel buses bind the outline. All 4 x 570 wires of one side cross the core slot's edge, and the corridor
grows as far as the routes require. Trials at 12.2, 17.6, 22.7 and 25.4 um left 45,420, 3,427, 98 and 64 of
global-route overflow, and at 22.7 um the detailed route of the top with the parked reads still left 2,342
violations at the corridor's mouths and in the slot's upper rows (``route-top-17``). The corridor now carries
1.4 times one side's bus wires with the M6 tracks over a partition, 33.2 um, and the detailed route leaves no
violation of its own there (``route-top-24``). The slot's own logic is held to the slot during global placement,
because the placer otherwise spread about a third of it into the corridor, where it took the tracks of the
buses. The slot is as wide as the SRAM block or as its logic at 65% density needs, whichever is wider, with the
logic taken at 1.25 times its synthesized area for what placement and hold repair add (29% on ``route-top-17``).
The top's utilization at the start of placement therefore comes out well below 52% (40.2% on ``route-top-24``),
and the outline at 5.6:1. The timing-driven placement of the top also swells cells where the global routes would exceed
85% of the global router's capacity, and keeps cells 2 um beyond the SRAM halo off the two pin edges of the
middle column, because the detailed router cannot fill every track that the global router counts at the
corridor's mouths and the SRAM pin edges (``route-top-6`` and ``route-top-7``: 109 and 94 router violations left,
against 3,844). Each partition routes on M1 to M5 with its supply
pins on M5. The top routes signals up to M7, crosses the partitions on M6 and M7 only, and carries its power
grid on M8 and M9.

Power
-----

Static IR drop is at most 3% per rail at the typical corner, with each SRAM taken at 4 mW. The budget is split
into 1% inside a partition, fed over its M5 pins, and 2% at the top, fed from the bump positions on M9. The top
grid runs M8 and M9 straps down to M5 straps over the partitions and to the SRAMs' M4 supply pins. Each stack of
vias from an M5 strap to an M8 strap has at most six rows of cuts, so that its M6 and M7 pads stay within M6's
widest allowed shape (640 nm) and inside the 1.6 um M8 strap; a stack as tall as the strap broke M6's width rule
and V7's enclosure (``signoff-top-4``).

Test
----

Scan chains are stitched by location after the first global placement, each within one clock tree. A
partition has four chains, two on its memory side and two on its fabric side, and the top has four of its
own, so the top has 36 chain inputs and outputs. No chain ends on a synchronizer's first stage. In test mode
the synchronized resets are held inactive at the synchronizers' outputs, so a chain can shift through them.

RTL freeze
----------

The RTL is frozen at commit 34196c9. Its last changes before the freeze came from reports and failing tests: the
internal reset copies (the routed top's worst path), the rebuild of an unwritten lost line before a write and the
read retry after a channel reset (testbench runs at other seeds), the pipelining of the top's long paths
(placement), and the response queue's steps in ``always_comb`` (a synthesis warning). At the freeze the design
still misses these targets, each with its row in the pending list: random writes at 12.08 cycles a line against
4.0, healthy reads at 1.004 and strided and DDR5-4800 reads up to 1.086 against 1.0, the top's 115,268 cells
after synthesis against its ceiling of 32,000, and the top's placed setup at -193.6 ps against about -44 ps.
A later RTL change needs a reason from a report, a review or a failing test, given in its commit.

Changes after the freeze
  - The response queue's staging register and play-out reserve, the parked reads of each channel bus, and the
    partition's early refresh while idle (one change of the top and one of the partition): the workload, strides
    and grade runs failed on their read figures (``bench-4``), and with these changes every read figure is 1.000
    (``bench-7``). The top's count after synthesis rises from 115,318 to 132,801 cells. Measured since over a
    stream longer than ``tREFI`` at both ports, the read figures miss again, at 1.060 to 1.106 (``bench-11``).
  - The fabric reset's drain, hand-overs whose targets are fixed when they reserve, writes and rebuilds over
    stripes with three unknown lines, degraded reads against a started hand-over, the rebuild pointer's final
    value, timing words sent again after a channel starts, the refresh deadline, the read enables after a timing
    load, and the partition's count of reads in flight: each failed a testbench case written for it
    (``bench-10``, Bench: defects seen at the ports) and passes after its change (``bench-11``). The top's count
    after synthesis is 133,066 cells and the partition's 28,112.
  - The plan step's plan formed both ways beside its compare with the rebuild pointer, a spill register that
    keeps ``fab_rsp_ready`` off the response queue's SRAM pins, and a copy of the configuration word's registers
    for each partition: the routed top of the mended RTL missed setup on each of these paths (``route-top-45``
    and ``route-top-46``, Top: closing setup on the mended RTL). None of them changes what the ports see; every
    testbench run gives the same figures and errors before and after each (``bench-13``). The top's count after
    synthesis is 134,859 cells.
  - The write engine holds a stripe entry's wait while the next accepted write is on its way to it, so that six writes
    of a stripe offered back to back, each in the cycle after the one before is accepted, make one update that reads
    nothing, whatever the state of the pending-write buffer; idle cycles between writes still count toward the wait
    (interface specification, Writes). The bring-up case of the writes run, which writes every stripe in full over
    DRAM that holds random beats as after power-on, read never-written lines and found every channel erased on the RTL
    before at seeds 1 to 8 (``bench-15``), and passes after (``bench-16``). The top's count after synthesis is 135,151
    cells.
