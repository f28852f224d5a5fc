Run 11: release 1.0
===================

Run 11 built commit a73fe81 from a clean checkout (build folder empty) with
``make gds && make handoff``: run 10's flow with the delay chains ahead of
the clock controllers' own flops taken out after the tree. Its ECO stage was
read from commit c986579 (``git pull`` before the ECO started, no earlier
stage's input changed): the second round repairs hold in shift mode with
func's crossing bounds. ``make handoff`` then ran that round again, because
its stamp now lists ``flow/crossing_bounds.tcl`` and ``hpd_shift.sdc``, and
built and checked the views (11 of 11). The views were committed
(762afdc), and ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout
of that commit, with its build folder linked to run 11's (every stage stamp
matched, so no stage ran again), failed one check:

::

    fail setup/func/slow_1p08V_125C: -0.2073 ns (at least 0), u_ma_sec1.phase[0]$_DFFE_PN0P_/Q to u_dump_reader.out_lane[0]$_DFFE_PN0P_/D; 3 of 11442 endpoints miss, by 0.2641 ns in all

The shift round sees only the shift constraints, and its legalization and
rerouting (106 cells, 209 nets) had moved that clk_sys path, the ready
handshake between section 1 and the dump reader. Every other check passed.
So the ECO got a third round, in func mode as the first, after the shift
round (commit 94ffa55). The shift round's database was kept as eco2 and only
the new round ran, then the views were built, checked and committed again,
and the release run was repeated on a clean checkout of the release commit
with the same build folder.

.. list-table:: Run 11, setup WNS / TNS (ns) at slow, func (1.12 times the capacitance once extracted)
   :header-rows: 1

   * - Stage
     - clk_sys
     - path delay (crossings)
   * - clock tree (calibrated)
     - +0.001
     - 
   * - global route, after repair
     - -0.044 (2 endpoints)
     - 
   * - global route report
     - -0.252 / -1.015
     - +1.052
   * - extracted, before the ECO
     - +0.135
     - -0.465 / -5.046
   * - after ECO round 1, func (30 cells, 60 nets)
     - +0.093
     - +0.168
   * - after ECO round 2, shift hold (106 cells, 209 nets)
     - -0.207 at sign-off (3 endpoints)
     - +0.155 (shift session); shift hold +0.071 at fast
   * - after ECO round 3, func
     - see the release sign-off below
     - 

Global routing used 30.1% of the resources with no overflow; detailed
routing ended with 0 markers, 2,637,592 um and 349,830 vias. The tree
stage took out 42 delay buffers ahead of the controllers, and the own clock
report on the routed database at slow gives clk_sys 2.638 ns (latest sink
``u_dump_reader.capture_i[13]``), clk_adc 2.269 ns and clk_reg 0.868 ns,
skew 0.332, 0.121 and 0.014 ns.

Run times at 8 threads, with other runs beside it: placement 230 s, clock
trees 93 s, global routing 381 s, hold 121 s, detailed routing 1,123 s, ECO
rounds 696 s and 362 s.

Release sign-off
----------------

With the third round, clk_sys setup at slow is +0.060 ns (6 cells, 14 nets
changed) and shift hold at fast +0.072 ns. ``SIGNOFF_ARGS=--release make
signoff`` on a clean checkout of 3afc051 (same build folder, no stage ran
again) passed 30 checks, among them lock, rebuilt (the committed views equal
the rebuilt ones), slack (57 of 57), electrical, antenna, routing, drc, lvs,
ir (0.186%, 2.23 mV at 67.8 mW) and goals, and failed only record:

::

    fail excepted_endpoints: 25314, recorded as 25306 (within 0.02)

Every own check passed: hand-off views 11 of 11, scan shift 25 of 25,
four-state reset on the RTL and the synthesized, final and hand-off netlists,
both OCC simulations (1,553 of 1,553 on the routed netlist at each corner),
the clock report 48 of 48 (clk_sys 2.638 ns, skew 0.332 ns at slow), the
floorplan check, the cell breakdown (49,372 placed cells) and the pictures.
``signoff run --only constrained,exceptions --record`` renewed the endpoint
counts in runs/signoff.csv (f9d07cf), and ``signoff run signoff/hpd.toml
--release`` on a clean checkout of f9d07cf, with the same build folder, gave
the verdict in the README.
