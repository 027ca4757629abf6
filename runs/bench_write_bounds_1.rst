Bench: bounds of the random-write rate
======================================

The workload run's random writes need at most 4.0 cycles a line with 32 GF lanes, and the RTL of b6b87c2 gives
12.12 at seed 1 and 11.83 over seeds 1 to 8 (``bench-6``). These runs counted, in the same write window as the
earlier throughput accounting (3,500 to 6,900 ns at seed 1, 3,825 ``clk_fab`` cycles and 322 write hand-overs),
what each write takes of every SRAM port, of the GF array, of the channel write buses and of the partitions'
request credits, and tried seven changes of the write engine and the channel buses and two credit counts.
None was kept. The
counting copies of the testbench bound probe modules into the engine, the SRAM wrappers, the channel buses and
the partitions' fabric sides, and are not part of the repository.

Resources of one write
  Every random write is a read-modify-write of one data line: three reads (old data, old P, old Q), three
  write requests (data, P, Q) and one hand-over.

  .. list-table:: One random write on b6b87c2, seed 1
     :header-rows: 1

     * - Resource
       - Per write
       - Busy in the window
     * - GF array
       - 4.0 operations (3.0 old lines, 1.0 readout) of two cycles, 8.0 cycles
       - 67%
     * - ``u_ppart_lo``, ``u_ppart_hi``, ``u_qpart_lo``, ``u_qpart_hi``, each
       - 4.0 reads and 4.0 writes, 8.0 cycles (every operation reads and writes both partials of its half, the
         readout too, which writes the partial back unchanged)
       - 67%
     * - ``u_wbuf_lo``, ``u_wbuf_hi``, each
       - 1.0 write (intake), 2.0 reads (old-data combine and hand-over), 3.0 cycles
       - 25%
     * - channel write buses (even and odd channels)
       - 6 halves, 4 of them on one bus, because the data line's channel ``(r + 2 + i) mod 8`` shares its bus
         with P when ``i`` is even and with Q when it is odd
       - not counted
     * - request credits, 8 in each partition
       - 6 requests; a write keeps its credit 62 to 110 cycles inside the partition (62.1, 84.8, 77.2, 69.0,
         67.2, 69.2, 109.7 and 68.5 for channels 0 to 7), a read 10.5 to 14.4; counted at the channel buses,
         39 to 65 cycles a request, 46.6 on average
       - 23.6 of 64 credits in use on average

The bounds that follow
  * Request credits. At 4.0 cycles a line the eight partitions take 6 requests in 4 cycles, 0.1875 a cycle
    each, and 8 credits then allow each request 42.7 cycles on average. The requests already keep their credits
    46.6 cycles on average at a third of that rate, so even with every credit of every partition in use in every
    cycle the writes could not go faster than 4.37 cycles a line (6 x 46.6 / 64). A write keeps its credit until
    its data has left the partition's write FIFO, which at DDR5-6400 takes at least ``tRCD`` + ``WL`` + the burst,
    27 channel cycles or about 38 ``clk_fab`` cycles, before any wait in the partition's window. With no wait at
    all, about 48 cycles a write and 17 a read from the engine's request to the returned credit, the bound is
    about 3.0 cycles a line, with no margin left for refresh or for a hand-over's need of three credits at once.
  * Write buses. A hand-over loads six halves, four of them on one bus, so hand-overs loaded one at a time
    cannot follow each other faster than every 4 cycles, which is the limit itself.
  * Partials. A single-port partial that takes the first of its two old values by a plain write, the second by
    a read-modify-write and is then read out still needs 4 port cycles a write; only a readout that is formed in
    the same operation as the last old value, and goes straight to the write buses, comes under 4.
  * Refresh. All eight partitions leave reset together, so their refreshes fall within 43 ns of each other
    (6,072 to 6,115 ns at seed 1), and for ``tRFC`` (295 ns, about 330 cycles) every partition holds its requests.
    The hand-over waited 961 cycles of the window for credits, 835 of them in 14 waits of more than 16 cycles,
    and channel 6 lacked a credit in 698 of them.

Trials
  Each trial ran the workload at seeds 1 to 8, and all passed its parity and read-back checks with no error
  other than the write figure and, at some seeds, the response hold (below). No other run was tried on them.

  .. list-table:: ``write_cycles_per_line`` of the workload run
     :header-rows: 1

     * - RTL
       - Seeds 1 to 8
       - Mean
     * - b6b87c2 (``bench-6``)
       - 12.12 11.45 11.72 11.60 10.97 11.93 11.78 13.11
       - 11.83
     * - planner puts back a write none of whose reads can go
       - 11.49 11.89 10.97 11.65 11.60 12.14 11.67 12.06
       - 11.68
     * - and a park that sends the rest of an entry's reads while the planner takes the next
       - 12.06 11.93 12.19 12.07 11.36 11.11 11.30 12.23
       - 11.78
     * - and a tail that sends a write's parity halves and commit while the next hand-over starts
       - 12.56 11.69 12.09 12.83 12.38 12.03 11.75 12.90
       - 12.28
     * - hand-over that has waited 12 cycles for credits swaps with the queued one
       - 11.91 11.43 12.34 11.69 11.31 12.27 11.77 12.53
       - 11.91
     * - hand-over that has waited 8 cycles for credits goes back behind the ready entries
       - 12.04 11.79 10.93 11.46 11.64 12.00 11.66 11.87
       - 11.67
     * - tail, park and put-back together
       - 12.40 11.49 12.21 13.03 11.57 11.50 12.14 12.40
       - 12.09
     * - hand-over keeps one credit of each target instead of holding back the targets' reads, with tail and park
       - 12.22 11.59 11.87 11.96 11.76 12.39 11.49 11.75
       - 11.88

  The first tail trial let the next hand-over reserve its credits before the tail's parity requests had gone, so
  two hand-overs counted on one credit of channel 7; the partition then took eight write requests whose data
  it had no room for, its window held eight open writes, and it stopped (no REFab for 3,181 cycles). The tail
  that was measured reserves only after the tail's low parity half. Each trial moved the limit between the
  planner, the hand-over and the credits without lowering it: the hand-over waits for credits in 25% of the
  window on b6b87c2 and in up to 54% in the trials that free the planner.

  Two more trials let the channel buses count fewer credits than the partitions hold, which is safe, to see how
  much the credits set the present figure. With 4 credits a partition the writes take 16.00 15.64 17.05 15.75
  16.16 15.72 15.86 16.12 cycles a line (mean 16.04), with 6 credits 12.88 12.70 13.23 12.85 12.48 13.28 12.65
  13.54 (mean 12.95), against 11.83 with 8. The gain shrinks from 3.1 to 1.1 cycles a line between the two
  steps, so at 8 credits the top's own limits (the planner, one hand-over at a time and eight cycles of the
  array and partials a write) set most of the figure, and the credits bound what any top could reach.

Response hold
  The workload run's response hold fails on b6b87c2 at seeds 4, 6 and 8 ("channels 00101001 did not refresh
  behind a PREab within 8956 cycles" at seed 4), and on the trials at other seeds. The check needs reads waiting
  in every partition with their rows open when it refreshes. At seed 1 with the first trial, channel 0 held 7 of
  the 128 reads in the read tracker while the port was held, against 11 to 26 for the other channels, and neither
  of its two refreshes in the hold came behind a PREab. Which channels hold the last reads follows the timing of
  the run's earlier phases, so any change of the write rate moves the seeds at which the check fails. The
  grade run's response hold also fails on b6b87c2 at seed 2.

What the target needs
  Within the top, all of these together, since each trial above freed one limit only to meet the next: a
  readout that is formed with the last old value and streamed to the write buses, old P and old Q taken in one
  operation, a planner that does not wait for one entry's reads, and hand-overs that overlap on disjoint
  channels or four write buses. None of these brings the rate under 4.37 cycles a line while
  a write keeps a request credit until its data has left the partition, 8 credits to a partition; the target
  needs the partition to return a write's credit earlier or to hold more requests, and refreshes that do not fall
  together in all eight partitions.

Not run
  The trials ran only the workload, and none was synthesized. The RTL stays as it was, so synthesis of b6b87c2
  counts 115,318 cells and estimates the worst slack at -760.5 ps, as on b302261, and the protocol models were
  not run again.
