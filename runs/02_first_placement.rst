Run 02: first placement of the full block
=========================================

The whole block at H = 4 was taken through the flow's synthesis and the
project's floorplan, scan, power-grid and placement stages (``make place
timing``, 8 threads), from the RTL of commit d64b70c with the flow of commit
04b9955. Placed timing is at the slow corner with 5% derates, the
specification's uncertainty, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (ABC buffers removed)
     - 39,639, 586,342 um2
   * - placed cells
     - 44,541, 703,893 um2
   * - die / core
     - 1,887.36 x 1,179.36 um (1.600:1) / 1,829.76 x 1,141.56 um
   * - utilization at the floorplan / placed
     - 53.0% / 58.6%
   * - scan flops / kept out of scan
     - 5,393 / 24 (OCC, clock-mux and reset-synchronizer flops)
   * - chain lengths
     - 706, 707, 706, 707, 707 (clk_sys), 870, 870 (clk_adc), 116 (clk_reg)
   * - Metal5 straps over the link corridor
     - 10.3%
   * - stage times
     - synthesis 36 s, floorplan 5 s, scan 1 s, grid 2 s, placement 163 s, timing 20 s

.. list-table:: Placed setup and hold, worst / total (ns)
   :header-rows: 1

   * - Mode
     - Clock
     - Setup
     - Hold (ideal clocks)
   * - func, capture
     - clk_sys
     - -0.058 / -0.092 (3 endpoints)
     - -0.539 / -24.6
   * - func, capture
     - clk_adc
     - +0.063 / 0
     - -0.660 / -27.1
   * - func
     - clk_reg
     - +5.264 / 0
     - +0.234 / 0
   * - func
     - crossings (set_max_delay)
     - +0.539 / 0
     -
   * - shift
     - clk_scan
     - +0.595 / 0
     - -0.660 / -51.6
   * - capture
     - clk_scan (clk_reg domain)
     - +3.213 / 0
     - +0.234 / 0

The worst clk_sys paths are inside the CORDIC, where stage 8 feeds two
iterations into stage 10::

   Startpoint: u_combiner.u_cordic.g_stage[8].g_x.x_q[12]
   Endpoint:   u_combiner.u_cordic.g_stage[10].y_in[14]    -0.058 slack (VIOLATED)
   Startpoint: g_lane[2].u_mixer.product_first
   Endpoint:   g_lane[2].u_mixer.dump_i[29]                 0.063 slack (MET)

An earlier placement of the same RTL, before the placement stage's setup
repair was limited to resizing and buffer removal, read -0.314 ns in the
multiplier's final adder. Repair that also inserted buffers was undone by
the following legalization (WNS from -0.41 to -1.69 ns), so only resizing is
used before the clock tree. The hold misses come from the SRAM input hold
times (about 0.9 to 1 ns) and short scan paths, and are left for hold repair
after the clock tree, where they are meaningful.

signoff run signoff/hpd.toml --early build/flow/place.odb: lock, sdc (35
items), constrained (26) and exceptions (3) pass; 50,200 endpoints timed, 48
exceptions, no bound over 7.0 ns.

Not run: clock trees, routing, fast-corner timing, IR drop. The clk_sys WNS
of -0.058 ns is inside the -0.35 ns allowed at this stage; the CORDIC's
double-iteration stages are the first place to look if the tree and wires
take more.
