Bench: read rate and grade run on the top RTL
=============================================

The workload, strides and grade runs of the testbench failed on the RTL of commit 9716457. This record gives
what probes in a copy of the RTL showed for each failure. The probes logged, each fabric cycle, the dispatch of
every healthy read, the arrival of every line in a partition's read crossing FIFO as the fabric side sees it,
the partitions' commands on the DFI port and the top's select and response registers. None of them is part
of the repository.

Reads at DDR5-6400
  Dispatch issues exactly one read a cycle in each measured batch (a spread of 799 cycles for 800 reads). A
  schedule that sends each line out of the top one cycle after the next free cycle from its arrival in the
  crossing FIFO gives the same figure as the bench, so the select, the landing slots, the line credits and the
  response queue add no loss. The lines already reach the crossing FIFOs late. Latency from dispatch to answer
  spreads from 61 to 79 cycles at stride 1 and from 61 to 134 cycles at the other strides, and channel 0 showed
  an ACT held back because its bank was still busy (the folded bank index maps two lines of consecutive 32-line
  blocks to one bank). With reads presented one a cycle, every line that comes later than all before it costs
  the response port a cycle that it cannot make up.

Reads at DDR5-4800
  The read tracker and the response port never wait. Dispatch waits in 811 of the 2,236 cycles of the batch,
  always on the request credit of one channel, and each such stretch follows a refresh of that channel
  (channel 6 at cycle 13,193 then 77 cycles, channel 5 at 14,105 then 273, channel 1 at 14,709 then 393,
  channel 7 at 14,915 then 69). During ``tRFC`` the channel holds its eight requests, and the next read to it
  holds every read behind it at the in-order dispatch. At DDR5-6400 the batches end before the first refresh,
  which is why those runs do not show it.

Grade changes
  ``change_all_grades`` and the last part of the grade run submit their ``CH_CTRL`` writes and call
  ``wait_grade_done`` at once, which evaluates the expected grade before the writes are accepted. The bench
  therefore waits for the old grade while the block reads back the new one (0x00000001 for channel 0 after
  all eight writes of grade B, 0x00000000 for channel 2 after its write of grade A), and each wait ends after
  8,000 cycles. Every change itself completed, one at a time, as the bench's own DFI notes show.

.. list-table::
   :header-rows: 1

   * - Run
     - Figure on 9716457
     - Where the loss arises
   * - ``test=workload``
     - 1.005 read cycles per line
     - late lines from the partitions, and three cycles of dispatch waiting for a credit
   * - ``test=strides``
     - 1.011, 1.004, 1.014 and 1.005
     - late lines from the partitions
   * - ``test=grade``
     - 1.801 read cycles per line at DDR5-4800
     - refresh holding a channel's credits at the in-order dispatch

The probes were not turned into checks. The partitions' command timing was read for channel 0 only.
