First routed top
================

``make final-views-raim_top`` took the top for the first time through all its stages, from synthesis to the
routed database, GDS and views, against the routed partition's abstract and views. The top's RTL was that of
commit 9716457 (101,562 cells after synthesis, 4.6% SLVT), whose fabric clock the synthesis estimate already
missed by 305 ps, so this run was judged at global route and its detailed route was run once, to bring up the
detailed-route, fill, GDS and view stages.

Floorplan
---------

The partition's routed abstract is as large as its placed one (81.54 x 160.92 um), so the outline barely moved.
With the routed views and the newer RTL, the memory clock's setup slack at placement went from -157.6 ps to
+71.7 ps.

The 229 tracks of overflow of ``place-top-6`` lay in the SRAM block's middle logic column, which faces the pins
of the pending-write buffer and the P partials in both rows. With the column at 21 um instead of 15 um the
placement's global route left 5, and two hot spots remained: the column's edge at the SRAMs' pins and its
north end above the SRAM block (137% of what detailed routing can fill near x = 512 um). The column is now
24 um wide, and during global placement a blockage holds the column north of the SRAM block, with 8 um on either
side, to 50% density. Legalization fails on the fixed taps under such a blockage, so placement lifts it before
repair and legalization. The slot is widened by the area that the blockage keeps free.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-top-6``
     - column 21 um
     - column 24 um, half density above (kept)
   * - core
     - 986.9 x 183.6 um
     - 986.9 x 183.6 um
     - 996.6 x 183.6 um, slot 264.0 um
   * - start utilization
     - 47.5%
     - 47.5%
     - 46.4%
   * - global-route overflow at placement
     - 229
     - 5
     - 0

The start utilization stays below 52% and the outline at about 5.4:1, for the reasons the earlier placement
records give: the slot's own cells at 65% set its width, and the partition's height with the 22.7 um corridor
sets the core's height. A 6:1 outline at this height needs a core about 1,100 um wide, which would take the
start utilization to about 37%.

Clock tree
----------

The tree builder, timing driven and with LVT inverters, spread the fabric tree's registers from 278 to 520 ps,
and left 1,238 of them more than 50 ps after the rest, most behind the fabric port's output gate and in
branches that it skewed on purpose for the RTL's long paths. With ``-no_timing`` and SLVT inverters the bulk
of the registers arrived within 50 ps, but some gated and leaf branches lagged by up to 184 ps, and the
builder delayed the ``clk_mem_b`` tree to 550 ps, against the 370 ps that the partition's own 330 ps leave of
the 700 ps limit. The clock tree stage therefore adds these steps around the
builder:

- The SRAMs' clock pins are detached before the builder and hung on the leaf net of the register tree nearest each
  SRAM afterwards.
- The ``clk_mem_b`` tree is rebuilt as a cell-for-cell twin of ``clk_mem_a``'s, since both reach the same
  partition pins.
- Each clock gate and each leaf inverter whose registers arrive over 20 ps after the tree's average is moved up
  its branch, two inverters at a time, to the net that arrives closest to that much earlier (24 branches).
- Each partition's ``clk_fab`` pin is padded with buffers to within 10 ps of the latest one, which the builder
  places by the insertion of the partition's view.

At the tree (``8_cts``), by the flow's timer at SS with derates and no common-path credit:

.. list-table::
   :header-rows: 1

   * - Clock
     - Arrival (ps)
     - Spread (ps)
   * - ``clk_fab`` at the partitions' pins
     - 281 to 304
     - 23
   * - ``clk_fab`` at every register, the partitions' inside included
     - 472 to 626
     - 154
   * - ``clk_mem_a`` (and its twin ``clk_mem_b``) at the partitions' pins
     - 182 to 241
     - 59

The flow's timer puts the mean arrival at the top's registers at 512 to 523 ps. The latest arrival, 626 ps, is at
the clock pin of ``u_rspq1_lo``, which hangs on a branch that the timing repair after the tree slowed again. The
memory clocks reach the partitions' registers at 440 to 592 ps with the partition's own insertion, within 700 ps.

On the finished layout, timed on the flow's extraction of wires that still hold shorts, ``clk_fab`` reaches the
partitions' pins from 415 ps and the top's registers up to 887 ps at SS (617 to 887 ps with the partitions'
inside), and ``clk_mem_a`` the partitions' pins at 143 to 192 ps. The latest registers are in the corridor's bus
stage of ``u_ch3``. The clock nets were not checked for shorts or detours one by one, so these figures rest on
the unfinished route as much as on the tree.

Global route
------------

The partition's global route keeps a quarter of each layer back. At the top, keeping a tenth back left about a
thousand gcell edges short. Keeping nothing back left 1 edge in the full route and none after the incremental
route of the repairs, which the stage now judges. Repair on the route's wires is hold alone: ``repair_design`` there had not ended its first
pass after 10 minutes, with or without the incremental route, and a setup repair there took WNS from -498 ps to
-328 ps but grew the cell area by 14% and left 3 edges over capacity.

.. list-table:: Stage figures, slack in ps by the flow's timer (setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - ``clk_fab`` setup WNS / TNS (ns)
     - ``clk_fab`` hold WNS / TNS (ns)
     - Overflow
     - Cells
     - Utilization
     - Run time (s), peak memory
   * - ``7_place``
     - -629.4 / -1,876
     - -
     - 0
     - 181,748
     - 46.4% at the start
     - 99
   * - ``8_cts``
     - -189.3 / -220
     - -18.4 / -0.13
     - -
     - 163,493
     - 52.6%
     - 110, 3.7 GB
   * - ``9_groute``
     - -498.2 / -1,443
     - -71.6 / -0.81
     - 0
     - 176,906
     - 54.1%
     - 138, 4.0 GB
   * - ``10_droute``
     - -410.4 / -1,113
     - -61.8 / -0.66
     - -
     - 176,906
     - 54.1%
     - 2,448, 6.4 GB
   * - ``11_finish``
     - -410.4 / -1,113
     - -61.8 / -0.66
     - -
     - 176,906
     - 54.1%
     - 38, 5.5 GB

Cells are counted without taps and fillers, and the utilization counts the SRAMs over the core less the
partitions. The tree stage's slack rests on placement wires, the global route's on the route's wires, and the
last two on the flow's extraction of a layout that still has shorts. The worst ``clk_fab`` hold misses at the
global route and after it are the partitions' scan outputs wired straight to the top's ``scan_out`` ports.

Detailed route, fill, GDS and views
-----------------------------------

The detailed route ran once, stopped by its 40-minute limit. It came down from 296,246 violations after the first
pass to 7,856 (7,804 by the finish stage's own check) and left them, with 122 wiring faults, opens among them,
and no antenna violation, since the kit's LEF has no antenna rules. The densest places lie in the slot's
north-west, at about x = 436 um and y = 168 to 181 um, where the router found more nets than tracks:

.. code-block:: text

   Violations left: 1041 Lef58EolKeepOut on M4, 1009 Short on M6, 804 Lef58EolKeepOut on M2,
   500 Lef58EolKeepOut on M6, 397 Lef58SpacingEndOfLine on M2, 384 Lef58SpacingEndOfLine on M4, 347 Short on M7
     54 at ( 436.36 174.24 ) - ( 437.80 175.61 ): more nets than tracks
     51 at ( 436.64 180.00 ) - ( 437.70 181.41 ): more nets than tracks

The extraction refuses a layout with shorts, so the finish stage keeps the extraction despite connection faults
where the detailed route left violations. Fill, ``final.odb``, ``final.def``, ``final.v``, ``final.spef`` and
``final.gds`` were then written; the GDS holds the partition's routed layout as a cell of its own, and the
SRAMs as empty cells, because the kit ships no layout for ``fakeram7_64x256``. The top's abstract and its three
timing views were written, one corner a session, into ``build/raim_top/views``; they rest on this layout with
its shorts.

Misses that the layout cannot mend
----------------------------------

Two hold misses at FF stand on ports wired straight to partition pins, which the flow leaves unbuffered. At
the tree:

.. code-block:: text

   Startpoint: scan_in[5] (input port clocked by clk_mem_a)
   Endpoint: u_ch0 (rising edge-triggered flip-flop clocked by clk_mem_a)
   -313.73   slack (VIOLATED)
   Startpoint: u_ch1 (rising edge-triggered flip-flop clocked by clk_mem_a)
   Endpoint: dfi_cs_n[5] (output port clocked by clk_phy_a)
   -248.80   slack (VIOLATED)

The first is the input delay of the partitions' memory-side scan inputs, which counts from the bare clock port
at the top, where ``clk_mem_a`` reaches no register of the top's own. The second is the PHY clock's latency,
600 ps as estimated for SS, which the fast corner keeps, while the partitions' DFI outputs change at about
360 ps there. After the detailed route the two kinds miss by up to 274.5 and 280.3 ps.

Sign-off's layout checks
------------------------

``signoff run signoff/raim_top.toml --only placement,macros,grid,routing,antenna -j 4 --out
build/signoff_top_partial`` read the finished layout with the bump feed points as its power sources:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 157 s
   PASS  grid         7 of 7 items passed, 502 s
   PASS  macros       11 of 11 items passed, 826 s
   FAIL  routing      3 of 44 items passed, 2706 s
           fail opens: 2 of 188985 signal nets open: net65194 (u_write_engine/_54523_/A1 on M1 at 509.193
           54.657 um does not reach u_write_engine/_54525_/A1), net3902 (g_bus[3].u_bus/corridor_data[113]$_DFF_P_/SE ...
   SIGNOFF FAIL raim_top (not signed off): 3 passed; failed: routing; not applicable: antenna

The routing check counts 9,251 markers by its own run of the router's checker, against the 7,804 of the finish
stage, and 2 open nets. Its figures give 177,463 placed cells, 26,641 um2 of cell area, 3,652,424 um of signal
wire and 3,307,548 vias. Timing, DRC, LVS, power and IR drop were not run on this layout.
