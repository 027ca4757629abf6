Hold margin of the routed partition
===================================

``route-channel-3`` rebuilt the channel partition with more hold margin inside it and on its DFI outputs. The
synthesized and placed netlists are the same as those of ``route-channel-2``, so only the clock tree, routing and
fill stages changed.

Cause
-----

``route-channel-2`` met hold at FF by only 1.7 ps in sign-off (1.2 ps by the flow's timer), on the ``ch_wr_data``
inputs. The flow repaired hold with a margin of 5 ps at global route and does not repair again after the
detailed route, whose extracted wires read hold up to 9 ps worse than the global route's estimate. Flat timing
across the hierarchy reads hold inside a partition some 4 to 6 ps worse again.

The DFI outputs met hold inside the partition by 37.2 ps at FF, against a minimum output delay of 0 from the
partition's own mean clock arrival and with 20.9 ps of common-path credit on the worst path. At the top they are
timed against a virtual PHY clock whose latency is the mean arrival over the DFI registers of all eight
partitions. That hold check takes the mean late against the register's early launch, and a virtual clock shares
no path with the register, so none of that credit comes back. The flat timing of the placed top read misses of up
to 23.1 ps at FF in ``u_ch3`` (17.2 ps on an earlier placement of the top). On the placed top every clock is
ideal, so each register launches at 0 while the reference keeps the mean that the constraints propagated (79.3 ps
late at FF). Every partition sees the same offset there, and the same DFI register of each copy has the same slack
(``dfi_wrdata[92]`` of ``u_ch0``, ``u_ch3`` and ``u_ch7`` all read +8.8 ps after the fix), so the path in ``u_ch3``
that the check names stands for all eight.

Fix
---

Hold repair now takes a margin of 20 ps at both corners, at the clock tree and at global route. The partition's
DFI outputs carry a minimum output delay of -40 ps, so that they hold 40 ps past the partition's mean arrival.
That is what the 5% early and late derates put between a late reference and an early launch on the path from the
memory clock port to the DFI registers, which the plan estimates at 600 ps at SS and which is about 400 ps at FF.
It does not cover a spread of the top's memory clock trunk between the partitions, which the top's tree must keep
small. The input and output budgets of 500 and 560 ps are unchanged. The sign-off configuration's DFI port entry
now requires that minimum (``output_ns = [-0.040, 0.560]``).

The DFI registers needed no tree of their own. Their mean arrival at FF lies 4.6 ps after the mean of all channel
clock sinks, within 6.7 ps of one another, so their skew was already small. Hold repair added 1,414 buffers
(5,004 in all), 790 of them between the DFI output registers and their ports, where there had been none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-channel-2``
     - ``route-channel-3``
   * - hold repair margin, DFI minimum output delay (ps)
     - 5, 0
     - 20, -40
   * - hold at FF, flow's timer, ``clk_fab`` / ``clk_ch_a`` (ps)
     - +1.2 / +7.4
     - +11.5 / +16.6
   * - sign-off hold, worst, FF / SS (ps)
     - +1.7 / not read
     - +12.1 / +30.3
   * - sign-off setup, worst, SS (ps)
     - +107.1
     - +79.8
   * - DFI output hold at FF, partition alone, flow's timer (ps)
     - +37.2 against 0
     - +29.7 against -40 (+69.7 against 0)
   * - DFI output hold, flat on the same placed top, FF / SS (ps)
     - -23.1 / -8.0 (2,928 and 1,784 endpoints)
     - +8.9 / +39.9
   * - cells (without fill and taps), utilization
     - 37,008, 57.5%
     - 38,464, 58.8%

Sign-off's worst setup now lies on the ``ch_req_id`` inputs, whose hold padding it crosses. Its worst hold
endpoints are the ``ch_wr_data`` inputs (+12.1 ps) and one path inside the fabric side (+12.2 ps); inside the
memory side the worst is +15.6 ps.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 160 s
   PASS  electrical   19 of 19 items passed, 351 s
   PASS  slack        60 of 60 items passed, 352 s
   PASS  clocks       24 of 24 items passed, 2817 s
   figures: period_ns=0.8889 setup_slack_ns=0.079822 hold_slack_ns=0.012052

   flat_timing: DFI outputs hold               8.9 ps       0 violating  pass  from u_ch3/u_dfi/dfi_wrdata[92]$_DFF_P_/QN to dfi_wrdata[1052]

The project's clock check passed in all six modes and corners. At SS the channel tree's skew is 14.3 ps, its
duty-cycle distortion 6.8 ps (``ddr6400``) and 6.5 ps (``ddr4800``) against the 15 ps budget, and its narrowest
pulse 618.2 ps. The cell mix passed with 0.32% SLVT logic cells.

The grade switch simulation ran on this layout with the top's RTL of d6f7571. In both seeds and in all eight
partitions the narrowest channel clock pulse was 618.2 ps high and 622.3 ps low, with no narrow or unknown pulse
on any of the 417 watched pins of a partition. ``route-channel-1``, with the OR3 output cell, had shown lows of
598.1 ps. Both seeds still fail, because the write engine's ``planner_entry`` has no reset, as the project
checks page describes: after six channels reach grade B no request is answered for 8,000 cycles ("ERROR
12142.734 ns: no response for 8000 cycles with 13 requests outstanding" in seed 1), so no change back to grade A
runs under traffic. A run without traffic (``SWITCH_OPTIONS=+traffic_gap=0``, a diagnosis and not a pass) made all
sixteen changes, read the 96 lines back correctly and gave the same pulse figures.

.. code-block:: text

   switch pulses: partition 3, 417 pins, 0 with a narrow or unknown pulse, 0 listed ones without pulses of both
   grades, narrowest high 618.2 ps at u_xfifo_rd/g_section[0].g_entry[3].word[100]$_DFF_P_/CLK on
   clknet_leaf_4_u_xfifo_rd__04322_, narrowest low 622.3 ps at u_dram_seq/entry_address[0][12]$_DFFE_PP_/CLK on
   clknet_leaf_17__0001_

Commands
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Command
   * - stage figures
     - ``make THREADS=4 BACKEND_THREADS=4 backend-raim_channel final-views-raim_channel``
   * - sign-off figures
     - ``signoff run signoff/raim_channel.toml -j 4 --only slack,clocks,crossings,electrical --out build/signoff_partial``
   * - clock trees, cell mix
     - ``make -k THREADS=4 clock-check-raim_channel``, ``make cell-mix-raim_channel``
   * - flat DFI hold
     - ``make THREADS=3 place-raim_top``, then ``make -k THREADS=3 flat-timing``
   * - pulses
     - ``make THREADS=4 switch-sim``, and with ``SWITCH_SEEDS=1 SWITCH_OPTIONS=+traffic_gap=0``

The flat figures of ``route-channel-2`` came from the same placed top, with ``BUILD`` naming a copy of the build
folder in which the partition's ``final.v`` and ``final.spef`` were those of ``route-channel-2``.

What was not done
-----------------

The placed top keeps every clock ideal, so its flat DFI figures compare a launch at 0 with the mean that the
constraints propagated, and show neither the partitions' trees nor a spread of the top's trunk between them. They
are estimates until the top is routed with its own tree, and the top was placed from its RTL of d6f7571. The flat timing of the placed top cannot show hold inside the partitions, so the 4 to 6 ps by which
flat timing reads it worse is not measured here. Flat timing still fails on the top's own paths (setup -587.2 ps at
SS, hold -4.1 ps at FF into a response queue SRAM). A whole sign-off of this layout was not run.
