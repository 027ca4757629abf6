Top placement: the core slot's logic spilled into the corridor
==============================================================

The first top placement (``place-top-1``) overflowed by 14,261 tracks in global routing. Of that, 13,582
lay between x = 600 and 850 um, in the corridor and over ``u_ch4`` and ``u_ch5``, and the west side, whose
buses cross the same cut, showed only a few hundred. These runs took the committed RTL of 05:36 UTC
(95,168 cells after synthesis) through the top's flow with the partition's placed abstract, and each was
judged at global placement and global route.

Cause
-----

The core slot is 241 um wide, set by the SRAM block. Its own cells need about 17,500 um2 at the start of
placement, 65% of the 27,000 um2 of rows that the SRAMs and their halos leave. The placer spreads to its
target density of 0.60 and then grows the cells by 28% with its own repair, so it moved about a third of
the logic out of the slot. The write engine, which lies east in the slot beside the pending-write buffer
and the partials, spilled into the east corridor. The landing slots of the west channel buses, which lie
west beside the response queue, spilled into the west corridor.

.. list-table:: Cell area outside the core slot in ``place-top-1`` (um2)
   :header-rows: 1

   * - Cells
     - West of the slot
     - East of the slot
   * - write engine
     - 93
     - 2,955
   * - landing slots and head select of the channel buses
     - 1,945
     - 174
   * - stripe mapper and fabric port
     - 909
     - 206

The east corridor then carried the write engine's own wires on top of the channel-bus cut: the read halves
of ``u_ch5`` to ``u_ch7`` on their way to their landing slots beside the fabric port, and the 512 shared
write-data nets, each of which runs to four partitions across the whole die. The nets in the overflowing
gcells east of the slot were, counted once a gcell, 42,000 write-engine nets, 45,000 read-half nets of the
east partitions and 26,000 write-data nets. The M6 tracks over the partitions are usable, but every M8
strap drops a via stack onto each of the partition's M5 straps of its net, every 5.4 um, so the 1.6 um under
each strap is closed to horizontal wires (about 15% of M6 over a partition). The first run's zero-capacity gcells lie
exactly under the strap at y = 158.8 um, near the partitions' north edge.

Fix
---

The floorplan draws the core slot, at its full height, as a region. Placement holds every cell of the top
but the bus stage of each partition (the corridor registers, the registers that drive the partition's
request and configuration pins, and the status registers) to that region during both global placements,
and frees them before repair and legalization, so that repair buffers can stand where they are needed. The
bus stage stays free and is placed in the corridor between its partition and the slot.

The floorplan now also keeps the slot wide enough for its own cells at a start density of at most 65%, the
density at which the held slot routed here. At this netlist the SRAM block still binds (240.7 um against
241.3 um). The floorplan check reads the slot's start density from the placement report and fails above
66%.

Two other fixes were tried and left. Widening the slot so that its cells would stand at 52% (288 um)
without holding them only halved the overflow, because the placer still spread the write engine east.
Widening it as well as holding the cells (277 um) gave 366, worse than the held 241 um slot, and cost four
points of utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-top-1``
     - slot 288 um
     - slot 277 um, held
     - slot 241 um, held (kept)
   * - core
     - 973.9 x 183.6 um
     - 1,021.1 x 183.6 um
     - 1,010.1 x 183.6 um
     - 973.9 x 183.6 um
   * - utilization at start and placed
     - 46.8% and 54.1%
     - 41.9% and 48.4%
     - 43.0% and 50.5%
     - 46.8% and 54.7%
   * - cells after placement
     - 166,056
     - 166,829
     - 176,476
     - 172,988
   * - ``clk_fab`` WNS and TNS
     - -803.5 ps and -1,546 ns
     - -742.8 ps and -1,589 ns
     - -625.2 ps and -1,651 ns
     - -650.2 ps and -1,543 ns
   * - ``clk_mem_a`` WNS
     - -124.7 ps
     - -124.7 ps
     - -124.7 ps
     - -124.7 ps
   * - global-route overflow
     - 14,261
     - 7,681
     - 366
     - 98

The global router's summary of the kept run:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             2101334        874710           41.63%             1 /  0 / 13
   M4             2226379       1096287           49.24%             1 /  0 / 46
   M6             4955953       1347219           27.18%             1 /  0 / 26
   M7             4993830        986818           19.76%             0 /  1 /  1
   Total         19901919       6311845           31.71%             3 /  3 / 98

The remaining 98 lie in one column of gcells in the corridor at the slot's west edge (x = 366 um), where the
placer pressed the bus stage of ``u_ch0`` to ``u_ch3`` against the region's wall. The placer's own repair
still puts about 1,900 um2 of buffers outside the slot, because the buffers that it adds join no region.
Most of them are repeaters on the write-data and read-half nets, which belong in the corridor.

The fabric clock still misses by 650 ps, on a path that placement cannot mend. It starts at the write
engine's operation register ``s3_kind``, whose select fans out through a chain of 16 buffers, and runs
through about 14 levels of the GF array into ``own_data_lo``:

.. code-block:: text

   Startpoint: u_write_engine/s3_kind[1]$_DFF_PN0_
   Endpoint: u_write_engine/own_data_lo[173]$_DFF_P_
   1483.43   data arrival time
   -650.16   slack (VIOLATED)

The DDR5-6400 miss of 124.7 ps, from the DFI input ``dfi_rddata_valid[0]`` into ``u_ch0``, did not change
with the floorplan. Hold, the clock tree and detailed routing were not run.
