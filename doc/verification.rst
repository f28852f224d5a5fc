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
     - rst_sys_n alone in mid-traffic and inside a dump burst, a held bank read across it, an access in the first cycle after it, reset values, the case exact after the restart; then rst_sys_n five cycles before a record, inside the combiner's last lane step, with a ``HIST_CTRL`` freeze requested through it: the freeze applies at the first epoch, ``HIST_LAST`` reads 0 and history slot 0 holds what it held before the reset
   * - ``test=reset_adc``
     - rst_adc_n alone: lost and filling on the first new record, the refill length, no replayed record, intervals, ``ADC_EPOCH`` = 0 in the first cycle, shadows cleared; then a second rst_adc_n 30 ns after the first ends, while the FIFO restart request is unanswered, with clk_sys stopped from its middle until three epochs after it: the first record after carries lost, comes at least an epoch after clk_sys restarts, and the records after it are one epoch apart; in release 1.1's testbench (eco/tb.patch) also the refill after it: the first record filling and acquire, N1 + N2 - 2 filling records, every filling record acquire, then plain records, the clk_adc bank at reset values and the case exact from a new start
   * - ``test=reset_adc``, continued in release 1.3 (``eco/tb_reset.patch``)
     - After the checks above, the same run goes on with three sweeps, which also run alone as ``+test=reset_adc_stop``, ``+test=reset_adc_third`` and ``+test=reset_adc_backlog``. The bench keeps to 12 runs, so they share this one.

       The first puts rst_adc_n wholly inside a clk_sys stop, six times, and has the only resets longer than 320 ns: 320 ns with clk_sys running again 100 ns after it, 320 ns with clk_sys stopped for three more epochs, 320 ns after a backlog of two epochs, then 700, 2,500 and 6,400 ns. After each the first record that carries lost comes within 8 epochs, at most 3 older records come before it, and it is filling and acquire and follows an epoch that ended after clk_sys restarted. The refill length and the intervals are checked, ``DUMP_LOST_COUNT`` counts every epoch that ended during the stop after the reset and at most 2 more, ``ADC_EPOCH`` is checked, and the case is exact from a new start.

       The second repeats the double rst_adc_n of the run's first part, with clk_sys running again at sample 16 of the fourth epoch after it, so that this epoch is the first one written, and a third rst_adc_n 85 to 244 ns after that epoch's last sample in steps of 5.3 ns (31 trials). When that epoch gives a record, the record carries lost and its time, flags and history on every lane equal the case's first record, apart from overrange, which is taken from the pins. That holds whatever the samples, because section 1 fills and holds section 2 at zero. The first record after the third reset carries lost, filling and acquire, and the case is exact from a new start. Trials with and without that epoch's record must both occur, so that the sweep crosses the slot's reads.

       The third asserts rst_adc_n with clk_sys running and stops clk_sys for three epochs 0 to 665 ns after it ends (20 trials), so that the first slots after the FIFO restart wait for the reader together. The refill after it must be exactly N1 + N2 - 2 filling records, so only the first slot is marked.
   * - ``test=reset_reg``
     - rst_reg_n alone: a write held across it, SCRATCH cleared, first-cycle access, records unchanged, both banks unchanged
   * - ``test=reset_reg``, continued in release 1.4 (``eco/tb_port.patch``)
     - A SCRATCH read held after its acknowledge and changed to a SCRATCH write, and a ``HIST_DATA_HI`` read held after its acknowledge, each across rst_reg_n: no second acknowledge and no second action until ``reg_req`` has been low. A ``HIST_DATA_HI`` read of a frozen history held through rst_reg_n that falls after each edge from the second to the one before the acknowledge: exactly one acknowledge, after the reset, with the HI word, and ``HIST_INDEX`` advanced by one. clk_sys, then clk_adc, stopped at every clk_reg edge of a bank read or as ``reg_ack`` rises, with the read given up during an rst_reg_n inside the stop and a write raised for the first cycle after it: no acknowledge while the clock is stopped, the write lands once the clock runs, and ``reg_rdata`` never changes between acknowledges
   * - ``test=reset_reg``, continued in release 1.5 (``eco/tb_ack.patch``)
     - rst_reg_n falling 1.5 to 37 ns after the edge that raises ``reg_ack``, for 320 to 520 ns, with the request kept: a ``HIST_DATA_HI`` read of a frozen history, ID and ``NCO_INC_0`` reads, SCRATCH and ``NCO_OFS_0`` writes. Exactly one acknowledge, at the third clk_reg edge after rst_reg_n rises, with the data of the access already made (0 for a write), ``HIST_INDEX`` advanced once, and SCRATCH and ``NCO_OFS_0`` reading the written value; a ``HIST_DATA_HI`` read and an ``NCO_OFS_0`` write withdrawn during the reset get no acknowledge. Then bank writes never answered and held through all three resets, with the bank's clock stopped or raised during the reset: exactly one acknowledge, and the value lands. Then SCRATCH, ``GAIN_T_0`` and ``NCO_INC_0`` reads, answered and held as writes of SCRATCH, ``GAIN_T_1`` and ``NCO_OFS_0`` through all three resets (320 to 620 ns, rst_reg_n rising with the others or up to 90 ns after them): no acknowledge in 24 cycles, and both registers read their reset values
   * - ``test=reset_min``
     - Random settings and traffic; each reset alone and all together, started at every clk_reg cycle of a write to each bank (52 trials); values old or new, never torn
   * - ``test=reset_min``, continued in release 1.5 (``eco/tb_ack.patch``)
     - Writes of ``GAIN_R_k`` and ``NCO_INC_k`` raised while their bank is in reset (rst_sys_n or rst_adc_n), then met by rst_reg_n in the acknowledge's cycle (random lane, data and delay, four trials): one acknowledge after the reset, and the value reads back
   * - ``test=acquire``
     - Case ``acquire`` exactly (lanes at m = 1, 20, 21, 23, true time 0.3 cycles, section lengths 1 and 17), with a double error in section 1 after the acquisition: one record carries uncorrectable, ``ECC_MA1_DOUBLE`` reads 1, and every other bit of every record stays exact, because at N = 1 the restarted sum equals the normal one
   * - ``test=restart``
     - Shadow writes without effect until ``NCO_START``, refill after length writes of 8, 17 and 1, one start for a write near an epoch boundary, the case exact after the restart; then, at section lengths 1 and 2, ``NCO_START`` in each clk_reg cycle of the last quarter of an epoch at all four phases of the epochs against clk_reg (each set by a rst_adc_n): every start gives exactly one filling record
   * - ``test=restart``, continued in release 1.4 (``eco/tb_port.patch``)
     - Four tones at m = 1, 20, 21 and 23 (three cycles of each harmonic per epoch, phase 0.3 cycles, a few LSB of noise), acquired at N = 2, then both sections at N = 1 and ``NCO_START`` with offsets that move every phase to m times 0.2 cycles: the start epoch's record is an acquisition and reads 0.200 cycles (within 0.005), and so do the records after it
   * - ``test=fifo``
     - clk_sys stopped for 35 epochs: ``DUMP_LOST_COUNT``, the 32-epoch backlog in order, lost on the next record, one record per epoch again; in release 1.1's testbench also a second stop with ``NCO_START`` written after 34 epochs, so that the start applies in a dropped epoch: the first record after the drops carries lost, filling and acquire, and the refill is N1 + N2 - 2 records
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
mutant check, in ``signoff run signoff/hpd.toml --only
lock,design,bench,coverage,mutants -j 4`` on the frozen RTL with the
testbench as described here, catches 28 of 30 mutants drawn over all modules
(one more was proved equivalent and replaced) and 19 of 20 in control logic,
against bars of 26 and 14. Before the directed tests below the same draw gave
26 of 30 and 17 of 20. The table gives every mutant that survived then, by
its number in the draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
     - What shows it, or why it survives
   * - 0: ``hpd_moving_average`` line 195, bit 4 of ``length_m1`` inverted in ``item_long`` (section 1)
     - ``test=acquire``
     - ``item_long`` only gives the filling mark of a lane restarted by a double error. At N = 1 the mutant marks that lane filling, so section 2 holds it, and the records after it are flagged and leave the case.
   * - 5: ``hpd_adc_regs`` line 43, ``!served`` stuck at 1
     - ``test=restart``
     - Every clk_adc bank access is made twice, in two cycles in a row. When the first write to ``NCO_START`` lands in the cycle before the epoch boundary, the second sets the start pending again after the boundary has taken it, and a second start follows one epoch later. The refill then has two filling records.
   * - 9: ``hpd_secded_decode`` line 51, the correction of position 0 stuck at 0 (section 1)
     - survives
     - See below.
   * - 16: ``u_occ_adc.u_rst.reset_stage1`` stuck at 0
     - survives
     - See below.
   * - 92: ``hpd_dump_reader`` line 128, ``state == IDLE`` stuck at 1
     - ``test=reset_adc``
     - The reader forgets a seen clk_adc reset as soon as it ends, even in the middle of a FIFO restart. A second rst_adc_n during the first restart request holds the reader in that request. With clk_sys stopped until epochs have been written after the second reset, the design restarts the FIFO again and drops them, while the mutant reads them out as records 287 ns apart.
   * - 103: ``hpd_moving_average`` line 144, ``out_valid`` inverted in section 2's ``finish``
     - survives
     - See below.
   * - 97 (release 1.4's draw): ``u_rst_all.reset_stage2`` without its clear
     - ``test=reset_reg``
     - The handshake reset then comes one clk_reg edge late, which matters only when all three resets overlap for less than a clk_reg cycle and a bank leaves its own reset and takes a handed-over request within it. The short-overlap trial of ``test=reset_reg`` (a bank write handed over while its domain is in reset, the other two resets falling 3 ns before its reset rises) fails on it: register 5b and register 17 read ``0000479b`` where the bench expects 0 (run 19). A sign-off run on run 18's build had reported this mutant surviving; that build folder no longer exists, and the cause of the difference was not found.
   * - 107: ``hpd_combiner`` line 186, ``stepping`` without reset
     - ``test=reset_sys``
     - A rst_sys_n inside a lane step leaves ``stepping`` set, and the combiner runs lane steps on the cleared state after the reset. They write an all-zero record into history slot 0 lane 0 before the first epoch starts. With a freeze requested through the reset, the first epoch writes nothing, so slot 0 keeps the zero record instead of the one from before the reset.

Mutant 9 leaves the overall parity bit (position 0) uncorrected in the word
that is written back. The decoded sample and the error flags come from the
data positions, so only the written-back word differs. That word is never
read again. The word at address (t - N) mod 32 is next written with a new
sample when the tap pointer reaches it, 32 - N epochs later (in the same step
when N = 32), and it is read N epochs after that write. A lane reads only
after N new samples since its restart, and a reset, a length write, an NCO
start or a double error restarts it, so no read ever returns a written-back
word. No port, register or record can show the mutant. It shows only in the
SRAM content, which the interface specification defines (Delay-line words and
SECDED: each corrected single error is written back with the corrected word).
A check of the write-back at the pins of the SRAM model catches it in
``test=ecc`` and ``test=ecc_sweep``. However, sign-off's design check fails a
testbench that reaches inside the design (``bench/inside``), so the testbench
does not hold that check.

Mutant 16 holds the clk_adc clock controller's own flops in reset in function
mode, where the controller's gate is open whatever they hold. In test mode the
controller's reset comes from rst_adc_n in both designs. So the mutant differs
only when test_mode rises while rst_adc_n is high. The controller then leaves
reset with its trigger and scan-enable synchronizers at 1, and a test_shot
that rises before the next clk_adc edge gives no pulses where the design gives
two. The ports show a clk_adc shot only through ``ADC_EPOCH``, which the
specification fixes in capture only to within 11 pulses (the lag of the
block's epoch boundary and up to three pulses before sample 0). Two missing pulses
would take an experiment that finds the pulse at which ``ADC_EPOCH`` steps,
over several captures entered without a reset. The testbench enters capture
with every reset asserted and has no such experiment.

In mutant 103, section 2 finishes a step only in a cycle in which the
combiner takes items. Its output is then always taken in the next cycle, and
it never holds a finished item while it works on the next one, as the design
does. Back-pressure needs a backlog in the dump FIFO, which needs clk_sys to
stop. Under back-pressure each item reaches the combiner one cycle later, but
the combiner still has three items in flight, so its steps, records and
record times do not change. The records of ``test=fifo`` on the design and on
the RTL with this mutation applied by hand are the same to the picosecond.
What remains is that the reader frees slots up to one lane step later. This
changes which epoch is dropped when clk_sys stops a second time while a
backlog drains. In a simulation of that sequence at 72 stop timings (not part
of the testbench), in 29 of them the mutant dropped a different epoch, which also changed the records
that followed. The specification does not fix the buffering between the FIFO and
the combiner, so no check written from it can tell which epoch must be
dropped.

On release 1.4's RTL and testbench (``signoff/hpd_port.toml``), sign-off's
mutant check in the ``--release`` run of run 19 catches 28 of 30 mutants over
all modules (one more proved equivalent) and 19 of 20 in control logic. The
survivors are 9, 16 and 104; 104 is the same change as mutant 103 of the table
above, numbered anew in release 1.4's draw.

On release 1.5's RTL and testbench (``signoff/hpd_ack.toml``), the mutant
check of the ``--release`` run at 98b4e5c (run 20) catches 28 of 30 mutants
over all modules and 19 of 20 in control logic, with the same survivors, 9,
16 and 104. None of the drawn mutants lies in the register port's new logic.
Coverage is 99.34% of lines and 99.28% of branches.

On release 1.1's RTL and testbench the same command
(``signoff run signoff/hpd_eco.toml --only bench,coverage,mutants -j 6``)
passes with 99.3% of lines and 99.3% of branches covered and 28 of 30
mutants caught over all modules (one more proved equivalent) and 19 of 20
in control logic. The survivors are 9, 16 and 103 as above. The first draw
on the patched RTL also let mutant 8 survive (``hpd_dump_writer`` line 155,
``start`` stuck at 1 where it clears ``restart_mark``). Since the reader's
refill mark also marks the first slot after a clk_adc reset, the writer's
mark after the reset no longer shows at the ports. The mutant's other effect
went unchecked: the writer carries an NCO start's restart mark past epochs
that the full FIFO drops, which no run exercised. ``test=fifo`` now starts
the NCO in a dropped epoch and checks the refill after it, and the Dump FIFO
section now states the rule. The mutant is caught by that check.

The double reset of ``test=reset_adc`` showed a departure of the release
1.0 RTL from the interface specification (Resets: after any reset the first
records are marked filling and acquire). The first epoch after the second
reset carries restart, is written while clk_sys is stopped, and is then
dropped by the second FIFO restart. So the records after the restart carry
lost, but none is marked filling or acquire, and the sections go on from
their sums from before the resets. Release 1.1 corrects this in the dump
reader (doc/design_review.rst, E1), and its testbench checks the refill in
that sequence. On release 1.0 the extended run fails with::

  84148.640 ns ERROR reset_adc: first record after the second rst_adc_n: status 84 time 000036e7a1, expected filling and acquire
  84148.640 ns ERROR reset_adc: refill after the second rst_adc_n: 0 filling records from record 114, expected 14 to 14

With the dump reader change alone, the refill length, the acquire marks from
the second filling record on, the plain records after the refill and the
case from a new start all passed, and one check still failed::

  84148.640 ns ERROR reset_adc: first record after the second rst_adc_n: status 85 time 0000377635, expected filling and acquire

This was a second departure, in the combiner. The Combiner section set
acquire when the combiner was not locked or any lane of the epoch was
filling, but the RTL took acquire from the lock state alone when the epoch's
first lane started (``acquire <= !locked``). So the first filling epoch
after a locked epoch was tracked with the firmware gains and its predicted
time instead of acquired from zero. This happened at every restart of a
locked combiner, in release 1.0 too: after a single rst_adc_n (record 59,
status c5), after an rst_adc_n in a dump burst (record 76), and at
``NCO_START``, where ``check_start_record`` of the release 1.0 testbench
expected "filling, no acquire" and so held the departure as correct.

Release 1.1 makes every epoch whose first lane is filling an acquisition
epoch and clears its prediction (doc/design_review.rst, E5). Its testbench
compares the start record at every ``NCO_START`` exactly with the case's
first record whenever the case fills, so the restarts of ``test=reset_sys``,
``test=reset_adc`` and ``test=restart``, which start the NCO on a locked
combiner, check the acquisition from zero. The Combiner section now
states the rule as the combiner applies it. A lane above lane 0 that
restarts alone after a double error starts its refill in a tracked epoch,
which ``test=ecc`` already required ("the record of the double error is an
acquisition" is a failure) and which the model now gives (E6). No run of
the testbench makes lane 0 alone fill after a double error, so that case
was run only in the model's unit tests and in the review's standalone
simulation of the combiner. On release 1.1's RTL all 12 runs pass (``signoff run signoff/hpd_eco.toml --only
bench,coverage,mutants -j 6``).

Further weaknesses of the extended check: the sequence does not vary between
seeds or ADC phases, so it is one fixed timing; only section lengths 8 and 8
are used; the records between the refill and the new start are checked for
their flags, not their values; and ``DUMP_LOST_COUNT``, ``ADC_EPOCH`` and the
overrange count are not read after the double reset.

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

Antennas in the GDS
-------------------

Sign-off's antenna check reads the database, where an SRAM is an abstract
without its own wire, so a net into or out of an SRAM can break the kit's rule
in the GDS while it passes. ``tests/flow/antenna_strict.sh GDS FOLDER`` runs
the kit's antenna deck in KLayout on the GDS, from a copy that it writes into
FOLDER at run time, in which a net's metal on a layer counts as long as no
diode or driver is joined to the gate at that layer, and the ratio without a
diode then applies to every gate. It fails if an edit of the deck did not
take, if KLayout stops, if the report lacks a category, or on any marker, and
prints each marker's category, place and cumulative ratio. ``make signoff``
runs it on the GDS of all seven releases, two at a time at 4 threads beside
the sign-off runs.

It is seen to fail on the GDS of release 1.0's routed database before the
SRAM antenna diodes (``build/flow/eco3.gds``, streamed with
``GDS_STEM=eco3 scripts/flow/gds.sh``, run 21): 16 markers, four gates inside
``u_ma2`` at 221.9 and 219.3 on Metal4 and on each layer above, two on each
of ``A_ADDR[5]`` and ``A_ADDR[7]`` as their routes show
(runs/21_sram_antennas.rst; plan, SRAM antenna diodes). That run took
586 s and 2.4 GB.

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
