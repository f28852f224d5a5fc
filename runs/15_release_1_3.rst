Run 15: release 1.3, spare cells and the reset fixes in metal
=============================================================

Run 15 built release 1.3 on run 14's build folder in two stages. ``make
spare-cells`` placed 70 spare groups into the fill space of release 1.2's
final database (doc/plan.rst, Spare cells), and ``make metal-eco`` made the
dump reader's reset fixes E4 and E2 on six of those spares by changing
connections only (doc/plan.rst, Release 1.3 metal-only ECO). The spare-cell
stage took 437 s at 8 threads and the metal stage's scratch routing 489 s.

Rebuilds of release 1.2
-----------------------

The clean rebuild of run 14 gave release 1.2's .odb files other contents
than run 14's. They differed only in which wire object each of 1,068 nets
held: the wire contents, every other table and the DEF, netlist and SPEFs
were the same. ``route_changes`` in ``flow/clock_power_eco.tcl`` destroyed
the rerouted nets' wires in the order of a list sorted by object handle,
whose text holds a memory address that changes from run to run, and the
router hands freed wire ids out again last in, first out. The stage now
destroys them in name order. Two runs of the changed stage from release
1.1's database, one after the other at 8 threads, gave byte-equal
``route1.odb``, ``route2.odb`` and ``final.odb``, and the same final DEF,
netlist and SPEFs (but for their date line) as run 14. The new stages'
final databases are written from their DEF in a fresh session, so they do
not depend on wire ids either.

Spare-cell stage
----------------

.. code-block:: text

   Spare groups: 10 by 7 grid points, pitch 183.0 by 163.1 um
   spare groups: 70, complete and free: 70, spare cells used: 0
   reach: 231.8 um (Manhattan) from u_bridge_adc.rdata\[4\]$_DFFE_PP_ (clk_adc) to spare_2_1
   wire delay over the reach at slow: 0.0164 ns (0.23% of the clk_sys period of 7.0 ns)
   nets with other routing: 377, nets removed: 0 (scripts/def_net_changes.py)
   signal wire length: 2645235.1 um before, 2657087.9 um after, +11852.8 um

The 910 cells went into fill with no release 1.2 cell moved, resized or
removed, and the tie nets routed with 0 violations and no antenna. Besides
the 140 tie nets the detailed router moved 237 neighbouring nets. That cost
8 ps of clk_sys setup at slow (+0.065 to +0.057 ns on the same path,
``u_rst_sys.reset_stage2`` to ``u_history.capture1[59]``) and 0.2 ps of
clk_sys insertion (2.6421 to 2.6423 ns at ``u_dump_reader.capture_i[16]``;
2.6424 ns on the final database).
Sign-off counts 376 nets rerouted. Routing the tie nets with every other net
held (below) was tried first on the same database. The router could not
reach the new cells' pins under the held wires, and the run was stopped
after ten iterations at 495 violations, so the stage routes incrementally
and counts the neighbours.

The first sign-off run of the stage failed parasitics: 140 loaded nets had
no parasitics in the timing tool. Each tie net carried its tie cell's name,
so the SPEF's name map held one name twice and the tool read the net's
nodes as pins of the cell. The nets are now named ``spare_C_R_low`` and
``spare_C_R_high``.

Metal-only stage
----------------

The patch list maps onto the nearest free spares:

.. code-block:: text

   adc_reset_clear      or2    spare_4_0_or2             99.3 um from its cells
   adc_reset_seen       flop   spare_5_0_flop1          102.9 um from its cells
   refill_mark_n        nand2  spare_4_0_nand2           43.6 um from its cells
   refill_mark          nor2   spare_5_0_nor2           114.0 um from its cells
   slot_mark_next       mux2   spare_4_0_mux2            48.1 um from its cells
   slot_mark            flop   spare_4_0_flop1           98.5 um from its cells
   nets with other routing: 23, nets removed: 0
   signal wire length: 2657087.9 um before, 2660128.2 um after, +3040.3 um

Nineteen nets were routed again whole: the six new nets, the two used
groups' tie nets and eleven existing nets whose wires stayed on Metal1 to
Metal3 (among them two clk_sys leaf nets, a reset net and two scan-enable nets,
which gained the new registers' pins). Four nets with wires above Metal3 (``net1557``, the buffered
rst_adc_n, ``u_dump_reader.refill_pending``, ``eco_restart_quiet_out`` and
``net17701``, the scan link into ``capture_i[9]``) kept their wires. Each was
cut back on Metal1 to Metal3 from the pin it left, and its new pin was
joined by a branch net. The scratch router reported three shorts, each
between a branch and its own parent at the anchor pin, which are one net
once spliced. Every other net was held. The scan link of ``slot_mark`` to
chain 0 is most of the added wire (about 400 um each way).

Against the spare-cell database the final DEF has the same components,
special nets and pins. The routing statements that changed are on four
masks:

.. list-table::
   :header-rows: 1

   * - Mask
     - Statements removed
     - Statements added
   * - Via1
     - 34
     - 42
   * - Metal2 (wires and patches)
     - 144
     - 247
   * - Via2
     - 88
     - 162
   * - Metal3 (wires and patches)
     - 71
     - 161

Metal1, Via3 and everything above are unchanged.

Sign-off's routing check then found 10 violations that the scratch router
had not reported: eight Metal2 spacing violations between new wires and held
nets' patches (the DEF's RECT shapes, which the held nets had lost because
the wire path iterator leaves them out), and a Via1 cut short and a cut
spacing violation where a branch's pin via landed 180 and 210 nm from its
parent's via on the anchor pin. The held nets now keep their patches, and a
branch via that close gives way to a Metal2 link to the parent's via.

The run before the last failed sign-off's electrical check: ``slot_mark``
had taken ``refill_pending``'s clock leaf (``clkbuf_leaf_508``) and reset
buffer (``place12612``), which then drove 9 sinks against the kit's fanout
limit of 8. It now takes the leaf and reset net of ``rd_addr[6]``, which had
room for one more.

An earlier metal run put ``slot_mark`` ahead of ``refill_pending`` in chain
1, which left the clk_sys chains 731 to 733 long (the floorplan check and the
scan shift simulation failed), so it now joins chain 0.

The first metal run failed the sign-off's rtl check on ``slot_mark`` and the
netlist bench on the third-reset sweep. The patch list took the mark while
``state[0]`` was high, but the synthesized netlist of the same RTL loads it
while ``state[0]`` is low: synthesis keeps the reader's IDLE bit inverted in
``state[0]``, which resets high. The mux's inputs were swapped in the list.

Function
--------

The testbench runs ``test=reset_adc`` with its three new sweeps (stop, third
reset, backlog); the bench keeps to 12 runs, so they share that run and can
also run alone. Verilator, the sign-off bench's command lines, seed 1:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_adc`` (all sweeps)
     - ``reset_adc_stop``
     - ``reset_adc_third``
     - ``reset_adc_backlog``
   * - Release 1.1 (also release 1.2's function)
     - BENCH FAIL
     - BENCH FAIL (no record carries lost within 8 epochs)
     - BENCH FAIL (14 trials of 31, 127.4 to 196.3 ns)
     - BENCH PASS
   * - The change before the review's D1 fix
     - BENCH FAIL
     - BENCH PASS
     - BENCH PASS
     - BENCH FAIL (15 filling records for 14)
   * - Release 1.3
     - BENCH PASS (5.0 s)
     - BENCH PASS
     - BENCH PASS
     - BENCH PASS

The other 11 runs pass on release 1.3's RTL (12 runs in 12 s).

Sign-off
--------

``signoff run signoff/hpd_spare.toml --record`` and ``signoff run
signoff/hpd_metal.toml --record`` on this build wrote the hpd_spare and
hpd_metal rows of runs/signoff.csv, with SIGNOFF PASS hpd_spare (30 passed)
and SIGNOFF PASS hpd_metal (32 passed), the record check not applying in a
record run. Both stages' earlier forms failed as above. On the same build,
``signoff/hpd_power.toml`` gave SIGNOFF PASS on release 1.2's rebuilt
database (32 passed) and ``signoff/hpd_eco.toml`` SIGNOFF PASS (32 passed) on release
1.1's. Both ran before the dump reader's rst_adc_n entry moved out of
hpd.common.toml into an include of its own, which leaves their content the
same. After the move the crossings check of hpd_power and hpd_spare passed
again; hpd_eco's was not run again. The release run,
``SIGNOFF_ARGS=--release make signoff`` on a clean
checkout of b6aba3b with a copy of this build folder, reran no stage and
gave:

::

    PASS handoff 161 s: 11 passed, 0 failed
    PASS signoff_hpd_spare 567 s: SIGNOFF PASS hpd_spare: 31 passed; not applicable: rebuilt, levels, faults
    PASS signoff_hpd_metal 777 s: SIGNOFF PASS hpd_metal: 33 passed; not applicable: levels
    PASS scan_shift 285 s: 25 passed, 0 failed
    PASS occ_final 114 s: 1553 passed, 0 failed
    PASS clock_report 303 s: 54 passed, 0 failed
    PASS func slow clk_sys insertion 2.6424 ns (limit 2.6425) at u_dump_reader.capture_i[16]$_DFF_PN0_/CLK
    14 passed, 0 failed

.. list-table:: Release 1.2 (run 14) against release 1.3 (run 15), sign-off unless named
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, func and capture: slow / typical / fast (ns)
     - +0.065 / +2.319 / +2.653
     - +0.057 / +2.319 / +2.653
   * - Setup, shift: slow / fast (ns)
     - +2.420 / +4.601
     - +2.420 / +4.570
   * - Hold, every mode: slow / typical / fast (ns)
     - +0.240 / +0.134 / +0.072
     - +0.240 / +0.134 / +0.072
   * - clk_sys insertion / skew, slow, func (own clock report)
     - 2.6421 / 0.353
     - 2.6424 / 0.353
   * - clk_adc and clk_reg insertion / skew, slow, func (own clock report)
     - 2.322 / 0.159, 0.932 / 0.062
     - 2.320 / 0.156, 0.932 / 0.062
   * - Worst register clock-pin slew, typical (limit 150 ps)
     - 97.9 ps
     - 98.3 ps
   * - Static IR drop, worst rail
     - 0.149% (1.78 mV)
     - 0.149% (1.78 mV)
   * - Power: clock network / sequential / total (mW)
     - 17.49 / 28.04 / 55.33
     - 17.50 / 28.06 / 55.36
   * - Placed cells (sign-off, spare cells included)
     - 49,441
     - 50,351
   * - Nets rerouted (sign-off)
     - 1,211 (power recovery)
     - 376 (spare cells), 23 (metal fix)

The clock network's 0.01 mW and the total's 0.03 mW come with the spare
cells' leakage and the rerouted wires. Release 1.2's clock report figures
are from the same report on run 14's database.

Not done
--------

- The spare-cell stage moved 237 neighbouring nets around the tie nets
  (+11.9 mm of wire), which cost 8 ps of setup and 0.2 ps of clk_sys
  insertion (0.3 ps on the final database, 2.6424 against 2.6421 ns, within
  the goal of 2.642 ns at the report's 1 ps resolution). The held routing that keeps them was tried and failed at the
  new cells' pins.
- Where a net that the metal stage cut had reached the pin it left on Metal4
  (``eco_restart_quiet_out`` and ``u_dump_reader.refill_pending`` at
  ``eco_restart_mark``), the cut removes the Metal1 to Metal3 twig there, and
  the Metal4 wire with its Via3 and Metal3 landing stays as a dangling stub
  on the net, since removing it would change Metal4 and Via3. The four cut
  nets were not searched for other stubs.
- Each branch joins its parent at one of the parent's old pins, so that pin
  has a second via from the same net.
- Capture mode was not repaired on its own; sign-off times it.
