Integration notes
=================

You place lenok-raim as one hard macro between the core mesh and the PHY row. Its fabric port and
``clk_fab`` face the mesh on the north edge, and each partition's DFI pins face its own PHY on the south
edge. This page tells you what the block needs from the chip around it and what it hands over.

Hand-off views
--------------

``make backend-LEVEL`` and ``make final-views-LEVEL`` build the views of a level from a clean checkout, the
partition first, since the top reads its views.

.. list-table::
   :header-rows: 1

   * - View
     - Top
     - Partition
   * - GDS
     - ``build/raim_top/final.gds``
     - ``build/raim_channel/final.gds``
   * - LEF abstract
     - ``build/raim_top/views/raim_top.lef``
     - ``build/raim_channel/views/raim_channel.lef``
   * - Liberty, one file per corner (``slow``, ``typical``, ``fast``)
     - ``build/raim_top/views/raim_top_<corner>.lib``
     - ``build/raim_channel/views/raim_channel_<corner>.lib``
   * - netlist
     - ``build/raim_top/final.v``
     - ``build/raim_channel/final.v``
   * - parasitics
     - ``build/raim_top/final.spef``
     - ``build/raim_channel/final.spef``
   * - scan chain order, one line per flop (chain, instance) from ``scan_in`` to ``scan_out``
     - ``build/raim_top/scan_chains_cts.txt``
     - ``build/raim_channel/scan_chains_cts.txt``
   * - constraints, one file per mode
     - ``constraints/raim_top.<mode>.sdc``
     - ``constraints/raim_channel.<mode>.sdc``

Each Liberty view is written in a session with only its own corner loaded, from constraints without the
driving-cell lines, so that the fast view carries the fast clock-to-output.

Clocks
------

Drive ``clk_fab`` from the mesh's balanced distribution at 1.125 GHz, and ``clk_mem_a`` (800 MHz) and
``clk_mem_b`` (600 MHz) from the memory PLL. Both memory clocks must run at all times, because a channel can
change grade without relocking the PLL. ``clk_scan`` comes from the tester and may be stopped in functional
use. The fabric port budgets (355 ps input, 400 ps output) count from the mean clock arrival at the block's
port registers. The DFI budgets (500 ps input, 560 ps output) count from the mean arrival at the DFI
registers inside the partitions, in both grades, because the PHY's windows are absolute.

Resets
------

Assert every reset together at power-on for at least 2,400 ``clk_fab`` cycles, with all clocks running. You
may then assert ``rst_fab_n`` alone, for instance to recover the fabric interface, and the block finishes
every committed DRAM write before it resets. You may assert one ``rst_ch_n`` alone for at least 128 cycles of
``clk_mem_b``, after which that channel is erased until you replace and rebuild it.

Bring-up
--------

After power-on every channel runs at grade A with the default DDR5-6400 timing of the interface
specification, and ``STRIPES`` covers the full address range.

1. Write ``CH_TA0`` to ``CH_TA3`` and ``CH_TB0`` to ``CH_TB3`` of each channel if your DIMMs need other
   timing. A timing set takes effect at the channel's next grade change to its grade, and a channel reset
   returns it to its defaults, in the top and in the partition. A channel that must run grade A with other
   timing is therefore changed to grade B and back.
2. Write ``STRIPES`` to the number of stripes that your DIMMs hold, so that the rebuild sequencer stops at
   the end of the memory.
3. Write ``CH_CTRL`` of a channel to move it to grade B. Do this one channel at a time, and only while every
   other channel is healthy.
4. DRAM holds random data after power-on, so write every stripe in service in full, six data lines back to
   back, before any other access to it. Six writes of one stripe with no other request between them join one
   entry and make one update that reads nothing when you offer each in the cycle after the one before is
   accepted. With idle cycles between them the stripe's wait (see the interface specification, Writes) can end
   first, and the update then reads the old lines. A read of a line that was never written, or an update with
   fewer than six lines, meets uncorrectable beats and erases their channels.

Failures and replacement
------------------------

The block marks a channel erased when it sees an uncorrectable beat or a channel reset, and then serves every
line of that channel from parity with status ``rebuilt``. Read ``CH_MAP`` to find which channels are erased
and ``REBUILD`` to follow a rebuild. After you replace a DIMM, write ``CH_MAP`` of its channel to
``replaced``. The rebuild sequencer then repopulates it in address order under traffic, and the channel
returns to ``healthy`` at the end. Keep at most two channels unavailable at a time, because double parity
rebuilds at most two lines of a stripe. If a third channel is lost during a rebuild, the pass ends and the
replaced channel reads ``erased`` again. Write it ``replaced`` again once at most two channels are
unavailable. If the new DIMM needs another grade, write ``CH_CTRL`` before you write
``replaced``, because the rebuild holds each stripe that it works on until every replaced channel can be
written.

Test
----

Hold ``test_mode`` and ``scan_en`` low in functional use. With ``test_mode`` high every clock root runs on
``clk_scan``, and the 36 scan chains shift at 100 MHz while ``scan_en`` is high. Chains 0 to 3 are the top's
own and chains ``4 + 4c`` to ``7 + 4c`` belong to partition ``c``.
