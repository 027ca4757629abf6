Top: the layout of the mended RTL
=================================

These runs take both levels from the RTL with the mends of Bench: defects seen at the ports through the whole
flow on four threads, on a new machine. Figures are at SS for setup and at FF for hold, on the flow's timer,
unless a line names sign-off.

The flow from committed files
  ``route-channel-10`` and ``route-top-40`` ran the landed RTL (1477f72) from synthesis, to see whether the flow
  repeats its layouts from committed files alone. Both came out figure for figure as ``route-channel-9`` and
  ``route-top-39``: the partition at +46.9 ps with 39,877 cells, the top at +1.3 ps setup and -1.3 ps hold with
  227,588 cells, 35,453.6 um2 and SLVT 29.31%, and 13 router violations. The top took 45 minutes: placement
  100 s, clock tree 183 s, global route 81 s, detailed route 468 s, routed repair 1,759 s and finish 50 s.

The partition (``route-channel-11``)
  The mended partition routes clean at +33.7 ps setup and +17.6 ps hold, with 40,358 cells (28,112 after
  synthesis). Its whole sign-off (``signoff-channel-9``) passes every check but those that need a passing
  workload run, as Sign-off of the routed partition gives for the layouts before it.

Congestion in the SRAM block's middle column (``route-top-41``)
  On the mended RTL the top's detailed route did not converge: its last eight iterations stayed between 700 and
  870 violations and it ended at 874, with 42 wiring faults, against 13 on the RTL before. 711 of the markers
  lay at x 545 to 575 um and y 65 to 100 um, in the middle logic column between the pending-write buffer and the
  P partials of the upper SRAM row, 338 along the buffer's pin edge and 187 along the partials'. The cell density
  there was no higher than elsewhere in the slot (at most 0.73 in 20 um bins), while the column carries the pins
  of four SRAMs a row pair. The routed repair that followed rose past 18,000 markers in its reroutes and was
  stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Middle column
     - Global route (ps)
     - Detailed route
     - Routed top (flow)
   * - ``route-top-40`` (RTL of 1477f72)
     - 24 um
     - -111.8
     - 13 violations, -67.1 ps
     - +1.3 / -1.3 ps, 13 violations
   * - ``route-top-41``
     - 24 um
     - -114.8
     - 874 violations, 42 wiring faults, -53.1 ps
     - stopped in the repair
   * - ``route-top-42``
     - 28 um
     - -199.7
     - 13 violations, -137.2 ps
     - -137.2 / +6.0 ps, 13 violations, SLVT 31.93%
   * - ``route-top-43``, the mask bit a cycle ahead
     - 28 um
     - -190.6
     - 13 violations, -125.6 ps
     - -126.5 / +7.0 ps, 13 violations, SLVT 34.18%
   * - ``route-top-44``, as ``route-top-43``
     - 24 um
     - -157.8
     - stopped in the detailed route
     -
   * - ``route-top-45``, on ``route-channel-12``
     - 28 um
     - -137.3
     - 13 violations, -62.8 ps
     - -30.4 / +1.1 ps, 13 violations, SLVT 28.10%

The plan step's read mask (``route-top-42``)
  With the column 28 um wide the detailed route came back to the 13 markers where the SRAM rows abut, but setup
  missed by 137.2 ps after the routed repair, which did not move it. The worst path ran from ``planner_entry``
  through a 64-way select of the hand-over's read mask (the degraded read's new wait) into ``planner_wait``, about
  900 ps of logic. The fetch step now registers the planned entry's bit of the mask's next value, which equals the
  mask in the plan step, and every testbench run keeps its result and cycle count (``bench-12``). The next paths
  ran from ``u_ch3``'s read data outputs to its bus stage's corridor registers (-123.7 ps), which this placement
  put at x 728 um, 370 um east of the partition, behind eight buffers; in ``route-top-40`` and ``route-top-41``
  they sat above the partition.

The partition's write data inputs (``route-top-43`` to ``route-top-45``)
  With the plan step's select gone, the worst paths of ``route-top-43`` ran from the top's side copies of the
  write halves into the far partitions' ``ch_wr_data`` (-125.6 ps after the detailed route, -126.5 ps routed),
  where ``route-top-40`` had closed. The side copies are clocked about 650 ps after the port, balanced to the
  partitions' registers, while the partition's pin takes the clock at about 270 ps and its view adds a setup
  that rises with the input's transition. ``route-channel-11`` asked more there than ``route-channel-9`` did. The
  partition's budget on ``ch_wr_data`` was raised from 600 to 640 ps (``route-channel-12``: +15.5 ps setup and
  +14.9 ps hold on the flow's timer, 40,385 cells), so that it keeps more of the cycle for those inputs. On it
  ``route-top-45`` routed at -62.8 ps, and the routed repair took it to -30.4 ps in two of its ten rounds, the others
  being undone. ``route-top-44`` tried the 24 um column on the same RTL and was stopped at its detailed route for
  the CPU, once ``route-top-45`` had started.

What is left (``route-top-45``)
  The worst paths now run from the rebuild pointer into the plan step's read channels (``u_rebuild_seq/pointer``
  to ``u_write_engine/planner_read_ch``, -30.4 ps), through the compare of the planned stripe with the pointer,
  and from ``fab_rsp_ready`` into the response-queue SRAMs (-27.8 ps). Hold meets at +1.1 ps at FF. The layout keeps
  the 13 markers where the SRAM rows abut and has no wiring fault; SLVT is 28.10% of the top's logic cells. Its
  sign-off had not ended when this round closed; the parts that did are in the run table.

