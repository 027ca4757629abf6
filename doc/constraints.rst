Timing constraints
==================

lenok-raim is timed at two levels, the top ``raim_top`` and the channel partition ``raim_channel``, in three
modes that share one layout and one clock tree. Each level has one SDC file for each mode, which sets the mode's
case analysis and then reads the level's common file. Times are in ps and loads in fF, the units of the ASAP7
libraries.

.. list-table::
   :header-rows: 1

   * - Level
     - DDR5-6400 (main)
     - DDR5-4800
     - Scan shift
     - Common file
   * - top
     - ``raim_top.ddr6400.sdc``
     - ``raim_top.ddr4800.sdc``
     - ``raim_top.scan_shift.sdc``
     - ``raim_top.common.sdc``
   * - partition
     - ``raim_channel.ddr6400.sdc``
     - ``raim_channel.ddr4800.sdc``
     - ``raim_channel.scan_shift.sdc``
     - ``raim_channel.common.sdc``

The files name ports and the pins of kit cells only, never the pins of a module, because sign-off reads the
layout flat. They source the sign-off command's SDC procedures for port budgets, so a synthesis or layout session must be allowed
to read its folder.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_fab``
     - port ``clk_fab``
     - 888.9
     - 26.67
     - 8
   * - ``clk_mem_a``
     - port ``clk_mem_a``
     - 1250
     - 37.5
     - 8
   * - ``clk_mem_b``
     - port ``clk_mem_b``
     - 1666.67
     - 50
     - 8
   * - ``clk_scan``
     - port ``clk_scan``
     - 10000
     - 300
     - 8
   * - ``clk_ch_a``, ``clk_ch_b``, ``clk_ch_scan``
     - partition, ``u_clk_mux/u_out/Y``
     - as the source
     - as the source
     - 8
   * - ``clk_phy_a``, ``clk_phy_b``
     - top, virtual
     - as ``clk_mem_a``, ``clk_mem_b``
     - as the source
     - 8

Setup uncertainty is 3% of each period and hold uncertainty 8 ps in every mode. It stands for jitter and for what
the tree cannot balance, so the budgets below do not count it again.

The channel clock is created on the output cell of the partition's glitch-free mux as a combinational generated
clock of the selected source. A combinational clock follows only the gate path from the source, so its latency
never runs through the enable registers of the mux. The generated clocks are created only once the flow has set
``clock_tree_built``, because two generated clocks on one pin stop the tree builder. Until then the source clock
itself passes the mux and reaches the memory side, and the crossings and budgets name it instead.

Each mode creates only the generated clock of its own source. A generated clock whose master is stopped by case
analysis would still be propagated from the mux output with no latency, and would time every memory-side register
a second time at the wrong period. Where a session creates more than one of them, for instance to repair both
grades at once after the tree is built, they are declared physically exclusive, because the mux passes one of them
at a time.

The channel clocks carry a minimum pulse width of 600 ps, high and low. The high phase of ``clk_mem_a`` is 625 ps,
so the trunk, the mux and the tree may together distort its duty cycle by 25 ps at most, against the 15 ps that the
plan budgets. The pulse-width check then covers every corner.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Partition clock mux
     - Top ``clk_fab`` root
   * - ``ddr6400``
     - 0
     - 0
     - ``clk_mem_a``, the other gates held off
     - ``clk_fab``
   * - ``ddr4800``
     - 0
     - 0
     - ``clk_mem_b``, the other gates held off
     - ``clk_fab``
   * - ``scan_shift``
     - 1
     - 1
     - ``clk_scan``, the memory clock gates held off
     - ``clk_scan``

The partition's mux is selected by holding the enable pins (``ENA``) of the two clock gates that are not used at 0:
``u_clk_mux/u_gate_a/u_icg``, ``u_clk_mux/u_gate_b/u_icg`` and ``u_clk_mux/u_gate_scan/u_icg``. The gate in use
keeps its enable free, because a clock gate whose enable is held at 1 passes no rising edge in the timer, and its
registers would go untimed. At the top, ``test_mode`` alone selects the root mux ``u_fab_clk_mux``, an AND-OR cell
with ``test_mode`` and its complement on the two select inputs. The flow's constraints hold ``test_mode`` by case
analysis, so the placement's port buffering passes it by; the routed repair gives the port a buffer where it meets
the core and a repeater halfway along any wire of its tree still over the slew limit (the top's ECO settings), and
on ``route-top-52`` no pin is over the limit in sign-off (``signoff-top-18``), where ``route-top-50`` had 0.742 ns
on that tree (``signoff-top-16``).

In scan shift the partition still times its fabric side on ``clk_fab`` at 888.9 ps, although the top feeds the
partition's ``clk_fab`` pin from ``clk_scan`` then. The faster clock is the harder case for every path, and the
fabric side keeps the same budgets as in the functional modes.

Margins
-------

Both levels derate every cell and net delay by 5%, early and late, on clock and data paths. The top derates the
ten SRAMs (``fakeram7_64x256``) by a further 10% on their cell delays, because their view is typical only. Paths
that touch them are estimates until a characterized view exists.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF.

Port budgets
------------

A port's delay counts from the mean clock arrival at the registers behind it, not from the clock port. The SDC
takes the reference from the sign-off command's SDC procedure (``at_mean_arrival``), which names the register nearest the mean
once the tree is built and the bare clock before. The minimum delays are 0, so that each level holds its own side
of the boundary for hold, and the top's timing with the partition's view covers the boundary whole.
The partition's ``ch_*`` inputs, with a minimum of 40 ps (see `Partition interface`_), its DFI inputs and
outputs, with -50 ps and -70 ps (see `Top DFI ports`_), and its scan inputs, with -50 ps (see `Scan ports`_), are
the exceptions.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Against
     - Input
     - Output
   * - top
     - ``fab_*``
     - ``clk_fab``, in scan shift ``clk_scan``
     - 355
     - 400
   * - top
     - ``dfi_*``
     - ``clk_phy_a`` or ``clk_phy_b``, in scan shift ``clk_scan``
     - 500
     - 560
   * - partition
     - ``dfi_*``
     - the channel clock
     - 500
     - 560
   * - partition
     - ``ch_*``
     - ``clk_fab``
     - 600 (``ch_wr_data`` 640)
     - 560
   * - both
     - ``scan_in*``, ``scan_out*``
     - the clock that shifts the chain
     - 30% of its period
     - 30% of its period

The fabric and DFI budgets are the specification's. The DFI budgets hold in both grades, because the PHY's windows
are absolute.

Partition interface
~~~~~~~~~~~~~~~~~~~

Every ``ch_*`` signal is registered in the partition and at the top, where the register stands in the core slot or
in the channel bus's corridor stage. The top's wires to the far partitions run up to 550 um (``route-top-20``),
so the top takes the larger share of the ``clk_fab`` cycle. Setup uncertainty takes 26.7 ps, which leaves 862.2 ps
to share. The partition keeps what its routed layout needs, with a margin for its placement, and the top takes the
rest. The partition's figures below are from its layout at the slow corner (``route-channel-7``).

.. list-table::
   :header-rows: 1

   * - Part of the cycle
     - Input (top to partition)
     - Output (partition to top)
   * - port buffer and hold buffer (input), or register's clock-to-output, port buffer and wire (output)
     - 80
     - 172
   * - partition register's setup
     - 41
     -
   * - port register's offset from the partition's mean arrival
     - 44
     - 44
   * - margin for the partition's placement
     - 98
     - 86
   * - inside the partition
     - 263
     - 302
   * - budget, 862.2 less the inside
     - 600
     - 560

The write data inputs (``ch_wr_data``) take 640 ps instead of 600, so that the partition keeps 40 ps more of the
cycle on them. They come from the top's copies of the write halves, whose paths to the far partitions have the
least room; on the routed top of ``route-top-43``, with one copy for each side of the core slot, they missed setup
by up to 126.5 ps against the partition of ``route-channel-11``. The port register's offset is the 5% of the period within which sign-off holds port
registers to the mean arrival. The inputs' minimum delay is 40 ps. Every top register that drives a ``ch_*`` input is balanced to the
partitions' registers, and its clock-to-output and first repeater take about that at the fast corner. The top's
timing with the partition's view checks the boundary, and its hold repair pads a shorter path. With a minimum of
0, the partition padded every input by three hold buffers, about 135 ps at the slow corner, which the top paid on
its longest wires (``route-top-19``).

Top DFI ports
~~~~~~~~~~~~~

At the top the DFI registers lie inside the partitions, which the top's timer sees only through their Liberty
views. The DFI delays therefore count against the virtual clocks ``clk_phy_a`` and ``clk_phy_b``, whose source
latency stands for the mean arrival at the partitions' DFI registers: the top's arrival at a partition's memory
clock pin plus the mean arrival inside the partition that the partition's own run reports. The latency is an
estimate for the corner being timed, from flat timing of the routed top (``route-top-24``): 520 ps at the slow
corner and 365 ps at the fast one, midway between the late and the early mean arrival (583.3 and 459.6 ps, 407.6
and 322.7 ps), and 445 ps between them at the typical corner. Until that run the estimates were 600, 500 and
400 ps, which counted the DFI outputs and the memory-side scan outputs short of hold by the difference. The
constraints take the corner from the role that the sign-off command names for each session (``SIGNOFF_ROLE``:
slow, typical or fast), and the slow estimate where no role is named. The flat-timing script holds the latency to
the flat layout's mean arrival at each corner and times the DFI budgets flat.

The layout flow times both corners in one session, where one source latency serves both, so the PHY clock keeps
the slow estimate at the fast corner. The outputs that count from it, the DFI outputs and the memory-side scan
outputs, would read about 155 ps short of hold there and draw needless hold buffers, so the flow's own file for
the clock tree and routing leaves their hold out, and only sign-off, one corner at a time, times it.

The top's hold check on a DFI output takes the virtual clock's mean latency late against a partition
register's early launch, and a virtual clock shares no path with the register, so no common-path credit is
given back; on a DFI input it takes the latency early against the register's late capture. With the 5% derates on
the path from the memory clock port to the DFI registers, about 520 ps at SS and 365 ps at FF, that costs about
40 ps, and the partitions' trees reach their DFI registers up to 30 ps apart at the top, so that one partition
stands that much off the mean over all of them. With a minimum output delay of -40 ps and a minimum input delay of
0 on the partition's DFI ports, flat timing of ``route-top-24`` missed hold at FF in ddr4800 by 22.5 ps on the
outputs and by 30.3 ps on the inputs, and sign-off by 17.3 ps on the inputs (``checks-5``, ``signoff-top-7``). The
partition's constraints therefore give its DFI outputs a minimum output delay of -70 ps and its DFI inputs a
minimum input delay of -50 ps, so that the partition holds them 70 ps past and 50 ps before its own mean arrival,
and its own hold repair pads the difference. With them, flat timing of ``route-top-32`` meets every DFI budget in
both grades, hold at FF by 24.8 ps on the inputs and 9.7 ps on the outputs (``checks-6``), and sign-off finds no
DFI port short of hold (``signoff-top-8``); on ``route-top-35`` flat timing holds the outputs by 10.2 ps
(``checks-7``), and sign-off again finds no DFI port short (``signoff-top-9``).

In scan shift the PHY exchanges nothing with the block. The DFI ports keep their delays, against ``clk_scan``,
but both memory clocks are stopped at the top in that mode, so no path is timed on them.

Scan ports
~~~~~~~~~~

The partition's chains 0 and 1 run on its memory side and chains 2 and 3 on its fabric side, as the flow stitches
them, and each scan port is timed against the clock that runs its chain in the mode. At the top, chains 0 to 3 are
the top's own, and chains ``4 + 4c`` to ``7 + 4c`` lead to partition ``c`` in the same order. The tester is given
30% of the period on each side, 3 ns in scan shift.

In the functional modes the top has no register on the memory clocks, so a budget at the memory clock's mean
arrival would fall back to the bare clock port, and the memory-side chains' scan inputs then missed hold by about
375 ps at FF against registers clocked some 600 ps later. Those scan ports therefore count from the PHY clock,
whose latency stands for the mean arrival at the partitions' memory-side registers.

The partition's scan inputs have a minimum input delay of -50 ps, so that they hold 50 ps before its mean arrival:
the top's scan ports reach a partition's chain through a port buffer and a short wire, and with a minimum of 0,
``scan_in[11]`` missed hold into ``u_ch1`` by 34.1 ps at FF in scan shift (``signoff-top-7``); on ``route-top-32``
every scan input meets hold in sign-off (``signoff-top-8``). On ``route-top-35`` 12 scan-input ends missed hold
in scan shift at FF, by up to 12.0 ps into ``u_ch6`` (``signoff-top-9``), where the functional modes gave them
+9.6 ps and more: in scan shift the port's budget counts from a register behind the fabric clock's test mux, and
the scan clock reached that mux from its port through 160 ps of the scan clock's tree at FF, which sign-off
derates early for the port's reference and late for the capturing register, with no common-path credit since a
port has no clock path of its own. The routed repair therefore feeds the mux's scan input straight from the port
(the top's ECO settings), and on ``route-top-39`` every scan input meets hold in sign-off, the worst by 4.3 ps
into ``u_ch6`` (``signoff-top-11``). On ``route-top-52`` they miss again at FF, by 0.6 ps in the functional modes
and 7.9 ps in scan shift into ``u_ch1`` (``signoff-top-18``), where the flow's timer reads +12.4 ps; padding them
in the routed repair cost their setup in flat timing (``route-top-51``, ``checks-11``).

Partition views
---------------

The top times each partition by its Liberty views, one for each corner, and these must carry both grades, since
one view serves every mode of the top. ``raim_channel.views.sdc`` holds the test controls off, stops the mux's
``clk_scan`` gate, and lets ``clk_mem_a`` and ``clk_mem_b`` pass the mux as themselves. The timing model writer
gives no arcs for a generated clock on an inner pin, so a view written from a mode file would have no DFI arcs at
all. Write the views after the tree is built, with ``clock_tree_built`` set, so that the clocks are propagated and
the arcs include the partition's own insertion. The views file leaves the clock ports without a driving cell,
because the model writer counts that driver into every arc.

At the top each view then carries DFI arcs from both memory clock pins. A mode of the top passes one grade, so it
holds the other memory clock's port at 0 by case analysis, which stops that clock's arcs in every view. At the top
the memory clocks reach nothing but the partitions' pins, so no other path is lost. In scan shift both memory
clocks are stopped at the top. False paths would not serve here, because they would leave the DFI inputs' paths to
the idle clock without a bound.

Exceptions
----------

Every exception in the files has its reason in a comment right above it. None is a blanket false path or an
asynchronous clock group.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - case analysis on ``test_mode``, ``scan_en`` and the mux's gate enables
     - each mode file
     - selects the mode
   * - case analysis holding the idle memory clock's port at 0 (``clk_mem_b`` in DDR5-6400, ``clk_mem_a`` in
       DDR5-4800, both in scan shift)
     - top mode files
     - every partition's mux passes the other source in this mode, and the partitions' views carry both grades
   * - ``set_max_delay -ignore_clock_latency`` between ``clk_fab`` and the channel clock, both ways, at the
       shorter period
     - partition
     - bounds the crossing FIFOs' Gray pointers, words and flags, so that a pointer's bits arrive within a cycle of
       either side and a word settles before its pointer is seen
   * - ``set_max_delay -ignore_clock_latency`` between each two of ``clk_mem_a``, ``clk_mem_b`` and ``clk_scan``,
       and from the channel clock to the other memory clock, at the shorter period
     - partition
     - bounds the clock mux's handshake and grade select, so that each reaches the other sources' synchronizers
       within a cycle of the faster clock
   * - ``set_false_path -hold`` on the same pairs
     - partition
     - each crossing ends in a synchronizer, or in a word that a synchronized pointer guards
   * - ``set_max_delay`` of 888.9 from ``rst_fab_n`` and ``rst_ch_n``, with ``set_false_path -hold``
     - both
     - an assertion reaches every clear within a cycle of the fastest clock, and the release passes a synchronizer
   * - ``set_min_pulse_width`` of 600 on the channel clocks
     - partition
     - duty-cycle distortion against the 625 ps high phase of ``clk_mem_a``
   * - ``set_clock_groups -physically_exclusive`` on the generated channel clocks
     - partition, only where several are created
     - the mux passes one source at a time

Crossings
---------

The sign-off configurations list each crossing with its scheme. In the partition the crossing FIFOs' Gray pointers
and the retired-read count, the memory side's state flags, each side's view of the other's reset, and the clock
mux's handshake and grade select pass synchronizers. The registers that take FIFO words load them only at entries
that the synchronized write pointer has passed, except two that sample unqualified data. ``ch_rd_data`` loads the
read FIFO's word and the write path's ``half_data`` loads the write FIFO's word in every cycle, so with the FIFO
empty they take the entry that the other clock is writing. ``ch_rd_valid`` qualifies ``ch_rd_data`` at the port,
and ``dfi_wrdata_en`` qualifies ``half_data`` and ``dfi_wrdata``, which is loaded from it. The sign-off command
takes these two on their written reason and does not verify them. Both
resets clear at once and are released through synchronizers in each domain. The mux's enable registers are cleared
by the raw channel reset and are listed on their own, because each one loads 0 until its source's run synchronizer
releases, so the raw release meets an input that already equals the reset value.

At the top every register runs on the fabric root clock, so only the reset pins and the partitions' boundary cross.
The reset controller samples every reset pin as data through a synchronizer, ``rst_fab_n`` is released through the
controller's reset synchronizer, and each partition takes its own ``rst_ch_n`` and checks it at its own level.
