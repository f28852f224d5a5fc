Run 09: CORDIC at 16 cycles, first closed layout
================================================

Run 09 built the block from synthesis with the RTL of commit cc20405 (the
CORDIC at 16 pipeline cycles) and the flow of commit a3fdef8, the same flow
as run 08's last start. The RTL change had its reason in run 08's global
route: the CORDIC's two doubled stages with the widest y were -0.678 and
-0.650 ns after repair (``grt.log``, ``u_combiner.u_cordic.g_stage[10]``
endpoints), two 24- and 26-bit carry chains in series. Synthesis gave 38,527
logic cells (152 more than run 07's netlist, from 124 more CORDIC flops), and
the utilization at the fixed outline is 53.2%.

.. list-table:: Run 09, setup WNS / TNS (ns) at slow, func (1.12 times the capacitance once extracted)
   :header-rows: 1

   * - Stage
     - clk_sys
     - clk_adc
     - path delay (crossings)
   * - clock tree (calibrated wire RC)
     - +0.001
     - +0.078
     - 
   * - global route, after repair
     - -0.102 (4 endpoints, u_combiner.u_multiplier.product)
     - 
     - 
   * - global route report, after the incremental route
     - -0.274 / -1.058
     - +0.003
     - +0.933
   * - extracted, before the ECO
     - -0.459 / -8.920
     - +0.311
     - -0.685 / -13.631
   * - after ECO round 1 (39 cells, 91 nets)
     - +0.114
     - +0.305
     - +0.149
   * - after ECO round 2 (1 cell, 2 nets)
     - +0.114
     - +0.305
     - +0.149

The crossings went from +0.933 ns at global route to -0.685 ns extracted
because the shift-mode hold stage, which runs after global route and knows
only the shift constraints, put three delay cells of 0.64 to 0.70 ns on
``u_regport.xfer_addr`` to ``u_adc_regs.ovr_count`` and ``bus_rdata``
(clk_reg to clk_adc, bounded to 7 ns in func mode):

::

    Startpoint: u_regport.xfer_addr[0]$_DFFE_PP_ (clk_reg)
    Endpoint: u_adc_regs.ovr_count[10]$_DFFE_PN0P_ (clk_adc)
         3    0.017    0.141    0.701    1.038 ^ hold18155/X (sg13g2_dlygate4sd3_1)
         1    0.007    0.079    0.678    2.022 ^ hold18156/X (sg13g2_dlygate4sd3_1)
         1    0.003    0.059    0.635    2.856 ^ hold18157/X (sg13g2_dlygate4sd3_1)
         2    0.106    0.674    0.616    4.025 ^ place11735/X (sg13g2_buf_1)
         2    0.126    0.223    0.563    4.587 ^ wire17709/X (sg13g2_buf_4)
                                         7.318   data arrival time
                                7.000    7.000   max_delay
                                        -0.685   slack (VIOLATED)

The ECO's sizing (17 cells up, among them the buf_1 drivers of the long
crossing wires) took the crossings to +0.149 ns and kept shift hold, which
sign-off confirms. The flow still lets the shift hold stage spend func
mode's crossing budget; a version of the hold stage that sets the func
bounds during shift hold repair was written but not run, so that the
signed-off flow stays the one that built this layout.

The worst path after the ECO is the combiner's 40-bit update, +0.114 ns:

::

    Startpoint: u_combiner.u_multiplier.product[16]$_DFF_PN0_
    Endpoint: u_combiner.tau_p[38]$_DFFE_PN0P_
                                3.005    3.005   clock network delay (propagated)
         3    0.034    0.151    0.443    3.448 ^ u_combiner.u_multiplier.product[16]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
         2    0.012    0.209    0.230    5.496 v _85923_/Y (sg13g2_nand3b_1)
         2    0.015    0.238    0.245    7.164 v _85953_/Y (sg13g2_nand3_1)
                                         9.242   data arrival time
                                         9.356   data required time
                                         0.114   slack (MET)

Global routing had no overflow (29.8% of the resources), detailed routing
ended with 0 markers, 2,615,650 um and 350,161 vias, and check_antennas found
no net after routing or either ECO round. Run times at 8 threads, with other
runs beside it: placement 272 s, clock trees 91 s, global routing 302 s, hold
stage 161 s, detailed routing 1,146 s, ECO rounds 365 s and 307 s.

The endpoint table gives run 09's 20 worst extracted endpoints before the
ECO. They are the crossings that the hold stage lengthened after global
route, so the early columns show the hold cells' 2 ns, not the wire estimate.

.. include:: 09_endpoints.rst

Sign-off and own checks
-----------------------

``make signoff`` on run 09 (with ``--record``, which wrote runs/signoff.csv):
26 checks passed, among them slack (setup +0.114 ns and hold +0.062 ns
worst over func, shift and capture at slow, typical and fast), electrical
(the history SRAM pins within their Liberty limits), antenna, routing, drc
(0 markers, 1,430 s), lvs, ir (0.187%, 2.24 mV, fed at the 72 crossing points
a net) and crossings. The verdict was SIGNOFF FAIL only because the pending
rows for antenna, slack and electrical no longer had anything under them;
they are removed. Own checks: scan shift 25 of 25, four-state reset on the
RTL and three netlists, both OCC simulations (1,553 of 1,553 checks on the
routed netlist at slow and at fast), floorplan check, all passed.

Two own checks failed. The hand-off Liberty models were 21 ps off the flat
design at slow on every clk_sys port, because the model took the clock pin
as an ideal ramp while run 09's clk_sys pin net had become a long wire; the
generator now writes the model with the driving cells and takes their delay
back out. And the clock report failed on insertion:

::

    FAIL clk_sys insertion 3.303 ns (limit 2.7) at u_sys_regs.g_lane[1].gain_t_value[0]$_DFF_PN0_/CLK, clock clk_sys
    PASS clk_sys skew 0.470 ns (limit 0.6) over 3665 sinks

The clock path showed why: clk_sys enters at the north pin, runs 1,050 um on
one repair buffer (``wire17011``, 0.266 pF) to ``u_occ_sys``, which global
placement had put by the south test pins at (1,102, 121) um, and the tree
then climbs back north. The controller reached 1.471 ns, against 0.892 ns in
run 07 where it sat by the pin. The flow now places each controller at its
clock pin after global placement (commit 4efb8b7).

.. figure:: 09_clock_tree.png

   Run 09's routed clock trees (``scripts/layout_pictures.py``): both clock
   controllers (black) sit by the south pins, and clk_sys climbs back north.
