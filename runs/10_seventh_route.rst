Run 10: clock controllers at their pins
=======================================

Run 10 built commit 4efb8b7 from a clean checkout (build folder empty):
the flow of run 09 with each clock controller placed at its clock pin after
global placement, and the hand-off Liberty written with the driving cells.
It ran ``SIGNOFF_ARGS=--release make signoff``.

.. list-table:: Run 10, func at slow (1.12 times the capacitance once extracted)
   :header-rows: 1

   * - Stage
     - clk_sys setup (ns)
     - path delay (crossings)
   * - clock tree (calibrated)
     - +0.001
     - 
   * - global route, after repair
     - -0.044 (2 endpoints)
     - 
   * - extracted, before the ECO
     - -0.575 / -13.278
     - -0.458 / -5.628
   * - after ECO round 1
     - +0.099
     - +0.262
   * - after ECO round 2
     - +0.105
     - +0.262

Global routing used 30.1% of the resources with no overflow, detailed
routing ended with 0 markers. The own clock report on the routed database
before the ECO:

::

    FAIL clk_sys insertion 2.778 ns (limit 2.7) at u_occ_sys.shot_delayed$_DFF_PN1_/CLK, clock clk_sys
    PASS clk_sys skew 0.320 ns (limit 0.6) over 3665 sinks, 2.288 at u_history.capture1[8]$_DFF_PN0_/CLK to 2.608 at u_dump_reader.capture_i[13]$_DFF_PN0_/CLK

With the controller at the pin the tree's latest sink came back to
2.608 ns, but the latest clk_sys sink was now the controller's own flop,
behind 23 buf_16 delay buffers that the tree builder's latency balancer had
put between the pin and the controller's flops. Those flops only steer the
controller's gate, which sits ahead of the tree, so the clock-tree stage now
takes the chains out (42 buffers for both controllers; on run 10's tree the
report then reads 2.692 ns at the tree stage against 2.773 ns).

Sign-off (810 s) passed 28 checks and failed one:

::

    fail hold/shift/fast_1p32V_m40C: -0.029083 ns (at least 0), u_regport.xfer_addr[1]$_DFFE_PP_/Q to u_sys_regs.ma1_length_m1[2]$_DFFE_PN1P_/D; 1 of 11435 endpoints miss

The shift hold stage had put delay cells on the clk_reg to clk_sys
crossings, which func mode bounds to 7 ns, so they read -0.458 ns extracted;
the func ECO round sized them up to +0.262 ns and so took one below shift
hold. The second ECO round now repairs hold in shift mode, with func's
crossing bounds set on the domains' registers so that it keeps the func
budget. On run 10's first-round database that round read -0.033 ns of shift
hold at fast before and +0.072 ns after (one buffer, 119 cells legalized),
with the crossings at +0.262 ns in the same session.

Own checks: hand-off views 11 of 11, scan shift 25 of 25, four-state reset on
the RTL and three netlists, both OCC simulations (1,553 of 1,553 on the
routed netlist at each corner) passed. ``lock`` was not applicable, because
the checkout had no locked limits beside it.

Run times at 8 threads, with other runs beside it: synthesis 45 s,
placement 168 s, clock trees 109 s, global routing 333 s, hold 98 s,
detailed routing 1,185 s, ECO rounds 419 s and 415 s.
