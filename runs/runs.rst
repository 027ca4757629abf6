Runs
====

Each row is one run of a flow stage or check. Timing is at the SS corner in the main mode (``ddr6400``)
with the placement's parasitics and ideal clocks unless a record says otherwise. Hold is not timed before
the clock tree. A dash means that the stage does not produce the figure. Runs that decided something have a
record of their own in this folder.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 14 12 8 10 8 12

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cells
     - Area (um2)
   * - ``synth-top-1``
     - top
     - trial synthesis
     - about -3,700 / not read
     - -
     - -
     - -
     - 182,942
     - not read
   * - ``synth-top-2``
     - top
     - trial synthesis
     - about -1,055 / not read
     - -
     - -
     - -
     - 98,842
     - not read
   * - ``synth-channel-1``
     - partition
     - trial synthesis
     - met by the synthesis estimate
     - -
     - -
     - -
     - 26,690
     - 5,354
   * - ``place-channel-1``
     - partition
     - global placement
     - +182.8 / 0 (``clk_fab``), +264.2 / 0 (``clk_mem_a``)
     - -
     - 0
     - -
     - 34,351
     - core 79.4 x 158.8 um
   * - ``place-top-1``
     - top
     - global placement
     - -803.5 / -1,546,064 (``clk_fab``), -124.7 / -1,944 (``clk_mem_a``)
     - -
     - 14,261
     - -
     - 166,056
     - core 973.9 x 183.6 um
   * - ``place-top-2`` to ``place-top-5``
     - top
     - global placement
     - -625.2 to -991.9 (``clk_fab``)
     - -
     - 45,420 to 64
     - -
     - about 96,000 after synthesis
     - see the top placement records
   * - ``place-top-6``
     - top
     - global placement, RTL of f2fc370
     - -498.7 / -1,189,967 (``clk_fab``), -157.6 / -5,737 (``clk_mem_a``)
     - -
     - 229
     - -
     - 101,489 after synthesis, 178,907 placed
     - core 986.9 x 183.6 um
   * - ``place-channel-2``
     - partition
     - global placement
     - +144.6 / 0 (``clk_fab``), +171.4 / 0 (``clk_mem_a``)
     - -
     - 0
     - -
     - 27,710 after synthesis, 34,426 placed
     - core 79.4 x 158.8 um
   * - ``route-channel-1``
     - partition
     - detailed route and fill, whole sign-off
     - +97.4 / 0 (worst mode, SS, sign-off)
     - +6.7 at FF, +19.0 at SS
     - 0
     - 0 router, 0 beyond stock DRC markers
     - 36,586
     - 7,182 cells, utilization 57.5%
   * - ``scan-shift-1``
     - both levels
     - scan shift simulation of the placed netlists
     - -
     - -
     - -
     - -
     - -
     - partition chains 0, 1 and 3 and all 36 top chains fail; all pass with the clears held
   * - ``xcheck-1``
     - top RTL
     - four-state reset check
     - -
     - -
     - -
     - -
     - -
     - passes, 12,638 samples
   * - ``bench-1``
     - top RTL
     - testbench, RTL of f2fc370
     - -
     - -
     - -
     - -
     - -
     - six of eleven runs pass

Records
-------

The records in this folder are First synthesis of the top, First placement of both levels, Equivalence of
the placed partition, Protocol models, the five top placement records (the core slot's logic, the corridor
height, the channel-bus stage, the held slot on the newer RTL and the SRAM column) and Routed partition and
its sign-off, each under that title. ``place-top-2`` to ``place-top-5`` are the runs of the top placement
records. ``bench-1`` is the testbench built from the design description at the RTL of f2fc370, and again after the response registers gained their reset, with the same results, in Verilator,
with ``+period_ns=0.8889``. It passes writes, degraded, fold, reset_fabric, reset_all and config, and prints
``read_cycles_per_line`` 1.005, ``write_cycles_per_line`` 13.626, ``sequential_write_cycles_per_line``
3.642 and ``gf_lanes`` 32. ``scan-shift-1`` and ``xcheck-1`` are described with their commands in the
project's checks page, ``xcheck-1`` after the response tag and status gained their reset.
