Run 21: SRAM antenna diodes, every release rebuilt
==================================================

Run 21 built every release from an empty build folder on a machine with no
earlier build, with the SRAM antenna stage (doc/plan.rst, SRAM antenna
diodes) added to release 1.0's flow, at 8 threads. The flow's scripts are
those of commit aed8908. Every later release is an ECO on release 1.0's
database, so each was built again on the database with the diodes.

Antennas before the stage
-------------------------

``build/flow/eco3.gds`` is release 1.0's third ECO round, the database
that was release 1.0's final one before the stage, streamed with
``GDS_STEM=eco3 scripts/flow/gds.sh``. ``tests/flow/antenna_strict.sh`` on
it (586 s, 2.4 GB, 4 threads):

.. code-block:: text

   Ant.b_Metal4 at (1256.88, 488.87): ratio 221.9
   Ant.b_Metal4 at (1233.92, 490.47): ratio 219.3
   Ant.b_Metal4 at (1256.88, 490.47): ratio 221.9
   Ant.b_Metal4 at (1233.92, 488.87): ratio 219.3
   (the same four gates again for Metal5, TopMetal1 and TopMetal2)
   antenna_strict: 16 markers in 4 categories, 31 categories checked

The four gates lie inside ``u_ma2``, about 45 um from its address pins. The
check names no net, so the nets were found from the routes in
``build/flow/eco3.def``: of the eight ``A_ADDR`` nets of ``u_ma2``,
``A_ADDR[5]`` (``net14374``) and ``A_ADDR[7]`` (``net14372``) have the most
Metal4, 150 and 154 um, against 101 to 142 um for the others, and both
also run 247 to 310 um on Metal5. The markers' Metal4 share is 147 and 152
of their ratio, and up to Metal3 it is 67 to 75.

The stage
---------

.. code-block:: text

   SRAM antenna diodes on eco3
   diodes beside SRAM inputs and beside cell inputs that SRAM outputs drive: 1881
     on nets that a cell or an SRAM drives: 645, farthest from its pin 55.23 um
     on SRAM inputs tied off: 1236, farthest of all diodes from its pin 77.64 um
   diodes added where check_antennas still reported a net: 0
   nets rerouted: 1877

Detailed routing ended with 0 violations, and ``check_antennas`` found no
net. The 645 are 380 SRAM inputs that cells drive and 265 cell inputs that
SRAM outputs drive. The median distance from pin to diode is 18.6 um for
them and 32.0 um for the tied inputs (``reports/sram_antennas_diodes.txt``).

Timing at extracted parasitics, func mode (flow's reports, 5% derates):

.. list-table::
   :header-rows: 1

   * - Check
     - third round
     - after the diodes
     - fourth round (final)
   * - clk_sys setup, slow
     - +0.060 ns
     - -0.023 ns
     - +0.123 ns
   * - clk_sys hold, fast
     - +0.100 ns
     - +0.073 ns
     - +0.073 ns
   * - path delay setup, slow
     - +0.087 ns
     - +0.087 ns
     - +0.150 ns

The failing path was ``u_ma_sec1.phase[0]`` to ``u_dump_reader.out_lane[0]``,
the path that the third round was added for: the net of ``_85068_``
(``nand2_1``) went from 0.059 to 0.068 pF and its delay from 0.556 to
0.616 ns. The fourth round sized 2 cells up and rerouted 5 nets. The new
worst hold, +0.073 ns at fast, is ``u_dump_reader.rd_enable`` into the dump
SRAM's ``B_REN``, whose net was rerouted to its diode.

The later releases
------------------

The release 1.2 power recovery's second round found one port path below its
hold floor, as in run 14 (``scan_in[6]`` into ``g_lane[0].u_nco.angle[1]``,
+0.050 ns after round 1), and five clock leaf nets at 9 pins, one more than
Liberty's fanout limit of 8, since the diode at an SRAM clock pin counts in
OpenSTA's fanout. Its ``repair_design`` for them stopped on RSZ-0074 (no
global route to a pin of net ``_19348_``). The stage's electrical check now
sets antenna diodes aside in the fanout, as sign-off does, and the round
added the one delay cell (``hold18442``) and nothing else.

.. code-block:: text

   release 1.1   func_eco: 16 cells added (15 and 1 antenna diode), 2 removed, 39 nets with changed pins
   release 1.2   889 clock buffers resized, 1 delay cell added
   release 1.3   spare cells, then the metal-only ECO (23 nets with other routing)
   release 1.4   port_eco: 41 cells added (40 and 1 antenna diode), 1 removed, 95 nets with changed pins
   release 1.5   ack_eco: 118 cells added, 205 nets with changed pins

Stage times (seconds, ``reports/*.time``):

.. code-block:: text

   release 1.0  floorplan 5  place 105  cts 75  grt 248  hold 83  route 738
                eco1 479  eco 285  eco3 323  sram_antennas 419  eco4 577  gds 7
   release 1.1  synth 33  func_eco 516  gds 6
   release 1.2  power_eco rounds 501, 288, 82  gds 10
   release 1.3  spare_cells 511  held_route 719  synth 33  gds 8 and 10
   release 1.4  synth 35  port_eco 923  gds 10
   release 1.5  synth 33  ack_eco 965  gds 9

Two sign-off runs and two antenna checks ran beside the later stages, so
their times are longer than run 19's.

The GDS antenna check
---------------------

``tests/flow/antenna_strict.sh`` on each release's ``final.gds`` at 4
threads:

.. code-block:: text

   release 1.0  build/flow/final.gds       0 markers, 542 s
   release 1.1  build/eco/final.gds        0 markers, 623 s
   release 1.2  build/power_eco/final.gds  0 markers, 764 s
   release 1.3  build/spare/final.gds      0 markers, 788 s
   release 1.3  build/metal_eco/final.gds  0 markers, 948 s
   release 1.4  build/port_eco/final.gds   0 markers, 871 s
   release 1.5  build/ack_eco/final.gds    0 markers, 768 s

Sign-off records
----------------

``signoff run signoff/NAME.toml --record`` on this build for each
configuration, each with its own ``--out``, two to four at a time beside the
later stages; the hand-off views were built (``make handoff``) and the changed
ones copied into ``handoff/`` before the hpd_ack run. Figures at slow are
func's, hold is the worst of every mode and corner.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup / hold (ns)
     - Power (mW)
     - Wire (mm)
   * - hpd (release 1.0)
     - SIGNOFF PASS, 29 passed
     - +0.123 / +0.066
     - 67.84
     - 2,666.7
   * - hpd_eco (release 1.1)
     - SIGNOFF FAIL, 30 passed; goals: nets_rerouted 48 (at most 47)
     - +0.123 / +0.066
     - 67.86
     - 2,668.6
   * - hpd_power (release 1.2)
     - SIGNOFF PASS, 31 passed
     - +0.085 / +0.072
     - 55.43
     - 2,671.0
   * - hpd_spare (release 1.3, base layers)
     - SIGNOFF FAIL, 29 passed; goals: nets_rerouted 385 (at most 376)
     - +0.083 / +0.072
     - 55.44
     - 2,684.3
   * - hpd_metal (release 1.3)
     - SIGNOFF PASS, 31 passed
     - +0.083 / +0.072
     - 55.46
     - 2,687.3
   * - hpd_port (release 1.4)
     - SIGNOFF PASS, 31 passed
     - +0.048 / +0.072
     - 55.53
     - 2,696.3
   * - hpd_ack (release 1.5)
     - SIGNOFF PASS, 32 passed
     - +0.048 / +0.072
     - 55.59 (clock network 17.64)
     - 2,712.3

The two goals that fail bound how many nets an earlier release's stage routed
again. Release 1.1's functional ECO rerouted seven neighbouring nets whose
pins did not change (``_02185_``, ``_33399_``, ``_34343_``, ``net12584``,
``net16750``, ``net17624``, ``u_history.slot[3]``), where run 13 rerouted six
(``u_combiner.tag_entry[13]`` instead of the first and the last). The
spare-cell stage moved 245 neighbouring nets around its 140 tie nets, where
run 15 moved 236 by sign-off's count. Both goals are kept at their old
counts and the misses stand in ``signoff/pending``. Against run 20, release
1.5's setup at slow moved from +0.057 to +0.048 ns, power from 55.49 to
55.59 mW (clock network 17.55 to 17.64 mW), and sign-off's count of nets
rerouted by its ECO from 280 to 285.

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` at commit 566e180, with a clean
working tree, in run 21's build folder, where no stage ran again.

.. code-block:: text

   PASS handoff 217 s: 11 passed, 0 failed
   FAIL antenna_port_eco 817 s: FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/antenna/port_eco/antenna_strict.lyrdb'
   FAIL antenna_ack_eco 847 s: FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/antenna/ack_eco/antenna_strict.lyrdb'
   PASS signoff_hpd_ack 1041 s: SIGNOFF PASS hpd_ack: 33 passed; not applicable: levels
   FAIL signoff_hpd_spare 1382 s: SIGNOFF FAIL hpd_spare (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults
   FAIL signoff_hpd_spare: no SIGNOFF PASS
   PASS signoff_hpd_metal 1627 s: SIGNOFF PASS hpd_metal: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd_port 1676 s: SIGNOFF PASS hpd_port: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd 1321 s: SIGNOFF PASS hpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff_hpd_power 1387 s: SIGNOFF PASS hpd_power: 32 passed; not applicable: rebuilt, levels
   FAIL signoff_hpd_eco 1422 s: SIGNOFF FAIL hpd_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, levels
   FAIL signoff_hpd_eco: no SIGNOFF PASS
   PASS scan_shift 436 s: 25 passed, 0 failed
   PASS reset_rtl 6 s: 1 passed, 0 failed
   PASS reset_synthesized 19 s: 9 passed, 0 failed
   PASS reset_final 34 s: 9 passed, 0 failed
   PASS reset_handoff 32 s: 9 passed, 0 failed
   PASS occ 21 s: grep -q '^FAIL .*shift: .*short high' build/sim_occ/occ_scan_en_while_clk_scan_high.log
   PASS occ_final 153 s: 1553 passed, 0 failed
   FAIL clock_report 392 s: make[1]: *** [Makefile:746: clock-report-routed] Error 1
   PASS floorplan 5 s: check_floorplan: 0 failures
   PASS cells 26 s: ack_eco         0
   PASS pictures 14 s: build/pictures/spares.png: 1200x828, 910 spare cells, 6 used
   16 passed, 146 failed

The run took 92 minutes. Of its own checks the clock report failed, on clk_sys
insertion at slow in func and capture, 2.6477 ns at
``u_dump_reader.capture_i[16]`` against the own goal of 2.6425 ns (52 passed,
2 failed; run 20 read 2.635 ns). The cell report counts 49,543 design cells
on release 1.5's database (run 20: 49,545).

The GDS antenna checks of that run failed without judging a layout: KLayout
took the relative report path (``build/signoff/antenna/...``) from the GDS's
folder, could not write the report, and still exited 0, and the script then
stopped on the missing report (ack_eco and port_eco). The other five were
stopped by hand, so the run's count of failures includes that stop. Commit
7a237f9 makes the script's paths absolute and fails it on an error line in
KLayout's log or a missing report. The script of 7a237f9 then ran on all
seven GDS and on the database before the diodes, three at a time at 4
threads, with relative output folders (``build/antenna_check/NAME``):

.. code-block:: text

   release 1.5  ack_eco    0 markers, 901 s
   release 1.4  port_eco   0 markers, 864 s
   release 1.3  metal_eco  0 markers, 910 s
   release 1.3  spare      0 markers, 911 s
   release 1.2  power_eco  0 markers, 869 s
   release 1.1  eco        0 markers, 875 s
   release 1.0  flow       0 markers, 845 s
   before the diodes, build/flow/eco3.gds: 16 markers (as above), exit 1, 770 s

clk_sys insertion by release
----------------------------

The release run's clock report failed on clk_sys insertion at slow, which
the own goal holds at release 1.2's 2.642 ns (limit 2.6425 ns,
``tests/flow/clock_limits_release.tcl``). ``tests/flow/clock_report.tcl`` in
func at slow, with that limit, on each release's final database of this
build, and before it runs 11 to 20 on the routing without the diodes:

.. code-block:: text

   release              latest sink                   runs 11 to 20   run 21
   1.0  flow            u_dump_reader.capture_i[13]   2.638 ns        2.6343 ns
   1.1  eco             u_dump_reader.capture_i[13]   2.638           2.6343
   1.2  power_eco       u_dump_reader.capture_i[16]   2.6421          2.6426
   1.3  spare           u_dump_reader.capture_i[16]   2.6424          2.6430
   1.3  metal_eco       u_dump_reader.capture_i[16]   2.6424          2.6430
   1.4  port_eco        u_dump_reader.capture_i[16]   2.6313          2.6444
   1.5  ack_eco         u_dump_reader.capture_i[16]   2.6353          2.6477

The clock path of ``u_dump_reader.capture_i[16]`` (``report_checks -from``
its clock pin, ``-format full_clock_expanded``, func at slow with the
extracted parasitics of each release, a scratch script) gives where the time
goes. Arrival at the named pin, in ns, and the load of the net it drives in
pF:

.. code-block:: text

                                         1.0             1.2             1.3 spare       1.4             1.5
   u_occ_sys.u_gate.u_cell/GCLK          0.4442 0.0081   0.4403 0.0081   0.4403 0.0081   0.4402 0.0081   0.4408 0.0082
   u_occ_sys.u_mux.u_out_inv/Y (inv_4)   0.9357 0.1780   0.9315 0.1780   0.9315 0.1780   0.9320 0.1788   0.9349 0.1791
   clkbuf_regs_1_clk_sys/X               1.1858          1.1816          1.1816          1.1827          1.1860
   clkbuf_3_0_0_clk_sys_root_regs/X      1.8620 0.0592   1.8580 0.0592   1.8581 0.0596   1.8595 0.0596   1.8628 0.0596
   clkbuf_7_4__f_clk_sys_root_regs/X     2.3627          2.3574          2.3577          2.3591          2.3624
   clkbuf_leaf_511_clk_sys_root_regs/A   2.4414          2.4504          2.4507          2.4522          2.4555
   u_dump_reader.capture_i[16]/CLK       2.6264          2.6426          2.6430          2.6444          2.6477

Two causes add up:

- Release 1.2's power recovery rerouted ``clknet_7_4__leaf_clk_sys_root_regs``,
  the net from ``clkbuf_7_4__f_clk_sys_root_regs`` to four buf_16 leaves,
  whose pins did not change. Its wire went from 80.8 to 204.2 um on Metal2
  and from 381.4 to 258.8 um on Metal4 (1,034.8 to 1,038.2 um in all, 24 to
  33 vias; the route is the same in releases 1.2 to 1.5), and the wire delay
  to ``clkbuf_leaf_511`` from 78.7 to 93.0 ps. That made
  ``capture_i[16]`` the latest sink, 16 ps later than in release 1.0.
- The ECOs of releases 1.3, 1.4 and 1.5 route wire beside the trunk, and
  those of releases 1.4 and 1.5 beside the clk_sys controller's output net
  ``clk_sys_root``, whose own route is the same in every release
  (672.97 um). A trunk buffer's load goes from 0.0592 to 0.0596 pF in
  release 1.3, and the controller's ``sg13g2_inv_4`` sees 0.1780 pF in
  releases 1.2 and 1.3, 0.1788 in 1.4 and 0.1791 in 1.5. The latest sink
  comes 0.4, 1.4 and 3.3 ps later in each.

Before the diodes release 1.4 read 11 ps earlier than release 1.3 on its own
extraction, which kept release 1.5 under the goal; that build is gone, so
why the drop does not occur on the routing with the diodes was not traced.
The miss stands in ``signoff/pending`` as the own row ``clock_report``, and
the goal and the check stay as they are.

Sign-off at 63ec00b
-------------------

``make signoff`` (without ``--release``) at commit 63ec00b, which adds the
row ``clock_report`` to ``signoff/pending``, in run 21's build folder, where
no stage ran again. Sign-off held the committed hand-off views equal to
the ones that the run built.

.. code-block:: text

   PASS handoff 153 s: 11 passed, 0 failed
   PASS antenna_ack_eco 500 s: antenna_strict: 0 markers in 0 categories, 31 categories checked
   PASS antenna_port_eco 528 s: antenna_strict: 0 markers in 0 categories, 31 categories checked
   PASS antenna_spare 464 s: antenna_strict: 0 markers in 0 categories, 31 categories checked
   PASS antenna_metal_eco 473 s: antenna_strict: 0 markers in 0 categories, 31 categories checked
   PASS signoff_hpd_ack 1424 s: SIGNOFF PASS hpd_ack: 33 passed; not applicable: levels
   PASS antenna_eco 483 s: antenna_strict: 0 markers in 0 categories, 31 categories checked
   PASS antenna_power_eco 496 s: antenna_strict: 0 markers in 0 categories, 31 categories checked
   PASS antenna_flow 503 s: antenna_strict: 0 markers in 0 categories, 31 categories checked
   PASS signoff_hpd_spare 1525 s: SIGNOFF OPEN hpd_spare (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
   FAIL signoff_hpd_spare: no SIGNOFF PASS
   PASS signoff_hpd_port 1642 s: SIGNOFF PASS hpd_port: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd_metal 1642 s: SIGNOFF PASS hpd_metal: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd 1428 s: SIGNOFF PASS hpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff_hpd_power 1489 s: SIGNOFF PASS hpd_power: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd_eco 1523 s: SIGNOFF OPEN hpd_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, levels
   FAIL signoff_hpd_eco: no SIGNOFF PASS
   PASS scan_shift 183 s: 25 passed, 0 failed
   PASS reset_rtl 3 s: 1 passed, 0 failed
   PASS reset_synthesized 14 s: 9 passed, 0 failed
   PASS reset_final 20 s: 9 passed, 0 failed
   PASS reset_handoff 21 s: 9 passed, 0 failed
   PASS occ 13 s: grep -q '^FAIL .*shift: .*short high' build/sim_occ/occ_scan_en_while_clk_scan_high.log
   PASS occ_final 89 s: 1553 passed, 0 failed
   FAIL clock_report 227 s: make[1]: *** [Makefile:746: clock-report-routed] Error 1
   PASS floorplan 3 s: check_floorplan: 0 failures
   PASS cells 18 s: ack_eco         0
   PASS pictures 11 s: build/pictures/spares.png: 1200x828, 910 spare cells, 6 used
   25 passed, 3 failed

The run took 89 minutes. The script counts a SIGNOFF OPEN verdict as a
pass line of the run and a failure of the sign-off, so hpd_eco and
hpd_spare, whose only failed item is their row in ``signoff/pending``, each
give one of the three failures. The third is the clock report, 52 passed and
2 failed, on clk_sys insertion at slow in func and capture (2.6477 ns at
``u_dump_reader.capture_i[16]``, limit 2.6425 ns); its rejected bad input
(``tests/cases/clock_insertion_late.tcl``, limit 2.6467 ns) failed as it
must. The cell report counts 49,543 placed design cells on release 1.5's
database. The design is not signed off while the rows ``clock_report``,
``hpd_eco:goals:nets_rerouted`` and ``hpd_spare:goals:nets_rerouted`` stand.
