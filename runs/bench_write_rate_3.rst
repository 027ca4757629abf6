Bench: random-write rate, third attempt
=======================================

The workload run's random writes need at most 4.0 cycles a line with 32 GF lanes. On c1f0592 they take 11.749
cycles a line at seed 1 and 11.69 on average over seeds 1 to 8. The earlier records (Bench: throughput
accounting, Bench: bounds of the random-write rate) found every limit near the figure at once: the partitions'
request credits, the GF array and partials, the planner and the hand-over. This attempt changed the partition
and the top together. Five changes were kept in the trial, and they bring the figure to 7.46 on average
(``bench-9``), still 1.8 times the limit.

The trial's RTL is not merged into the main line. Its synthesis counts 166,705 cells at the top and 34,508 in the
partition, against 132,801 and 27,835 on c1f0592, and the layout flow of ``route-top-24`` took it to a routed
partition (``route-channel-8``: 48,332 cells, 92.9 x 183.6 um, setup +14.8 ps on the flow's timer, no router
violation) but to a top whose global route overflowed by 2,429 gcell edges with 195,346 tracks over 115% of what
detailed routing can fill and setup at -465.2 ps (``route-top-26``, core 1,202.9 x 211.1 um), against no overflow
and -251.6 ps for the same flow on c1f0592 (``route-top-20``). With the figure still over 4.0 at every seed, the
layout that routes stays on c1f0592's RTL. The trial's commits stand on the branch ``write-rate-trial``; the
commit hashes below are on that branch. The trial also took the DDR5-4800 read figure to 1.000 at seeds 1 to 20
(1.017 and 1.076 at seeds 14 and 15 on c1f0592).

Changes of the trial
  * The partition holds 16 requests in its request FIFO and 16 lines in its write FIFO, and the channel buses
    count 16 request credits a partition (8403a97). The crossing FIFO takes its depth as a parameter; the
    read-data and configuration FIFOs keep 8 entries.
  * A parity cache in the write engine (5120615). The last old line of a read-modify-write entry leaves the
    entry's final P and Q in the GF array's result registers, and four such results are kept. The hand-over
    streams a cached result instead of issuing a readout operation, so a write takes three two-cycle operations
    of the array and partials instead of four. Any later operation, plan or reopening of the entry drops its
    result, and a hand-over that finds none reads the partials out as before.
  * A write bus for each channel (1ad6970). Each channel has its own core and corridor register of write halves
    instead of a shared one for the even and one for the odd channels, so a write's data and parity halves leave
    together, two rebuilt lines need one readout, and a cached parity leaves in the cycle after its hit.
  * Reads pass a reserved hand-over (c242436). A hand-over held back every read to its three targets from its
    start to its commit, so the planner waited at its issue step about half the time. Once the hand-over has
    reserved its credits, a target is busy only in the cycles of the hand-over's write requests, and reads go
    only while 5 of a partition's 16 credits are left.
  * Old P and old Q lines in pairs (7a8cef7). Old data lines still land on operation slots, one every two
    cycles, but old P and old Q lines land in any cycle into a hold of two lines of their kind, which the landing
    select fills only while it has room. The oldest line of each kind go together in one operation, the old P
    line into its entry's P partial and the old Q line into its own entry's Q partial: the P and Q partials take
    separate addresses and the GF array a separate Q source. A line without a partner goes alone after two
    slots. A held line keeps its read outstanding until its operation, and one held for an entry that restarts,
    is freed or loses its channel is dropped without touching a reopened entry's reads. The parity cache now
    takes an entry's P and its Q from the operations that add the last line into each partial.

.. list-table:: ``write_cycles_per_line`` of the workload run
   :header-rows: 1

   * - RTL
     - Seeds 1 to 8
     - Mean
   * - c1f0592
     - 11.749 10.870 12.027 12.415 11.151 11.007 11.532 12.789
     - 11.69
   * - 16 request credits (8403a97)
     - 9.234 10.709 11.017 11.559 10.890 9.609 9.080 10.896
     - 10.37
   * - and the parity cache (5120615)
     - 9.037 8.227 8.672 9.127 8.070 8.977 8.140 8.171
     - 8.55
   * - and a write bus for each channel (1ad6970)
     - 8.344 8.214 8.522 8.023 8.582 7.398 7.926 9.485
     - 8.31
   * - and reads past a reserved hand-over (c242436)
     - 7.622 7.385 10.475 7.829 7.221 7.853 7.140 9.385
     - 8.11
   * - and old P and old Q lines in pairs (7a8cef7)
     - 7.274 7.080 8.318 7.271 7.365 7.639 7.107 7.652
     - 7.46
   * - trial on 5120615: reads past a reserved hand-over
     - 9.311 8.278 8.649 7.773 8.579 7.873 8.304 8.321
     - 8.39
   * - trial on 5120615: landing slot after the parity kept only when the next hand-over misses the cache
     - 8.301 9.211 9.963 8.331 8.067 8.525 8.445 8.890
     - 8.72
   * - trial on 5120615: reads past a reserved hand-over, sequencers keep their direction
     - 8.117 8.207 8.161 7.846 8.284 9.823 8.251 8.107
     - 8.35
   * - trial on c242436: held parity line, alone or paired
     - 8.572 8.278 8.702 8.348 8.876 8.913 7.482 8.174
     - 8.42
   * - the same, readouts ahead of the held line
     - 7.722 7.505 9.130 9.020 8.659 8.047 8.341 8.960
     - 8.42
   * - trial on c242436: a hold of one line for each kind of parity line, paired across entries
     - 10.017 10.415 10.629 11.706 9.157 8.799 8.973 11.097
     - 10.10
   * - trial on c242436: holds of two lines, the cache filled only by an operation that ends both P and Q
     - 6.930 7.241 9.398 8.104 7.361 7.338 7.599 7.953
     - 7.62
   * - trial on 7a8cef7: 8 cache entries
     - 7.097 7.502 8.301 8.020 8.512 7.699 7.040 9.020
     - 7.90
   * - trial on 7a8cef7: 16 cache entries
     - 8.843 7.268 8.274 8.876 8.789 8.666 6.923 7.197
     - 8.10
   * - trial on c242436: sequencer window of 16, keeping its direction
     - 8.860 7.819 8.361 7.732 7.632 8.816 8.458 8.278
     - 8.25

Trials not kept
  On 8403a97, letting reads through once the hand-over has reserved its credits, with no other change, failed
  the parity check of the workload run at each of seeds 1 to 4, with 2 to 8 lines wrong ("stripe 100451 line
  0x93257: DRAM word 0 is 7e0922c0121a760d, expected d863c388c856524b"). A read decided in a cycle in which the
  hand-over sends a write request to the same channel loses its place on the request port, while the engine
  counts it as sent. Blocking reads in exactly those cycles passed the parity checks, but the planner then sent
  reads faster than the engine lands lines: the busiest partitions filled with reads that waited for room in
  their read FIFOs, the hand-over waited for credits in 22% to 38% of the window, and the figure rose to 10.7 to
  11.2 at seeds 1 to 4. Keeping 5 credits from reads made the same change a small gain on the cache, and a
  larger one with the per-channel buses, where it was kept.

  A sequencer that keeps the direction of its last column command while it has a candidate, up to eight, turned
  as often as before (32 to 53 turns in 1,440 channel cycles, against 29 to 56), because its window of 8 rarely held a second
  ready request of the same direction. Letting a write open its row before an older write to another bank
  stopped refresh: an open younger write waited for an older one that could not open while refresh was due, so
  no bank went idle ("channel 7 cycle 4966: no REFab for 3181 cycles, tREFI is 3120" at seed 1). A window of 16
  with the direction kept moved the refreshes of seed 1 into the write window and gained nothing on average.

  A held parity line let old P and old Q lines also land between operation slots: the line waited in a
  register and went either with the next landed line of the other parity, each into its own partial in one
  operation, or alone in a slot of its own. It passed the parity checks at seeds 1 to 8, but only 33 to 94 pairs
  formed among about 800 lines in the window at seeds 1 and 2, a held line alone still took a slot, and pairs could not fill the
  parity cache, whose readouts rose from about 40 to 72 to 164.

  A hold for each kind, with old P and old Q lines landing in any cycle and going as a pair whatever their
  entries, or alone after two slots, paired about 200 of the 700 lines in the window of seed 1 and left the
  array 60% busy, but it was slower: a hold turns over only every five to six cycles, from the select's grant
  through the landing to the operation, so old P and old Q lines waited in the partitions, whose read FIFOs were
  full in 38% to 64% of the window on three channels, and readouts rose to about 135. Holds of two lines, kept
  in 7a8cef7, form 201 to 244 pairs among 795 to 900 lines in the window at seeds 1 to 4. Its first build took the landed data register's
  clock for every line and overwrote an old data line with an old parity line a cycle before its operation read
  it, which the workload's parity check caught at every seed ("stripe 10611: P in DRAM is not the XOR of the
  data lines" at seed 1).

  Picking an old P and an old Q line of one entry from the holds where both were there, so that one operation
  ends both partials, left the cache's hits at 34 to 47 at seeds 1 and 2, since an entry's two parity lines
  seldom wait in the holds together; that build also failed the parity check at every seed, and it was not
  looked into further.

  A parity cache with more entries kept more entries whole (66 to 101 readouts in the window with 16 entries,
  against about 230 with 4) but gave no better figure at seeds 1 to 8: the hand-over then waited for credits
  17% to 29% of the window, and the figures moved by up to 1.6 cycles a line at one seed between builds that
  differ only in the cache, so single changes of less than about half a cycle a line on average cannot be told
  apart at eight seeds.

  None of the trials ran any case but the workload.

Where the window goes
  A copy of the testbench with probe modules bound into the engine, the channel buses and the sequencers (not
  part of the repository) counted 3,700 to 5,500 ns of the workload run (2,025 ``clk_fab`` cycles).

  .. list-table:: Seeds 1 to 4
     :header-rows: 1

     * - Resource
       - 5120615
       - c242436
       - 7a8cef7
     * - planner busy, of which waiting at its issue step
       - 88% to 90%, 50% to 59%
       - 54% to 65%, 12% to 32%
       - 58% to 63%, 13% to 25%
     * - entries waiting to plan, reading, ready, of 64
       - 32.5 to 36.8, 19.5 to 22.1, 0.6 to 3.7
       - 1.3 to 3.4, 41.7 to 53.5, 1.3 to 12.5
       - 1.7 to 2.3, 40.6 to 47.8, 5.7 to 12.9
     * - GF array and partials
       - 71% to 76%
       - 82% to 90%
       - 80% to 88%
     * - old P and old Q pairs
       - none
       - none
       - 201 to 244
     * - readouts, of about 210 to 300 hand-overs
       - 17 to 77
       - 40 to 97
       - 210 to 237
     * - hand-over active, waiting for credits
       - 73% to 83%, 1% to 13%
       - 75% to 89%, 9% to 31%
       - 94% to 98%, 10% to 24%
     * - busiest sequencer's window of 8 full
       - 59% to 70%
       - 79% to 87%
       - 82% to 87%

  On 7a8cef7 the hand-over is the first limit: it is active 94% to 98% of the window. Most hand-overs read the
  partials out, because with pairs an entry's P and its Q become final in different operations, and four cache
  entries, each taken at the first of the two, are mostly full: of about 260 to 300 final halves of each kind in
  the window the cache took 39 to 64, and 33 to 52 hand-overs streamed from it. A readout waits for a slot behind the landed data lines and takes three
  cycles before its parity halves leave, so such a hand-over takes about seven cycles, against four from the
  cache. The GF array and partials come next at 80% to 88%, with the readouts a quarter of their operations.
  Behind them stand the partitions: 41 to 48 of the 64 entries wait for their reads, and the busiest sequencers
  have full windows most of the time while they serve 0.13 to 0.18 requests a channel cycle. They mix reads and
  writes evenly and turn between them every four to five column commands, each turn costing ``tRTW`` (8) or
  ``WL`` + ``tWTR`` + 1 (17) channel cycles; at 4.0 cycles a line every partition must serve about 0.26.

  All eight partitions refresh together, about 3.9 us after their release. A write window that reaches that
  time loses about 330 cycles: on c242436, at seed 3 five partitions refresh in the window and the hand-over
  waits for credits 31% of it, at seed 8 all eight do, and these are its two seeds above 9. At 4.0 cycles a line
  the run's 400 writes would take about 1.4 us and end before the refreshes.

What the target needs next
  Each of these moves the figure only with the others:

  * hand-overs that stream nearly every parity from the cache, which needs about 16 cache entries as measured,
    or a readout that does not wait for an operation slot, and hand-overs that overlap, since one line takes
    about four cycles on its own;
  * sequencers that serve a mix of reads and writes at about twice today's rate, for example by gathering writes
    and turning less often, which needs more than 8 requests in view;
  * refreshes spread over the partitions.

Other runs
  On 7a8cef7 the other eleven runs pass at seed 1, writes, strides, degraded, fold, grade, reset_all, ecc,
  config and ordering at seeds 2 and 3, ``reset_channel`` at seeds 1 to 30 and ``reset_fabric`` at seeds 1 to
  13. Every read figure stays at 1.000, and sequential writes take 3.630 cycles a line (3.733 on c1f0592). The
  workload run's only error at seeds 1 to 8 is its write figure. c242436 and 5120615 passed the same set, and
  8403a97 the eleven runs at seed 1. A scratch copy of 5120615 whose cache streams the low half of Q in place of
  its high half fails the workload run at seed 1 with 308 parity errors ("stripe 4: Q in DRAM is not the field
  sum of the data lines"), and a scratch copy of 7a8cef7 that adds a pair's old Q line into the old P line's
  entry fails it with 369, so the parity checks see the cached and the paired paths.

  ``make synth-raim_channel`` counts 34,419 cells against 27,835 for the partition with the early refresh, within
  its ceiling of 48,000, with a worst slack of -601.9 ps against -570.1 ps by synthesis's own timer. The latest
  path now runs from the 16-entry request FIFO's read select to the sequencer's bank check, on the memory side.
  ``make synth-raim_top`` ran once, on 5120615: 149,449 cells against 132,801 on the RTL of ``bench-7``, most of
  the growth in the parity cache's 4,096 bits, which load through hold multiplexers rather than gated clocks, and
  a worst slack of -776.6 ps against -767.5 ps, on an unchanged latest path. The per-channel write registers of
  1ad6970 add 2,560 flip-flops and the engine's select of eight buses to that, and the holds and second source
  registers of 7a8cef7 about 2,900 flip-flops more, none of them counted by a synthesis. Neither the landing
  select's new dependence on the engine's holds nor the partials' separate addresses was timed.

Not run
  Besides ``route-channel-8`` and ``route-top-26``, stopped at the top's global route, no layout, no gate-level
  simulation and no sign-off check. The protocol models were not run
  again: the write-pipeline model closes an entry with P and Q from its partials, which the cached result equals,
  loads one hand-over at a time as before, and covers no credit counts or buses, so none of the kept changes
  alters what it models. Coverage and mutants of the changed RTL were not measured.
