Interface
=========

lenok-raim takes 512-bit line requests from the core mesh and stores each line on one of eight DDR5
subchannels, with a P and a Q line for every stripe of six data lines. This page gives what you see at
the ports of ``raim_top`` and of the channel partition ``raim_channel``, and the registers behind them,
fully enough to build a testbench or a model from. Where two requests can meet on one line, stripe,
channel or resource, the outcome is given, or the order is stated to be free.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - ``clk_fab``
     - 1125 MHz (888.9 ps)
     - fabric port, every top unit, the fabric side of every partition
   * - ``clk_mem_a``
     - 800 MHz (1250 ps)
     - channel clock for DDR5-6400 (grade A)
   * - ``clk_mem_b``
     - 600 MHz (1666.7 ps)
     - channel clock for DDR5-4800 (grade B)
   * - ``clk_scan``
     - 100 MHz
     - scan shift only

All four are asynchronous to each other. Each partition makes its channel clock from ``clk_mem_a`` or
``clk_mem_b`` with a glitch-free clock mux, and from ``clk_scan`` while ``test_mode`` is high. The channel
clock is also the DFI clock, at a 1:4 ratio to the DRAM clock. Both memory clocks run at all times.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum low time
   * - ``rst_fab_n``
     - fabric domain of the top and of every partition
     - 2,400 ``clk_fab`` cycles (2.13 us)
   * - ``rst_ch_n[c]``
     - memory side of partition ``c``
     - 128 ``clk_mem_b`` cycles (213 ns)

Each reset is asserted asynchronously and released synchronously inside its own domain. A reset is
asserted at power-on, together with all others, for at least the longer of the two lengths. While a
domain is in reset, or until it has finished the sequence below, no port in front of it accepts a
transfer (``fab_req_ready`` is 0 and no credit is returned). While ``test_mode`` is 1, the synchronized resets
of the top and of every partition are held inactive, so that shifting the scan chains clears no register, and
``rst_ch_n`` then clears only its partition's clock mux.

Power-on reset
  All nine resets low together clears everything, the channel state table and the configuration
  registers included. Every channel is then available at grade A with the default timing.

``rst_fab_n`` alone
  ``fab_req_ready`` and ``fab_rsp_valid`` fall as ``rst_fab_n`` is asserted, without a clock edge, and the
  top stops. A stripe update that has been handed to the partitions but not committed is either committed in
  full or dropped in full (see `Writes`_). The top keeps taking the read lines that the partitions return and
  drops them, so that their reads finish. It then waits until every partition whose memory side is running has
  written every committed write to DRAM, and only then resets the fabric logic of the top and of the
  partitions. The wait has no cycle limit, because a committed write can wait behind reads that the PHY
  returns late, and it goes on after ``rst_fab_n`` is released, with ``fab_req_ready`` held at 0. Requests
  that were accepted and not answered are discarded, reads in flight in a partition complete on the DRAM and
  their data is dropped, and the pending-write buffer and its stripe entries are emptied, so a write that was
  answered but not yet handed over is lost. The channel state table, the rebuild pointer and every
  configuration register keep their values, so a channel that was erased or partly rebuilt stays so.
  ``fab_req_ready`` rises no earlier than 8 cycles after ``rst_fab_n`` is released, and the first request
  after that is served normally.

``rst_ch_n[c]`` alone
  The memory side of partition ``c`` stops at once and its DRAM commands end. The partition's fabric
  side sees the reset through a synchronizer on ``clk_fab``, clears both sides of its crossing FIFOs and
  returns no credit until the memory side is running again. The top marks channel ``c`` erased, exactly as
  an uncorrectable beat does, and completes the channel's outstanding reads from the other channels with
  status ``rebuilt``. A read whose line had already left the partition when the reset reached it is
  answered with that line instead, and only once. The channel stays erased after the reset ends, and it is used
  again only after a ``replaced`` map write and the rebuild. Its ``CH_CTRL`` and timing registers return to their
  defaults when ``rst_ch_n[c]`` is asserted. A write to them made while it is low is kept and takes effect as any
  other write does.

Fabric port
-----------

Requests and responses are valid/ready transfers on ``clk_fab``. A transfer happens in each cycle in which
valid and ready are both 1. Ready is registered and backed by a free buffer entry, so it never depends on
valid in the same cycle. Every output of the fabric interface comes from a register. Every input enters a
register through a multiplexer at most, except two. ``fab_req_valid``, with ``fab_req_ready``, enables the
clock gates of the request entries, and ``fab_rsp_ready`` steps the response queue's pointers and the clock
gate of the response register through logic. It reaches no SRAM pin.

.. list-table:: Request
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``fab_req_valid``
     - 1
     - in
     - request present
   * - ``fab_req_ready``
     - 1
     - out
     - the block takes the request in this cycle
   * - ``fab_req_op``
     - 2
     - in
     - 0 read, 1 write, 2 configuration write, 3 configuration read
   * - ``fab_req_addr``
     - 40
     - in
     - line address (read, write) or register address in bits 11:0 (configuration)
   * - ``fab_req_tag``
     - 8
     - in
     - returned with the response
   * - ``fab_req_data``
     - 512
     - in
     - write data, or the register value in bits 31:0

.. list-table:: Response
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``fab_rsp_valid``
     - 1
     - out
     - response present
   * - ``fab_rsp_ready``
     - 1
     - in
     - the mesh takes the response in this cycle
   * - ``fab_rsp_tag``
     - 8
     - out
     - the request's tag
   * - ``fab_rsp_status``
     - 2
     - out
     - see the status table
   * - ``fab_rsp_data``
     - 512
     - out
     - read data, register value in bits 31:0, otherwise 0

Every request gets exactly one response. A write is answered once its line is in the pending-write
buffer, so its response can come before its data is in DRAM. Responses return in any order, because
they carry the tag. The mesh keeps at most 256 requests outstanding, one per tag. The block holds a
response that is not taken, with all its fields unchanged, until ``fab_rsp_ready`` is 1.

.. list-table:: Response status
   :header-rows: 1

   * - Code
     - Name
     - Meaning
   * - 0
     - ``ok``
     - served normally
   * - 1
     - ``corrected``
     - SEC-DED corrected at least one beat of a line that was used
   * - 2
     - ``rebuilt``
     - a line that was used lay on an unavailable channel and was rebuilt from parity
   * - 3
     - ``error``
     - three or more lines of the stripe unknown, address out of range, or undefined register; data is 0

Where two codes apply, the higher one is returned. A write's status is ``ok``, or ``error`` for an
address out of range, in which case nothing is written.

Ordering
  Requests to one line take effect in the order in which they were accepted. A read accepted after a
  write to the same line returns that write's data, whether the line is still pending, handed over or in
  DRAM. A read accepted before a write to the same line returns the old data. Requests to different
  lines are independent, and their responses may return in any order. Configuration writes take effect
  in order with each other; a read or write accepted after a configuration write sees its effect.

Stripe map
----------

A line address ``A`` is valid when ``A < 6 * STRIPES``. Its stripe is ``s = A / 6`` and its data index is
``i = A mod 6``. The stripe's rotation ``r`` is the XOR of the 3-bit groups of ``s`` (bits 2:0, 5:3, and so
on up to bit 28). The lines of stripe ``s`` lie at DRAM line address ``s`` of their channels:

.. list-table::
   :header-rows: 1

   * - Line
     - Channel
   * - P
     - ``r``
   * - Q
     - ``(r + 1) mod 8``
   * - data line ``i``
     - ``(r + 2 + i) mod 8``

P is the XOR of the six data lines. Q is the sum over ``i`` of ``g^i * D_i`` in GF(2^8) with the
polynomial 0x11D and ``g = 2``, taken byte by byte (byte ``k`` of a line is bits ``8k+7:8k``). A
request whose address is not valid is answered with ``error`` and touches no DRAM.

Channel states
--------------

The top keeps a state for each channel.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Unavailable for stripe ``s`` when
   * - ``healthy``
     - in service
     - a grade change of the channel is in progress
   * - ``erased``
     - failed, contents unknown
     - always
   * - ``replaced``
     - a new DIMM, not yet rebuilt
     - ``s`` is at or above the rebuild pointer

A channel becomes ``erased`` when a read returns an uncorrectable beat from it, when its ``rst_ch_n`` is
asserted alone, by a map write, or when the rebuild pass that was rebuilding it meets a stripe with three
unavailable lines (see `Rebuild`_). ``CH_MAP`` of channel ``c`` then reads ``erased`` for every configuration
read accepted after the response of the read that met the uncorrectable line, or 8 or more ``clk_fab``
cycles after ``rst_ch_n[c]`` is asserted, until a map write changes the state. A channel becomes ``replaced``
by a map write, and ``healthy`` when the rebuild sequencer has rebuilt every stripe below ``STRIPES``. A map
write to ``healthy`` takes effect at once, without a rebuild. A map write is accepted even when it leaves more
than two channels unavailable.

A read of a line on an unavailable channel is rebuilt from the other lines of its stripe, one lost line
from P and two from P and Q, and returns ``rebuilt``. Such a read returns ``error`` when its stripe has
three or more unavailable lines. A read of a line on an available channel is served from that channel
whatever the state of the others. A read that returns an uncorrectable line from its channel marks the
channel erased and is then completed as a rebuilt read. A read that hits a pending write returns
``ok`` with the pending data, whatever the state of its channel. The lines used for a rebuild all belong to one state of the stripe: a rebuild
never combines data from before a stripe update with parity from after it.

At most two channels may be unavailable at a time by configuration. A grade change of a healthy
channel starts only while every other channel is healthy and no other change is in progress. A grade
change of an ``erased`` or ``replaced`` channel does not make another channel unavailable, so it may
start at any time and goes ahead of waiting changes of healthy channels. Changes otherwise start one at a
time, in the order in which their configuration writes were accepted.

Reads
-----

A healthy read of a line that has no pending write goes to that one channel. A read that hits a pending
write is answered from the pending-write buffer. From the partition's read crossing FIFO to the fabric
response port, a healthy read takes at most six ``clk_fab`` cycles when the response reserve below does not
hold it and nothing else contends for the response port.

Sustained healthy random reads are served at one line per ``clk_fab`` cycle with both grades. To keep the
response stream going when single lines come back late, the block plays responses out of a reserve in its
response queue:

.. list-table::
   :header-rows: 1

   * - Condition
     - Responses
   * - fewer than 32 healthy reads whose lines have not yet entered the response queue
     - leave as soon as they are formed, in at most six cycles from the crossing FIFO
   * - 32 or more healthy reads whose lines have not yet entered the response queue, queue not yet playing
     - wait in the queue until it holds 64 responses, or until the first of them has waited 96 cycles
   * - queue playing
     - leave one a cycle while the mesh takes them; the queue keeps playing until it has run dry with fewer than
       32 healthy reads whose lines have not yet entered the response queue

The count of healthy reads whose lines have not yet entered the response queue starts as the top passes a
read to its channel's bus, and is taken two cycles late. A response therefore waits at most 96 cycles (85 ns)
for the reserve, once at the start of each stream of 32 or more reads. Under reads at one a cycle each response
waits about 64 cycles (57 ns) longer than it would without the reserve, and the mesh sees about 64 more
requests outstanding. The reserve covers a stream in which up to 64 lines come back late at once, which holds
for the lateness of bank conflicts and for one channel's refresh at a time. Two channels refreshing together
delay up to about 90 lines, and the stream then loses cycles.

While a partition has no request credit, its healthy reads wait at the top, and reads to the other channels go
on. The wait does not change the order rules above, because a hand-over never writes a line while a read of it
is outstanding.

Writes
------

The top holds up to 64 pending lines and 64 stripe entries, of which the last free entry is kept for a read
that is rebuilt after its channel was lost. A write allocates a pending line and joins
its stripe's entry, or opens a new one. While an entry is open, later writes to the same stripe fold into
it. A write to a line that is already pending in the open entry replaces the pending data.

An entry waits up to 32 cycles from its first write for further writes to its stripe, and a write that joins it
does not start the wait again. A cycle does not count while a write that the port accepted after the entry's last
write is still on its way to the entry table (in the request register, the stripe mapper or dispatch), unless a
request other than a write waits at dispatch or a fabric reset is under way. Writes offered back to back, each in
the cycle after the one before is accepted, therefore join one entry however long a full pending-write buffer holds
them up, and such an entry waits until the writes pause or all six data lines are pending. Idle cycles between
writes count, so the wait of a stripe whose writes come with idle cycles between them can end before all six are
pending. If all six data lines are pending as the wait ends, P and Q are computed from them and nothing is read.
Otherwise the old data of each pending line and the old P and Q are read, and the new parity is formed by
read-modify-write: ``P' = P ^ sum(D_i ^ D_i')`` and ``Q' = Q ^ sum(g^i (D_i ^ D_i'))``. Writes that arrive while
these reads are outstanding still fold in. A line whose own channel is unavailable for the stripe is first rebuilt
from the stripe, and that rebuilt value is its old data. A parity or data line on an unavailable channel is not
written.

An entry closes only when every old value it waits for has returned and every change has been added into
its P and Q. A write that arrives in the cycle in which an old value returns, or the window ends, is
included in that step, and one that arrives in the closing cycle waits for the next entry. The closed entry
is then handed over. All its data lines and its P and Q are loaded into their partitions' write FIFOs, and
then a single commit, in one cycle to every partition that holds a line of the update, releases them. Only
one hand-over is loaded at a time in the whole block, because a commit releases every write that its
partition holds. The partitions that a hand-over loads are fixed when its loading starts, so a channel that
becomes erased during loading still receives its whole line and the commit. A partition issues no uncommitted
write to DRAM.

A hand-over of a stripe waits until every read of that stripe accepted before it has been sent to its
partition, so that such a read returns the old data. A read of a line that the hand-over writes holds it
until the line has returned, because a read that loses its line first (a channel reset or an uncorrectable
line) is rebuilt from the stripe, which must then still hold the old line. A degraded read holds its stripe against hand-overs
until its last line has returned, and it sends no request while a hand-over of its stripe is loaded but not
committed. A degraded read that loses a further line plans its reads again under the same hold and keeps
the lines that it already has. A write to a stripe
whose entry has closed waits until the hand-over has committed, then opens a new entry. A write that
needs a channel whose grade change is in progress waits until the change ends.

Rebuild
-------

A line that returns uncorrectable from a channel that is already erased is handled as the first one was.

The rebuild sequencer takes every ``replaced`` channel from stripe 0 up to ``STRIPES - 1`` in address order.
One rebuild pointer serves all replaced channels. A map write that makes a channel ``replaced`` sets the
pointer back to 0, also in the middle of a rebuild, and the rebuild then covers every replaced channel.
For each stripe it takes the stripe's entry, reads the stripe, rebuilds the replaced channels' lines and
writes them with a commit, and advances the rebuild pointer once every partition written has sent those
lines on its DFI port (``ch_stat_wr_empty``), so that the pointer reads ``STRIPES`` when the rebuild ends.
Stripes below the pointer are served normally, those at or above it degraded. Writes to the stripe in
progress wait, also those that folded into an entry opened before the rebuild took the stripe, and reads
are served degraded from a consistent state.

A stripe with three or more unavailable lines, counting those of the replaced channels, ends the pass
before anything of it is written. The rebuild pointer stays at that stripe, ``REBUILD`` bit 31 falls, and
every replaced channel returns to ``erased``, so that its lines are served degraded. The lines that the
pass rebuilt earlier are then not used. A later map write that makes a channel ``replaced`` starts a new
pass from stripe 0.

Grade change
------------

You request a grade change with ``CH_CTRL`` (see `Configuration registers`_). A grade change
that is waiting or in progress is kept through a fabric reset alone. A channel reset drops the channel's
changes and puts it back to grade A. When the change starts,
the channel is unavailable, so its reads are rebuilt. The partition stops taking new requests and
finishes those it holds, issues PREab and SRE, switches its clock mux, loads the timing set of the new
grade, and runs the DFI frequency handshake: it sets ``dfi_frequency`` to the new grade (0 for A, 1 for B),
raises ``dfi_init_start``, waits for ``dfi_init_complete`` to fall and rise again, and lowers
``dfi_init_start``. It then issues SRX, waits ``tXS``, and reports the change done. No clock pulse at the
partition's registers is narrower than 600 ps during the switch.

Configuration registers
-----------------------

Registers are 32 bits wide. A configuration write answers ``ok``, or ``error`` for an address not in this
table or a read-only register (the write then changes nothing). Bits outside the fields below are
ignored on a write and read as 0, and address bits 39:12 are ignored. A configuration read returns the value in bits 31:0 of the data.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``STRIPES``
     - read, write
     - number of stripes in service, bits 28:0; power-on value 2^29 - 1
   * - 0x001
     - ``REBUILD``
     - read
     - bit 31 rebuild running, bits 28:0 the rebuild pointer
   * - 0x100 + 16c
     - ``CH_CTRL``
     - read, write
     - bit 0 grade last written (0 A, 1 B), which the channel moves to. A write that restores the grade the
       channel runs at before its change starts withdraws the change. A read adds bit 4, which is 1 while the
       grade last written differs from the grade the channel runs at or a change is in progress.
   * - 0x101 + 16c
     - ``CH_MAP``
     - read, write
     - bits 1:0 state (0 healthy, 1 erased, 2 replaced); a write of 3 is an error
   * - 0x104 + 16c to 0x107 + 16c
     - ``CH_TA0`` to ``CH_TA3``
     - read, write
     - timing of grade A, fields below
   * - 0x108 + 16c to 0x10B + 16c
     - ``CH_TB0`` to ``CH_TB3``
     - read, write
     - timing of grade B, fields below

``c`` is the channel, 0 to 7. A timing write takes effect at the end of the channel's next grade change to that
grade. A channel reset returns the timing registers to their defaults in the top and in the partition (see
`Resets`_), so a written set is used only from such a change. A write made while a change to that grade is
waiting or in progress takes effect with that change or with the next one. Timing values are counted in channel
clock cycles.

.. list-table:: Timing fields
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Grade A default
     - Grade B default
   * - 0
     - 5:0
     - ``tRCD``, ACT to RD or WR
     - 13
     - 10
   * - 0
     - 11:6
     - ``tRP``, precharge
     - 13
     - 10
   * - 0
     - 18:12
     - ``tRAS``
     - 26
     - 20
   * - 0
     - 25:19
     - ``tRC``, ACT to ACT in one bank after a read
     - 39
     - 29
   * - 1
     - 3:0
     - ``tRRD``, ACT to ACT in any bank
     - 2
     - 2
   * - 1
     - 9:4
     - ``tFAW``, window for four ACT
     - 8
     - 8
   * - 1
     - 13:10
     - ``tCCD``, RD or WR to the next RD or WR
     - 2
     - 2
   * - 1
     - 19:14
     - ``tWTR``, second cycle of write data to RD
     - 4
     - 3
   * - 1
     - 25:20
     - ``tRTW``, RD to WR
     - 8
     - 7
   * - 2
     - 6:0
     - ``tWRC``, ACT to ACT in one bank after a write
     - 52
     - 40
   * - 2
     - 12:7
     - ``WL``, WR to ``dfi_wrdata_en``
     - 12
     - 9
   * - 2
     - 18:13
     - ``RL``, RD to ``dfi_rddata_en``
     - 12
     - 9
   * - 2
     - 28:19
     - ``tXS``, SRX to the next command
     - 244
     - 183
   * - 3
     - 13:0
     - ``tREFI``, REFab interval
     - 3120
     - 2340
   * - 3
     - 23:14
     - ``tRFC``, REFab to the next command
     - 236
     - 177

Partition interface
-------------------

Every ``ch_*`` signal is on ``clk_fab`` and is registered on both sides. At the top the signals of
partition ``c`` run between ``u_ch<c>`` and the top's channel-bus pipeline, except ``ch_cfg_*``, which come
from the stripe map's configuration register, one word shared by all partitions with a valid bit for each.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction at the partition
     - Meaning
   * - ``ch_req_valid``
     - 1
     - in
     - request
   * - ``ch_req_write``
     - 1
     - in
     - 1 write, 0 read
   * - ``ch_req_addr``
     - 29
     - in
     - DRAM line address (the stripe number)
   * - ``ch_req_id``
     - 10
     - in
     - returned with read data
   * - ``ch_req_credit``
     - 1
     - out
     - one request entry freed
   * - ``ch_wr_valid``
     - 1
     - in
     - write half-line
   * - ``ch_wr_data``
     - 256
     - in
     - low half in the write request's cycle, high half in the next cycle
   * - ``ch_commit``
     - 1
     - in
     - releases every write whose request arrived before this cycle
   * - ``ch_rd_valid``
     - 1
     - out
     - read half-line
   * - ``ch_rd_half``
     - 1
     - out
     - 0 low half, 1 high half; the high half follows in the next cycle
   * - ``ch_rd_id``
     - 10
     - out
     - the request's id
   * - ``ch_rd_status``
     - 2
     - out
     - 0 ok, 1 corrected, 3 uncorrectable (the line's data is then not valid), the worst of the line's
       16 beats, on both halves
   * - ``ch_rd_data``
     - 256
     - out
     - read half-line
   * - ``ch_rd_credit``
     - 1
     - in
     - one read line freed at the top
   * - ``ch_cfg_valid``
     - 1
     - in
     - configuration write
   * - ``ch_cfg_addr``
     - 4
     - in
     - 0 grade request, 4 to 7 timing of A, 8 to 11 timing of B
   * - ``ch_cfg_data``
     - 32
     - in
     - value
   * - ``ch_stat_in_reset``
     - 1
     - out
     - the memory side is in reset or not yet initialized
   * - ``ch_stat_busy``
     - 1
     - out
     - a grade change is in progress
   * - ``ch_stat_grade``
     - 1
     - out
     - current grade
   * - ``ch_stat_wr_empty``
     - 1
     - out
     - every committed write has had its data sent on the DFI port

Credits
  The top may send a request only while it holds a request credit. A read's credit returns when the read
  leaves the request FIFO for the sequencer, and a write's when its data leaves the write FIFO, so a
  partition holds at most 16 requests. It starts with 8 credits for each
  partition after either reset and gets one back with each ``ch_req_credit`` pulse. Room for the two
  halves of a write comes with the request's credit. The top sends a read only while it holds at least two
  credits, so that a hand-over's write always finds one. The partition may send a read line only while it
  holds a line credit. It starts with 2 after either reset and gets one back with each ``ch_rd_credit``
  pulse. A partition returns no credit while either of its domains is in reset.

Order in a partition
  A partition may issue its requests to DRAM in any order, except that a request is never issued ahead
  of an earlier write to the same DRAM line address, and a write is never issued ahead of an earlier read
  of that address. Read lines return in any order, each as two consecutive halves.

Configuration
  ``ch_cfg`` writes reach the memory side in order. The partition holds 8 of them, and the top sends no more
  than that before the memory side has taken them. Address 0 with bit 0 set to the other grade starts a
  grade change, and ``ch_stat_busy`` is 1 from the second cycle after ``ch_cfg_valid`` until the change is
  done. The timing words are kept through a fabric reset, and ``rst_ch_n`` returns them to their defaults. A
  write may be lost if it arrives after ``rst_ch_n`` is asserted and before ``ch_stat_in_reset`` falls, or if
  either reset clears the FIFO before the memory side has taken it. Each time ``ch_stat_in_reset`` falls, the
  top therefore sends the partition all eight timing words again from its own registers, one every four
  cycles, and it sends a grade request only after them.

DFI port
--------

Each partition drives one DFI 1:4 port on its channel clock. At the top each signal has a leading
dimension ``[7:0]`` for the channel. Phase ``p`` (0 to 3) of a DFI cycle is one DRAM clock.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``dfi_address``
     - 56
     - out
     - command and address, 14 bits for each phase (phase ``p`` in bits ``14p+13:14p``)
   * - ``dfi_cs_n``
     - 4
     - out
     - chip select for each phase, active low
   * - ``dfi_wrdata``
     - 320
     - out
     - eight 40-bit beats, beat ``b`` in bits ``40b+39:40b``
   * - ``dfi_wrdata_en``
     - 4
     - out
     - write data valid, all four bits equal
   * - ``dfi_rddata_en``
     - 4
     - out
     - read data expected, all four bits equal
   * - ``dfi_rddata``
     - 320
     - in
     - eight 40-bit beats
   * - ``dfi_rddata_valid``
     - 4
     - in
     - read data valid, bit 0 is used
   * - ``dfi_reset_n``
     - 1
     - out
     - DRAM reset
   * - ``dfi_init_start``
     - 1
     - out
     - frequency change request
   * - ``dfi_init_complete``
     - 1
     - in
     - PHY ready
   * - ``dfi_frequency``
     - 5
     - out
     - 0 grade A, 1 grade B

Commands
  A command starts on phase 0 or phase 2 with ``dfi_cs_n`` low for that phase. The partition issues at most
  one command a DFI cycle, on phase 0. Two-phase commands use the
  next phase too, with ``dfi_cs_n`` high. Phases without a command have ``dfi_cs_n`` high and the address 0.
  ``CA`` below is the phase's 14 address bits. Every RD and WR auto-precharges its bank.

  .. list-table::
     :header-rows: 1

     * - Command
       - First phase
       - Second phase
     * - ACT
       - ``CA[1:0]`` = 0, ``CA[5:2]`` row 3:0, ``CA[7:6]`` bank, ``CA[10:8]`` bank group
       - ``CA[13:0]`` row 17:4
     * - RDA
       - ``CA[4:0]`` = 0x1D, ``CA[7:6]`` bank, ``CA[10:8]`` bank group
       - ``CA[5:0]`` column burst, ``CA[10]`` = 1
     * - WRA
       - ``CA[4:0]`` = 0x0D, ``CA[7:6]`` bank, ``CA[10:8]`` bank group
       - ``CA[5:0]`` column burst, ``CA[10]`` = 1
     * - PREab
       - ``CA[4:0]`` = 0x0B
       - none
     * - REFab
       - ``CA[4:0]`` = 0x13
       - none
     * - SRE
       - ``CA[4:0]`` = 0x17
       - none
     * - SRX
       - ``CA[4:0]`` = 0x1B
       - none

Address split
  DRAM line address ``L`` (29 bits) gives column burst ``L[10:5]`` and row ``L[28:11]``. The bank index
  ``b = L[4:0] ^ L[9:5] ^ L[14:10] ^ L[19:15] ^ L[24:20] ^ L[28:25]`` gives bank group ``b[2:0]`` and bank
  ``b[4:3]``. Folding the row and column into the bank spreads strided traffic over all 32 banks, where
  the plain low bits left strides of 64 and 4,096 lines on 3 banks of each channel.

Data
  A line is 16 beats of 32 data bits and 8 check bits. Beat ``k`` carries line bits ``32k+31:32k`` in its
  bits 31:0 and their check bits in bits 39:32. A write's data is given in the two DFI cycles that start
  ``WL`` cycles after the cycle of its WRA, beats 0 to 7 and then 8 to 15, with ``dfi_wrdata_en`` 1 in
  both. A read's ``dfi_rddata_en`` is 1 in the two DFI cycles that start ``RL`` cycles after the cycle of its
  RDA. The PHY returns the read's beats in the same order, in two cycles with ``dfi_rddata_valid`` 1, which
  need not be consecutive, any number of cycles after the read's first ``dfi_rddata_en`` cycle and in the
  order of the reads.

SEC-DED
  Check bit ``j`` is the XOR of the data bits ``d`` whose column ``H[d]`` has bit ``j`` set. The 32 data
  columns are the 32 largest 8-bit values with exactly three bits set, in decreasing order, so data bit
  0 has column 0xE0, bit 1 0xD0, bit 2 0xC8, bit 3 0xC4, and so on down to 0x4A for bit 31. Every check
  bit is then used. Check bit ``j`` has column ``1 << j``.
  The syndrome is the stored check bits XOR those computed from the stored data. A zero syndrome is a good
  beat. A syndrome equal to a column is corrected by inverting that bit. Any other syndrome is an
  uncorrectable beat. A line with an uncorrectable beat is returned with status 3 and marks its channel
  erased.

Start and refresh
  ``dfi_reset_n`` is 0 while ``rst_ch_n`` is low and for at least 16 channel cycles after its release. The partition
  then waits for ``dfi_init_complete`` before its first command. It issues REFab with every bank idle, that is at
  least ``tRC`` after the bank's last ACT if it was read, ``tWRC`` if it was written, and ``tRP`` after PREab, and
  no other command for ``tRFC`` cycles after it. The first REFab comes at most ``tREFI`` cycles after
  ``dfi_init_complete`` first rises, and after ``tXS`` ends following SRX. Every later REFab comes at most
  ``tREFI`` cycles after the last one, or else the SRE of a grade change comes within that time. This holds for
  every timing set in which ``tRFC`` is at most ``tREFI``, whatever the top does with its line credits.

  To keep that interval, the partition stops opening rows some time before each REFab. ``tRAS`` cycles later it
  stops its column commands too and closes with PREab every row that is still open, for instance the row of a read
  that waits for a read FIFO slot, so that PREab comes no sooner than ``tRAS`` after the last ACT. Those requests
  open their rows again after ``tRFC``. Once half of ``tREFI`` has passed, a partition that holds no request, no
  read in flight and no write issues REFab as soon as every bank is idle, so that a burst of requests that starts
  later runs for at least half of ``tREFI`` before the next refresh.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``test_mode``
     - 1
     - 1 puts every clock root on ``clk_scan`` and holds every synchronized reset inactive
   * - ``scan_en``
     - 1
     - 1 shifts the scan chains
   * - ``scan_in``
     - 36 at the top, 4 at the partition
     - chain inputs
   * - ``scan_out``
     - 36 at the top, 4 at the partition
     - chain outputs

At the top, chains 0 to 3 are the top's own and chains ``4 + 4c`` to ``7 + 4c`` are those of partition
``c``. In functional use ``test_mode`` and ``scan_en`` are 0, and ``scan_out`` is then not defined.
