Top: closing setup on the mended RTL
====================================

These runs take the top from the misses of ``route-top-45`` to a routed layout of the mended RTL, each from
synthesis through the whole flow on eight threads. Figures are at SS for setup and at FF for hold, on the flow's
timer with the partitions' views, unless a line names flat timing or sign-off.

What ``route-top-45`` missed
  Flat timing over both levels (the project's flat-timing session, at SS in ``ddr6400``) found 179 ends short of
  setup, in seven groups: 123 write-data inputs of the far partitions from the top's side copies of the write
  halves (107 into ``u_ch0``, worst -21.4 ps); 29 configuration-word inputs of ``u_ch0`` and ``u_ch7`` from the
  stripe map's one register of each bit, which fanned out along the whole strip (-18.3 ps); 8 of the plan step's
  read channels from the rebuild pointer, through the compare of the planned stripe with it (-30.4 ps); 10 ends
  from ``fab_rsp_ready``, at the response-queue SRAMs' enables and addresses and the staging register's clock
  gate (-27.8 ps); 4 read-tracker clock-gate enables from the stripe map's channel state (-12.9 ps); 4 partition
  scan inputs (-12.7 ps); and one select register (-0.4 ps). The flow's own timer read the same paths within
  0.1 ps. The four partitions at the strip's ends kept 92 to 157 ps of setup on their outputs to the channel
  buses and 56 to 117 ps of hold on their inputs.

Changes for ``route-top-46``
  The plan step's compare moved a cycle ahead: the rebuild sequencer states the pointer's step in each cycle and
  hands out its next pointer, and a register holds the compare for the stripe that the plan step will hold. The
  response queue got a one-line spill register, so that its reads no longer wait for the held line to leave and
  ``fab_rsp_ready`` reaches registers only. The clock tree stage delays the ``clk_fab`` pins of ``u_ch0``,
  ``u_ch1``, ``u_ch6`` and ``u_ch7`` to 40 ps after the latest partition pin (42.5 to 43.9 ps in the stage's log).
  Synthesis gave 133,776 cells.

``route-top-46``
  Global route -112.1 ps (TNS -4,107 ps), detailed route -64.7 ps (TNS -233 ps), routed repair -45.9 ps (TNS
  -173.5 ps) with hold +1.7 ps, 226,416 cells, 35,819.3 um2, SLVT 27.95%, and the 13 router violations where the
  SRAM rows abut. The response queue's paths and the pointer's compare in the plan step were gone; the worst path
  now ran from the planner's step register through the fetch's select of the entry table and the compare into
  the new register (-45.9 ps), then from the configuration word into ``u_ch0`` (-27.4 ps) and from ``scan_in[10]``
  into ``u_ch1``'s scan input (-21.1 ps), whose view asks for the data 188.5 ps before the partition's clock pin.

``route-top-47`` (branch fetch-select-config-copies-trial, not merged)
  The fetch's select from a register of its own, and a copy of the configuration word's registers for each
  partition: 134,917 cells after synthesis, global route -145.7 ps (TNS -13,040 ps), detailed route -66.5 ps (TNS
  -832 ps), the worst from a side copy into ``u_ch6`` (-66.5 ps) and the fetch into the compare's register still
  at -43.5 ps. The routed repair was stopped for the CPU once the next change was written.

The plan both ways
  In place of the compare a cycle ahead, the plan step now forms its plan twice, with the replaced channels'
  lines lost and with them available, and the compare of the planned stripe with the rebuild pointer picks one at
  the end, so the compare runs beside the plan's logic. The sequencer and the top's wiring return to what they
  were. Every testbench run gives the same figures and errors as on the RTL before.

``route-top-48`` (branch write-copies-trial, not merged)
  The plan both ways, a copy of the configuration word for each partition, a copy of the write halves for each
  partition (1,024 more registers) and the partition of ``route-channel-13``, whose DFI outputs are sized for
  35 fF. 136,743 cells after synthesis; global route -94.8 ps (TNS -2,633 ps), the worst now inside a channel bus,
  from its corridor register to its landing slots. The detailed route did not converge: 98,536 violations after
  the first iteration, 2,416 after the sixth, then 2,905 and 3,550 in the seventh, where it was stopped. Placement
  had put all eight copies of the write halves, 2,048 registers, at the core slot's two edges (x 368 to 410 um and
  700 to 728 um, y 139 to 182 um), since the top's cells stay in the slot, so the copies only crowded those
  edges and brought the wires no nearer the partitions.

The partition (``route-channel-13``)
  Its DFI outputs now drive 35 fF in the flow and in its sign-off, the top's wires to its ports beside the ports'
  10 fF, where 48 of them went over the slew limit at SS in the top's sign-off of ``route-top-39``. It routes clean
  at +9.0 ps setup and +17.5 ps hold, with 39,837 cells (27,892 after synthesis), 7,507.9 um2 and SLVT 1.45%.

``route-top-49``, the layout this round keeps
  The plan both ways and a copy of the configuration word for each partition, on ``route-channel-13``; the write
  halves keep their side copies. 134,859 cells after synthesis; global route -101.7 ps (TNS -7,508 ps), the worst
  from the side copies into ``u_ch6``; detailed route -19.1 ps (TNS -102 ps); the routed repair kept six of its
  twelve rounds, two of which gave back setup (15.3 and 9.6 ps) for fewer pins at their slew and load limits, and
  ended at +0.5 ps; the late ends' swaps to LVT buffers then left +5.7 ps setup and +5.9 ps hold at FF, with 235,605
  cells, 36,248.8 um2, SLVT 29.54% and the 13 router violations where the SRAM rows abut. The routed repair took 35
  minutes and the whole top 49 minutes on eight threads. Flat timing over both levels (``checks-10``) meets setup
  at +5.7 ps in both grades, from a side copy into ``u_ch1``, and misses hold by 2.1 ps at FF on ``scan_out[0]``.

Sign-off of ``route-top-49`` (``signoff-top-15``)
  Sign-off ran in parts, since its timing scenes run one after another and its LVS needs about 28 GB alone: the
  static parts on two cores, slack, electrical, parasitics and corners on three, routing on one, DRC on six, and LVS
  on one once DRC had ended. The static parts pass but size (1.346e5 cells against 48,000), and DRC passes on its
  sample of 440 of the die's 2,200 windows. Setup misses by 1.9 ps at SS in both grades, at two partition outputs
  into their channel buses' registers (``u_ch1``'s ``ch_rd_data[254]`` and ``u_ch0``'s ``ch_stat_in_reset``), both
  in the partitions that are clocked 40 ps late, where the flow's timer and flat timing read +5.7 ps. Hold misses at
  TT in ``ddr6400`` by up to 19.3 ps on 11 memory-side scan outputs of the partitions (``scan_out[25]``, ``[24]``,
  ``[29]``, ``[13]``, ``[17]`` and six more; by 0.7 ps on ``scan_out[25]`` in ``ddr4800``), which the flow does not
  time at TT and which count against the PHY clock's latency that the constraints estimate for TT (445 ps, from
  ``route-top-24``; the flat session measured the mean at the DFI registers 22 to 36 ps earlier at SS and FF), and
  at FF by up to 6.3 ps in both grades and 12.5 ps in ``scan_shift`` on the partitions' fabric-side scan inputs
  (``scan_in[10]``, ``[30]``, ``[34]``, ``[6]``, and ``[26]`` in ``scan_shift``). The partitions' ``clk_mem_a`` pins
  miss the pulse width of their timing views (-80.7 ps at SS, -36.5 ps at TT, -34.8 ps at FF), and at TT in every
  mode 24 of the partitions' DFI address outputs are over the 0.32 ns slew limit (at most 0.347 ns, none at SS or
  FF): the view's transition at ``dfi_address[19]`` rises from 190 ps at the pin's own 22 fF to 519 ps at 46 fF,
  because the partition's output buffer stands 128 um from its pin, beside the DFI register.
  Sign-off's verdict on these parts is FAIL on slack and OPEN on electrical; parasitics and corners pass. The timing
  part took 3 h 7 min, DRC 1 h 55 min on six cores, routing 1 h 26 min and LVS 22 min. The clock and constraint
  audits were not run.
