Design review
=============

The plan was reviewed before any design work, by reading and arithmetic, against the requirements. Each
finding below came with a failing case that was worked through the plan. The plan and the interface
specification now carry every fix. The last column names the test or run that must show the case closed;
where that test does not pass yet, the sign-off's pending list carries it.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writes to one stripe waited for each other's parity read and write on one bank, so sequential
       writes reached one line per 7.7 cycles against one per four, and a full buffer stalled reads.
     - high
     - Later writes fold their deltas into the stripe's open entry, and a stripe with all six lines
       pending writes P and Q without reading.
     - bench runs with sequential and random writes, each printing ``write_cycles_per_line``
   * - R2
     - With the channel at ``(s + 2 + i) mod 8`` a 64-line stride used three channels and a 48-line
       stride one, so strided reads fell to 0.74 lines per cycle at DDR5-4800.
     - medium
     - The rotation is the XOR of the stripe number's 3-bit groups.
     - bench run of strided reads (1, 16, 64 and 4,096 lines), model test of the channel spread
   * - R3
     - With one channel erased, parity formed from the surviving data left the lost line out, so a later
       degraded read and the rebuild returned zero.
     - high
     - Read-modify-write whenever the line's own old data can be read, otherwise rebuild the old line
       first and form the parity from it.
     - bench run of writes to every position with one and two unavailable channels, then reads and a rebuild
   * - R4
     - One erased channel and two grade changes left three unknown lines in a stripe.
     - high
     - At most two channels unavailable, grade changes one at a time, a read with three unknowns returns
       ``error``.
     - bench run of back-to-back grade changes of all eight channels, and a change while a channel is erased
   * - R5
     - A channel reset cleared one side of a crossing FIFO, so a Gray pointer could be sampled mid-reset and
       stale halves were popped with ids of live requests.
     - high
     - A reset of either domain clears both sides of every crossing FIFO, and each side is released through
       its own synchronizer.
     - bench runs of each reset alone at several points of a crossing transfer, with an access in the first
       cycle after release
   * - R6
     - A fabric reset flushed the P and Q writes of an update whose data write had already gone, and reads in
       flight returned into a flushed FIFO.
     - high
     - The writes of one update are committed together, partitions complete committed writes and drop the
       data of reads in flight, and the top drains every committed write before the reset with no cycle
       limit, taking and dropping the read lines that land meanwhile.
     - bench runs of fabric resets in mid-write and mid-read, followed by a parity check of every stripe
   * - R7
     - Ten clock buffers and a gate at the slow corner took about 60 ps from the 625 ps high phase of
       ``clk_mem_a``, against the 600 ps pulse limit.
     - medium
     - 15 ps of duty-cycle distortion is budgeted, trees are built from inverter pairs, and the SDC sets a
       600 ps minimum pulse width on the channel clocks.
     - sign-off pulse-width slack in both grades, and the project's clock script on the final layout
   * - R8
     - The 180 um core slot left no room between the SRAM pin edges, and a 119 um partition with its corridor
       did not fit the 128 um die.
     - high
     - Mirrored SRAM pairs face logic columns of about 15 um in a slot of about 220 um, and the partitions
       are about 125 um tall.
     - the floorplan check in CI and the first placement
   * - R9
     - All 2,280 channel-bus wires of one side cross the core slot's edge, against about 1,850 usable tracks.
     - high
     - The corridor is sized from this cut by the first global route, and the top's utilization is measured
       and listed if it falls below 52%.
     - global-route overflow of the first top placement, in the run records
   * - R10
     - At the top the DFI registers lie inside the partitions, so the budgets fell back to the clock port
       and the outputs needed about 1,398 ps in a 1,250 ps period.
     - high
     - The top's DFI delays count against virtual PHY clocks whose latency is the mean arrival at the
       partition's DFI registers.
     - the flat-timing script on the final layout, in both grades
   * - R11
     - The top's registers alone (10,000 to 13,000 flip-flops) exceeded the area planned for the whole top.
     - medium
     - The top is planned at about 28,000 cells, and the plan is corrected from the first synthesis.
     - the cell counts of the first synthesis, in the run records

Second round
------------

These cases were found by a second reading of the plan. Each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A second write folded into an update whose first line was being handed over, so P and Q in DRAM
       covered a data line that DRAM did not hold yet, and a failure or a fabric reset then left the stripe
       wrong with good status.
     - high
     - An entry closes to further writes before its hand-over. All its data lines, P and Q are loaded into
       the partitions' write FIFOs and released by one commit, and a partition issues no uncommitted write.
     - bench run of folded writes with a channel failing between load and commit, protocol model of the
       stripe
   * - S2
     - A fabric reset cleared a crossing FIFO that still held the P write of an update whose data write had
       already reached DRAM.
     - high
     - The top stops, commits or drops the hand-over in progress, and waits for every committed write to
       reach DRAM before it resets the fabric logic. The reset's minimum length covers that wait.
     - bench run of fabric resets in mid-write followed by a parity check of every stripe
   * - S3
     - A fabric reset cleared the channel state table and the rebuild pointer, so an erased channel's stale
       lines were read back with good status.
     - high
     - The channel state table, rebuild pointer and configuration are kept through a fabric reset alone and
       cleared only by a power-on reset. Their contents can be read back.
     - bench run of a fabric reset with an erased and a partly rebuilt channel
   * - S4
     - Two replaced channels that both needed a new grade waited for each other, because each change
       required every other channel to be available.
     - high
     - A change of an erased or replaced channel may start at any time and goes ahead of waiting changes.
       Only a change that takes a healthy channel out of service needs every other channel healthy.
     - bench run with two replaced channels that both change grade
   * - S5
     - A degraded read collected old data from one channel and new parity from another, because an update was
       handed over between its sub-reads.
     - high
     - A degraded read takes its stripe's entry, waits for a hand-over in progress and blocks the next one
       until all its reads are queued, and uses DRAM data for the other lines.
     - bench run of degraded reads under writes to the same stripe, protocol model of the stripe
   * - S6
     - A channel reset cleared fabric-side pointers and ready asynchronously while the top sampled them on
       ``clk_fab``, and released ``clk_fab`` flops from a synchronizer on the channel clock.
     - high
     - ``rst_ch_n`` is synchronized into ``clk_fab``, and the fabric side is cleared and released
       synchronously from that synchronizer.
     - crossing check at sign-off, and bench runs of channel resets at several points of a transfer

Found by the testbench
----------------------

These faults were found in the RTL by testbench runs at seeds other than the sign-off's, after the two readings
above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S7
     - A write to a line on an unavailable channel waited for a second lost data line of its stripe that it did
       not write, so the update never reached DRAM while that channel stayed erased and a later fabric reset
       discarded it.
     - high
     - The write engine rebuilds the unwritten lost line first from the other lines, P and Q, keeps that line's
       terms in its partials, and then updates the stripe by read-modify-write, as the Writes section of the
       interface specification states.
     - bench run ``reset_fabric`` at seeds 1 to 13
   * - S8
     - A read sent to a channel that was then reset was retried as soon as the top saw the reset, so a line that
       still landed was answered twice; a retry could also wait behind a later write to its stripe, or a
       hand-over could commit while a read of a line that it wrote was still out, so the rebuilt line held the
       new data.
     - high
     - A reset channel's reads are retried only once its channel bus has dropped the lines in flight; a retried
       read goes straight to the write engine as a degraded read, with the last free stripe entry kept for such
       reads; and a hand-over waits until every read of a line that it writes has returned or been reopened as a
       degraded read.
     - bench run ``reset_channel`` at seeds 1 to 30

Found by the throughput runs
----------------------------

These cases come from the accounting of the workload, strides and grade runs on the frozen RTL (Bench: throughput
accounting, Bench: bounds of the random-write rate, and Bench: response reserve, parked reads and early refresh).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Requests arrive at most one a cycle and responses leave at most one a cycle, so a line that came back
       later than those before it, or a queue read that waited a cycle behind a write to its bank, cost the
       response port a cycle for good: healthy reads ran at 1.003 to 1.012 cycles a line.
     - medium
     - A staging register delays the queue's write instead of its read, and while 32 or more healthy reads are
       outstanding the queue gathers 64 responses, or waits at most 96 cycles, before it plays them out, one a
       cycle. Under sustained reads this costs about 64 cycles of latency; a read with fewer outstanding is not
       held.
     - bench runs ``workload`` and ``strides`` (read figures)
   * - T2
     - At DDR5-4800 a refresh holds its channel for about 295 ns, in which about 42 reads of that channel arrive;
       with 8 request credits a partition and reads dispatched in order, the top stopped reads to every channel.
     - medium
     - Each channel bus parks up to 28 reads while its partition has fewer than two request credits, and an idle
       partition refreshes early once half of ``tREFI`` has passed.
     - bench run ``grade`` (DDR5-4800 read figure)
   * - T3
     - The eight partitions' refresh timers run from power-on alike when no grade change intervenes, so all
       eight refresh together: in a stride batch no line came back for about 200 cycles. A stream longer than
       half of ``tREFI`` loses about 330 cycles in each refresh interval, which neither the reserve nor the
       parked reads cover.
     - medium
     - none yet: the refreshes need spreading over the partitions (a partition change). Listed as open.
     - none; the runs' batches are shorter than half of ``tREFI`` and, with the early refresh, see no refresh
   * - T4
     - A partition keeps a write's request credit until the write's data has left its write FIFO (62 to 110
       cycles in the workload run), and a random write makes six requests, so the 64 credits allow no better
       than about 4.37 cycles a line; the two write buses carry four of a write's six halves on one bus.
     - high
     - none yet: four cycles a line needs a partition that returns a write's credit sooner or holds more
       requests, and a top that streams the parity readout and overlaps hand-overs. Listed as open.
     - bench run ``workload`` (write figure, fails)
