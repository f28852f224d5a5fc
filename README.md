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

![Placed layout](runs/place.png)

**Status: not signed off.** The RTL, testbench and reference model are
complete at full size, and the flow reaches placement and a first clock
tree (`make cts`, not in CI). Routing, GDS and the full sign-off run are the
next stage. The
figures below name their run, and `runs/README.rst` gives the commit of
each run (the latest is d0fc865); the bench figures come from the RTL and
testbench of commit d64b70c. The pending list
(`signoff/pending`) holds every check that cannot pass before the routed
database.

## Targets

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Record interval | 640 ns (639,000 to 641,000 ps) | 639,980 ps | bench, `test=workload` |
| Placed cells | about 33,000 | 44,541 at H = 4 (the lowest H accepted) | run 02 |
| Outline | 1.6:1, 53% starting utilization | 1,887.36 x 1,179.36 um die (1.600:1), 53.0% | run 02 |
| clk_sys setup at placement, slow | stage target: within about 5% of the period | WNS -0.058 ns, TNS -0.092 ns | run 02 |
| clk_adc setup at placement, slow | | WNS +0.063 ns | run 02 |
| Constraints on the placed database | sign-off early run | lock, sdc, constrained, exceptions PASS | run 02 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | PASS; 26 of 30 and 17 of 20 caught | bench |
| Skew per domain | 0.6 ns or less | 0.266 ns worst (clk_adc, slow), trees unrouted | run 03, `make clock-report` |
| Insertion delay | 2.7 ns or less, controller included | 2.434 ns worst (clk_sys, slow), trees unrouted | run 03, `make clock-report` |
| Static IR drop | 3% or less per rail | not measured yet | |
| Setup and hold, every mode and corner | no violation | not measured yet (no routed database) | |
| OCC pulses | exactly two full-width pulses per trigger, no runt, no edge while scan_en settles | met on the synthesized netlist, 64 trigger offsets per domain | `make sim-occ` |
| Control outputs after reset | none unknown | none unknown, RTL and synthesized netlist | `make sim-reset`, `sim-reset-netlist` |

## Layout of the repository

| Path | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `hpd_pkg.sv` sets `HARMONICS` |
| `tb/` | self-checking top-level testbench (12 runs) |
| `model/` | bit-exact reference model, its unit tests and the case generator |
| `tests/cases/` | case files written by `model/gen_cases.py`, and bad inputs for the project's own checks |
| `constraints/` | SDC by mode (func, shift, capture) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `tests/flow/` | flow checks run in CI (constraints, floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | interface specification, plan, design review, model |
| `runs/` | run table, records of the runs that decided something, layout picture |

## Tools

The project needs the machine's OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with
pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and the installed `signoff`
command, which is the project's sign-off. The project does not reproduce any
of its checks.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests and the case check, `signoff run signoff/hpd.toml
--only lock,design,bench,coverage,mutants`, the flow through placement with its
checks, and `signoff run --early` on the placed database.

Other targets: `make synth`, `make place`, `make timing`, `make cts`,
`make clock-report`. `build/` holds every
result. Stages rerun when the content of their inputs changes.

The block is flat, so there is no flat timing across a hierarchy to judge:
sign-off timing is already flat.
