# Estevan-HPD

Estevan-HPD is the multi-harmonic timing phase detector of a femtosecond timing
distribution chip, implemented as one flat block (`hpd`) on IHP SG13G2. It
takes a photodetector's pulse-train samples from the board ADC (12 bits,
100 MS/s, clk_adc), demodulates H = 4 comb harmonics with per-lane NCOs and
I/Q mixers, filters them with two SECDED-protected moving-average sections,
takes each phase with a shared CORDIC, and combines the harmonics into one
48-bit arrival-time record per 64 samples (640 ns) on clk_sys (142.86 MHz).
A 144-bit link bus passes through on clk_sys with a latency of exactly two
cycles, and firmware reaches the block through a request/acknowledge register
port on clk_reg.

![Placement by unit with the spare groups and the SRAM antenna diodes, release 1.5 (run 21)](runs/21_place.png)

**SRAM antenna diodes in every release (run 21, flow of commit aed8908).** The GDS
of every release broke the kit's antenna rule on two inputs of the SRAM
`u_ma2`, `A_ADDR[5]` and `A_ADDR[7]`: 221.9 and 219.3 up to Metal4 against
200, with the macro's metal counted and a driver counted only from the metal
that joins it. Sign-off's antenna check reads the SRAMs' abstracts, which
hold none of the macros' own wire, so it does not see them. Release 1.0's
flow now puts an `sg13g2_antennanp` beside each SRAM input and beside each
cell input that an SRAM output drives (1,881 diodes, `flow/sram_antennas.tcl`)
after its third ECO round, and a fourth round repairs the setup that the
rerouting cost (doc/plan.rst, SRAM antenna diodes). Every later release is
built again on that database, with its own ECO unchanged.
`tests/flow/antenna_strict.sh` runs the kit's antenna deck on a GDS with
that counting; it finds 0 markers in each of the seven releases' GDS, and the
16 markers of the two nets in the database before the stage (doc/verification.rst,
Antennas in the GDS). `make signoff` now runs it on all seven.
`signoff run --record` on run 21's build gave SIGNOFF PASS for hpd_ack (32
checks passed), hpd_port, hpd_metal, hpd_power and hpd, and SIGNOFF FAIL
for hpd_eco and hpd_spare, each on one own goal that bounds the nets its
stage routed again (Closed and open). `SIGNOFF_ARGS=--release make signoff`
at commit 566e180 on that build gave SIGNOFF PASS with `--release` for
hpd_ack (33 checks passed), hpd_port, hpd_metal, hpd_power (32 each) and hpd
(30), and SIGNOFF FAIL for hpd_eco and hpd_spare on those goals. Its antenna
checks failed on a path bug of the script without judging a layout; the
script of commit 7a237f9 then found 0 markers on each of the seven GDS and
16 on the database before the diodes (runs/21_sram_antennas.rst).
Of that run's own checks the clock report failed, on clk_sys insertion at
slow (2.648 ns against the own goal of 2.6425 ns; Closed and open), and the
other 16 passed. Release 1.5 with the diodes is the
block's hand-off; its hand-off Liberty models, SDC files and spare list
changed, its LEF and pin order did not.
The targets table gives release 1.5 as run 21 built it, and the figures of
this paragraph and the table come from run 21 (runs/21_sram_antennas.rst).


**Release 1.5 at commit 98b4e5c: SIGNOFF PASS.** Release 1.5 is the
block's hand-off. It mends the register port's handshake across resets by a
functional ECO on release 1.4's routed database (doc/plan.rst, Release 1.5
functional ECO). After a reset the port and the controller no longer
disagree about whether the held request was answered:
- A reset that clears `reg_ack` in its cycle, before the controller samples
  it, no longer hangs the port. The acknowledge is raised again at the third
  clk_reg edge after `rst_reg_n` rises, with the read data of the access
  already made, and a SCRATCH write that the reset cleared is made again.
- A request answered before a reset of all three domains and still held is
  not taken again until `reg_req` has been low, while one whose transfer the
  reset dropped is still served.

The port keeps both facts through every reset in registers that follow
`reg_req`, so after power-up `reg_req` must be low at one clk_reg edge before
the first request (interface specification, Register port and Resets;
doc/integration.rst, Resets). The RTL and testbench changes are
`eco/rtl_ack.patch` and `eco/tb_ack.patch`, applied after release 1.4's
patches, and `flow/func_eco.tcl` applies the patch list `eco/ack_patch.tcl`.
Its sign-off configuration is `signoff/hpd_ack.toml`. `signoff run
signoff/hpd_ack.toml --record` on run 20's build (runs/20_release_1_5.rst)
gave SIGNOFF PASS (32 checks passed; levels not applicable, record written to
runs/signoff.csv). Then `SIGNOFF_ARGS=--release make signoff` on a clean
checkout of commit 98b4e5c, with a copy of run 20's build folder in which no
stage ran again, gave SIGNOFF PASS with `--release` for all seven
configurations (hpd_ack 33 checks passed, the record within 2%) and passed
all 19 own checks. The figures of this paragraph come from run 20, before
the SRAM antenna diodes.

Against release 1.4, the ECO adds 118 cells (35 registers with no reset, 64
multiplexers, 10 gates and 9 buffers) and no antenna diode, moves, resizes
or removes nothing, and routes 205 nets again (+16.1 mm of signal wire).
clk_sys setup at slow stays +0.057 ns and hold +0.072 ns, power goes from
55.43 to 55.49 mW (clock network 17.53 to 17.55 mW), and the own clock
report reads clk_sys insertion 2.635 ns and skew 0.353 ns, and clk_reg
0.993 and 0.109 ns. The hand-off Liberty models and SDC files changed in
their figures and reference registers; the LEF, pin order and spare list did
not. The block's reset rule changed for the chip: `reg_req` must be low at
one clk_reg edge after power-up before the first request.

**Release 1.4 at commit 297286c: SIGNOFF PASS.** Release 1.4 mends two faults of release 1.3's
function by a functional ECO on release 1.3's routed database (doc/plan.rst,
Release 1.4 functional ECO):
- The register port no longer forgets across `rst_reg_n` what it has handed
  to a bank or answered. A request held through the reset acts once and is
  acknowledged once, an answered request is not taken again until `reg_req`
  has been low, and no transfer starts while a stopped bank still holds one.
  Only a reset of all three domains clears the port's handshake, so at
  power-up the three resets must be low together (interface specification,
  Register port and Resets).
- The combiner acquires on an epoch whose dump carries `restart` even when no
  lane fills, so an NCO start with N = 1 in both sections reacquires instead
  of tracking the moved phases from the old prediction (Combiner).

The RTL and testbench changes are `eco/rtl_port.patch` and
`eco/tb_port.patch`, applied after release 1.3's patches, and
`flow/func_eco.tcl` applies the patch list `eco/port_patch.tcl`. Its sign-off
configuration is `signoff/hpd_port.toml`. `signoff run signoff/hpd_port.toml
--record` on run 18's build (runs/18_release_1_4.rst) gave SIGNOFF PASS (32
checks passed; levels not applicable, record written to runs/signoff.csv),
and every own check of `scripts/signoff.sh` passed on it. Then
`signoff run signoff/hpd_port.toml --release` at commit 297286c on the same
build gave SIGNOFF PASS (33 checks passed, the record within 2%). The build
was made from commit 474abaa, which 297286c changes only in documents,
records and a picture. Run 19 (runs/19_release_1_4_clean.rst) then ran
`SIGNOFF_ARGS=--release make signoff` on a clean checkout of commit c196b26,
on a machine that held no earlier build. It rebuilt every release from
synthesis, gave SIGNOFF PASS with `--release` for all six configurations
(hpd_port 33 checks passed), and passed all 18 own checks. Its hand-off
views equal the committed ones, and its figures equal run 18's. The figures
of this paragraph come from run 18, and from run 19 where they are the same.
`make signoff` still runs `signoff/hpd_port.toml` on release 1.4's
database, without the hand-off views, which are now release 1.5's.

Against release 1.3, the ECO adds 40 cells and 7 antenna diodes and replaces
one gate, moves or resizes nothing, and routes 153 nets again (+8.8 mm of
signal wire). clk_sys setup at slow stays +0.057 ns and hold +0.072 ns,
power goes from 55.36 to 55.43 mW (clock network 17.50 to 17.53 mW), and the
own clock report reads clk_sys insertion 2.631 ns (2.642 on release 1.3's
extraction) and skew 0.353 ns. The hand-off Liberty models and SDC files
changed in their figures and reference registers; the LEF, pin order and
spare list did not. The block's reset rule changed for the chip: at power-up
all three resets must be low together (doc/integration.rst, Resets).

**Release 2.0: not released.** Release 2.0 implements release 1.3's function
anew for a full-mask tape-out and recovers the cells that the release 1.x
flow added (doc/plan.rst, Area recovery (release 2.0)). It does not carry
release 1.4's and 1.5's mends. Its flow (`flow/area`, `make area-eco area-gds`, build
folder build/area, `signoff/hpd_area.toml`) is outside `make signoff` and CI;
its last routed layout is run 17 at commit 33e4ca7
(runs/17_release_2_0_first_route.rst). That layout misses the specification's
clock limits, with clk_sys insertion 2.808 ns at slow against 2.7 ns and skew
0.632 ns in clk_adc and in clk_reg against 0.6 ns (own clock report), and
fails sign-off on setup in func and capture (-2.067 ns), recovery in shift
(-1.286 ns) and capture (-1.076 ns), setup in shift (-0.018 ns), 17 slew and
33 capacitance pins, clock slew at two pins and its cell-area goal (765,089
against 762,000 um2). Equivalence, crossings, DRC and LVS were not run on it.

**Release 1.3 at commit b6aba3b: SIGNOFF PASS.** `SIGNOFF_ARGS=--release
make signoff` on a clean checkout of b6aba3b gave SIGNOFF PASS for both of
its configurations, `signoff/hpd_spare.toml` (31 checks passed) and
`signoff/hpd_metal.toml` (33 checks passed), and passed all 14 own
checks. Its build folder was run 15's, on which the release run reran no
stage, and the hpd_spare and hpd_metal rows of runs/signoff.csv were recorded
on that build by `--record` runs of their own (runs/15_release_1_3.rst),
which gives release 1.3's figures; the figures of this paragraph and the next
come from b6aba3b's build.

Release 1.3 adds spare cells to release 1.2's layout and makes the dump
reader's two open reset fixes in metal only (doc/plan.rst, Spare cells and
Release 1.3 metal-only ECO):
- `flow/spare_cells.tcl` puts 70 groups of 13 cells (770 spare logic cells,
  2% of the 38,681 logic cells, and 140 tie cells) into fill space on a 10 by
  7 grid, with no release 1.2 cell moved, resized or removed. That database
  is release 1.3's base layers. `handoff/hpd_spares.txt` lists every spare
  and whether it is used.
- An rst_adc_n that lies wholly inside a clk_sys stop is now seen (E4), a
  third rst_adc_n during the first slot's reads no longer ends its restart
  mark (E2), and only the first slot after a restart is marked (D1, found by
  the review of the change). The RTL and testbench changes are
  `eco/rtl_reset.patch` and `eco/tb_reset.patch`, applied after release
  1.1's.
- `flow/metal_eco.tcl` maps the patch list `eco/metal_patch.tcl` onto six
  spares (2 registers, OR2, NAND2, NOR2, MUX2) and changes connections only.
  The 23 nets whose pins changed were routed with every other net held, so
  the fix changes four masks, Via1, Metal2, Via2 and Metal3 (+3.0 mm of
  wire, most of it the new register's scan link). Metal1, Via3 and every
  layer above are unchanged.

Against release 1.2, clk_sys setup at slow goes from +0.065 to +0.057 ns
(the spare stage's rerouted neighbours), hold stays +0.072 ns, clk_sys
insertion stays 2.642 ns (2.6424 against 2.6421) and skew 0.353 ns, and power goes
from 55.33 to 55.36 mW (clock network 17.49 to 17.50 mW). The hand-off LEF, Liberty
models and SDC files list the same pins and budgets in another order, since
the final database is read from its DEF, and two budgets of func and capture
count from another register near the domain's mean arrival.

**Release 1.2 at commit 4eac11c: SIGNOFF PASS.** `SIGNOFF_ARGS=--release
make signoff` on a clean checkout of 4eac11c gave SIGNOFF PASS (33 checks
passed, `signoff/hpd_power.toml`) and passed all 13 own checks. Its build
folder was run 14's, on which the release run reran no stage; the hpd_power
rows of runs/signoff.csv in 4eac11c were recorded on that build by a
`--record` run of their own (runs/14_release_1_2.rst). On run 15's build,
`signoff/hpd_power.toml` still gives SIGNOFF PASS (32 checks, the hand-off
views now being release 1.3's) on release 1.2's database, which the power
recovery now rebuilds byte for byte, and `signoff/hpd_eco.toml` on release
1.1's.

Release 1.2 is a clock-tree power recovery on release 1.1's routed
database, with release 1.1's function. Every one of release 1.1's 1,199
clock buffers was a buf_16, because the tree step inferred its leaf buffer
for a core-long wire. `flow/clock_power_eco.tcl` resizes them in place by
the table in `flow/clock_power_table.tcl` (doc/plan.rst, Clock-tree power
recovery):
- 859 leaves to buf_4 and 15 heavy leaves to buf_8, with 22 dummy loads; the
  leaves under the two longest leaf-parent nets and one group that a setup
  path needed keep buf_16, as do the trunk and the leaf parents.
- Each resized cell keeps its origin and orientation; no cell moved or was
  removed, and repair added three hold delay cells.
- The 1,074 nets at the resized and added cells' pins were rerouted, and the
  detailed router also rerouted 166 neighbouring nets (+2.4 mm of wire).

Against release 1.1, the clock network's power goes from 29.76 to 17.49 mW
and the total from 67.82 to 55.33 mW. clk_sys setup at slow goes from
+0.061 to +0.065 ns, hold from +0.066 to +0.072 ns, clk_sys insertion from
2.638 to 2.642 ns and skew from 0.332 to 0.353 ns, register clock-pin slew
at typical from 56.6 to 97.9 ps, and IR drop from 0.186% to 0.149%. The
hand-off Liberty models changed; the SDC files keep their budgets with new
reference registers, and the LEF and pin order are unchanged.

**Release 1.1 at commit e716d4a: SIGNOFF PASS.** `SIGNOFF_ARGS=--release
make signoff` on a clean checkout of e716d4a gave SIGNOFF PASS (33
checks passed) and passed every own check. Its build folder was built by run
13 from a clean checkout of ccf2d76 with an empty build folder, and e716d4a
differs from ccf2d76 only in the release 1.1 rows of runs/signoff.csv, which
`signoff run signoff/hpd_eco.toml --record` wrote on that build
(runs/13_release_1_1.rst), which gives its figures.

Release 1.1 is a functional ECO on release 1.0's routed database, which
`make` rebuilds first, byte for byte. It corrects two departures from the
interface specification. The dump reader now marks restart on the first slot
after a FIFO restart that a second rst_adc_n started, so the sections refill
(doc/design_review.rst, E1). The combiner now acquires from zero in every
epoch whose first lane is filling, so the first record after a restart of a
locked combiner is no longer tracked from the old prediction (E5). The
Combiner section now states the acquisition rule at the epoch's first lane
(E6). The RTL and testbench changes are patches in `eco/`, and
`flow/func_eco.tcl` applies the hand-written patch list (doc/plan.rst,
Release 1.1 functional ECO):
- 15 cells added (two of them scan registers, on clk_sys chains of 731 and
  732 flops) and 1 antenna diode; 2 wire buffers removed; no other cell moved
  or resized.
- 39 nets with changed pins rerouted, and 6 neighbouring nets that the
  detailed router moved; +2.0 mm of wire.
- Sign-off's equivalence check proves the final netlist equal to the
  synthesis of the patched RTL (5,541 registers, function mode), and rejects
  a patch with one input swapped or dropped.

Against release 1.0, clk_sys setup at slow goes from +0.060 to +0.061 ns,
power from 67.80 to 67.82 mW and the placed cells from 49,372 to 49,385.
Hold, clk_sys insertion and skew, and IR drop are unchanged, and the hand-off Liberty
models differ in the last digits.

**Release 1.0 at commit f9d07cf: SIGNOFF PASS.** `signoff run signoff/hpd.toml
--release` on a clean checkout of f9d07cf gave SIGNOFF PASS (31 passed), and
`SIGNOFF_ARGS=--release make signoff` on 3afc051, which differs only in two
recorded counts of runs/signoff.csv, passed every own check (runs/11_release.rst).
Both ran on run 11's build folder, built from a clean checkout, whose every
stage stamp matched those commits' inputs. `make base` still builds it.

`runs/README.rst` lists every run and its commit. The RTL was frozen at
555231a; the one change after it (the CORDIC at 16 pipeline cycles, cc20405)
has its reason in its commit message, in runs/08_fifth_route.rst and in the
design review. The changes of release 1.1 are the patches in `eco/`.

## Targets

Every figure is sign-off's (`signoff run signoff/hpd_ack.toml --record`,
run 21) unless the row names an own check or the flow. The own checks' rows
come from `SIGNOFF_ARGS=--release make signoff` at 566e180 on run 21's
build. Spare cells are
counted apart: the cell report counts 49,543 design cells on release 1.5's
database, and 910 spare cells.

| Target | Specification | Release 1.5 (run 21) |
| --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, `--release` at 566e180: 33 checks passed |
| Record interval | 640 ns (639,000 to 641,000 ps) | 639,975 ps (bench `test=workload`) |
| Setup, slow (1.08 V, 125 C), func / capture / shift | no violation | +0.048 / +0.048 / +1.870 ns; typical and fast (func) +2.315 and +2.650 ns |
| Hold, every mode and corner | no violation | +0.072 ns worst (func, capture and shift at fast) |
| Insertion delay, pin to sinks, controller included (func and capture) | 2.7 ns or less; clk_sys no later than release 1.2's 2.642 ns (own goal, limit 2.6425) | clk_sys 2.648 ns at slow, over the own goal by 5 ps (a miss, Closed and open); clk_adc 2.330, clk_reg 0.990 ns at slow; own clock report in func at slow, run 21 |
| Skew per domain | 0.6 ns or less | clk_sys 0.354, clk_adc 0.166, clk_reg 0.110 ns at slow, own clock report in func, run 21 |
| Power on the workload (own goals, release 1.2's) | clock network 18.0 mW, total 56.0 mW | 17.64 mW and 55.59 mW (run 20, before the SRAM antenna diodes: 17.55 and 55.49) |
| Static IR drop | 3% or less per rail | 0.15% (1.78 mV), at 55.6 mW |
| DRC, LVS, routing, antennas | no violation | 0 DRC markers, LVS clean, 0 router violations, no antenna net; own GDS antenna check with the SRAMs' metal: 0 markers on each of the seven releases' GDS |
| Outline (locked goals) | die 2,214,000 to 2,237,000 um2, aspect 1.59 to 1.61 | 1,886.88 x 1,179.36 um, 2,225,311 um2, aspect 1.5999 (unchanged) |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 99.3% lines, 99.3% branches; 28 of 30 (93%) and 19 of 20 control mutants (95%) caught |
| Functional ECO (own goals in `signoff/hpd_ack.toml`) | the patch's cells only | equivalence against the synthesis of release 1.5's RTL; frozen against release 1.4 (ports, pins, pin order, outline, placement, clock tree but the 35 new sinks); 118 cells added, 0 removed, moved or resized; 285 nets rerouted by sign-off's count (205 whose pins changed) |
| Scan shift through every chain | every chain shifts its length | PASS, 25 of 25 shifts (8 chains, 5,558 scan flops, clk_reg's chain 151; the 138 free spare flops are off the chains), and the broken-chain bad input rejected |
| Control outputs after reset (RTL, synthesized, final and hand-off netlists) | none unknown | PASS on all four, and the partial-reset bad input rejected |
| OCC pulses, synthesized netlist and routed netlist with SDF at slow and fast | two full-width pulses per trigger, no runt, no edge while scan_en settles | PASS on the synthesized netlist, both bad inputs rejected; PASS on the routed netlist, 1,553 of 1,553 checks |
| Clock report (insertion, skew, SRAM branches; func, capture, shift) | all pass | FAIL, 52 passed, 2 failed: clk_sys insertion 2.6477 ns at slow in func and capture against the own goal of 2.6425 ns; its bad inputs rejected |
| Floorplan and scan settings on the final database | macros, pins, keep-outs, layers, 8 chains | PASS, check_floorplan: 0 failures (clk_sys chains 733, 733, 734, 734, 733) |
| Hand-off views and their checks | all pass | PASS, 11 passed, 0 failed |

## Hand-off views

`make handoff` builds them from the final database into `build/handoff/`,
and `make signoff` builds them first. The LEF, both Liberty models, the three
SDC files, the pin order and the spare list are also committed under
`handoff/`, and sign-off holds them equal to the ones just built.

| View | File |
| --- | --- |
| Layout | `hpd.gds` |
| Abstract: die, pins, TopMetal1 supply pins, obstructions on Metal1 to Metal5 and TopMetal1, TopMetal2 free | `hpd.lef` |
| Port timing models, function mode, 1.08 V 125 C and 1.32 V -40 C | `hpd_slow_1p08V_125C.lib`, `hpd_fast_1p32V_m40C.lib` |
| Netlists: for simulation and timing, and with supply connections for LVS | `hpd.v`, `hpd_lvs.v` |
| Parasitics at slow and fast | `hpd_slow_1p08V_125C.spef`, `hpd_fast_1p32V_m40C.spef` |
| Constraints of each mode, standing alone | `hpd_func.sdc`, `hpd_shift.sdc`, `hpd_capture.sdc` |
| Pin order, from the layout | `hpd_pin_order.txt` |
| Spare cells: group, cell, place, nearest clock domain, free or used (generated by `flow/spare_list.tcl`) | `hpd_spares.txt` |

Each view is checked by `tests/handoff/check_views.sh`: the LEF read back
against the DEF, each model around the block against the flat layout (within
10 ps), each SDC's slack per group against `constraints/`. The models leave
out shift and capture (those are in the SDC) and have no earliest
clock-to-output arc; doc/integration.rst gives the chip owner the outline,
pins, supply, clocks, budgets, resets, test modes, power and what is open.

## Closed and open

Closed with the SRAM antenna diodes (run 21): the antenna rule in the GDS
of all seven releases, with the SRAMs' own metal counted and a driver or diode
counted only from the metal that joins it, closed by
`tests/flow/antenna_strict.sh`, which fails on the database before the
diodes (16 markers on `u_ma2.u_ram/A_ADDR[5]` and `A_ADDR[7]`) and passes
on each release's GDS.

Closed in release 1.5: the register port's acknowledge across resets (an
acknowledge that a reset clears in its cycle is raised again once, with the
data of the access already made; an answered request held through a reset of
all three domains is not taken again), closed by the trials that
`eco/tb_ack.patch` adds to `test=reset_reg` and `test=reset_min`, which fail
on release 1.4's RTL (22 and 4 errors) and pass on release 1.5's RTL and
netlists; the record rate after a clk_sys stop in the interface
specification (Estimate record), checked at H = 8 against the RTL (the first
two records within 651 ns each, the rest within 567 ns, in a scratch
testbench).

Closed in release 1.4: the register port's handshake across `rst_reg_n`
(held requests served once, answered requests not taken again, no transfer
while a stopped bank holds one) and acquisition on the restart mark at
N = 1, closed by the runs `test=reset_reg` and `test=restart`, which fail on
release 1.3's RTL and pass on release 1.4's RTL and netlists; eight false or
missing statements of the interface specification.

Closed in release 1.3: spare cells in the base layers with their hand-off
list; E4 and E2, with the review's D1, by a metal-only change on four masks,
closed by the runs `test=reset_adc` (its stop, third-reset and backlog
sweeps), which fail on release 1.2's function and pass on release 1.3's RTL
and netlists (doc/design_review.rst); the integration notes' rule on clk_sys
during rst_adc_n, which release 1.3 no longer needs; the .odb rebuild of
release 1.2 (the power recovery's wire order, now by name).

Closed in release 1.2: the clock network's power, below its goal, with
setup, hold, insertion, skew and clock slew within the limits; the shift
mode's clock figures per tree in the clock report.

Closed in release 1.1: the two departures above, with their tests
(`test=reset_adc`, the start record at every `NCO_START`, and an NCO start
in an epoch that the full FIFO drops in `test=fifo`); setup and hold in
func, shift and capture at slow, typical and fast with extracted parasitics
and 5% OCV; electrical limits at every SRAM pin; antennas; clock insertion
and skew; the crossings; every own check listed above.

Open:
- Two own goals on the routing footprint of earlier releases' ECOs are missed
  in run 21, and stand in `signoff/pending`, so `signoff/hpd_eco.toml` and
  `signoff/hpd_spare.toml` are not signed off: release 1.1's functional ECO
  rerouted 48 nets against its goal of 47 (seven neighbouring nets where it
  had rerouted six), and release 1.3's spare-cell stage 385 against 376. The
  detailed router moves neighbours differently on the routing with the SRAM
  antenna diodes. The goals stay at the counts of runs 13 and 15.
- Release 2.0's flow (`flow/area/`) has no SRAM antenna stage, and its GDS
  was neither built nor checked in run 21.
- The antenna check names each marker by its gate's place and ratio, not by
  its net. The two nets were named from their routes (runs/21_sram_antennas.rst).
- The SRAM antenna stage gives each tied SRAM input a diode too, up to
  77.6 um from its pin (median 32.0 um), since the fill beside the pins
  goes first to the nets that cells drive; the GDS check on each release
  is what shows that they protect.
- Release 1.4's ECO left one buffer of the old handshake reset tree
  (`place13718`) driving a net with no load, and release 1.5 keeps it, since
  its ECO removes no cell (runs/20_release_1_5.rst).
- Run 18's sign-off run reported the handshake reset's synchronizer with an
  uncleared second stage (`u_rst_all.reset_stage2`) as a surviving mutant.
  Run 19's `--release` run and CI's mutant check at 500ac7c catch it with
  the short-overlap trial of `test=reset_reg`. Run 18's build folder is gone,
  so why it survived there was not found (doc/verification.rst).
- Release 2.0 is not released (its paragraph above).
- The spare-cell stage's detailed router moved 237 neighbouring nets around
  the 140 tie nets (+11.9 mm), which cost 8 ps of clk_sys setup at slow and
  0.3 ps of clk_sys insertion (2.6421 to 2.6424 ns, reported as 2.642 ns).
  Holding every other net, as the metal stage does, left the new cells' pins
  unreachable (runs/15_release_1_3.rst).
- Nets that the metal stage cut keep a dangling Metal3 and Metal4 stub where
  they had reached the pin they left on Metal4, since removing it would change
  Metal4; each branch joins its parent at an old pin, which so has two vias
  of the same net, or a short Metal2 link where they stood too close.
- The power recovery's detailed router rerouted 166 nets whose pins did not
  change (16 of them clock nets), and release 1.1's functional ECO six
  (runs/14_release_1_2.rst).
- clk_sys insertion at slow is 2.648 ns in run 21 (at
  `u_dump_reader.capture_i[16]`), over the own goal of release 1.2's
  2.642 ns (limit 2.6425 ns in `tests/flow/clock_limits_release.tcl`), so
  the own clock report fails; run 20 read 2.635 ns. On release 1.0's
  database the diode stage and the fourth round moved that sink's clock
  arrival by 0.2 ps (func at slow); where the later releases add the rest
  of the 12 ps was not traced. 52 ps remain to the
  specification's 2.7 ns. The goal stays.
- The plan's double-width, double-spacing clock trunk is not used. Four
  attempts left trunk nets unconnected in the ECO's detailed routing (runs 04
  and 05, and side runs on the trees of runs 08 and 09); the trees meet the
  insertion and skew limits at the default width. Listed in `signoff/pending`
  as the own row `clock_trunk`.
- Three mutants survive, with the reasons in doc/verification.rst; one of
  them (the write-back correction) is equivalent at every port.
- The shift-mode hold stage still spends the crossings' func budget (run 09
  and 10 records); the ECO's shift round keeps the func bounds and a last func
  round restores clk_sys setup, so it is closed by the ECO, not at its cause.
- Power, IR drop and the supply-pin currents rest on the kit's typical-only
  SRAM power view and are estimates. The GDS holds no metal fill, and the
  density of TopMetal1 is for the chip to settle (doc/integration.rst).
- The hand-off netlist with supply connections was not run through LVS on
  its own; sign-off's LVS is of the final layout.

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `hpd_pkg.sv` sets `HARMONICS` |
| `tb/` | self-checking top-level testbench (12 runs), as release 1.0 froze it |
| `model/` | bit-exact reference model, its unit tests and the case generator |
| `constraints/` | SDC by mode (func, shift, capture) |
| `flow/` | synthesis settings and the Tcl stages, synthesis to the ECOs, the functional ECO stage (releases 1.1, 1.4 and 1.5), the power recovery and its size table, the spare cells, the metal-only ECO and its held routing; `flow/handoff/` writes the views; `flow/area/` is release 2.0's flow, outside `make signoff` and CI |
| `tests/` | flow, simulation and view checks, and in `tests/cases/` their inputs and bad inputs |
| `scripts/` | `make signoff` driver, GDS stream, pictures, wire RC calibration, endpoint tables, the DEF splice of the metal-only ECO |
| `signoff/` | sign-off configurations of release 1.0 (`hpd.toml`), 1.1 (`hpd_eco.toml`), 1.2 (`hpd_power.toml`), 1.3 (`hpd_spare.toml` for the base layers, `hpd_metal.toml`), 1.4 (`hpd_port.toml`) and 1.5 (`hpd_ack.toml`), the shared parts, locked limits and the pending list; `hpd_area.toml` is release 2.0's |
| `eco/` | the RTL and testbench patches of release 1.1 (`rtl.patch`, `tb.patch`), 1.3 (`rtl_reset.patch`, `tb_reset.patch`), 1.4 (`rtl_port.patch`, `tb_port.patch`) and 1.5 (`rtl_ack.patch`, `tb_ack.patch`), their design files, and the patch lists of the functional ECOs (`patch.tcl`, `port_patch.tcl`, `ack_patch.tcl`) and the metal-only ECO (`metal_patch.tcl`) |
| `handoff/` | the committed hand-off views and the spare list |
| `doc/` | interface specification, plan, design review, verification, model, integration notes |
| `runs/` | run table, run records, pictures, `signoff.csv` |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed `signoff`
command, which is the project's sign-off. The project does not reproduce any
of its checks.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests and the case check, `signoff run signoff/hpd_ack.toml
--only lock,design,bench,coverage,mutants` on release 1.5's RTL and testbench
(SIGNOFF PARTIAL, since `--only` leaves checks out), the four-state reset and
clock-controller simulations on release 1.5's RTL and synthesis, release
1.0's flow through placement with its checks, and `signoff run --early` on the
placed database.

`make gds` builds the block to `build/flow/final.gds` through the stages
synth, floorplan, scan, pdn, place, cts, grt, hold, route, three ECO rounds,
the SRAM antenna diodes and a fourth ECO round, each a Tcl script in `flow/`
that saves its database. Stages rerun when the
content of their inputs changes, and runs repeat exactly at the pinned 8
threads. `SIGNOFF_ARGS=--release make signoff` then runs `scripts/signoff.sh`:
the hand-off views and their checks, the sign-off command, the antenna
check on the seven releases' GDS, the scan shift simulation, the four-state reset simulation on the RTL and three netlists,
both clock-controller simulations, the clock report, the floorplan check,
the cell breakdown and the pictures, one summary line each in
`build/signoff/summary.txt`. In run 13 the stages, release 1.0's and the
functional ECO, took 70 minutes at 8 threads from an empty build folder; the
power recovery adds 17 minutes (run 14), the sign-off about 30 minutes and
the own checks 17 minutes; the spare-cell stage takes 7 minutes and the
metal-only ECO 12 (run 15), and release 1.3 has two sign-off runs. A
`--release` run refuses `--record`, so runs/signoff.csv is written by runs
of their own.

`make base` builds release 1.0 alone. `make func-eco eco-gds` applies
`eco/rtl.patch` and `eco/tb.patch` to a copy in `build/eco/src`, synthesizes
it, and runs the functional ECO on release 1.0's final database into
`build/eco/`. `make power-eco power-eco-gds` runs the power recovery on
release 1.1's final database into `build/power_eco/`, and
`make clock-power-plan` writes the resize alone for the plan's estimates.
`make spare-cells spare-gds` places the spare groups on release 1.2's final
database into `build/spare/`, and `make metal-eco metal-gds` applies
`eco/rtl_reset.patch` and `eco/tb_reset.patch` after release 1.1's patches
in `build/metal_eco/src`, synthesizes that RTL (`make metal-synth`) and runs
the metal-only ECO on the spare-cell database into `build/metal_eco/`.
`make port-eco port-gds` applies `eco/rtl_port.patch` and
`eco/tb_port.patch` after release 1.3's patches in `build/port_eco/src`,
synthesizes that RTL (`make port-synth`), copies the spare-cell database's
global-route guides onto release 1.3's final database and runs the functional
ECO on it into `build/port_eco/` (17 minutes at 8 threads in run 18).
`make ack-eco ack-gds` applies `eco/rtl_ack.patch` and `eco/tb_ack.patch`
after release 1.4's patches in `build/ack_eco/src`, synthesizes that RTL
(`make ack-synth`) and runs the functional ECO on release 1.4's final
database into `build/ack_eco/` (9 minutes at 8 threads in run 20).
`make signoff` now judges release 1.5 (`signoff/hpd_ack.toml`) and runs the
own checks on `build/ack_eco/`; `signoff/hpd_port.toml` still judges release
1.4, `signoff/hpd_metal.toml` and
`signoff/hpd_spare.toml` still judge release 1.3, `signoff/hpd_power.toml`
release 1.2, `signoff/hpd_eco.toml` release 1.1 and `signoff/hpd.toml`
release 1.0. Release 2.0's flow (`make area-*`) is in neither `make signoff`
nor CI.

The block is flat, so sign-off timing is already flat across it.
