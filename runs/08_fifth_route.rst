Run 08: fifth pass, placement density and wire estimates
========================================================

Run 08 took the outline from the lock as fixed figures and ran the flow of
commits fbdce08 and a3fdef8 on the frozen RTL (555231a), from the floorplan
to GDS. It was started three times. Each restart was decided at placement or
global route, from the legalization report or the repair log.

Placement density
-----------------

The first placement moved 4,878 cells by more than 10 um in legalization,
up to 299 um (``_60340_``, a mixer cell, from (576, 26) to (569, 318)). A
placement stopped before legalization showed why: 2,232 cells lay on the two
dump SRAMs, all of them clk_adc band cells. The band region had one box that
reached down beside each dump SRAM, and global placement keeps a group inside
its region's bounding box, not its boxes. With the band cut into three boxes
that leave the SRAMs out, 1,264 cells still lay on them, which places the
fault in the bounding box. The band is now one rectangle above the dump
SRAMs and their halos.

.. list-table:: Legalization after global placement
   :header-rows: 1

   * - Band region
     - Cells on the dump SRAMs
     - Moved over 10 um
     - Largest move
   * - run 07's region (one box beside each SRAM)
     - 2,232
     - 4,878
     - 299 um
   * - three boxes clear of the SRAMs
     - 1,264
     - 2,551
     - 214 um
   * - one rectangle above the SRAMs
     - 0
     - 1,738
     - 58 um (repair buffers at the history SRAM pin row)

With the density fault gone, setup repair may buffer again at placement and
after the tree. The legalization that follows it moved no cell by more than
10 um at placement (127 moved) and 450 after the tree, mostly SRAM tie cells
and hold delay cells in front of the dump SRAM pins, by up to 50 um. With
the old region, the same repair after the tree put clk_adc at -1.766 ns
(u_nco.phase, 200 um moves in the mixer bank); with the new one +0.074 ns.

Rebuffer chains
---------------

Run 07's worst path ran through 21 ``rebuffer`` buf_1 cells in series within
20 um (2.2 ns). Removing every rebuffer cell that drives another and sizing
again was neutral at placement and after the tree, but took clk_sys at
global route from -0.666 to -1.137 ns. Removing only runs of four or more
within 25 um did the same there (-0.674 to -1.315 ns):

::

    final |       0 |     230 |      259 |      0 |   154 |    +0.2% |   -0.674 | ... | u_combiner.u_cordic.g_stage\[10\].y_in\[15\]$_DFF_PN0_/D
    rebuffer cells in chains of four or more: 111
    final |     111 |     101 |      259 |      0 |   122 |    +0.0% |   -1.315 | ... | u_combiner.u_cordic.g_stage\[10\].y_q\[13\]$_DFF_PN0_/D

So chains are removed only at placement and after the tree, where it was
neutral, and global route keeps its repair as in run 07. The third start ran
global routing that way, and the record's figures below come from it.

Wire estimates
--------------

Placement and the clock-tree stage used the wire RC calibrated on run 07
(doc/plan.rst, Wire estimates). The table below times run 08's own databases
at each stage, with the stock and the calibrated values, on the 20 endpoints
that were worst once extracted (``flow/endpoint_slack.tcl``,
``scripts/endpoint_table.py``). Over those 20, the mean slack after the tree
is +0.224 ns with the stock values and +0.014 ns with the calibrated ones,
against -0.147 ns extracted, so the calibration takes away about 0.21 of the
0.37 ns by which the stock estimate was optimistic. Global route reads
-0.252 ns on the mean but splits the endpoints: it is up to 0.45 ns
pessimistic on the CORDIC stages and up to 0.71 ns optimistic on section 2's
decode paths (``u_ma_sec2.read_word`` to ``old_q``, +0.321 ns at global
route and -0.391 ns extracted). On that path every stage is slower once
extracted, most on the long nets from the capture flops at the SRAM pins
(``read_word[10]`` drives 87 fF from an sdfrbpq_1). The per-class factor
cannot catch that split, which is why the plan keeps global route as the
stage that judges timing and the ECO sizes at extracted parasitics.

.. include:: 08_endpoints.rst

At global route the failing endpoints were, by register group: the CORDIC's
doubled stages with the widest y (iterations 9-10 and 11-12, -0.678 ns),
``u_combiner.tau_p`` (-0.311 ns), the combiner's multiplier (-0.244 ns),
the next doubled CORDIC stage (-0.163 ns) and section 2's lane sums
(-0.121 ns). The CORDIC paths are two 24- and 26-bit carry chains in series,
about 7.3 ns of cells, so they are fixed in the RTL (commit cc20405, run 09).

The lane-sum path of run 07 (``u_ma_sec1.work_q`` to ``lane_sum_q``) is a
25-bit subtract in a four-cycle step. With the chain gone it was -0.001 ns
at run 08's global route and is not among the 20 worst extracted endpoints.

Results
-------

.. list-table:: Run 08, clk_sys setup at slow (1.12 times the capacitance once extracted), func
   :header-rows: 1

   * - Stage
     - WNS / TNS (ns)
   * - placement (calibrated)
     - -0.129
   * - clock tree (calibrated)
     - -0.201 / -2.000
   * - global route, after repair
     - -0.674
   * - extracted, before the ECO
     - -0.391 / -3.247 (clk_adc -0.118)
   * - after ECO round 1 (65 cells, 286 nets)
     - -0.273 / -3.297 (clk_adc +0.134)
   * - after ECO round 2 (7 cells, 142 nets)
     - -0.171 / -1.563

Global routing had no overflow (29.9% of the resources), detailed routing
ended with 0 markers, 2,620,332 um and 350,792 vias, and check_antennas found
no net before or after either ECO round, so the ECO's antenna rounds did not
have to run. Hold at fast after the ECO: +0.052 ns (func). The history SRAM
pins got 150 pin buffers and 128 capture flops at A_DOUT. Run times at 8
threads, with other runs beside it: placement 119 s, clock trees 95 s,
global routing 311 s, hold 80 s, detailed routing 955 s, ECO rounds 404 s and
383 s.

Not checked: sign-off was not run on run 08, since the CORDIC change
followed; the electrical check of the history SRAM pins and the clock report
wait for run 09.
