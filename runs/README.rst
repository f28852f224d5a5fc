Runs
====

One row per run that reached a stage. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates and the specification's uncertainty; at
placement the parasitics are estimated from placement and the clocks are
ideal. Hold before the clock tree is not meaningful and is not listed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_sys WNS / TNS (ns)
     - clk_adc WNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - 01
     - 48e7923
     - synthesis
     -
     -
     -
     -
     -
     - 39,656 cells, 586,017 um2 (flow synthesis, H = 4)
   * - 02
     - 04b9955
     - detailed placement
     - -0.058 / -0.092
     - +0.063
     - not meaningful
     - not run
     - not run
     - 44,541 placed cells, 703,893 um2, 58.6%

   * - 03
     - d0fc865
     - clock trees, repaired at slow and fast
     - -0.102 / -0.257
     - -0.237
     - +0.056 slow, +0.050 fast (clk_sys)
     - not run
     - not run
     - 47,273 cells

   * - 04
     - bf87819 (flow), 8971c5c (RTL)
     - GDS, after the ECO stage; sign-off run in full
     - -0.045 / -0.123 (extracted, nominal RC)
     - -0.135
     - +0.026 fast (func); shift -0.273 at sign-off
     - 0 at global routing
     - 0 router markers before the ECO; after it 187 open clock nets and 336 KLayout markers
     - 121,865 instances with fill
   * - 05
     - 416c7c5
     - GDS, after the ECO stage
     - -0.031 / -0.031 (extracted, nominal RC)
     - +0.267
     - +0.033 fast (func)
     - 0 at global routing
     - 0 router markers before the ECO; after it 206 open clock nets
     - 121,593 instances with fill

   * - 06
     - 0a9cd74
     - GDS, after two ECO rounds; sign-off run in full after one round
     - -0.284 / -4.658 (extracted, 1.12 times the capacitance)
     - +0.009
     - +0.051 fast (func); shift -0.031 at sign-off
     - 0 at global routing
     - 0 router and 0 KLayout markers; 2 antenna nets
     - 121,579 instances with fill, 794,410 um2 of cells
   * - 07
     - 30b47d2 (flow), 555231a (RTL)
     - GDS, after two ECO rounds; ``make signoff``
     - -0.270 / -3.114 (extracted, 1.12 times the capacitance)
     - +0.114
     - +0.052 fast (func)
     - 0 at global routing
     - 0 router markers; 1 antenna net
     - 49,075 placed cells, 801,992 um2
   * - 08
     - fbdce08, a3fdef8 (flow), 555231a (RTL)
     - GDS, after two ECO rounds; sign-off not run
     - -0.171 / -1.563 (extracted; -0.674 at global route)
     - +0.134
     - +0.052 fast (func)
     - 0 at global routing
     - 0 router markers; 0 antenna nets
     - 122,624 instances with fill
   * - 09
     - a3fdef8 (flow), cc20405 (RTL)
     - GDS, after two ECO rounds; ``make signoff``
     - +0.114 / 0 (extracted; -0.102 at global route)
     - +0.305
     - +0.062 fast (func and capture)
     - 0 at global routing
     - 0 router markers, 0 KLayout markers, LVS clean; 0 antenna nets
     - 49,531 placed cells, 816,215 um2; clk_sys insertion 3.303 ns (own clock report)
   * - 10
     - 4efb8b7
     - GDS from a clean checkout; ``make signoff --release``
     - +0.105 / 0 (extracted; -0.044 at global route)
     - +0.487
     - -0.029 shift, fast (sign-off)
     - 0 at global routing
     - 0 router markers, 0 KLayout markers, LVS clean; 0 antenna nets
     - clk_sys insertion 2.778 ns at the controller's own flop
   * - 11
     - a73fe81, c986579 and 94ffa55 (flow), cc20405 (RTL); release 1.0
     - GDS from a clean checkout, three ECO rounds; ``make signoff --release``
     - +0.060 / 0 (extracted, after three ECO rounds; -0.044 at global route)
     - +0.435
     - +0.066 worst; shift fast +0.072
     - 0 at global routing
     - 0 router and 0 KLayout markers, LVS clean, 0 antenna nets; SIGNOFF PASS
     - 49,372 placed cells; clk_sys insertion 2.638 ns
   * - 12
     - ef1ee53; release 1.1 functional ECO (not signed off)
     - functional ECO on run 11's final database; sign-off's equivalence, structure and frozen checks only
     - +0.061 / 0 (stage's extracted timing, func)
     - +0.440
     - +0.066 (stage's extracted timing, fast)
     - none (15 nets rerouted)
     - 0 router markers, 0 antenna nets after one diode; DRC, LVS and the full sign-off not run
     - 6 cells added, 2 removed, 1 antenna diode
   * - 13
     - ccf2d76 and e716d4a; release 1.1
     - GDS from a clean checkout, release 1.0's stages and the functional ECO with the combiner fix; ``make signoff --release``
     - +0.061 / 0 (sign-off, func and capture)
     - +0.440 (stage's extracted timing)
     - +0.066 worst; shift fast +0.072
     - none (39 patch nets and 6 neighbours rerouted)
     - 0 router and 0 KLayout markers, LVS clean, 0 antenna nets after one diode; SIGNOFF PASS (33 checks)
     - 49,385 placed cells: 15 patch cells and 1 antenna diode added, 2 buffers removed
   * - 14
     - 4eac11c; release 1.2
     - clock-tree power recovery on run 13's final database (``make power-eco``), then ``make signoff --release`` on a clean checkout
     - +0.065 / 0 (sign-off, func and capture)
     - +0.424 (stage's extracted timing)
     - +0.072 worst (func, capture and shift at fast)
     - none (1,074 nets at resized and added cells and 166 neighbours rerouted)
     - 0 router and 0 KLayout markers, LVS clean, 0 antenna nets; SIGNOFF PASS (33 checks)
     - 49,388 placed cells: 893 resized, 3 hold delay cells added; power 55.33 mW (clock network 17.49 mW)
   * - 15
     - b6aba3b; release 1.3
     - spare cells on run 14's final database (``make spare-cells``) and the reset fixes on six spares (``make metal-eco``), then ``make signoff --release`` on a clean checkout
     - +0.057 / 0 (sign-off, func and capture)
     - +0.428 (sign-off)
     - +0.072 worst (func, capture and shift at fast)
     - none (spare stage: 140 tie nets and 237 neighbours rerouted; metal stage: the 23 nets whose pins changed, every other net held)
     - 0 router and 0 KLayout markers, LVS clean, 0 antenna nets; SIGNOFF PASS (hpd_spare 31 checks, hpd_metal 33 checks)
     - 49,388 design cells and 910 spare cells (6 used); masks changed by the fix: Via1, Metal2, Via2, Metal3; power 55.36 (clock network 17.50 mW) mW
   * - 16
     - 6b50073, 8e64112; release 2.0 flow
     - new flow from synthesis (``flow/area``) to global route, several trees and repair settings
     - -0.113 / -1.468 at global route (wire limit kept); -0.047 / -0.175 (no wire limit)
     - -0.120 (wire limit kept); -1.844 (no wire limit, lane NCO carry chain)
     - shift setup -1.935 ns on the clk_adc reset tree, +0.280 after shift repair
     - none
     - not routed
     - 42,815 placed cells at placement, 46,319 and 787,112 um2 at global route with the 600 um wire limit
   * - 17
     - 33e4ca7; release 2.0 flow
     - ``flow/area`` from synthesis to GDS with the 1,000 um wire limit at placement (71 min at 8 threads), sign-off ``--only`` on the working build
     - -2.067 (sign-off, func and capture, a crossing bound from the register port)
     - -1.708 (flow, the lane NCOs' carry chains)
     - +0.058 func, +0.008 shift (sign-off, fast); shift recovery -1.286
     - 0 router violations
     - equivalence, crossings, DRC and LVS not run
     - 45,506 placed cells, 765,089 um2; power 44.60 mW (clock network 14.95 mW); clk_sys insertion 2.808 ns, skew 0.632 ns in clk_adc and clk_reg (own clock report)
   * - 18
     - 474abaa; release 1.4
     - releases 1.0 to 1.3 rebuilt from an empty build folder, then the functional ECO on release 1.3's database (``make port-eco``), ``signoff run signoff/hpd_port.toml --record``
     - +0.057 / 0 (sign-off, func and capture)
     - +0.428 (flow)
     - +0.072 worst (func, capture and shift at fast)
     - none (the 96 nets whose pins changed and their neighbours, 153 rerouted)
     - 0 router and 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS (hpd_port 32 checks with --record, 33 with --release at 297286c)
     - 49,427 design cells and 910 spare cells; 40 cells and 7 diodes added, 1 gate replaced; power 55.43 (clock network 17.53) mW
   * - 19
     - c196b26; release 1.4
     - releases 1.0 to 1.4 rebuilt from a clean checkout on a machine with no earlier build, ``SIGNOFF_ARGS=--release make signoff``
     - +0.057 / 0 (sign-off, func and capture)
     - not read
     - +0.072 worst (func, capture and shift at fast)
     - not read
     - 0 router and 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS with --release for all six configurations (hpd_port 33 checks), 18 of 18 own checks
     - as run 18: every figure of the hpd_eco to hpd_port rows of runs/signoff.csv matched; power 55.43 (clock network 17.53) mW
   * - 20
     - 46a6e85 and the hand-off views; release 1.5
     - the functional ECO on release 1.4's database (``make ack-eco``) in a copy of run 19's build, ``signoff run signoff/hpd_ack.toml --record``
     - +0.057 / 0 (sign-off, func and capture)
     - +0.428 (flow)
     - +0.072 worst (capture at fast)
     - none (the 205 nets whose pins changed, 280 rerouted by sign-off's count)
     - 0 router and 0 DRC markers, LVS clean, 0 antenna nets; SIGNOFF PASS (hpd_ack 32 checks with --record; with --release at 98b4e5c, 33 checks, and all seven configurations and 19 own checks in ``make signoff``)
     - 49,545 design cells and 910 spare cells; 118 cells added; power 55.49 (clock network 17.55) mW
   * - 21
     - aed8908 and the records; every release
     - every release rebuilt from an empty build folder with the SRAM antenna diodes and a fourth ECO round in release 1.0's flow; ``signoff run --record`` for all seven configurations
     - +0.048 / 0 (sign-off, release 1.5, func and capture); +0.123 release 1.0
     - not read
     - +0.072 worst (release 1.5, fast)
     - none (1,877 nets routed again for 1,881 diodes)
     - 0 router and 0 DRC markers, LVS clean, 0 antenna nets; own GDS antenna check 0 markers on all seven GDS (16 before the diodes); SIGNOFF PASS hpd, hpd_power, hpd_metal, hpd_port and hpd_ack (32 checks with --record); SIGNOFF FAIL hpd_eco and hpd_spare on one own goal each (nets rerouted 48 and 385 against 47 and 376), SIGNOFF OPEN with those goals in the pending list (``make signoff`` at 63ec00b); own clock report FAIL, clk_sys insertion 2.6477 ns at slow against the own goal of 2.6425 ns, every other own check passed
     - 1,881 SRAM antenna diodes; release 1.5 power 55.59 (clock network 17.64) mW

From run 04 on, timing is extracted with the kit's nominal rules unless a row
says otherwise; sign-off's slow corner takes 1.12 times that capacitance.

Records: ``01_trial_synthesis.rst``, ``02_first_placement.rst``, ``03_clock_trees.rst``,
``04_first_route.rst``, ``05_second_route.rst``, ``06_third_route.rst``, ``07_fourth_route.rst``,
``08_fifth_route.rst``, ``09_sixth_route.rst``, ``10_seventh_route.rst``, ``11_release.rst``, ``12_functional_eco.rst``,
``13_release_1_1.rst``, ``14_release_1_2.rst``, ``15_release_1_3.rst``, ``16_release_2_0_trials.rst``,
``17_release_2_0_first_route.rst``, ``18_release_1_4.rst``, ``19_release_1_4_clean.rst``,
``20_release_1_5.rst``, ``21_sram_antennas.rst``.
