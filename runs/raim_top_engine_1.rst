Top placement: the write engine's hand-over and paths
=====================================================

Random writes ran at 13.6 fabric cycles a line, and at the top's last placement (``place-top-6``) the worst
``clk_fab`` path ran 40 levels from the read tracker's valid bits through the dispatch decision into the
write engine's entry states. Four placements of the top (``place-top-e1`` to ``place-top-e4``, with the
placed partition's views of ``place-channel-2``) followed the engine and tracker changes below.

A counting probe on the workload run showed why writes were slow. The final stage was busy 94% of the time,
because it could not finish an entry while the previous hand-over ran, and each hand-over took about 12.7
cycles. Every random write also cost five operations of the shared GF array: three landed lines, the new
data in the final stage, and the readout, each two cycles at 32 lanes.

The final stage now hands its entry to a one-entry buffer and goes on, the next hand-over starts in the
commit cycle of the last, and old data of a read-modify-write line is combined with its new data as it
lands, so that the final stage adds nothing for it. Random writes then ran at 11.4 cycles a line. At that
point the hand-over and the planner, which holds each entry until all its reads have credits, bind.

The timing changes replaced every find-first subtraction (synthesized as a 64-stage ripple chain) by a
prefix OR, registered the dispatch's free entry, the tracker's credit, the GF array's settings and the
slot picks, and kept the fabric port's intake out of the engine's decisions. The intake arrives at about
840 ps from the fabric port and the stripe map, so the engine now selects it last at the buffer's pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``place-top-6`` (9716457)
     - ``place-top-e1`` (5c64129)
     - ``place-top-e2`` (a2ef7c4)
     - ``place-top-e4`` (e1edfe8)
   * - ``clk_fab`` WNS (ps)
     - -498.7
     - -562.9
     - -451.3
     - -401.4
   * - ``clk_fab`` TNS (ns)
     - -1,190.0
     - -1,127.8
     - -630.2
     - -502.6
   * - global-route overflow
     - 229
     - 66
     - 213
     - 23
   * - cells placed
     - 178,907
     - 186,782
     - 184,479
     - 184,043
   * - synthesis estimate of the worst path (ps)
     - -305
     - -197
     - -66
     - -32
   * - random writes, cycles a line
     - 13.63
     - 11.43
     - 11.67
     - 11.67

``place-top-e3`` (277c827) gave -459.1 ps, -557.1 ns and 75 of overflow.

The worst path of ``place-top-e4`` starts in a channel bus's head pointer, runs through the fabric port's
landing select and the stripe map's ready into the intake, and reaches ``u_wbuf_hi`` at 1,271 ps, of which
the last 430 ps lie in the engine, mostly buffers of the intake's fan-out. The worst path that starts and
ends in the engine runs from ``d2_index`` through the pending-line lookup and the dispatch decision to
``e_state`` at 1,125 ps (-293.9 ps). The stripe map's configuration registers follow at -342 ps.

Not checked here: the hold, the other modes and corners, and routing. The synthesis estimates are those of
the flow's synthesis with ideal clocks, the placed figures those of the flow's placement.
