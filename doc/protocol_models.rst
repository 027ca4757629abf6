Protocol models
===============

lenok-raim keeps every stripe consistent while writes fold into a stripe entry, while
channels fail, change grade or are rebuilt, and while the fabric domain is reset. Two Murphi
models check these rules at the smallest size at which requests collide. The stripe model
(``model/murphi/stripe.m``) follows the messages between the fabric, the write engine's stripe
entry, the partitions and the DRAM, and treats a message that a state does not expect as an
error. The write-pipeline model (``model/murphi/write_pipe.m``) follows the write engine cycle
by cycle, because the engine reads a stripe's state and writes it back later. Both models check
ownership, data, order and deadlock.

Both models use a stripe of two data lines, P and Q, with values in GF(3), so that
``P = D0 + D1`` and ``Q = D0 + 2 D1``. Any two lines of such a stripe give the other two, as
in the design's GF(2^8) code, and the values are small enough to enumerate.

Running the models
------------------

You run the models with ``make model``. They are not part of CI. The target needs Debian's
``rumur`` package (``apt-get install rumur``). For each run it copies the model to
``build/murphi/``, sets the run's constants, generates the checker with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it with a limit of
five minutes. The generated checker has no run-time options, so the thread count is fixed
when it is generated. Each run prints one line with its result, and the target fails on any
error, time-out or missing tool. The checker's log, with the trace of any error, is in
``build/murphi/NAME.log``.

Four runs must find no error. Eleven more runs each switch one rule back to the earlier plan and
must stop at a named property. They show that each property can fail, and their traces are the
cases for the testbench below.

The stripe model
----------------

The model holds one stripe on four channels (line ``l`` on channel ``l``), one fabric read tag
and one-entry partition FIFOs. These parts are modelled:

- fabric writes and reads of either data line, with the ordering rule of the specification
  (Interface, section Fabric port, Ordering) checked on every read response
- the stripe entry (open, reading old values, handing over, rebuilding) with folding during
  the reads, direct parity when both data lines are pending, and read-modify-write otherwise
- the pending-write buffer, which answers reads of pending lines until the commit
- partition FIFOs holding reads and writes, with uncommitted and committed writes, the commit
  that releases every write since the last one, and the partition's order per address
- the DRAM contents of every channel
- degraded reads from P, from Q, or from P and Q, and re-planning when a line is lost
- uncorrectable lines, channel resets, map writes that erase a channel, replacement with a DIMM
  of either grade, the rebuild pointer and pass, and grade changes of healthy and replaced
  channels with their order
- a fabric reset at any point, with the commit-or-drop choice and the drain

Each rule that replaced a rule of the earlier plan is a constant in the model. The
specification's rule, or the rule that the model showed to be necessary, is ``true``.

.. list-table:: Rule switches of the stripe model
   :header-rows: 1

   * - Constant
     - Rule when ``true``
   * - ``COMMIT_ALL``
     - a hand-over is loaded into the write FIFOs and released by one commit
   * - ``RESET_DRAINS``
     - a fabric reset commits or drops a loaded hand-over in full and drains committed writes
   * - ``RESET_KEEPS_TABLE``
     - a fabric reset keeps the channel state table and the rebuild pointer
   * - ``UNAVAILABLE_CHANGE_ANY_TIME``
     - a grade change of an erased or replaced channel may start at any time
   * - ``HAND_OVER_WAITS_FOR_READS``
     - a hand-over waits for the reads of its stripe accepted before it
   * - ``HAND_OVER_WAITS_FOR_READ_DATA``
     - that wait lasts until the read's last line has returned, not only until it is queued
   * - ``DEGRADED_READS_WAIT_FOR_HAND_OVER``
     - a degraded read sends no request while a hand-over of its stripe is in progress
   * - ``LOAD_FIXED_AT_START``
     - the partitions that a hand-over loads are fixed when its loading starts, so a channel erased
       during loading still receives its line and the commit

The model checks these properties:

- every available line that has no committed write in its FIFO holds the value that the
  committed data give it, which covers the consistency of P and Q after each hand-over and
  after each reset
- every read returns the latest write accepted before it, whether pending, handed over or in
  DRAM, and degraded reads return the same
- the gathered lines of a rebuild belong to one state of the stripe
- no uncommitted write is left outside a hand-over
- read data that no requester expects, and a commit that reaches a partition with nothing to
  release, are errors
- no reachable state is stuck short of a settled stripe (deadlock detection)

The model counts its environment down so that every path ends. A run allows three writes, one
read, one fabric reset, one failure (an uncorrectable line or a channel reset, on channel 1 or
channel 3) and one grade change of healthy channel 0. Replaced channels may request their own
changes without limit. The second run allows two writes and two failures and no healthy
change. Only the run ``stripe_map_erase`` has a map write that erases a channel (channel 1 or
channel 3). It allows one write, one failure, that map write and no healthy change.

The model leaves out the following. The stripe has two data lines instead of six and one
stripe instead of many, so the rotation and the traffic between stripes are not covered (the
pipeline model has two stripes). There is one fabric tag, and the partition FIFOs and the read
return path hold one request, so the model does not cover credit counts or the response queue.
Read data reach the top in the step in which the partition reads the DRAM. The model loads a
line into its partition in one step, while the design sends it in two halves. This is exact,
because a line whose loading has started is always finished or cleared by a channel reset. A reset
of both domains together, map writes of ``healthy``, the ``STRIPES`` register and configuration other than grade and map are left out. The model also
assumes that a map write of ``replaced`` finds the channel's FIFO empty, as it is after the
channel reset that goes with a DIMM swap.

The model discards states with three unavailable channels, so it never meets a stripe with three
unknown lines and does not cover the design's rules for one. A read of such a stripe returns
status ``error``. A write whose old data cannot be rebuilt drops that lost line, updates P and Q
with the entry's other lines only, and is still answered. A rebuild pass that reaches such a
stripe ends there. The rebuild pointer stays at the stripe, the sequencer stops, and every
channel that the pass was rebuilding returns to ``erased``, so its lines are served degraded.

The write-pipeline model
------------------------

One rule of this model is one fabric clock cycle. The engine holds two stripe entries and
three pending lines for two stripes. Line ``l`` of stripe ``s`` lies on channel
``(l + 2s) mod 4``, so that the two stripes share every channel in different roles. In every
cycle the following happens, in this order, on the values registered at the start of the
cycle:

1. One partition chosen by the checker (or none) serves its first request that may issue. A
   read returns the DRAM value to its entry, and a committed write updates the DRAM. This
   choice gives the reads their variable latency.
2. The delta registered in the previous cycle is added into the entry's P and Q partials.
3. The fabric request is looked up in the entry table. It folds into an open or reading entry
   of its stripe, opens a free entry, or waits if the stripe's entry is closed, no entry is
   free or no pending line is free. It also waits while a hand-over reads the single-port
   pending-write buffer.
4. The fold and the returned old value form this cycle's delta
   (``pend - old`` for data, the old value itself for P and Q), which is registered.
5. The window of an open entry counts down (2 cycles instead of 32). At its end the entry
   either computes P and Q directly from two pending lines or starts reading the old values.
6. A reading entry whose old values have all returned closes with P and Q from its partials.
7. A closed entry loads one line per cycle into its channel's FIFO, then commits all its lines
   in one cycle.
8. A reading entry sends its outstanding old-value reads, one per channel.
9. The fabric presents its next write. It presents three writes, to any line of either stripe,
   and starts a new burst once the engine is idle.

A partition issues a request only when no earlier write to the same address, and for a write
no earlier read of it, is still in its FIFO, and it never issues an uncommitted write.

.. list-table:: Rule switches of the write-pipeline model
   :header-rows: 1

   * - Constant
     - Rule when ``true``
   * - ``SAME_CYCLE_FORWARD``
     - a write accepted in the cycle in which its line's old value returns, or in which the
       window ends, is seen by that return or that window decision
   * - ``CLOSE_WAITS_FOR_DELTA``
     - an entry closes only when no delta is registered or formed for it in that cycle, and a
       write to it in its closing cycle waits
   * - ``ONE_HAND_OVER``
     - one entry at a time loads and commits its hand-over

The model checks that the P and Q of every commit equal the parity of the stripe's data after
it, that a commit releases only writes of its own stripe, that no two entries hold one stripe,
that every accepted write is pending or committed with its latest value, and that every
settled stripe in DRAM holds its committed data and parity. Deadlock detection (a state whose
every next cycle leaves it unchanged) covers stalls.

The model leaves out fabric reads, failures, degraded service, rebuild and resets, which the
stripe model covers, so it never meets a stripe with three unknown lines either. It has no port
conflicts on the partial SRAMs, whose update it treats as one registered add, and only one
partition serves per cycle. The sizes are 2 entries instead of
64, 3 pending lines instead of 64, FIFOs of 2, and a window of 2 cycles instead of 32.

Results
-------

Each figure is from one run of ``make model MURPHI_THREADS=2`` on the project's machine, with
two threads, which took 9 minutes 43 seconds in all, compilation included. The state count at
which a counterexample is found varies from run to run with the order in which the threads
explore.

.. list-table::
   :header-rows: 1

   * - Run
     - Constants changed
     - Result
     - States
     - Time
   * - ``stripe``
     - none
     - no error
     - 13,761,479
     - 264 s
   * - ``stripe_two_losses``
     - 2 writes, 2 failures, no healthy change
     - no error
     - 5,525,719
     - 101 s
   * - ``stripe_map_erase``
     - 1 write, 1 map write that erases, no healthy change
     - no error
     - 1,484,712
     - 25 s
   * - ``write_pipe``
     - none
     - no error
     - 3,358,071
     - 115 s
   * - ``stripe_commit_per_line``
     - ``COMMIT_ALL`` false
     - stripe inconsistent
     - 218
     - under 1 s
   * - ``stripe_reset_no_drain``
     - ``RESET_DRAINS`` false
     - stripe inconsistent
     - 49,175
     - 1 s
   * - ``stripe_reset_loses_table``
     - ``RESET_KEEPS_TABLE`` false
     - erased channel read
     - 783
     - under 1 s
   * - ``stripe_grade_change_order``
     - ``UNAVAILABLE_CHANGE_ANY_TIME`` false
     - deadlock
     - 8,133
     - under 1 s
   * - ``stripe_hand_over_ignores_reads``
     - ``HAND_OVER_WAITS_FOR_READS`` false
     - read returns a later write
     - 57,862
     - 1 s
   * - ``stripe_hand_over_after_queue``
     - ``HAND_OVER_WAITS_FOR_READ_DATA`` false
     - read returns a wrong value
     - 383,363
     - 6 s
   * - ``stripe_degraded_read_in_hand_over``
     - ``DEGRADED_READS_WAIT_FOR_HAND_OVER`` false
     - read returns a wrong value
     - 62,014
     - 1 s
   * - ``stripe_erased_not_committed``
     - ``LOAD_FIXED_AT_START`` false, 1 write, 1 map write that erases, no healthy change
     - uncommitted write left in a partition
     - 39,956
     - 1 s
   * - ``write_pipe_no_forward``
     - ``SAME_CYCLE_FORWARD`` false
     - wrong P
     - 2,580
     - under 1 s
   * - ``write_pipe_close_early``
     - ``CLOSE_WAITS_FOR_DELTA`` false
     - wrong P
     - 2,409
     - under 1 s
   * - ``write_pipe_shared_commit``
     - ``ONE_HAND_OVER`` false
     - commit releases another stripe's write
     - 7,335
     - under 1 s

A larger stripe run (three writes and two reads) reached 26.7 million states in 294 s with four
threads, too close to the five-minute limit, so the model was cut to one read. The earlier size
of two tags and two-entry FIFOs did not finish within 15 minutes. A map write that erases a
channel, taken into the ``stripe`` run as a third kind of failure, raised it to 17.4 million
states and 328 s with two threads, and one such map write beside one failure and two writes did
not finish within 15 minutes. The map write therefore has the run ``stripe_map_erase`` of its
own, with one write and no healthy change.

Findings
--------

The models confirm that the plan's earlier rules fail. Handing a
folded update over line by line leaves parity in DRAM ahead of its data. A fabric reset that
clears the write FIFOs tears a committed update. A fabric reset that forgets the channel table
serves a read from an erased channel. Ordering grade changes strictly by request, with every
other channel available, deadlocks two replaced channels that both need a new grade. A
degraded read that sends its line requests during a hand-over combines two states of the
stripe. A hand-over whose commit skips a channel erased during loading leaves that partition
holding a write that is never committed.

The models also found five faults that hold under the specification as written:

- A hand-over that starts once the earlier reads of its stripe are only queued is not enough.
  A degraded read whose line is lost after queueing (a channel reset, an uncorrectable line or
  a grade change that starts) must read another line, and that request then follows the
  hand-over. The read combines old P with new Q. A read must hold its stripe until its last
  line has returned.
- A read accepted before a write, whose request waits for a credit while the write's
  hand-over is loaded, reaches its partition behind the write and returns the later data.
- In the pipeline, an old value that returns in the same cycle in which a write to that line
  is accepted forms its delta from the previous pending data, and the new write's change is
  lost from P and Q.
- In the pipeline, an entry that closes while a delta is still registered, or in the cycle in
  which a write folds into it, hands over P and Q without that delta.
- Two hand-overs loaded at the same time share a channel, and the first commit releases the
  other's write, because ``ch_commit`` releases every write received since the last commit.

Decisions for the specification
-------------------------------

The models needed the following rules.

1. Every read of a stripe that needs DRAM, healthy or degraded, holds the stripe against
   hand-overs from its acceptance until its last line has returned. A hand-over of that stripe
   starts only when no such read is outstanding. Reads that hit the pending-write buffer hold
   nothing.
2. A degraded read sends no line request while a hand-over of its stripe is loaded and not
   committed. It waits for the commit and then reads the new state.
3. A read that loses a line (uncorrectable line, channel reset, or a grade change that starts)
   plans its lines again under the same hold and keeps the lines it has.
4. One hand-over at a time is loaded into the partitions, over the whole write engine, and
   each is committed before the next is loaded.
5. The partitions that a hand-over loads are fixed when its loading starts. A channel erased
   before then is left out, and a channel erased during loading still receives its whole line and
   the commit. A partition whose memory side is reset during loading clears the lines that it
   holds and is still in reset when the commit comes, so no partition is left with part of a
   write, and none receives a commit with nothing to release.
6. An entry closes only when every old value has returned and every delta has been added into
   the partials. A write that arrives in the closing cycle waits and opens the next entry.
7. A write accepted in the cycle in which the old value of its line returns is included in
   that line's delta, and a write accepted in the cycle in which the window ends is included in
   the window's decision (direct parity or the reads to issue).
8. A channel that becomes ``replaced`` while a rebuild pass is running is not part of that
   pass. It stays unavailable for every stripe until a pass of its own has passed the stripe.
9. During a fabric reset the top discards read data that arrive from the partitions. The
   partitions keep issuing reads while they drain committed writes, because reads and writes
   share their order per address.
10. Read data with status 3 from a channel that the top has already marked erased is expected
    and is handled like the first such line.
11. The rebuild sequencer holds a stripe's entry while a replaced channel waits for its grade
    change. Software should therefore change the grade of a new DIMM before it writes
    ``replaced``, since writes to that stripe wait meanwhile.

A channel reset that changes fabric-clock logic asynchronously is a clock-domain crossing
hazard, which these models cannot show.

Cases for the testbench
-----------------------

Each case comes from a counterexample of a run above. Stripe 0 has rotation 0, so P is on
channel 0, Q on channel 1, and line ``i`` (data index ``i``) on channel ``2 + i``. "New" means
the value of the last write, "old" the value before it. Unless a case says otherwise, every
response returns status ``ok``, and a sweep moves the named event one cycle at a time over the
window given.

1. **Folded lines take effect together.** Write line 0 and then line 1 within 32 cycles. Keep
   channel 3 busy with a refresh so that line 1's write reaches DRAM last. Assert ``rst_fab_n``
   for its minimum length, sweeping the assertion over the 200 cycles after the second write.
   After the release, map-write channel 4 ``erased`` and read lines 0 to 5. Lines 0 and 1 are
   both new or both old, and line 2's read returns its value with status ``rebuilt``.
2. **A fabric reset drains the committed update.** Write line 0. Hold channel 0 in refresh when
   the commit arrives, so that P waits in its FIFO while channel 2 writes line 0. Assert
   ``rst_fab_n`` in that window. After the release, read line 0 (new), then map-write channel 3
   ``erased`` and read line 1, which returns its old value with status ``rebuilt``.
3. **A fabric reset keeps the erased channel.** Assert ``rst_ch_n[3]`` and release it. Write line
   1, then assert ``rst_fab_n`` alone. After the release, ``CH_MAP`` of channel 3 reads erased,
   and a read of line 1 returns the new value with status ``rebuilt``.
4. **Two replaced channels change grade.** Assert ``rst_ch_n[2]`` and ``rst_ch_n[5]``, release
   them, and map-write both ``replaced``. Write ``CH_CTRL`` grade B for channel 2 and then for
   channel 5. Both changes complete (``dfi_frequency`` 1 on both partitions), the rebuild ends
   (``REBUILD`` bit 31 clears) and both channels read healthy. A read of every line of stripe 0
   returns status ``ok`` afterwards.
5. **A read holds its stripe against a later write.** Erase channel 3 (line 1). Read line 1 and
   write line 1 in the next cycle. Keep channel 0's request FIFO full with reads of other
   stripes so that the degraded read's request for P waits. The read returns the old value
   with status ``rebuilt``, and a read after the write returns the new value.
6. **A degraded read that loses a line still returns one state.** Write line 1. While its entry
   reads the old values, start a grade change of channel 2 and read line 0, which is then
   rebuilt. Once the read's requests are queued, assert ``rst_ch_n[3]`` so that its line from
   channel 3 is lost. The read returns line 0's value with status ``rebuilt``, and the hand-over
   of line 1 completes after it.
7. **A degraded read waits for a hand-over.** Start a grade change of channel 2, then erase
   channel 1 (Q), since a healthy channel's change cannot start while another channel is erased. Write line 1 and, once its hand-over has started loading, read line 0. The read
   returns line 0's value with status ``rebuilt``, never the old line 1 combined with the new P.
8. **An old value returning with a write to its line.** Write line 0 twice within the window.
   When the engine reads the old values, accept a third write to line 0 in the cycle in which
   old line 0 returns, sweeping the write over eight cycles around the return by the DFI read
   latency. After the hand-over, erase channel 2 and read line 0, which returns the third value
   with status ``rebuilt``.
9. **A write in the closing cycle.** Write line 0. After the old values are requested, present
   a write to line 0 in the cycle after old Q returns, sweeping it over eight cycles. Then erase
   channel 2 and read line 0. It returns the last value with status ``rebuilt``.
10. **Two hand-overs that share channels.** Write line 0 of stripe 0 and line 0 of a stripe with
    rotation 2 (stripe 2) so that both entries close within a few cycles. Assert ``rst_fab_n``
    after the first commit, sweeping it over 40 cycles. After the release, map-write channel 2
    ``erased``, which holds line 0 of stripe 0 and P of stripe 2, and read every line of both
    stripes. Each written line returns either its new or its old value, line 0 of stripe 0 with
    status ``rebuilt``, and every other line reads back unchanged.
11. **A channel erased during loading takes its line and the commit.** Write line 0. Map-write
    its channel, channel 2, ``erased`` while the hand-over loads, sweeping the map write over the
    cycles from the return of the old values to the commit. Channel 2's partition receives the
    whole line and the commit, writes the line to its DRAM and holds no write afterwards. Then
    map-write channel 2 ``replaced``. The rebuild ends (``REBUILD`` bit 31 clears), channel 2 reads
    healthy and keeps refreshing, and a read of line 0 returns the new value.
