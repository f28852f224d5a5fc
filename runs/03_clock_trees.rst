Run 03: first clock trees
=========================

``make cts`` (``flow/cts.tcl``, flow as committed with this record) built the trees on the placed database of run 02, repaired
setup and hold at the slow and fast corners in func mode, and wrote
``build/flow/cts.odb`` in 94 s (8 threads). ``tests/flow/clock_report.tcl``
(``make clock-report``) then measured insertion from each clock pin, the
controller included, and skew per domain, one corner per session. Figures
use placement parasitics; the trees are not routed.

Three attempts decided the stage:

.. list-table::
   :header-rows: 1

   * - Attempt
     - clk_sys insertion, slow (ns)
     - clk_sys setup / hold WNS, slow (ns)
   * - first script
     - 6.78 (7.04 at a controller flop)
     - -2.098 / -3.641
   * - test-mode nets buffered before the func constraints are read
     - 2.80 (clk_adc 2.75)
     - -0.102 / +0.056
   * - controller mux output inverter sized from inv_1 to inv_4 (kept)
     - 2.434
     - -0.102 / +0.056

The cause of the first result was ``scan_en``: after placement one buffer
drove 5,419 loads with an 81 ns slew, because repair skips nets that case
analysis holds constant. That slew reached the controller's mux output and
added about 4 ns to the clk_sys root. ``cts.tcl`` now repairs the test-mode
nets first; the same repair belongs in the placement stage, whose shift-mode
figures in run 02 carry that slew. Sizing the mux output inverter cut the
inverter and root buffer from 0.85 to 0.44 ns; ``inv_8`` gave nothing more
and made clk_adc worse (2.180 ns). The stage makes that swap on the three
RTL-instantiated inverters (``u_occ_sys``, ``u_occ_adc``, ``u_mux_reg``);
the RTL wrapper still names ``inv_1``.

.. list-table:: Insertion and skew (ns), func and capture alike except clk_reg
   :header-rows: 1

   * - Domain
     - Slow insertion
     - Slow skew
     - Fast insertion
     - Fast skew
   * - clk_sys
     - 2.434
     - 0.213
     - 1.169
     - 0.161
   * - clk_adc
     - 2.099
     - 0.266
     - 1.013
     - 0.190
   * - clk_reg (func)
     - 0.966
     - 0.022
     - 0.428
     - 0.025
   * - clk_reg on clk_scan (capture)
     - 1.478
     - 0.022
     - 0.727
     - 0.025
   * - dump read, u_dump_i / u_dump_q (R9)
     - 2.434 / 2.428
     - 0.043 / 0.023 to the SRAM
     - 1.162 / 1.169
     - 0.037 / 0.029

Every domain is inside the specification's 2.7 ns and 0.6 ns. The two
dump-read branches are 28 to 34 ps over the plan's 2.4 ns trigger for moving
the dump SRAMs inward, so ``make clock-report`` ends ``36 passed, 4 failed``
(the R9 items at slow, func and capture). That trigger is judged again on
the routed trees before any SRAM moves. The report's bad input
(``tests/cases/clock_limits_tight.tcl``, insertion limit 0.5 ns) fails as it
should.

.. list-table:: Slack after the stage's repair, func (WNS / TNS, ns)
   :header-rows: 1

   * - Clock
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - clk_sys
     - -0.102 / -0.257
     - +0.056 / 0
     - +2.242 / 0
     - +0.050 / 0
   * - clk_adc
     - -0.237 / -0.369
     - +0.160 / 0
     - +4.630 / 0
     - +0.063 / 0
   * - clk_reg
     - +6.068 / 0
     - +0.244 / 0
     - +5.932 / 0
     - +0.074 / 0

Repair stopped (RSZ-0062) with 8 endpoints failing at slow, in the CORDIC
and the mixer's dump registers; rebuffering was not tried. Cells went from
44,547 to 47,273: 972 buffers on the three test-mode nets, the trees and 384
hold buffers. The dump capture flops still connect straight to the SRAM
outputs.

Not done or not checked: capture and shift slack after the tree; slack read
with one corner per session as sign-off does (this table has both corners
loaded); the double-width trunk (``-apply_ndr none`` was used to avoid the
ODB-0445 stop after the tree); the latency balancer still puts delay buffers
ahead of each controller's own flops, whose effect on the gate-enable
timing was not examined.
