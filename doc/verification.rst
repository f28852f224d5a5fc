Verification
============

The block is verified at the top level by one self-checking testbench
(``tb/hpd_tb.sv``), written from the interface specification without the
RTL's internals, against case files that the reference model writes
(``doc/model.rst``). The sign-off command runs it on the RTL, and later on
the synthesized and final netlists from random starts, and draws mutants
from the RTL to judge it.

Testbench
---------

Every run drives clk_sys at 7.0 ns, clk_adc locked 10:7 to it with a phase
that differs between runs, clk_reg at 40 ns, and resets of exactly 320 ns
kept off the clock edges. Inputs change and outputs are sampled on falling
edges, so the netlist runs have no races. Monitors run in every run: one
cycle of ``est_valid`` with ``est_data`` held between records, the sequence
bits, each record less than 1,500 ns after the last sample of its epoch, the
link bus exactly two edges behind and zero in reset, the register protocol
(one-cycle acknowledge, read data held, no acknowledge in reset), and
``scan_out`` low. Every run has a watchdog.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - Case ``workload`` exactly, the mean record interval over 121 records (``FIGURE record_interval_ps``), register traffic in the background, error counters and ``DUMP_LOST_COUNT`` at the end
   * - ``test=history``
     - Reads without freeze, freeze in mid-epoch, ``HIST_LAST``, all 64 slots of every lane against the case, index advance, release
   * - ``test=ecc``
     - Case ``long32`` (N = 32) with single errors in both sections: every time exact, counters exact, the corrected flag per injection, clear on write, bit 47 ignored; a double error with refill, the uncorrectable flag and the history flags
   * - ``test=ecc_sweep``
     - Every code position 0 to 46 in both sections, records exact, 47 errors counted in each
   * - ``test=reset_sys``
     - rst_sys_n alone in mid-traffic and inside a dump burst, a held bank read across it, an access in the first cycle after it, reset values, the case exact after the restart
   * - ``test=reset_adc``
     - rst_adc_n alone: lost and filling on the first new record, the refill length, no replayed record, intervals, ``ADC_EPOCH`` = 0 in the first cycle, shadows cleared
   * - ``test=reset_reg``
     - rst_reg_n alone: a write held across it, SCRATCH cleared, first-cycle access, records unchanged, both banks unchanged
   * - ``test=reset_min``
     - Random settings and traffic; each reset alone and all together, started at every clk_reg cycle of a write to each bank (52 trials); values old or new, never torn
   * - ``test=acquire``
     - Case ``acquire`` exactly (lanes at m = 1, 20, 21, 23, true time 0.3 cycles, section lengths 1 and 17)
   * - ``test=restart``
     - Shadow writes without effect until ``NCO_START``, refill after length writes of 8, 17 and 1, one start for a write near an epoch boundary, the case exact after the restart
   * - ``test=fifo``
     - clk_sys stopped for 35 epochs: ``DUMP_LOST_COUNT``, the 32-epoch backlog in order, lost on the next record, one record per epoch again
   * - ``test=regs``
     - ID, reset values, every RW register, unused addresses and lanes of H or more read 0, read-only registers, ``ECC_INJECT`` fields, request held after the acknowledge; then capture mode: 32 clk_sys shots through the link stages (exactly two pulses from the third to fifth edge, no retrigger, none on the other selection) and 48 clk_adc shots giving ``ADC_EPOCH`` = 1 read over clk_scan, then back to function mode

Some limits are the testbench's own, where the specification leaves room: a
local register answers within 3 clk_reg cycles and a bank register within 16,
``DUMP_LOST_COUNT`` is at most 2 after a reset, records after rst_adc_n are at
least 612 ns apart, and the FIFO drains within 80 epochs after clk_sys
restarts. The check is seen to fail on a bad case (``+test=acquire
+case=bad_record`` fails on its record 20).

Coverage and mutants
--------------------

Sign-off's coverage check passes (lines and branches at least 90%). Its
mutant check passes with 26 of 30 mutants caught over all modules and 17 of
20 in control logic. These survive, and are listed here because no test of
the bench reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``hpd_moving_average`` line 195, bit 4 of ``length_m1`` in ``item_long`` (section 1)
     - Not reached at N = 1 or 17 either, where the case is compared exactly. No behaviour at the ports was found that depends on it.
   * - ``hpd_adc_regs`` line 43, ``!served`` stuck at 1
     - Repeats a clk_adc bank access while the request is up. Every clk_adc register access is idempotent at the ports, so only a counter clear racing a count could show it, and that race has no exact expected value.
   * - ``hpd_secded_decode`` line 51, the correction flip stuck at 0
     - It changes only the corrected word that is written back. A written-back word is never read again before it is overwritten, so the write-back cannot be seen at the ports.
   * - ``u_occ_adc.u_rst.reset_stage1`` stuck at 0
     - It holds the controller's own flops in reset in function mode, where they do not act; in test mode the reset comes from the pin.
   * - ``hpd_dump_reader`` line 128, ``state == IDLE`` stuck at 1
     - A clk_adc reset swept over a whole epoch in 3 ns steps did not show it.
   * - ``hpd_moving_average`` line 144, ``out_valid`` inverted in section 2's ``finish``
     - A clk_sys reset swept over an epoch in 5 ns steps did not show it.
   * - ``hpd_combiner`` line 186, ``stepping`` without reset
     - The same sweep did not show it.

Four-state reset and clock-controller checks
--------------------------------------------

``make sim-reset`` runs the top in Icarus with the kit's cell and SRAM
models, every flop starting unknown, all inputs known and the three resets
held for 320 ns. No control output (``est_valid``, ``reg_ack``,
``scan_out``) is unknown from the reset on, and no data output
(``est_data``, ``link_out_data``, ``reg_rdata``) after it; the run also
needs 89 records and one tracking record, so a dead design cannot pass. It
passes on the RTL (9 checks) and, with ``make sim-reset-netlist``, on the
synthesized netlist. It is seen to fail when rst_sys_n is never pulsed
(``tests/cases/reset_partial.args``). Icarus 13 does not accept the packed
localparam in the SECDED encoder and decoder, so the script simulates copies
in which that line is a constant net of the same value. An unknown ``if``
condition reads as false in RTL, so the netlist run is the stronger of the
two.

``make sim-occ`` takes both clock controllers' cells from the synthesized
netlist and simulates them in Icarus with 0.1 ns cell delays (design review
R7 and R8): function mode, entry to and exit from test mode, and 64 shift
and capture patterns per domain with ``test_shot`` swept across the period.
Every capture gives exactly two pulses of full width, the first on the
fourth edge, the other domain stays quiet, and no edge appears while
``scan_en`` settles (1,553 checks pass). It fails on a netlist whose gate
test enable follows ``scan_en`` and on a stimulus that changes ``scan_en``
while clk_scan is high. The kit's cell models have no setup window, so the
sweep checks the synchronizer, edge detector and pulse window, not
metastability; the clk_reg mux is not covered.

``make sim-occ-final`` runs the same testbench on the routed netlist with
delays from the extracted parasitics. ``tests/sim/occ_sdf.sh`` writes an SDF
file in an OpenROAD session of one corner, from that corner's Liberty files,
the final database, its SPEF and propagated clocks. It takes the two cones
from ``final.v`` as ``make sim-occ`` does from the synthesized netlist, and
Icarus annotates the kit's cell models with cell and wire delays, the maximum
values at the slow corner and the minimum values at the fast corner. The cones
run back to the pins, so they contain the clock tree buffers ahead of each gate
and of each controller's own flops, and the hold and repair buffers on the
trigger and reset paths. Icarus rejects ``ifnone`` on an edge-sensitive path,
so those lines are dropped from a copy of the models. It also cannot find an
instance whose name contains a dot from an SDF file, so the script renames the
cones' instances in the netlist and the SDF alike. State-dependent delays take
each arc's default delay, and a pulse shorter than a cell's or a wire's delay
is absorbed there. OpenSTA writes the flops' reset arc with zero delay
(``report_dcalc`` gives 0.66 ns at slow), which changes no result here because
the resets are asserted only before the first check.

.. list-table:: Routed netlist of run 07, ``tests/sim/occ_sdf.sh``
   :header-rows: 1

   * - Corner
     - Checks
     - Pin to output, clk_sys / clk_adc
     - Shortest high pulse, clk_sys / clk_adc
     - Run time
   * - slow
     - 1,553 pass
     - 0.85 / 0.88 ns
     - 3.51 / 5.02 ns
     - 31 s
   * - fast
     - 1,553 pass
     - 0.33 / 0.34 ns
     - 3.50 / 5.00 ns
     - 31 s

The check fails on an SDF fragment that slows the rising output of the clk_sys
gate to 2.9 ns (``tests/cases/occ_sdf_gate_slow_rise.sdf``): 69 checks fail,
with 0.73 ns high pulses. As in the unit-delay run, the cell models have no
setup window, so the sweep shows neither metastability nor a setup violation at
a gate's enable, and the clk_reg mux is not covered.

Scan shift
----------

``tests/sim/scan_shift.sh`` (``make sim-scan``) shifts every chain of the
routed netlist in Icarus. ``tests/sim/scan_trace.py`` first traces the chains
in the netlist from each ``scan_in`` through the scan inputs to its
``scan_out``. It fails on a fork, a loop, an inverted link, a chain that ends
on another port, a scan flop on no chain or on two, a flop whose clock does
not come from its chain's domain root, a plain flop outside the clock
controllers, clock muxes and reset synchronizers, and lengths within a domain
that differ by more than one. The testbench then holds ``test_mode`` and
``scan_en`` high, changes ``scan_en`` only while clk_scan is low, and runs
clk_scan at 40 ns with the functional clocks free. It flushes zeros, then a
marker and a different pseudo-random sequence on each chain, and compares
every bit at ``scan_out`` with the input delayed by the traced length. The
cell models get 0.1 ns per cell and 4 ns from clock to Q, because with a short
clock to Q the kit's models lose bits behind a clock tree whose depth differs
by a few cells. On the routed netlist of run 07 the chains hold 706 or 707
flops on clk_sys, 870 on clk_adc and 116 on clk_reg, and all 25 checks pass
(226 s). The check
is seen to fail when two chains cross at their scan-in buffers
(``tests/cases/scan_chain_broken.ys``).

The expected lengths come from the simulated netlist, so a chain in another
order than the flow intended, or one that ends on a synchronizer's first
stage, passes here. Shift timing is left to static
timing, and capture is not simulated.
