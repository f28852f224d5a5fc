Run 14: release 1.2, clock-tree power recovery
==============================================

Run 14 resized release 1.1's clock tree in place with ``make power-eco`` on
run 13's build folder, after ``make func-eco`` had rebuilt release 1.1's
final database from the shared ECO procedures (flow/eco_procs.tcl) byte for
byte. The stage's three rounds took 497, 268 and 249 s at 8 threads. The
release run, ``SIGNOFF_ARGS=--release make signoff`` on a clean checkout of
4eac11c with a copy of that build folder, reran no stage and gave SIGNOFF
PASS with 33 checks and 13 of 13 own checks.

Every clock buffer of release 1.1 is buf_16 because the tree step infers its
leaf buffer from a wire as long as the core at a max-cap derate of 0.01, and
characterizes its levels with the list's largest buffer (doc/plan.rst,
Clock-tree power recovery). The plan's resize alone, on release 1.1's
parasitics, showed that a buf_4 at every leaf makes clk_sys insertion later
(2.677 ns against 2.638 ns), since only the leaf parents gain from the
lighter inputs. The two leaf groups under the longest leaf-parent nets keep
buf_16 (input slew above 0.130 ns at slow), and the two groups with a leaf
above 100 fF take buf_8. The setup repair of round 1 gave a third group its
size back.

Stage
-----

.. code-block:: text

   clock buffers: 1199 (trunk 122, leaf 882, leaf_parent 195)
   resized dummy  sg13g2_buf_16  to sg13g2_buf_4      22
   resized heavy  sg13g2_buf_16  to sg13g2_buf_8      15
   resized leaf   sg13g2_buf_16  to sg13g2_buf_4     859
   kept at size: the 4 leaves of clkbuf_7_1__f_clk_sys_root_regs, input slew 0.165 ns at slow
   kept at size: the 4 leaves of clkbuf_7_4__f_clk_sys_root_regs, input slew 0.141 ns at slow
   cells resized at the end: 893 (878 to buf_4, of them 22 dummy loads; 15 to buf_8)
   loads of clkbuf_7_3__f_clk_sys_root_regs kept at size: round 1, setup 0.043 ns at u_dump_reader.out_lane[0]
   cells added by repair: 3 (hold18442, hold18443, hold18444, sg13g2_dlygate4sd3_1)
   antenna diodes added: 0, cells removed: 0, cells moved: 0
   nets rerouted (pins of resized and added cells): 1074
   nets with other routing: 1223, nets removed: 0 (scripts/def_net_changes.py)
   signal wire length: 2642868.0 um before, 2645235.1 um after, +2367.1 um

Round 2 added one delay cell on ``scan_in[6]`` (func hold +0.045 ns into
g_lane[0].u_nco.angle[1], a port path whose budget follows the domain's
mean arrival) and round 3 two on ``dump_wr_addr[3]`` and ``[5]`` (shift hold
into the dump SRAM's address below +0.071 ns). Repair ran no
``repair_design``, since no slew, capacitance or fanout limit broke.

The detailed router also rerouted 166 nets whose pins did not change (150
signal nets and 16 clock nets, among them the nets of the two kept clk_sys
groups), clearing conflicts with the new routes of the 1,074. Sign-off's
frozen check counts 1,211 nets rerouted. The leaves of
clkbuf_7_4__f_clk_sys_root_regs, one of the kept groups, now arrive 16 ps
later at slow, 9 ps of it already at their inputs, which moved clk_sys
insertion from 2.638 to 2.642 ns (u_dump_reader.capture_i[16]).

Sign-off
--------

``signoff run signoff/hpd_power.toml --record`` on this build wrote the
hpd_power rows of runs/signoff.csv. Its first form failed frozen: the
clock_tree kind counts the 871 resized buffers' masters, and an except list
for them also waived their places, so a resized leaf moved by one site
passed (the fault ``power_eco_moved_leaf``). The configuration now keeps
placement without clock_tree, and the fault fails frozen as it should. The
release run then gave:

::

    PASS signoff 782 s: SIGNOFF PASS hpd_power: 33 passed; not applicable: levels
    PASS scan_shift 283 s: 25 passed, 0 failed
    PASS occ_final 123 s: 1553 passed, 0 failed
    PASS clock_report 254 s: 54 passed, 0 failed
    13 passed, 0 failed

.. list-table:: Release 1.1 (run 13) against release 1.2 (run 14), sign-off unless named
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, func and capture: slow / typical / fast (ns)
     - +0.061 / +2.344 / +2.668
     - +0.065 / +2.319 / +2.653
   * - Setup, shift: slow / typical / fast (ns)
     - +2.433 / +3.866 / +4.607
     - +2.420 / +3.854 / +4.601
   * - Hold, func and capture: slow / typical / fast (ns)
     - +0.237 / +0.133 / +0.066
     - +0.240 / +0.134 / +0.072
   * - Hold, shift: slow / typical / fast (ns)
     - +0.237 / +0.133 / +0.072
     - +0.240 / +0.134 / +0.072
   * - clk_sys insertion / skew, slow, func and capture (own clock report)
     - 2.638 / 0.332
     - 2.642 / 0.353
   * - clk_sys insertion / skew, fast
     - 1.114 / 0.160
     - 1.129 / 0.174
   * - clk_adc insertion / skew, slow / fast
     - 2.268 / 0.121, 0.936 / 0.078
     - 2.322 / 0.159, 0.940 / 0.071
   * - clk_reg insertion / skew, slow / fast (func)
     - 0.869 / 0.014, 0.354 / 0.011
     - 0.932 / 0.062, 0.367 / 0.018
   * - clk_scan on the clk_reg tree, capture, slow / fast
     - 1.341, 0.536
     - 1.401, 0.549
   * - clk_scan in shift, per tree at slow: clk_sys, clk_adc, clk_reg (insertion / skew)
     - 2.720 / 0.332, 2.296 / 0.121, 1.341 / 0.014 (run 13's database, this report)
     - 2.727 / 0.353, 2.350 / 0.159, 1.401 / 0.062
   * - Worst register clock-pin slew, typical (limit 150 ps)
     - 56.6 ps
     - 97.9 ps
   * - SRAM clock pin to capture flops, worst, slow (limit 0.3 ns)
     - 0.133 ns
     - 0.178 ns
   * - Static IR drop, worst rail
     - 0.186% (2.23 mV)
     - 0.149% (1.78 mV)
   * - Power: clock network / sequential / total (mW)
     - 29.76 / 28.26 / 67.82
     - 17.49 / 28.04 / 55.33
   * - Placed cells (sign-off)
     - 49,438
     - 49,441

Release 1.1's shift-mode clock figures come from the clock report's new
shift mode run on run 13's database with its parasitics. The power goals of
hpd_power.toml (clock network 18.0 mW, total 56.0 mW) pass with 0.51 and
0.67 mW to spare. The clock network's 12.27 mW saving is most of the total's
12.49 mW; switching power fell by 1.82 mW with the lighter leaf inputs.

The hand-off Liberty models changed with the insertion delays. The LEF and
the pin order are unchanged. The three SDC files keep every budget, and
their ``-reference_pin`` changed: each budget counts from the register whose
arrival is nearest the domain's mean, which the resize moved (clk_sys from
2.305 to 2.331 ns at slow by sign-off's clock latency figure).

Release 1.1 still signs off
----------------------------

``signoff run signoff/hpd_eco.toml`` on this build's release 1.1 database
(``build/eco``), with its hand-off entries moved to hpd_power.toml, gave
SIGNOFF PASS hpd_eco: 32 passed, rebuilt and levels not applicable, its
two bad patches caught by equiv, and its figures within the record (setup
+0.061 ns, hold +0.066 ns, 67.82 mW).

Clean rebuild
-------------

A clean checkout of 5b77831 built every stage into an empty build folder
(``make gds eco-gds power-eco-gds``, 79 minutes at 8 threads). Release 1.0's
routed and final databases and final DEF, and release 1.1's final database,
DEF and netlist, came out byte for byte equal to run 13's, and their GDS files
equal but for the stream's time stamps. Release 1.2's final DEF, netlist and
both corner SPEFs (but for their date line) came out equal to run 14's, and
its GDS equal but for time stamps. Its .odb files (route1, route2 and final)
are the same size as run 14's but differ in about 11 MB of their contents from
round 1 on; what differs inside the database was not traced, and the layout
that the DEF gives is the same.

Not done
--------

- 166 nets whose pins did not change were rerouted, so the stage does not keep
  every wire outside the resized cells' nets. Holding them would take a
  scratch routing session with those nets made special and the new routes
  spliced back, which was not tried.
- clk_sys insertion is 2.642 ns, 4 ps over release 1.1's 2.638 ns that the plan
  set as its aim, through the rerouted kept groups; the margin to 2.7 ns is
  58 ps.
- Capture mode was not repaired on its own; sign-off timed it.
- The power recovery's .odb does not rebuild byte for byte (above), though its
  DEF, netlist, parasitics and GDS do.
