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

**The design is not signed off.** Release 1.5 is the block's hand-off. It is
not signed off while three rows stand in `signoff/pending`: `clock_report`,
since the own clock report fails on clk_sys insertion at slow (2.648 ns
against the own goal of 2.6425 ns), and the own goals on the nets that the
ECOs of releases 1.1 and 1.3 routed again (`hpd_eco:goals:nets_rerouted`,
`hpd_spare:goals:nets_rerouted`). The sign-off command gives SIGNOFF PASS
for release 1.5 (`signoff/hpd_ack.toml`), and the clock report misses only
its own goal: clk_sys insertion is within the specification's 2.7 ns.

The figures of this README come from run 21, which built every release from
an empty build folder with the flow of commit aed8908
(runs/21_sram_antennas.rst): sign-off's `--record` runs on that build
(runs/signoff.csv), and `make signoff` at commit 63ec00b on it, where no
stage ran again. No commit after aed8908 changes an input of a stage.

## Releases

Each release after 1.0 is an ECO on the routed database of the release
before it, whose layout it keeps wherever its ECO did not change it.
`make` builds them all in turn; doc/plan.rst gives each stage and
runs/README.rst each run. Verdicts are those of `make signoff` at 63ec00b on
run 21's build.

| Release | What it changes | Plan section; run record | Sign-off configuration | Verdict |
| --- | --- | --- | --- | --- |
| 1.0 | the block, with the SRAM antenna diodes (`make base`, `build/flow/`) | SRAM antenna diodes; runs/21_sram_antennas.rst | `signoff/hpd.toml` | SIGNOFF PASS |
| 1.1 | functional ECO: the restart mark after a second rst_adc_n (design review, E1) and acquisition at the epoch's first lane (E5) (`build/eco/`) | Release 1.1 functional ECO; runs/13_release_1_1.rst | `signoff/hpd_eco.toml` | SIGNOFF OPEN: 48 nets rerouted against the goal of 47 |
| 1.2 | clock-tree power recovery: clock buffers resized in place (`build/power_eco/`) | Clock-tree power recovery (release 1.2); runs/14_release_1_2.rst | `signoff/hpd_power.toml` | SIGNOFF PASS |
| 1.3 | 70 spare-cell groups in the base layers (`build/spare/`), and the dump reader's reset fixes E4, E2 and D1 as a metal-only ECO on Via1, Metal2, Via2 and Metal3 (`build/metal_eco/`) | Spare cells (release 1.3), Release 1.3 metal-only ECO; runs/15_release_1_3.rst | `signoff/hpd_spare.toml`, `signoff/hpd_metal.toml` | SIGNOFF OPEN: 385 nets rerouted against the goal of 376; SIGNOFF PASS |
| 1.4 | functional ECO: the register port's handshake across `rst_reg_n`, and acquisition on the restart mark at N = 1 (`build/port_eco/`) | Release 1.4 functional ECO; runs/18_release_1_4.rst | `signoff/hpd_port.toml` | SIGNOFF PASS |
| 1.5 | functional ECO: the register port's acknowledge across resets (`build/ack_eco/`) | Release 1.5 functional ECO; runs/20_release_1_5.rst | `signoff/hpd_ack.toml` | SIGNOFF PASS |
| 2.0 | release 1.3's function implemented anew with the cells recovered (`flow/area/`, `build/area/`), outside `make signoff` and CI; not released | Area recovery (release 2.0); runs/17_release_2_0_first_route.rst | `signoff/hpd_area.toml` | not run on run 21's build |

Two releases changed the chip's reset rules (doc/integration.rst, Resets):
from release 1.4 the three resets must be low together at power-up, and from
release 1.5 `reg_req` must be low at one clk_reg edge after power-up before
the first request.

## Targets

Every figure is release 1.5's, from sign-off (`signoff run
signoff/hpd_ack.toml --record` on run 21's build) unless the row names an own
check, which `make signoff` at 63ec00b ran. The cell report counts 49,543
design cells on release 1.5's database, and 910 spare cells.

| Target | Specification | Release 1.5 (run 21) |
| --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS, and every own check passes | Not signed off while the three rows of `signoff/pending` stand. Sign-off of release 1.5: SIGNOFF PASS, 33 checks passed (`make signoff` at 63ec00b). Own checks: the clock report fails (row below), the others pass |
| Record interval | 640 ns (639,000 to 641,000 ps) | 639,975 ps (bench `test=workload`) |
| Setup, slow (1.08 V, 125 C), func / capture / shift | no violation | +0.048 / +0.048 / +1.870 ns; typical and fast (func) +2.315 and +2.650 ns |
| Hold, every mode and corner | no violation | +0.072 ns worst (func, capture and shift at fast) |
| Insertion delay, pin to sinks, controller included (func and capture) | 2.7 ns or less; clk_sys no later than release 1.2's 2.642 ns (own goal, limit 2.6425) | clk_sys 2.648 ns at slow, over the own goal (`clock_report` in `signoff/pending`); clk_adc 2.330, clk_reg 0.990 ns at slow (own clock report) |
| Skew per domain | 0.6 ns or less | clk_sys 0.354, clk_adc 0.166, clk_reg 0.110 ns at slow (own clock report) |
| Power on the workload (own goals, release 1.2's) | clock network 18.0 mW, total 56.0 mW | 17.64 mW and 55.59 mW |
| Static IR drop | 3% or less per rail | 0.15% (1.78 mV), at 55.6 mW |
| DRC, LVS, routing, antennas | no violation | 0 DRC markers, LVS clean, 0 router violations, no antenna net; own GDS antenna check with the SRAMs' metal: 0 markers on each of the seven releases' GDS |
| Outline (locked goals) | die 2,214,000 to 2,237,000 um2, aspect 1.59 to 1.61 | 1,886.88 x 1,179.36 um, 2,225,311 um2, aspect 1.5999 |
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

Closed in release 1.1: E1 and E5 of the design review, with their tests
(`test=reset_adc`, the start record at every `NCO_START`, and an NCO start
in an epoch that the full FIFO drops in `test=fifo`); setup and hold in
func, shift and capture at slow, typical and fast with extracted parasitics
and 5% OCV; electrical limits at every SRAM pin; antennas; clock insertion
and skew; the crossings; every own check listed above.

Open:
- clk_sys insertion at slow is 2.648 ns in func and capture (at
  `u_dump_reader.capture_i[16]`), over the own goal of release 1.2's
  2.642 ns (limit 2.6425 ns in `tests/flow/clock_limits_release.tcl`), so
  the own clock report fails. Release 1.2's power recovery rerouted the
  leaf-parent net above that sink, whose pins did not change, partly onto
  Metal2 (2.6426 ns on release 1.2), and the ECO routes of releases 1.3 to
  1.5 add wire beside the clk_sys controller's output net and the trunk
  (`signoff/pending`, row `clock_report`; runs/21_sram_antennas.rst). 52 ps
  remain to the specification's 2.7 ns. The goal stays.
- Two own goals on the nets that earlier releases' ECOs routed again are
  missed, so `signoff/hpd_eco.toml` and `signoff/hpd_spare.toml` give
  SIGNOFF OPEN: release 1.1's functional ECO rerouted 48 nets against its
  goal of 47 (seven neighbouring nets where it had rerouted six), and
  release 1.3's spare-cell stage 385 against 376 (245 neighbouring nets
  against 236). The detailed router moves neighbours differently on the
  routing with the SRAM antenna diodes. The goals stay at the counts of
  runs 13 and 15.
- Release 2.0 is not released. Its flow has no SRAM antenna stage and does
  not carry release 1.4's and 1.5's mends. Its last routed layout (run 17,
  commit 33e4ca7) misses the specification's clock limits (clk_sys insertion
  2.808 ns at slow, skew 0.632 ns in clk_adc and clk_reg) and fails sign-off
  on setup in func and capture (-2.067 ns), recovery in shift (-1.286 ns)
  and capture (-1.076 ns), setup in shift (-0.018 ns), 17 slew and 33
  capacitance pins, clock slew at two pins and its cell-area goal (765,089
  against 762,000 um2). Equivalence, crossings, DRC and LVS were not run on
  it.
- The antenna check names each marker by its gate's place and ratio, not by
  its net. The two nets were named from their routes (runs/21_sram_antennas.rst).
- The SRAM antenna stage gives each tied SRAM input a diode too, up to
  77.6 um from its pin (median 32.0 um), since the fill beside the pins
  goes first to the nets that cells drive; the GDS check on each release
  is what shows that they protect.
- Release 1.4's ECO left one buffer of the old handshake reset tree
  (`place13718`) driving a net with no load, and release 1.5 keeps it, since
  its ECO removes no cell (runs/20_release_1_5.rst).
- One sign-off run (run 18) reported the handshake reset's synchronizer with
  an uncleared second stage (`u_rst_all.reset_stage2`) as a surviving
  mutant; later runs catch it with the short-overlap trial of
  `test=reset_reg`, and why it survived there was not found
  (doc/verification.rst).
- Holding every other net in the spare-cell stage, as the metal stage does,
  left the new cells' pins unreachable, so its detailed router moves
  neighbouring nets (runs/15_release_1_3.rst).
- Nets that the metal stage cut keep a dangling Metal3 and Metal4 stub where
  they had reached the pin they left on Metal4, since removing it would change
  Metal4; each branch joins its parent at an old pin, which so has two vias
  of the same net, or a short Metal2 link where they stood too close.
- The plan's double-width, double-spacing clock trunk is not used. Four
  attempts left trunk nets unconnected in the ECO's detailed routing (runs 04
  and 05, and side runs on the trees of runs 08 and 09); the trees meet the
  insertion and skew limits at the default width. Listed in `signoff/pending`
  as the own row `clock_trunk`.
- Three mutants survive, with the reasons in doc/verification.rst; one of
  them (the write-back correction) is equivalent at every port.
- The shift-mode hold stage spends the crossings' func budget (run 09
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
`make signoff` judges release 1.5 (`signoff/hpd_ack.toml`) and runs the
own checks on `build/ack_eco/`; `signoff/hpd_port.toml` judges release
1.4, `signoff/hpd_metal.toml` and
`signoff/hpd_spare.toml` judge release 1.3, `signoff/hpd_power.toml`
release 1.2, `signoff/hpd_eco.toml` release 1.1 and `signoff/hpd.toml`
release 1.0. Release 2.0's flow (`make area-*`) is in neither `make signoff`
nor CI.

The block is flat, so sign-off timing is already flat across it.

