Run 01: trial synthesis and the choice of H
===========================================

The whole RTL was synthesized at H = 6 and H = 4 to count cells before the
floorplan was sized. Two syntheses were read: a plain Yosys run (``synth``,
``abc -D 7000`` on the slow Liberty), which gives a quick count per unit, and
the flow's own synthesis (OpenROAD-flow-scripts, settings in
``flow/config.mk``), which feeds the floorplan.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - H
     - Cells
     - Cell area (um2)
   * - Yosys, generic script
     - 6
     - 38,465
     - 661,066
   * - Yosys, generic script
     - 4
     - 31,948
     - 547,406
   * - flow synthesis, ABC buffers removed
     - 6
     - 46,942
     - 706,524
   * - flow synthesis, ABC buffers removed
     - 4
     - 39,656
     - 586,017

Per unit at H = 6 (Yosys, each unit alone), against the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Measured
   * - adc_capture
     - 300
     - 245
   * - nco (each)
     - 600
     - 688
   * - mixer (each)
     - 1,600
     - 1,789
   * - dump_writer
     - 300
     - 475
   * - dump_reader
     - 400
     - 332
   * - moving_average (each)
     - 1,500
     - 3,321
   * - cordic
     - 4,500
     - 6,011
   * - combiner without the CORDIC
     - 3,500
     - 7,027
   * - history
     - 600
     - 600
   * - passthrough
     - 600
     - 288
   * - regport, bridges and banks
     - 2,500
     - 3,014
   * - OCCs
     - 300
     - 50

The moving-average sections hold 57 flops of sum and fill state per lane, and
the combiner's shared 42 x 25 multiplier alone is larger than the plan's
whole combiner. So even at H = 4, the lowest value the architects accept, the
block is larger than planned: the flow's synthesis gives 39,656 cells, and
the placed database of run 02 holds 45,013. H = 4 is therefore the value
nearest to 33,000 placed cells, and ``HARMONICS`` is set to 4. At H = 6 the
same ratio gives about 53,000 placed cells.

Nothing failed in this run. The cases and the model follow H from the
package.
