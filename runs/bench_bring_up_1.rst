Bench: bring-up over random power-on content
============================================

The integration notes (Bring-up, step 4) tell the user to write every stripe in service in full, six data lines
back to back, before any other access, since DRAM holds random data after power-on. The six writes make one update
that reads nothing only if they all join the stripe's entry before its wait ends. With the pending-write buffer
full, the write engine gave a stripe's accepted writes their places one at a time as commits freed them, so under
a refresh, which holds the commits back, the entry's wait of four ticks of 8 cycles could end with part of the
stripe pending. The update then took the read-modify-write path, read never-written lines and parity, met their
uncorrectable beats and erased the channels.

The case
--------

The ``writes`` run starts with the bring-up, right after its power-on reset of all nine resets at the minimum
length. From then on every DRAM model holds random beats with random check bits in each line not written since
power-on, and reports each RDA of such a line as an error; every PHY returns each read a random 0 to 6 cycles after
its first ``dfi_rddata_en`` cycle. The bench writes ``STRIPES`` to 256, then lines 0 to 1,535 in order, one request
offered in every cycle from the first in which ``fab_req_ready`` is high, with every response taken at once. The
case fails as not set up unless ``STRIPES`` waited for ``fab_req_ready``, each write was offered in the cycle after
the one before it was accepted, and every channel refreshed at least the longest refresh before the last write.
Once the writes are in DRAM it reads ``CH_MAP`` of every channel, which must read healthy, counts the reads of
never-written lines, which must be none, checks P, Q and the check bits of all 256 stripes in DRAM and reads back
120 of the lines. The case is described in the checks page (Testbench).

Runs
----

Both runs build the testbench with Verilator 5.046 (``--binary --timing``, ``-O1``, four threads) and run the
``writes`` run at seeds 1 to 8.

``bench-15``: the testbench of b337ac4 on the RTL before the mend (commit 0a28ee5)
  Every seed fails, with 16 or 17 errors, at the first refresh of the stream, 4,345 cycles in, where stripes 191
  and 201 are read before they are written and seven or eight channels are erased. At seed 1::

    ERROR 6645.918 ns: channel 2 cycle 5316: RDA of stripe 191, which was never written since power-on
    ERROR 8737.864 ns: bring-up: CH_MAP of channel 0 reads 1, expected healthy
    ERROR 8824.986 ns: bring-up: 15 DRAM reads of lines never written since power-on, the first 8 shown
    BENCH FAIL 17 errors

  (the RDA error stands for channels 2 to 7 on stripe 191 and channels 0 and 3 on stripe 201, the ``CH_MAP``
  error for channels 0 to 7). A run took 2.6 to 3.6 s of CPU, against 1.4 to 1.8 s for the run before the case.
  With 200 stripes the case fails at stripe 191 alone, six channels erased; with 600 stripes, whose stream holds
  three refreshes, at stripes 191 and 201. The other eleven runs print the same log as before the case at seed 1.

``bench-16``: the same testbench on the mended RTL (e488e1b, whose RTL is that of 2e69645)
  Every seed passes: no read of a never-written line, every channel healthy, 256 stripes checked in DRAM with none
  skipped, and 1,536 writes in 6,004 cycles at seed 1; the sequential write figure, now taken from the first 480
  writes of the bring-up, is 3.696 to 3.758 (3.758 at seed 1). A run took 2.2 to 2.8 s of CPU, and 11,716 to
  12,029 cycles. At seed 1 the other runs pass but ``workload``, ``strides`` and ``grade``, which fail only on
  their listed rate figures.

What the case leaves out
  The seed moves only the clock phases and the data, and all eight channels refresh together, so every seed meets
  one refresh at the same point of the stream; a fault that shows only at another point can pass. The case does
  not check that the pending-write buffer was full when the refresh came; the log shows it.
