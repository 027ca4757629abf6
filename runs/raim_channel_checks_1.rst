Layout checks of the routed partition
=====================================

The project's clock tree and cell mix checks ran for the first time on the routed partition of 06:30 UTC on 25
December 2026 (``build/raim_channel/final.*``), and the flat timing and cell mix on a placement of the top made
from the same checkout at 08:36 UTC. The Clock trees, Flat timing and Cell mix sections of the project checks page
describe the scripts.

Partition
---------

``make -k clock-check-raim_channel`` fails at SS in both grades and passes in the other four sessions. Every
insertion and skew is well inside its limit. The channel clock's falling edge reaches the memory side up to
28.6 ps after its rising edge, against the 15 ps that the plan budgets, and in ``ddr6400`` that leaves a low
phase of 596.4 ps against the 600 ps minimum::

  clock_check: channel tree insertion                368.7 ps  limit <= 700   pass  at u_xfifo_rd/g_section[0].g_entry[1].word[238]$_DFF_P_/CLK
  clock_check: channel tree skew                      31.7 ps  limit <= 80    pass  earliest u_dfi/dfi_wrdata[280]$_DFF_P_/CLK
  clock_check: channel tree duty-cycle distortion     28.6 ps  limit <= 15    FAIL  fall +28.6 ps against rise at u_dram_seq/entry_id[5][2]$_DFFE_PP_/CLK
  clock_check: channel tree pulse width              596.4 ps  limit >= 600   FAIL  at u_dram_seq/entry_id[5][2]$_DFFE_PP_/CLK
  clock_check: channel tree: at the mux output, fall +24.0 ps against rise, late

Cause
  Of the 28.6 ps, 24.0 ps is already present at the mux output ``u_clk_mux/u_out/Y``. The port buffer, the
  trunk inverters and the clock gate ``u_gate_a`` each shift the falling edge by less than 2 ps, but the mux's
  ``OR3x4`` output cell takes 55.1 ps to fall and 29.4 ps to rise at the late SS corner, so it alone adds
  25.7 ps. The inverter pairs of the tree add about 4.6 ps more. In ``ddr4800`` the figures are 25.1 ps at the
  worst sink and 20.6 ps at the mux output.

Fix
  None yet. The mux's output stage needs a cell whose rise and fall delays match, or an inverting stage whose
  distortion cancels that of the next, in the clock mux wrapper.

``make cell-mix-raim_channel`` passes: 111 of 36,586 logic cells are SLVT (0.30%), 0.31% with the fill, decap
and tap cells, and placement started at 52.01%.

.. list-table::
   :header-rows: 1

   * - Figure, partition
     - SS (``ddr6400`` / ``ddr4800`` / ``scan_shift``)
     - FF (same order)
     - Limit
   * - ``clk_fab`` insertion / skew (ps)
     - 277.2 / 29.5 in every mode
     - 167.0 / 18.9 in every mode
     - 595 / 100
   * - channel insertion (ps)
     - 368.7 / 386.4 / 380.0
     - 221.2 / 229.7 / 226.5
     - 700
   * - channel skew (ps)
     - 31.7 in every mode
     - 23.9 in every mode
     - 80
   * - duty-cycle distortion (ps)
     - 28.6 / 25.1 / not held
     - not held
     - 15
   * - narrowest channel pulse (ps)
     - 596.4 / 808.2 / 4,974.4
     - 609.5 / 817.3 / 4,984.7
     - 600

Top
---

``make cell-mix-raim_top`` fails on the start utilization of 47.46%, as the top's listed miss says, and on the
channel between ``u_ch0`` and ``u_ch1``, which measures 10.04 um because ``u_ch1`` stands 48 nm east of its
neighbours' pitch. The SLVT share is 17.57% of the top's logic cells and 6.57% with the eight partitions.

``make -k flat-timing`` fails in every session. On the placed top every clock is ideal and the top's wires are
estimated, so these figures are estimates. Setup at SS is the top's own -612.5 ps. The DFI outputs meet setup by
427.7 ps in ``ddr6400`` at SS with the PHY latency set to the mean arrival at the 5,736 DFI registers, and miss
hold by up to 17.2 ps at FF in ``u_ch3``, whose registers are clocked earliest while the top's memory clock nets
are unbuffered.

Not checked
-----------

The clock check has not run at the top, which is not routed. The flat timing has not run with a routed top.
