Top placement: the stripe map, fabric port, channel buses and rebuild sequencer
================================================================================

The top's global placement at the SS corner with ideal clocks showed the worst paths of the stripe map, the
fabric port, the channel buses and the rebuild sequencer well past the 888.9 ps period. Both runs below used
the same flow, the partition's abstract of ``place-channel-1`` and four threads. ``place-top-rtl-0`` is the RTL of
commit 9716457, ``place-top-rtl-1`` that of commit 67c0b87.

Cause
  The grade-change decision of the stripe map started from the partitions' status registers in the corridor
  and ran through the age matrix into eight copies of the 36-bit configuration registers. The stripe map's
  configuration hold used the fabric port's grant of the same cycle, so the write engine's line-ready flag
  reached the configuration registers through three units. The landing select started behind each channel
  bus's head pointer and its fan-out to the 524-bit head multiplexer, and found its grant by subtracting over
  twice the sources. The response queue's counters added the fabric's response ready and the select's
  reservation. The rebuild sequencer multiplied the pointer by six, and synthesis built several compares and
  counters as ripple chains.

Fix
  The stripe map takes the status into registers beside its logic, holds a configuration request by
  registers only and drives one shared configuration word. The channel buses keep the head's valid, id and
  status in registers of their own, the select finds its grant by an OR of the bits below, and the queue's
  counts choose between values formed from registers or take a late event a cycle later. The rebuild sequencer
  moves its next pointer and first line address with the pointer, compares by a tree and counts byte by byte.
  The healthy-read path keeps its six cycles (a probe saw the first low half at the partition port in cycle
  2,524 and the response in cycle 2,529).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-top-rtl-0``
     - ``place-top-rtl-1``
   * - cells after synthesis and after placement
     - 101,562 and 180,636
     - 99,570 and 176,683
   * - ``clk_fab`` WNS and TNS
     - -612.1 ps and -1,660 ns
     - -484.9 ps and -862 ns
   * - global-route overflow
     - 151
     - 59
   * - worst path into the stripe map
     - -529.2 ps, a channel bus's head pointer to ``cfg_data``
     - -158.1 ps, the read tracker through the write engine's dispatch ready to ``main_valid``
   * - worst path into the fabric port
     - -385.5 ps, a channel bus's head pointer to ``queue_reserved``
     - -79.6 ps, the write engine's line-ready flag through the select to ``sel_data``
   * - worst path into a channel bus
     - -521.3 ps, the read tracker through the write engine to ``ch_req_addr``
     - -361.5 ps, the same path to ``ch_req_id``
   * - worst path into the rebuild sequencer
     - -271.3 ps, the pointer through the multiply by six
     - -28.2 ps, the write engine's stripe done to the first line address

The worst path of the level in ``place-top-rtl-1`` lies inside the write engine (``s3_kind`` to ``own_data_lo``).
The paths that still end in these units start in the read tracker or the write engine and spend most of their
delay there. The one still inside them is the landing select, from a channel bus's head registers through the
ten-way grant and the 512-bit select into ``sel_data``, at about -54 ps. The input path from ``rst_ch_n[7]`` to
``u_ch7`` misses its 888.9 ps bound by -148.8 ps in both runs, because the pins sit at the middle of the PHY edge
and the net also reaches the reset controller in the core slot.

The figures move from run to run by more than most single changes. Thirteen runs on the RTL between commits
3b276ee and 67c0b87, which changed in small steps, gave ``clk_fab`` TNS between -608 and -1,364 ns and WNS
between -383 and -625 ps, so the table compares the two ends and no single run is taken as the measure of one
change. The same netlist was not placed twice. Timing after the clock tree and routing was not run.
