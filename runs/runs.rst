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

Records
-------

The records in this folder are First synthesis of the top, First placement of both levels, Equivalence of
the placed partition and Protocol models, each under that title.
