Bench: throughput accounting
============================

The workload, strides and grade runs fail on their figures on the frozen RTL (``bench-3``). These runs
accounted for every lost cycle of those figures on the frozen RTL (b302261 carries the same RTL) and tried five
changes of the top, none of which was merged. A copy
of the testbench logged, each fabric cycle, the fabric ports, the dispatch stage of the write engine, the
response select and queue, the landing slots, the request and line credits, the partitions' DRAM windows and
the engine's operations, hand-over and entry states, and the DRAM models' commands (``+trace_dram``). The logging
is not part of the repository. A read window is the bench's own (responses 20% to 90% of the batch), a write
window the acceptances from the first quarter of the batch to its end. Runs are at seed 1 unless a seed is given.

Reads at DDR5-6400
  In every read window of the workload and strides runs ``fab_req_ready`` stays high, the dispatch stage never
  waits, and the response queue is empty. Every lost cycle is a cycle in which no landing slot holds a line.

  .. list-table::
     :header-rows: 1

     * - Batch
       - Window (lines / cycles)
       - Lost cycles
       - Latency mean / max (cycles)
     * - workload, random
       - 700 / 705
       - 5
       - 89.3 / 198
     * - strides 1, 16, 64, 4,096
       - 419 / 420, 423, 424, 424
       - 1, 4, 5, 5
       - 77.7 / 85, 82.9 / 130, 88.3 / 142, 82.3 / 119

  The requests arrive one a cycle, so a line that comes back later than every line before it costs the port a
  cycle for good. The late lines wait in the partitions for a bank that an earlier access holds for ``tRC``. A
  trial with four landing slots in each channel bus, the top returning two more line credits than the
  partition's two, gave the strides exactly the same figures and the workload 1.004, 1.004 and 1.003 (1.007,
  1.007 and 1.003 before) at seeds 1 to 3, for 8,192 more flip-flops. It was not kept.

Reads at DDR5-4800
  The dispatch stage waited 159 cycles for a request credit before the window, 107 cycles on channel 1 after its
  REFab at 6,557 ns and 46 cycles on channel 0 after its REFab at 6,636 ns, and the window lost 19 cycles. Trials
  parked healthy reads at each channel bus, so that a channel without credits held up only its own reads, with
  the read tracker at 128 entries and, for the deepest, at 256. None was kept.

  .. list-table:: ``read_cycles_per_line_ddr4800`` at seeds 1 to 10
     :header-rows: 1

     * - RTL
       - Figures
       - Mean
     * - b302261
       - 1.045 1.220 1.002 1.007 1.315 1.029 1.360 1.267 1.029 1.038
       - 1.131
     * - 8 parked reads a channel
       - 1.050 1.014 1.031 1.315 1.031 1.002 1.091 1.516 1.279 1.535
       - 1.186
     * - 16 parked reads a channel
       - 1.542 1.014 1.019 1.215 1.002 1.002 1.017 1.372 1.248 1.451
       - 1.188
     * - 64 parked reads a channel, 256 tracker entries
       - 1.263 1.014 1.019 1.086 1.002 1.002 1.017 1.210 1.050 1.091
       - 1.075
     * - hand-over credit trial (below)
       - 1.045 1.816 1.048 1.057 1.320 1.050 1.291 1.267 1.105 1.024
       - 1.202

  With 64 parked reads ``fab_req_ready`` never fell in any of the ten batches, and the figure still reached
  1.263. At seed 1 the REFab of channels 1 and 0 overlapped inside the window. Responses fell to 29 to 41 in
  50 cycles while up to 42 reads waited for one channel and the tracker held up to 181 reads. During ``tRFC``
  (177 and 180 channel cycles, about 300 ns) the refreshing channel cannot serve its eighth of the stream, and at
  one request a cycle the port cannot win that back, so each refresh in the window costs about 40 cycles with any
  amount of buffering at the top. The figure follows where the refreshes fall. Its change at seeds 2 and 3 on
  the hand-over credit trial comes from refreshes moved by the earlier grade-change phase, whose writes now run faster (at seed 2
  channels 1 and 0 refresh at 6,498 and 6,680 ns, at the start of the window, and the dispatch stage waits 345
  cycles).

Random writes
  The hand-over credit trial lets reads go on beside a hand-over that has reserved its target channels: the
  hand-over keeps one request credit of each target instead of blocking the channel, and takes each target's
  credit as soon as that channel has one.

  .. list-table:: Write window of the workload run, seed 1
     :header-rows: 1

     * - Resource
       - b302261 (12.12 cycles a line)
       - hand-over credit trial (11.66 cycles a line)
     * - GF array and partials: operations per write, share of cycles
       - 4.01 (three old lines and the readout), 66%
       - 4.17, 72%
     * - planner busy
       - 92%, 11.1 cycles an entry
       - 83%
     * - hand-over active, cycles each, of which waiting for credits
       - 84%, 10.2, 3.2
       - 100%, 11.7, 4.6
     * - entries waiting to plan / reading / ready / open
       - 40.6 / 13.2 / 4.1 / 2.4 of 64
       - 7.9 / 18.7 / 30.5 / 2.5 of 64
     * - pending lines in use
       - 63.7 of 64
       - 63.7 of 64

  ``fab_req_ready`` was low in 3,325 of the 3,624 cycles on b302261, in 2,553 of them because no pending line
  or no spare entry was free. On the frozen RTL the planner waited at its issue step for the hand-over, which
  blocked every read to its three target channels from its reservation to its last write request. In the hand-over credit trial,
  the hand-over is the limit. It waits for credits because the target's DRAM window is full, with 5 to 8 of its
  8 entries writes, and it loads for about six cycles (readout, two parity halves, two data halves, commit), one
  hand-over at a time. Each channel also refreshes once inside the window. The four operations of two cycles
  each set a floor of 8 cycles a line for the array and the single-port partials.

  .. list-table:: ``write_cycles_per_line`` at seeds 1 to 8
     :header-rows: 1

     * - RTL
       - Figures
       - Mean
     * - b302261
       - 12.12 11.45 11.72 11.60 10.97 11.93 11.78 13.11
       - 11.83
     * - hand-over credit trial
       - 11.66 11.23 10.80 10.81 11.25 11.22 10.84 11.04
       - 11.10

  Two more trials were not kept. One kept a credit of every channel for hand-overs at all times and gave
  12.26, 11.42 and 12.30 at seeds 1 to 3, with the planner limiting again. The other let the queued hand-over
  take spare credits of its targets while the reserved one loaded, and gave 10.87 11.14 11.65 11.30 12.12 11.46
  10.52 10.71 (mean 11.22) at seeds 1 to 8, because the targets' credits stay taken while their DRAM windows
  hold writes, not only for the moment of the reservation.

A scratch copy of the hand-over credit trial under ``build/``, never committed, in which the channel buses ignore the hand-over's
held credit (``read_credit_ok`` equal to ``req_credit_ok``), fails the workload run at seeds 1 to 3 with 25 or
more errors (at seed 1 "stripe 4 line 0x18: DRAM word 0 is f37ceb65edb5f8bd, expected 65af9ef68df4dbaf",
"stripe 802: P in DRAM is not the XOR of the data lines" and a missed REFab on channel 6), while the writes,
fold, degraded, reset_fabric and ordering runs pass at seed 1, so of the runs tried only the random writes
load the partitions hard enough to show it.

Every other run keeps its result in the trial at seeds 1 to 3, ``reset_channel`` passes at seeds 1 to 30 and
``reset_fabric`` at seeds 1 to 13, as on b302261. Synthesis (``make synth-raim_top``) counts 116,161 cells
against 115,318 on b302261, with 32 more flip-flops, and estimates the worst slack at -760.0 ps against
-760.5 ps. The trial was not placed or routed, and it was not merged: it leaves the write figure near three times its
limit, and every layout and sign-off of this round rests on the frozen RTL.
