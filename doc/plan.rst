Estevan-HPD design plan
=======================

Estevan-HPD measures the arrival time of a laser pulse train against the
accelerator's RF reference. The board ADC samples a photodetector at 100 MS/s.
For each of H comb harmonics the block mixes the samples down to I and Q,
integrates them over 64 samples (one epoch, 640 ns), filters them with two
moving-average sections, takes the phase with a shared CORDIC, and combines the
harmonics into one arrival-time estimate per epoch. The link stabilizer next
door regulates on that estimate, so a wrong estimate that is not flagged is the
worst failure the block can have.

The block is one flat level, ``hpd`` (top module ``hpd``), on IHP SG13G2 with
six kit SRAM macros. It is kept flat because at about 33,000 cells a flat run
to GDS is short, and every path between units is then timed with its real
parasitics. With a single level, flat timing across a hierarchy has nothing
to judge: the sign-off timing is already flat.

The ports, registers and the exact arithmetic are in the interface
specification (``doc/interface.rst``). This document covers how the block is
built: clocks, units, sizes, floorplan, power grid, clock trees and scan.

Requirements
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
   * - Process and corner
     - IHP SG13G2, slow 1.08 V 125 C for setup
   * - clk_sys
     - 142.86 MHz (7.0 ns), main clock
   * - clk_adc
     - 100 MHz, locked 7:10 to clk_sys with unknown phase, treated as asynchronous
   * - clk_reg, clk_scan
     - 25 MHz each
   * - Uncertainty
     - setup 3% of each period, hold 50 ps
   * - Output
     - one 48-bit record per 64 samples (640 ns), sustained
   * - Skew
     - 0.6 ns or less within each domain
   * - Insertion delay
     - 2.7 ns or less from the block pin, controller included, in function and capture
   * - Static IR drop
     - 3% or less per rail
   * - Size
     - about 33,000 placed cells and six SRAM macros
   * - Outline
     - rectangle, 1.6:1 east-west, 53% starting utilization
   * - Routing
     - signals on Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin edge
     - Period
     - Setup / hold uncertainty
     - Drives
   * - clk_sys
     - north
     - 7.0 ns
     - 0.21 / 0.05 ns
     - dump reader, both sections, CORDIC, combiner, history, clk_sys bank, pass-through
   * - clk_adc
     - south
     - 10.0 ns
     - 0.30 / 0.05 ns
     - ADC capture, NCOs, mixers, dump writer, clk_adc bank
   * - clk_reg
     - north
     - 40.0 ns
     - 1.20 / 0.05 ns
     - register port and bridge initiator
   * - clk_scan
     - south
     - 40.0 ns
     - 1.20 / 0.05 ns
     - every scan flop in shift

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks that time paths
   * - func
     - 0
     - 0
     - clk_sys, clk_adc, clk_reg
   * - shift
     - 1
     - 1
     - clk_scan, and the raw clk_sys and clk_adc for the OCCs' own flops
   * - capture
     - 1
     - 0
     - clk_sys and clk_adc through their OCCs, clk_scan on the clk_reg domain

Each of clk_sys and clk_adc enters through an on-chip clock controller (OCC)
next to its pin: a kit clock gate (sg13g2_slgcp_1) on the functional clock,
then an AND-OR mux on scan_en that selects clk_scan. In func the gate is open.
In capture the gate stays closed until a rising edge of ``test_shot``, taken
through a two-flop synchronizer and an edge detector on the raw functional
clock, and then opens for exactly two functional cycles. ``test_shot_sel``
picks the domain, so only one domain fires per shot. The tester holds
clk_scan low while scan_en changes, and the gate is closed then, so the plain
AND-OR mux cannot make an edge while scan_en settles. A
handshake glitch-free mux is not used, because it waits for an edge of the stopped
clk_scan before it switches. The gate's own test enable is tied low: in
shift the mux already selects clk_scan, and a gate held open by scan_en
would pass a short functional pulse as scan_en falls. clk_reg passes an
AND-OR mux that selects clk_scan whenever test_mode is 1.

Functional clock gates sit only on the register banks' settings (one per
NCO shadow word and one per lane setting), enabled by the register's write
strobe and held open during reset, with their test enable on scan_en.

Clock gates, clock muxes, synchronizers and SRAMs are instantiated only
through their wrappers (``hpd_clock_gate``, ``hpd_clock_mux``, ``hpd_sync``,
``hpd_reset_sync``, and one wrapper per SRAM type).

Crossings
~~~~~~~~~

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most
7.0 ns with ``set_false_path -hold``, never by clock groups.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - clk_adc
     - clk_sys
     - dump FIFO write pointer, Gray coded, two-flop synchronizer; restart answer
   * - clk_sys
     - clk_adc
     - dump FIFO read pointer, Gray coded, for the full check; restart request
   * - clk_reg
     - clk_sys, clk_adc
     - four-phase request and acknowledge with held address and data
   * - clk_sys, clk_adc
     - clk_reg
     - held read data, qualified by the synchronized acknowledge
   * - reset pins
     - own domain
     - asynchronous assertion, synchronized release, bypassed to the pin in test_mode
   * - rst_adc_n pin
     - clk_sys
     - two-flop synchronizer, latched by the dump reader, which restarts the FIFO at a slot boundary; from release 1.3 the pin clears a clk_sys flop ahead of the synchronizer (``adc_reset_seen_n``, D tied high, set again by the next clk_sys edge), so a reset inside a clk_sys stop is held, and test_mode holds that clear off
   * - rst_sys_n pin
     - clk_adc
     - two-flop synchronizer; the dump writer holds its copy of the read pointer until the restart is answered, so the pointer's jump to zero is never read as free slots
   * - test_shot
     - OCC of the selected domain
     - two-flop synchronizer and rising-edge detector on the raw functional clock

Data path and units
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
     - Cells, plan at H = 6
     - Cells measured at H = 4
   * - adc_capture
     - clk_adc
     - pin registers, register fan-out 1 to 3 to 2H, epoch framing
     - 300
     - 193
   * - nco (x H)
     - clk_adc
     - 32-bit accumulator and offset, quarter-wave cosine and sine
     - 600 each
     - 688 each
   * - mixer (x H)
     - clk_adc
     - pipelined 12 x 12 I and Q products, 64-sample integrate-and-dump to 30 bits
     - 1,600 each
     - 1,775 each
   * - dump_writer
     - clk_adc
     - writes the H dump pairs of each epoch, Gray write pointer, restart answer
     - 300
     - 419
   * - dump_reader
     - clk_sys
     - pointer synchronizers, H reads per epoch, capture flops at the SRAM pins
     - 400
     - 327
   * - moving_average (x 2)
     - clk_sys
     - one section each, serial over lanes, SECDED, write-back, fill counts
     - 1,500 each
     - 2,909 and 2,932
   * - cordic
     - clk_sys
     - vectoring CORDIC, 18 iterations, pipelined, 16 cycles
     - 4,500
     - 6,011
   * - combiner
     - clk_sys
     - Kalman step per lane in 10 cycles, one shared pipelined multiplier
     - 3,500
     - 6,523
   * - history
     - clk_sys
     - record writes, freeze and read window
     - 600
     - 604
   * - passthrough
     - clk_sys
     - two 144-bit register stages
     - 600
     - 288
   * - regport and banks
     - clk_reg, clk_sys, clk_adc
     - protocol, bridges, settings, counters, error injection
     - 2,500
     - 2,468
   * - OCCs, clock mux, resets
     - 
     - 
     - 300
     - about 60

The plan's estimates add up to about 29,000 synthesized cells, and about
33,000 once repair, hold and clock-tree buffers are placed. The measured
counts come from each unit synthesized alone (Yosys, slow Liberty), and add
up to about 32,600 at H = 4. The sections, the CORDIC and the combiner's
42 x 25 multiplier are about twice their estimates, so the block is larger
than planned. H is the value within 4 to 8 whose placed count comes nearest
33,000, which is 4. The mixer bank (capture, NCOs and mixers) is about
10,100 cells at H = 4.

The corrected planned size at H = 4 is the one the flow builds. Run 09
(``make cell-report``, cells by kind in each stage's database) gives:

.. list-table:: Cells of run 09 by kind, H = 4
   :header-rows: 1

   * - Kind
     - Cells
     - Added by
   * - synthesized logic (flops and gates, synthesis buffers removed)
     - 38,527
     - synthesis
   * - tie cells
     - 1,350
     - synthesis, one per tied pin (1,236 of them at the SRAMs' BIST and mask inputs)
   * - slew, capacitance, fanout and wire-length buffers
     - 6,372
     - placement (6,135), global route (233), ECO (3)
   * - clock tree buffers and inverters
     - 1,375
     - clock-tree stage
   * - hold delay cells and buffers, function mode
     - 626
     - clock-tree stage (527), global route (77), ECO (22)
   * - hold delay cells and buffers, shift mode
     - 511
     - hold stage
   * - port buffers
     - 432
     - placement
   * - setup repair buffers and clones
     - 164
     - placement (3), global route (160), clock-tree stage (1)
   * - SRAM pin buffers
     - 150
     - placement, at the history SRAM inputs
   * - scan port buffers and output gates
     - 24
     - placement
   * - placed cells
     - 49,531
     - 
   * - antenna diodes, fill
     - 60 and 72,344
     - hold and routing stages

So about 9,650 cells (19% of the placed count) come from the flow, two thirds
of them repair buffers for slew, capacitance and long wires, and the
planned size at H = 4 is about 49,500 placed cells against the
specification's 33,000. Shift-mode hold cells are 1% of the placed count,
so chain order against the tree leaves was not changed for them.

Throughput and cycle budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An epoch is 640 ns, which is 91.43 clk_sys cycles (640 cycles every 7 epochs).
Per epoch the clk_sys side needs:

- the dump reader: H reads, one lane per cycle;
- each moving-average section: 4 SRAM cycles per lane (read, decode, write-back
  slot, new-sample write), so 4H cycles, 24 at H = 6 and 32 at H = 8;
- the CORDIC: one lane per cycle, plus its pipeline latency;
- the combiner: 10 cycles per lane, so 10H cycles, 60 at H = 6 and 80 at H = 8.

The combiner is the longest, at 60 of 91 cycles at H = 6. The dump read, both
sections and the CORDIC for epoch n + 1 overlap the combiner of epoch n
through the combiner's phase buffer, so the block keeps up with one record per
epoch at every H up to 8.

SRAM read margin
~~~~~~~~~~~~~~~~

Every SRAM read is captured by flops at its pins with no logic in between. At
the slow corner with a 0.19 ns clock slew and 10 fF the access time is
5.35 ns, or 5.62 ns with the 5% derate. After 0.21 ns of uncertainty and
0.32 ns of scan-flop setup, about 0.85 ns of the 7.0 ns period is left for the
wire and for skew between the SRAM clock pin and its capture flops, which must
stay under 0.3 ns. So each capture flop sits within a few tens of microns of
its output pin, and the decode or correction happens in the next cycle.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Place
     - Pins face
   * - u_dump_i, u_dump_q
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - south-west and south-east corners, on the south core edge
     - north (MX)
   * - u_ma1, u_ma2
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - side by side across the middle, about 40% up the core
     - north (MX)
   * - u_hist0, u_hist1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - north-west and north-east corners, on the north core edge
     - south (R0)

The six macros cover 520,594 um2. The outline was sized once, at RTL freeze,
for 53% utilization of the frozen netlist (586,866 um2 of cells without the
synthesis buffers, plus the macros) at 1.6:1. That gives a 1,830.24 x
1,141.56 um core, whole rows and sites, with margins of 28.32 um east and
west and 18.90 um north and south, so the die is 1,886.88 x 1,179.36 um
(2.225 mm2, aspect 1.5999). The floorplan script takes these figures as
fixed, so a later RTL change made for timing cannot move the die. The
utilization at the floorplan is reported instead (53.0% on the frozen
netlist), and it rises a little above 53% if the cell area grows.

The middle row separates the clk_adc band in the south from the clk_sys band
in the north, and leaves at least 250 um at each end for the wires between
them. The ADC pins enter in the gap between the dump SRAMs. The mixer bank
fills the south band and writes straight down into the dump SRAMs. The dump
reader's capture flops sit at the dump SRAM pins and forward into the north
band through the end gaps. The moving-average logic lines the middle row's
pins, the CORDIC and combiner fill the centre of the north band, and the
history logic, the register port and the clk_sys bank sit under the north
row, next to the north pin gap. The clk_adc bank and the clk_adc ends of the
register bridges sit in the south band next to the clk_adc root, so only held
data and synchronized handshake signals cross the middle row.

The link bus runs west to east through the north band, between the middle
row and the north row, with no macro under it, so it can use Metal3 and the
free tracks of Metal5. Its first stage sits near the west pins and its second
near the east pins, which gives the 1,800 um crossing a whole cycle.

Power grid
----------

Signals route on Metal1 to Metal5. The grid is Metal1 follow-pins, Metal5
horizontal straps and TopMetal1 vertical straps, which are also the block's
supply pins. TopMetal2 is left to the chip. Each SRAM's VDD!, VDDARRAY! and
VSS! stripes on Metal4 are crossed by Metal5 straps in a macro grid. The
Metal5 strap pitch and width keep the straps under 15% of Metal5 over the
link corridor. The static drop limit is 3% per rail, measured with feed
points where the chip's TopMetal2 straps will cross the block's TopMetal1
pins.

Wire estimates
--------------

Placement and the clock-tree stage time the design with wires estimated
from Steiner trees, at one resistance and capacitance per micron. The
platform's values are a correlation over small designs, and on this block
they read too optimistic: run 07 showed clk_sys at -0.221 ns after the tree,
-0.778 ns at global route and -0.758 ns once extracted. So the flow uses
values calibrated on a routed database. ``scripts/calibrate_rc.py`` takes
the placement estimate of run 07's final database, written by
``flow/calibrate_rc.tcl`` with the stock values, and its extraction at
sign-off's slow scaling (1.12 times the capacitance), and divides each net
class's extracted resistance and capacitance by its estimated Steiner
length.

.. list-table::
   :header-rows: 1

   * - Net class
     - Nets
     - Steiner length
     - Stock R / C (ohm/um, fF/um)
     - Calibrated R / C
   * - signal
     - 48,098
     - 2,425 mm
     - 2.07 / 0.173
     - 3.17 / 0.192 (1.53 and 1.11 times)
   * - clock
     - 1,264
     - 169 mm
     - 2.49 / 0.145
     - 2.67 / 0.161 (1.07 and 1.11 times)

The capacitance is close to the stock value times sign-off's 1.12, so the
routed length is close to the Steiner length. The resistance is half as large
again because of layer use and vias: the stock value assumes more of the
upper, wider layers than this block's short nets get. One factor per net
class misjudges long upper-layer nets against short local ones, so global
routing, which knows the layers, stays the stage that judges timing.

The ECO stage repairs at extracted parasitics in two rounds. The first sizes
and repairs hold in func mode. The second repairs hold in shift mode, where
every flop runs on clk_scan and the paths between domains are timed for hold,
with func mode's 7 ns bounds set on those same paths so that its delay cells
leave the func budget alone. Global
routing keeps the per-layer values of the platform, since its estimate was
within 0.02 ns of the extraction on run 07.

Clock trees
-----------

The OCC is the only logic between each clock pin and its tree root. SRAM
clock pins hang on the register tree, not on a separate macro tree, so each
SRAM's clock pin lies within 0.3 ns of its capture flops. The plan's budget
took the farthest sinks, the dump reader's capture flops at the south-west
and south-east SRAM pins, about 1,890 um of routing from the north pin. At
the slow corner the OCC takes about 0.42 ns, ten buf_16 stages at 200 um
about 1.34 ns, and two fan-out-8 levels about 0.45 ns, so about 2.2 ns
(2.3 ns derated). The built trees come out later, at 2.59 ns on run 07,
because the tree builder adds levels to balance the near sinks against the
far ones, so the margin to the 2.7 ns limit is about 0.1 ns. That holds only with no
functional clock gate on that branch, so functional clock gates sit only on
short branches (the register banks' settings), never on the dump-read capture
flops, the link registers or the history capture flops. clk_adc stays in the
south band and is shorter.

The plan first said that the dump SRAMs would move inward to flank the ADC
gap if the built tree's dump-read branch exceeded 2.4 ns. The built trees
show that the trigger watches the wrong figure. The tree builder balances
every sink of a domain to a common target that the longest branches set, so
the domain's insertion is what the 2.7 ns limit needs, and it is measured
directly. On run 07's routed database at slow (extracted), the dump-read
branches are 2.527 and 2.462 ns, while the latest clk_sys sink is a register
bank flop under the north row at 2.589 ns, and every SRAM's branch lies
between 2.35 and 2.53 ns. The dump SRAMs could move at most 212 um each,
into the ADC gap, which at about 0.13 ns per 200 um trunk stage would gain
about 0.14 ns. The dump read paths have 0.740 and 0.748 ns of setup slack at
slow, above the history SRAMs' (0.338 and 0.503 ns) and u_ma1's (0.698 ns)
and within 0.02 ns of u_ma2's. So the dump SRAMs stay in the corners. The own
clock report gives, for every SRAM at slow and fast in func and capture, its
branch insertion, the skew between its clock pin and its capture flops
(0.3 ns at most) and the worst slack of its read paths and of the paths into
its inputs, and the domain insertion is held to 2.7 ns in the same report.

The flow places each controller's cells at its clock pin after global
placement, and takes out the delay buffers that the tree builder's latency
balancer puts ahead of the controllers' own flops, since those flops only
steer the controller's gate ahead of the tree. With the controller by the
south test pins instead (run 09), clk_sys insertion was 3.303 ns, and with the
delay chain (run 10) the latest clk_sys sink was the controller's own flop at
2.778 ns; the release run reads 2.638 ns at slow.

The kit's fanout limit of 8 binds clock buffers too, so leaf clusters hold at
most 7 flops (leaving room for an SRAM clock pin) within 60 um, and any
clock net that the tree builder leaves with more than 8 loads is split over
buf_16 cells after the tree (the clk_reg root drove 32). The plan called for
a double-width, double-spacing trunk. Detailed routing honours that rule,
but every ECO routing pass that followed left trunk nets unconnected: 187
and 206 nets in runs 04 and 05, the clk_adc port net on run 08's tree, and a
connectivity error (DRT-0206) with the rule kept off the nets at the block's
pins on run 09's tree. So the trunks are routed at the default width, which
meets the insertion and skew limits, and the rule stays an open item.

Clock-tree power recovery (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 spends 29.76 mW of its 67.82 mW in the clock network (sign-off's
power check on the workload, run 13), and every one of its 1,199 clock buffers
is a ``sg13g2_buf_16``. Release 1.2 resizes them in place on release 1.1's
routed database (``flow/clock_power_eco.tcl``, table in
``flow/clock_power_table.tcl``). The base stages stay as they are, so that
releases 1.0 and 1.1 rebuild exactly.

**Why the tree is all buf_16.** Four settings of the tree step
(``flow/cts.tcl``) each give buf_16, read from the step's log (CTS-0049 to
CTS-0052) and from the tree builder's source (TritonCTS, ``selectSinkBuffer``
and ``selectBestMaxCapBuffer``):

- Leaves. ``-sink_clustering_buffer`` is not given, so the tree builder infers
  the leaf buffer from ``-buf_list``. It takes the smallest buffer whose maximum
  capacitance, times ``-sink_buffer_max_cap_derate`` (default 0.01), exceeds the
  capacitance of a wire as long as the core's longer side (1,830 um, about
  0.35 pF with the flow's wire RC). The kit gives buf_4, buf_8 and buf_16 1.2,
  2.4 and 4.8 pF at slow, so at 0.01 none passes (12, 24 and 48 fF), and it
  falls back to the buffer with the largest maximum capacitance: "Sink buffer
  is sg13g2_buf_16" (CTS-0051).
- Levels. The tree builder characterizes its wire segments with the list's
  buffer of largest maximum capacitance ("Characterization buffer is
  sg13g2_buf_16", CTS-0049). No ``-tree_buf`` is given, and every level of the
  built tree is buf_16.
- Roots. ``-root_buf sg13g2_buf_16`` is set on purpose, for the run from each
  controller's output into the first level.
- The fanout split after the tree (the 32 clk_reg buffers that the tree
  builder hung on its root net) creates buf_16 cells by name.

Repair after the tree (``repair_clock_nets``, ``repair_timing``) resizes no
clock buffer. A new implementation would give the step
``-sink_clustering_buffer sg13g2_buf_4``, ``-tree_buf sg13g2_buf_16`` and the
same root buffer, and size the split buffers by their loads; the tree builder
would then balance the tree with the leaves it actually uses.

**Margins.** Insertion and skew are late arrivals with the 5% derate, from the
pin to each register or SRAM clock pin, as the own clock report measures them
(release 1.1: clk_sys 2.638 ns at slow, derate included). The resized tree must
keep:

- insertion at or below release 1.1's 2.638 ns for clk_sys at slow, so that its
  62 ps of margin to the 2.7 ns limit (from the pin, controller included, in func
  and capture) stays, and every other domain under 2.7 ns;
- skew at most 0.6 ns per domain in func and capture, and per tree in shift.
  In shift clk_scan clocks all three trees, but no scan chain crosses a tree
  (Scan, below) and every path between trees is a synchronized crossing, so
  only the skew within a tree bears on shift timing;
- register clock-pin slew at most 120 ps at typical, which is sign-off's clocks
  limit of 150 ps (judged at typical) less 20%, and at most 250 ps at slow. The
  kit's Liberty limit, which sign-off's electrical check holds at every corner
  on every pin, is 2.5 ns;
- the SRAM clock pins within 0.3 ns of their capture flops (SRAM read margin);
- setup and hold at or above release 1.1's worst (+0.061 ns setup at slow, +0.066
  ns hold at fast in func, +0.072 ns hold at fast in shift) everywhere except
  where repair restores them.

**Classes and sizes.** ``flow/clock_power_table.tcl`` classes each clock buffer
by the loads on its net: a *leaf* drives only sinks (flop clock pins, SRAM clock
pins and the tree builder's dummy loads), a *leaf parent* drives only leaves
and dummy loads, and every other buffer is *trunk* (the H-tree levels, the
roots, the delay and split buffers, and the buffers that drive a clock gate,
a controller or a clock mux). Leaves take buf_4; leaf parents and trunk keep
buf_16; dummy loads on a leaf parent's net stand for a leaf's input and go from
buf_16 to buf_4. Leaves are sized by group (the leaves of one parent), so that
siblings stay alike:

- A group with a leaf whose load exceeds 100 fF (pins and wire, extracted at
  slow) takes buf_8, since a buf_4 there gives 125 ps of clock-pin slew at
  typical, over the margin. Two clk_adc groups, 15 leaves.
- A group whose input slew at slow, with the group at buf_4, exceeds 0.130 ns
  keeps buf_16. A buf_4's delay grows with its input slew and its load: these
  leaves would be 55 to 70 ps slower, and they clock the domain's latest
  sinks, under the leaf parents whose nets carry 160 and 219 fF of wire. Two
  clk_sys groups, 8 leaves. Other leaves slow by more (up to 100 ps on a
  heavy gated leaf) but arrive early enough that insertion does not move.
- Repair may give a group back its size (below).
- A group that keeps or gets back its size takes its dummy loads back too.
  The dummy loads beside the two buf_8 groups stay at the table's buf_4.

The controllers are not resized: every buffer between a clock pin and its
tree root drives a gate, a mux or another buffer, so it is trunk. The
controllers' own flops (trigger synchronizer, edge detector, pulse window)
hang on leaves of the raw pin clock, which do take buf_4; they steer the
gate's enable, whose timing against the gate's clock sign-off checks as a
gating check, and the controller simulations with SDF cover the pulses.

The plan's premise that the lighter leaf inputs speed up every parent holds
only for the leaf parents, since the trunk levels above them still drive
buf_16 inputs. With every leaf at buf_4, clk_sys insertion at slow came out
at 2.677 ns (39 ps of the 62 ps margin spent), skew at 0.382 ns, and the
latest sinks were those of the two slow-input groups; keeping those groups
at buf_16 gives the table below.

The table comes from the resize alone (``make clock-power-plan``) on release
1.1's database with release 1.1's extracted parasitics, before any rerouting,
as ``flow/clock_levels.tcl`` reports each buffer at slow, fast and typical and
``scripts/clock_levels_table.py`` sums them; a level counts buffers from the
root behind the controller or clock gate. Loads are the slow corner's pins and
wire; the delay change is each buffer's input-to-output delay after the resize
less before.

.. list-table::
   :header-rows: 1

   * - Domain
     - Class
     - Size
     - Levels
     - Buffers
     - Load, fF (mean / max)
     - Delay change slow, ps (mean, range)
     - Delay change fast, ps (mean, range)
     - Worst slew at its loads, slow / typical, ps (before)
   * - clk_adc
     - leaf
     - buf_16 to buf_4
     - 2 to 7
     - 209
     - 41 / 80
     - +46 (+32 to +86)
     - +17 (+11 to +30)
     - 166 / 103 (63 / 41)
   * - clk_adc
     - leaf
     - buf_16 to buf_8
     - 7
     - 7
     - 53 / 104
     - +3 (-3 to +17)
     - +0 (-1 to +4)
     - 102 / 64 (64 / 42)
   * - clk_adc
     - leaf parent
     - buf_16
     - 1 to 6
     - 33
     - 74 / 137
     - -23 (-26 to -8)
     - -8 (-11 to -3)
     - 79 / 52 (118 / 82)
   * - clk_adc
     - trunk
     - buf_16
     - 0 to 5
     - 32
     - 63 / 133
     - +0 (+0 to +0)
     - +0 (+0 to +0)
     - 77 / 56 (77 / 56)
   * - clk_adc, gated
     - leaf
     - buf_16 to buf_4
     - 1 to 2
     - 56
     - 54 / 87
     - +63 (+40 to +100)
     - +18 (+9 to +32)
     - 161 / 99 (60 / 41)
   * - clk_adc, gated
     - leaf
     - buf_16 to buf_8
     - 1
     - 8
     - 66 / 120
     - +5 (-2 to +20)
     - -4 (-6 to -1)
     - 119 / 76 (78 / 53)
   * - clk_adc, gated
     - leaf parent
     - buf_16
     - 0 to 1
     - 12
     - 113 / 191
     - -13 (-19 to -10)
     - -4 (-5 to -2)
     - 114 / 79 (167 / 125)
   * - clk_adc, gated
     - trunk
     - buf_16
     - 0
     - 4
     - 113 / 127
     - +0 (+0 to +0)
     - +0 (+0 to +0)
     - 82 / 56 (82 / 56)
   * - clk_reg
     - leaf
     - buf_16 to buf_4
     - 2
     - 32
     - 23 / 62
     - +38 (+30 to +77)
     - +15 (+12 to +26)
     - 119 / 73 (46 / 29)
   * - clk_reg
     - leaf parent
     - buf_16
     - 1
     - 8
     - 30 / 35
     - -15 (-16 to -14)
     - -7 (-7 to -6)
     - 38 / 25 (56 / 38)
   * - clk_reg
     - trunk
     - buf_16
     - 0
     - 1
     - 223 / 223
     - +0 (+0 to +0)
     - +0 (+0 to +0)
     - 117 / 82 (117 / 82)
   * - clk_scan
     - trunk
     - buf_16
     - 0 to 1
     - 3
     - 123 / 173
     - +0 (+0 to +0)
     - +0 (+0 to +0)
     - 103 / 70 (103 / 70)
   * - clk_sys
     - leaf
     - buf_16
     - 9
     - 8
     - 37 / 44
     - +0 (+0 to +0)
     - +0 (+0 to +0)
     - 53 / 34 (53 / 34)
   * - clk_sys
     - leaf
     - buf_16 to buf_4
     - 2 to 9
     - 506
     - 34 / 64
     - +48 (+31 to +79)
     - +19 (+4 to +29)
     - 149 / 94 (59 / 38)
   * - clk_sys
     - leaf parent
     - buf_16
     - 1 to 8
     - 124
     - 49 / 300
     - -14 (-19 to +0)
     - -6 (-8 to +0)
     - 194 / 149 (194 / 149)
   * - clk_sys
     - trunk
     - buf_16
     - 0 to 8
     - 80
     - 79 / 162
     - -1 (-11 to +0)
     - -0 (-5 to +0)
     - 89 / 65 (89 / 65)
   * - clk_sys, gated
     - leaf
     - buf_16 to buf_4
     - 1 to 2
     - 56
     - 42 / 86
     - +58 (+34 to +98)
     - +20 (+13 to +31)
     - 160 / 100 (59 / 41)
   * - clk_sys, gated
     - leaf parent
     - buf_16
     - 0 to 1
     - 18
     - 43 / 73
     - -11 (-15 to -7)
     - -4 (-6 to -3)
     - 62 / 39 (84 / 58)
   * - clk_sys, gated
     - trunk
     - buf_16
     - 0
     - 2
     - 71 / 74
     - +0 (+0 to +0)
     - +0 (+0 to +0)
     - 61 / 40 (61 / 40)

**Expected timing** (the same estimate, ``tests/flow/clock_report.tcl`` and the
flow's slack report on the resized database, release 1.1 in brackets):

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion slow, func and capture (ns)
     - Skew slow (ns)
     - Insertion fast (ns)
     - Skew fast (ns)
   * - clk_sys
     - 2.638 (2.638)
     - 0.343 (0.332)
     - 1.114 (1.114)
     - 0.159 (0.160)
   * - clk_adc
     - 2.312 (2.268)
     - 0.161 (0.121)
     - 0.936 (0.936)
     - 0.070 (0.078)
   * - clk_reg, func
     - 0.929 (0.869)
     - 0.060 (0.014)
     - 0.366 (0.354)
     - 0.017 (0.011)
   * - clk_reg on clk_scan, capture
     - 1.400 (1.341)
     - 0.060 (0.014)
     - 0.548 (0.536)
     - 0.017 (0.011)

In shift clk_scan clocks every tree through the controllers' muxes. Its
insertion at slow is 2.720 ns on the clk_sys tree (2.720), 2.339 ns on clk_adc
(2.296) and 1.400 ns on clk_reg (1.341), with the same skews per tree as in
func; 2.7 ns does not bind in shift. No cell between a clock pin and its tree
root is resized, so the gate's pulses in capture and the mux's switching in
shift see the same clock.

- Register clock-pin slew: at most 103 ps at typical and 166 ps at slow on a
  buf_4 leaf, 76 and 119 ps on a buf_8 leaf (release 1.1: 53 and 78 ps).
- SRAM clock pins: each stays within 0.175 ns of its capture flops (limit
  0.3 ns; release 1.1 at most 0.133 ns). The read setup slacks at slow, which
  are 0.72 to 0.93 ns in release 1.1, move by -0.08 to +0.02 ns.
- Setup at slow: one path falls below +0.061 ns, u_ma_sec1.phase[0] to
  u_dump_reader.out_lane[0] at +0.043 ns. Its launch and capture leaves slow
  by 36 and 33 ps, their softer edges add about 20 ps of clock-to-output, and
  the 5% derates widen the difference. The stage's setup repair gives that
  group its size back.
- Hold at fast: func moves from +0.066 to +0.045 ns on one path (``scan_in[6]``
  to g_lane[0].u_nco.angle[1], a port path whose budget counts from the
  domain's mean arrival, which the leaves move), shift from +0.072 to +0.070
  ns. Hold moves by the difference between a path's launch and capture
  branches, which the skew does not bound, so the routed figures decide. Hold
  repair adds delay cells on the paths below the floors only.
- Power, estimated with OpenSTA's report_power on the resized database with
  release 1.1's typical parasitics and sign-off's workload activity of release
  1.1: clock network 17.4 mW (29.76) and 55.2 mW in all (67.82), against the
  goals of 18.0 and 56.0 mW. Sign-off measures the routed result.

**The stage.** Three rounds, each in a session of its own, since extraction
drops the router's patches from the database in memory:

1. Resize by the table at each cell's origin and orientation, repair at
   release 1.1's parasitics, and reroute only the nets at the pins of resized
   and added cells (global route incremental, each such net's wires
   destroyed, detailed route), with antenna diodes into fill where
   ``check_antennas`` asks.
2. The same repair on round 1's extraction, in func mode.
3. Hold repair in shift mode, with func mode's bounds on the paths between
   domains, then fill into the freed sites, and the final database, DEF,
   netlist and corner parasitics.

Capture mode is not repaired on its own: its clocks are func's through the
controllers, apart from clk_reg on clk_scan, and sign-off times it. Repair
touches only paths below release 1.1's worst. For setup it first gives
the leaf groups of a failing path's launch and capture clock pins their size
back, which restores release 1.1's clock on that path; what is left goes to
``repair_timing`` with pin swaps and buffering only, so that no cell of
release 1.1 moves or changes size outside the table. Hold delay cells go into
fill beside where the repairer put them. ``repair_design`` runs only if
Liberty's or the SDC's slew, capacitance or fanout limits break, with
antenna diodes aside in the fanout as in sign-off (the SRAM clock pins'
diodes take five leaf nets to nine pins). The stage
stops with an error if a cell of release 1.1 moves, is removed, or changes
size outside the table.

On the routed database (run 14) the estimates held but for clk_sys
insertion, which came out at 2.642 ns, 4 ps over the aim, because the
detailed router also rerouted the kept groups' nets among 166 neighbouring
nets. Skews came out at 0.353 ns (clk_sys), 0.159 ns (clk_adc) and 0.062 ns
(clk_reg) at slow, register clock-pin slew at 97.9 ps at typical, and the
clock network at 17.49 mW of 55.33 mW (runs/14_release_1_2.rst).


Scan
----

Every flop but those of the OCCs, the clock muxes and the reset synchronizers
is scan-replaced in the flow and stitched by location into 8 chains that never
cross a clock tree: chains 0 to 4 on clk_sys, 5 and 6 on clk_adc, and 7 on
clk_reg. Chain lengths within a domain differ by at most one. No chain ends
on a synchronizer's first stage. In test_mode each domain's internal reset
comes straight from its pin, so shifting cannot reset a domain. The scan
ports stand in the RTL with outputs tied low. In the layout each
``scan_out`` leaves its chain through an AND with ``test_mode`` and a port
buffer, so it stays low in function mode as the interface requires. The SRAMs' BIST inputs are tied
inactive and their A_DLY and B_DLY inputs are tied to 1.

SRAM antenna diodes
-------------------

OpenROAD's abstract of an SRAM gives each pin's gate area but none of the
macro's own wire, and ``check_antennas`` counts a net's driver or diode for
all of the net's metal at once. The kit's rule is judged in the GDS, where the
macro's metal and gates count, and where a driver or diode protects a gate
only from the metal layer that joins it to the gate on. Checked so
(``tests/flow/antenna_strict.sh``, Verification), the routed database of
release 1.0's third ECO round has two SRAM inputs over the rule,
``u_ma2.u_ram/A_ADDR[5]`` and ``A_ADDR[7]``: each has two gates at a
cumulative ratio of 221.9 and 219.3 up to Metal4, against 200 (run 21; the
check gives the gates' places, and the routes name the nets). Up
to Metal3 the ratio is 67 to 75, and a long Metal4 route that joins the
driver only on Metal5 adds 147 to 152. Every later
release is built on that routing, so each had the same two nets.

The stage ``flow/sram_antennas.tcl`` runs on the routed database after the
third ECO round. It puts an ``sg13g2_antennanp`` into the nearest fill beside
each SRAM input, driven or tied off, and beside each cell input that an SRAM
output drives, and routes those nets again (incremental global route, each
net's wires destroyed, detailed route). A tie cell does not stand in for a
diode, since the tie cells of the SRAM inputs stand up to 99 um from their
pins (median 22 um) in run 21's placement. The nets that a cell or an SRAM
drives take the nearest fill first, the tied inputs what is left. The
diodes take the names ``sram_antenna_1`` to ``sram_antenna_1881`` in that
order, and the stage lists each with its net, pin and distance in
``build/flow/reports/sram_antennas_diodes.txt``.

.. list-table:: The stage in run 21
   :header-rows: 1

   * - Item
     - Run 21
   * - diodes beside SRAM inputs that cells drive
     - 380, the farthest 55.2 um from its pin (with the next row)
   * - diodes beside cell inputs that SRAM outputs drive
     - 265
   * - diodes beside tied SRAM inputs
     - 1,236, the farthest of all diodes 77.6 um from its pin
   * - nets routed again
     - 1,877, 0 router violations, 0 antenna nets by ``check_antennas``
   * - clk_sys setup at slow, func
     - +0.060 ns before, -0.023 ns after
   * - clk_sys hold at fast, func
     - +0.100 ns before, +0.073 ns after

The rerouting moved neighbouring wires, and the net of ``_85068_``, a
``nand2_1`` on the path from ``u_ma_sec1.phase[0]`` to
``u_dump_reader.out_lane[0]``, went from 0.059 to 0.068 pF, which took that
path from +0.060 to -0.023 ns. A fourth ECO round (``flow/eco.tcl`` in func
mode, as the third) follows the stage and writes the final database. It
resized 2 cells up and routed 5 nets again, which gave clk_sys setup at slow
+0.123 ns, with hold unchanged. No diode moves in it, since its legalization
moves only new and resized cells. On release 1.0 the stage leaves clk_sys
insertion at 2.634 ns at slow; on release 1.5 as run 21 built it, the own
clock report reads 2.648 ns, over the own goal of 2.6425 ns, with the
specification's 2.7 ns held. The ECOs of releases 1.2 to 1.5 add that
time on the routing with the diodes (``signoff/pending``, row
``clock_report``).

Every later release is an ECO on this database, so each keeps the diodes. In
run 21 each release's final database still had a diode on the net of every
SRAM input and as many diodes as cell loads on the net of every SRAM output
(a scratch script, not kept), and the GDS check runs on each release's GDS in
``make signoff``.

Release 1.1 functional ECO
--------------------------

Release 1.1 corrects two departures from the interface specification by a
functional ECO on release 1.0's routed database. The dump reader now marks
restart on the first slot after a FIFO restart that a second rst_adc_n
started (doc/design_review.rst, E1). The combiner now makes every epoch
whose first lane is filling an acquisition epoch, so the first record after
a restart of a locked combiner is acquired from zero rather than tracked
from the old prediction (E5). ``rtl/``, ``tb/`` and the flow stay those of
release 1.0, so ``make base`` still builds its layout and the base stages'
stamps do not change. The RTL and testbench changes are patches
(``eco/rtl.patch``, ``eco/tb.patch``) that make applies to a copy in
``build/eco/src``. Patches are kept rather than second copies of the changed
files because a patch states exactly what the ECO changes, applies only to
the release 1.0 text it was made from, and needs no git history. The patched
RTL is synthesized with release 1.0's settings into ``build/eco/synth.v``,
which is the netlist that sign-off's bench, gate simulation and equivalence
check of release 1.1 (``signoff/hpd_eco.toml``) read.

The combiner change clears the prediction ``tau_p`` without a new gate on
any of its 40 data inputs. An epoch end with a filling first lane waiting
behind it takes the existing zero branch (``settle``). A first lane that
comes later is held at least 16 cycles for its phase, and in that time
``tau_p`` loads the multiplier's product through its existing load enable.
The product is zero in every cycle with no step running and no rate result
due, because no operands have entered the multiplier for three cycles. The
waiting lane is registered (``restart_waiting``), which keeps the new logic
off the 40-bit sum path into ``tau_p`` (+0.137 ns before the patch).

The patch list (``eco/patch.tcl``) is written by hand from the RTL change, in
the kit's cells. Nets are named by the register that drives them, and where
the patch needs a net of release 1.0's combinational logic, by the gate that
drives it (the list names each such gate and its function):

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Function
   * - ``eco_restart_quiet``
     - nor2b
     - no restart needed or requested (``restart_needed`` is stored inverted, since it resets high)
   * - ``eco_refill_clear_n``
     - nand2
     - not (quiet and ``read_gray[0]``), the clear of the mark
   * - ``eco_refill_hold_n``
     - nand2
     - not (``refill_pending`` and not clear)
   * - ``eco_refill_next``
     - nand2
     - next ``refill_pending``: set while ``adc_running`` is low
   * - ``u_dump_reader.refill_pending``
     - sdfrbpq_1
     - the new reader register, on a clk_sys leaf and the domain's synchronized reset
   * - ``eco_restart_mark``
     - a21o
     - ``capture_i[21]`` or (``refill_pending`` and quiet), at the A1 input of the ``out_restart`` load mux
   * - ``eco_head_valid``
     - or3
     - the phase buffer holds an item (``admitted`` not zero)
   * - ``eco_first_filling``
     - nor2b
     - the head item is an epoch's first lane and filling
   * - ``eco_restart_head``
     - and2
     - both, the next ``restart_waiting``
   * - ``u_combiner.restart_waiting``
     - sdfrbpq_1
     - the new combiner register, on a clk_sys leaf and the domain's synchronized reset
   * - ``eco_step_busy``
     - or2
     - ``stepping`` or ``rate_result``
   * - ``eco_clear_prediction``
     - nor2b
     - ``restart_waiting`` and not busy
   * - ``eco_tau_hold``
     - nor2b
     - the hold select of ``tau_p`` and not the clear, in place of the old select at all its loads
   * - ``eco_settle``
     - or2
     - ``any_filling`` or ``restart_waiting``, in place of ``any_filling`` at the epoch-end select of ``tau_p`` and ``locked``
   * - ``eco_acquire_unlocked``
     - nand2b
     - not ``locked``, or the head lane filling, in place of not ``locked`` where ``acquire`` loads

``flow/func_eco.tcl`` applies the list to ``build/flow/final.odb``. Each new
register takes the clock leaf, scan enable and reset net of the nearest
clk_sys flop whose nets have room for one more sink, and joins the scan chain
just ahead of it. Each new cell goes into the fill cells nearest the mean
place of its placed neighbours, and only those fill cells come out. Only the
nets whose pins changed lose their wires and are routed again, then fill goes
back into the gaps. The stage stops if any cell outside the patch moved,
changed size or was removed. ``make eco-logic`` writes the patched netlist
without layout, which the equivalence check's bad-patch cases use
(``tests/cases/eco_patch_swapped.tcl`` and
``tests/cases/eco_patch_dropped.tcl``).

Spare cells (release 1.3)
-------------------------

Release 1.3 places spare cells into the fill space of release 1.2's routed
layout, so that a fix found after the base masks are made can be a change of
metal only. The spare-cell database is release 1.3's base layers, and later
stages may change only connections.

Each group holds the cells below, placed together around one grid point.
The registers are of the one kind that every domain uses, and the other
cells cover the two-input functions, an inversion, a select, a buffer for a
longer wire and a hold delay. Every input of a group is held by the group's
own tie cells, so a rewired input can take either constant without a new
tie cell. The registers' resets are held high and every other input is held
low.

.. list-table::
   :header-rows: 1

   * - Cell
     - Kit cell
     - Per group
   * - register with reset and scan
     - sg13g2_sdfrbpq_1
     - 2
   * - NAND2, NOR2, AND2, OR2
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_and2_1, sg13g2_or2_1
     - 1 each
   * - inverter, MUX2, XOR2
     - sg13g2_inv_1, sg13g2_mux2_1, sg13g2_xor2_1
     - 1 each
   * - buffer, hold delay
     - sg13g2_buf_2, sg13g2_dlygate4sd3_1
     - 1 each
   * - tie-high, tie-low
     - sg13g2_tiehi, sg13g2_tielo
     - 1 each

A group has 11 logic cells and 2 tie cells. The count follows from the
block's own ECO history and the usual share. Release 1.1's patch took 15
cells, two of them registers, of about eight kinds. Mapped onto groups, a
patch of that size takes its registers from one group and its gates from
about four neighbouring groups, because each group has one gate of each
kind. A spare share of about 2% of the logic cells is usual for a block of
this size. Sign-off counts 38,681 logic cells in release 1.2, so 2% is 774
cells, which is 70 groups. That gives 770 spare logic cells (1.99%) and 140
tie cells, 910 cells in all. Spare cells are counted apart from the design's
cells in every table of this project.

The groups stand on a grid of 10 columns by 7 rows over the core, one group
at the middle of each grid cell, so the pitch is 183.0 um east to west and
163.1 um south to north. A grid point inside a macro's keep-out (the macro
and its 10.08 by 7.56 um halo) moves to that macro's pin edge, one halo
outside it, at the same x. The SRAM pins face the logic, so the moved points
land where the capture and write logic of each SRAM sits. Of the 70 points,
14 move to the north edges of the dump SRAMs and the middle row's SRAMs, and
8 to the south edges of the history SRAMs. The rest stay where the grid puts them,
which gives every unit's region groups, the clk_adc band in the south among
them. Each cell of a group goes into the run of abutting fill cells nearest
its grid point that is wide enough, so the groups do not depend on where
a fix will be needed.

The reach is the greatest distance from any register to the nearest complete
group. On the grid alone it is about half a pitch in each direction, 173 um
Manhattan in the middle of the core, and more where a macro's corner pushes
registers away from the points. ``flow/spare_list.tcl`` measures it on the
spare-cell database of run 15: 231.8 um, from a clk_adc register of the
register bridge (``u_bridge_adc.rdata[4]``) to group ``spare_2_1``. With the
flow's wire RC at sign-off's slow scaling (Wire estimates), a distributed
wire of that length has an Elmore delay of 0.5 R C L^2 = 0.016 ns, 0.23% of
the clk_sys period of 7 ns. A fix that must reach two pitches away costs
about four times that, still below 0.1 ns.

Spare registers keep their clock pins tied low, so the clock trees, their
loads and the clock power do not change, and they stay out of the scan
chains until a fix uses them. A register that a fix uses takes its clock from
a nearby leaf net of its domain and joins a scan chain of that domain in
metal.

``flow/spare_cells.tcl`` places the groups on release 1.2's final database,
connects the tie nets, routes them incrementally and puts fill back. No cell
of release 1.2 moves, changes size or is removed. The detailed router may
move neighbouring wires around the tie nets, and those nets are counted
against release 1.2's DEF. ``flow/spare_list.tcl`` writes the spare list
for the hand-off (``handoff/hpd_spares.txt``): name, kind, place, the
nearest register's clock domain, and free or used.

Release 1.3 metal-only ECO
--------------------------

Release 1.3 makes the dump reader's two reset fixes (doc/design_review.rst,
E4 and E2) on the spare cells of the base layers, so only metal and via masks
change. The RTL change is ``eco/rtl_reset.patch``, applied after release
1.1's patch, and its testbench runs are in ``eco/tb_reset.patch``. The patch
list (``eco/metal_patch.tcl``) is written by hand from the RTL change in the
spare group's cells. ``flow/metal_eco.tcl`` maps each patch cell onto the
free spare of its kind nearest the cells that it connects to:

.. list-table::
   :header-rows: 1

   * - Patch cell
     - Spare
     - Function
   * - ``adc_reset_clear``
     - or2
     - rst_adc_n (the port buffer's net) or test_mode, the asynchronous clear of ``adc_reset_seen_n``
   * - ``adc_reset_seen``
     - flop
     - D high from its group's tie cell, clocked by the synchronizer's clk_sys leaf, in place of the pin at ``u_adc_reset_sync``'s first stage and just ahead of it in its scan chain
   * - ``refill_mark_n``
     - nand2
     - not (``refill_pending`` and ``eco_restart_quiet``), the release 1.1 mark inverted
   * - ``refill_mark``
     - nor2
     - the mark while ``read_gray[0]`` is low, so that only the slot read at pointer 0 is marked
   * - ``slot_mark_next``
     - mux2
     - the mark while ``state[0]`` is low, else the held ``slot_mark`` (synthesis keeps the reader's IDLE bit inverted in ``state[0]``, which resets high)
   * - ``slot_mark``
     - flop
     - on the clock leaf and reset net of ``rd_addr[6]``, the nearest reader flop whose nets have room under the kit's fanout limit of 8, and on ``refill_pending``'s scan enable; it drives both AND inputs of ``eco_restart_mark``, and joins clk_sys chain 0, the one that release 1.1 left one flop short, just ahead of its nearest flop there (``capture_i[9]``, about 400 um away), so the domain's chains stay within one flop of each other

Only connections change. A spare's inputs leave its tie nets, its output
drives a new net, and the old cells' pins that the fix moves leave their
nets. The detailed router moves neighbouring wires around a changed net, so
the changed nets are routed in a scratch session from the DEF in which every
other net is a special net with its wires as fixed shapes
(``flow/held_route.py``), on Metal2 and Metal3 only. Nets that the patch
creates, and changed nets whose wires stay on Metal1 to Metal3, are routed
again whole. A changed net with wires above Metal3 keeps them. It is cut back
on Metal1 to Metal3 from the pins it leaves, and its new pins are joined to
one of its old pins by a branch net, whose routing is then added to the net
(``scripts/def_splice.py``). Where the branch's pin via on that old pin lands
within cut spacing of the net's own via, it gives way to a short Metal2 link
to that via. The held nets keep their patches (the DEF's RECT shapes) as
fixed shapes too, because the router keeps its spacing only to the shapes
it is given. The last step reads the spliced DEF and writes the final
database. Vias up to Metal4 and the Metal3 wires that they land on are never
cut, so no mask above Via2 changes.

Release 1.4 functional ECO
--------------------------

Release 1.4 mends two faults of release 1.3's function by a functional ECO on
its routed database.

The register port forgot across ``rst_reg_n`` what it had handed to a bank or
answered. The clk_reg reset cleared the port's half of the four-phase
handshake while the bank finished its half on its own clock, so a held
request could act twice, an answered one could be taken again, and a
transfer could start while a stopped bank still held the last one. The port
now keeps the handshake (the state, ``armed``, ``sys_req``, ``adc_req`` and
both acknowledge synchronizers) through ``rst_reg_n``. The handshake stands
still during the reset, no transfer starts, and an acknowledge goes out only
while the request that started the transfer is still held. Only a reset of
all three domains clears the handshake, since only then is every bank idle.
Its reset (``rst_handshake_n``) comes from the OR of the three active-low
pins through a synchronizer of its own on clk_reg, ``u_rst_all``, which stays
out of the scan chains like the domains' reset synchronizers.

The combiner now acquires on an epoch whose dump carries ``restart`` even
when no lane fills. With N = 1 in both sections an NCO start refilled no lane,
and the combiner tracked the moved phases from the old prediction. Section 2
now passes the restart mark on as section 1 does, the combiner keeps it with
each lane's tag (``restart_entry``), and the head lane's mark joins the
filling mark where ``acquire`` loads and where ``restart_waiting`` is set, so
the prediction is cleared exactly as for a filling first lane.

The RTL and testbench changes are ``eco/rtl_port.patch`` and
``eco/tb_port.patch``, applied after release 1.3's patches in
``build/port_eco/src``. ``flow/func_eco.tcl``, release 1.1's stage, applies
the hand-written patch list ``eco/port_patch.tcl`` to release 1.3's final
database:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Function
   * - ``eco_rst_all_pin``
     - or3
     - the three buffered reset pins, low only while all three are low
   * - ``u_rst_all.reset_stage1``, ``reset_stage2``
     - dfrbpq_1
     - the handshake's reset synchronizer, on a clk_reg leaf near ``u_rst_reg``
   * - ``eco_rst_handshake``
     - mux2
     - ``rst_handshake_n``: the synchronizer, or the pins in test mode
   * - ``eco_rst_handshake_buffer``
     - buf_2
     - the reset of the four acknowledge synchronizer flops
   * - ``eco_reset_reg``
     - buf_1
     - ``rst_reg_sync_n`` for the six new gates below, so that it drives no more than the kit's fanout limit of 8
   * - ``eco_start_reset``
     - and2
     - a held request with the port armed, and not in the clk_reg reset
   * - ``eco_hold_idle``, ``eco_hold_decode``, ``eco_hold_wait``, ``eco_hold_sys_req``, ``eco_hold_adc_req``
     - mux2
     - each register's next value, or its own value during the clk_reg reset
   * - ``eco_ack_owner``
     - and2
     - the next ``reg_ack`` while the request is held (synthesis keeps ``armed`` inverted)
   * - ``eco_rdata_owner``
     - and2
     - the load of ``reg_rdata``: the answer's terms while the request is held, at every load of the old load, whose gate goes
   * - ``eco_rdata_select``, ``eco_rdata_select_n``
     - buf_2, inv
     - the data select of ``reg_rdata``: the local word in DECODE for a local address, else the bank's, in place of not WAIT_ACK
   * - ``u_ma_sec2.item_restart``, ``out_restart``
     - sdfrbpq_1
     - section 2's restart mark, loaded with the item and the output as in section 1
   * - ``eco_item_restart_next``, ``eco_out_restart_next``
     - mux2
     - their loads, by section 2's accept and finish
   * - ``u_combiner.restart_entry[0]`` to ``[3]``
     - sdfrbpq_1
     - the mark of each phase-buffer slot
   * - ``eco_accept``, ``eco_tag_slot1``
     - buf_1
     - the combiner's admit and ``tag_slot[1]`` for the slot decode, within the fanout limit
   * - ``eco_slot_0`` to ``eco_slot_2``, ``eco_load_0`` to ``eco_load_3``
     - nor2, nor2b, and2, and3
     - the load of slot k: the combiner admits a lane and ``tag_slot`` is k
   * - ``eco_restart_entry_0`` to ``_3``
     - mux2
     - each slot's next mark
   * - ``eco_head_restart``
     - mux4
     - the head slot's mark, by ``head_slot`` (bit 1 from its placement buffer, ``place14959``)
   * - ``eco_acquire_restart``
     - or2
     - release 1.1's ``eco_acquire_unlocked`` or the mark, where ``acquire`` loads
   * - ``eco_first_mark``
     - or2
     - the head lane filling or marked, at ``eco_first_filling``

The load and data select of ``reg_rdata`` are built anew from the RTL's
terms, although release 1.0's gates gave the same words in every state that
the port reaches. Sign-off's equivalence check compares next states in every
state of the registers, and where both DECODE and WAIT_ACK are set, which
never happens, release 1.0's gates chose the bank's word and the patched
RTL's synthesis the local one.

The new registers of the data path take the clock leaf, scan enable and
reset of the nearest flop of their domain with room on its nets and join its
scan chain, as in release 1.1. Release 1.3's final database was read back
from DEF and holds no global-route guides, and without them the detailed
router left 48 shorts on Metal2 between the new pins' vias and neighbouring
wires that it could not move (a trial stopped after eleven iterations). So
``flow/eco_guides.py`` first copies each net's guides from the spare-cell
database, whose routing release 1.3 kept but for the 23 nets of its fix, and
the ECO starts from the result. The DEF kept no global connection rules either, so the patch list adds
them for the new cells' supply pins. Its antenna diodes are named
``port_antenna_*``, since release 1.1's are ``eco_antenna_*``. ``make port-logic`` writes the patched netlist
without layout, for the equivalence check's bad-patch cases
(``tests/cases/port_patch_dropped.tcl``, ``tests/cases/port_patch_swapped.tcl``).

Release 1.5 functional ECO
--------------------------

Release 1.5 mends the register port's handshake across resets once more, by
a functional ECO on release 1.4's routed database. After a reset the port
and the controller could disagree about whether the held request had been
answered, in two ways:

- A reset in the cycle of the acknowledge cleared ``reg_ack`` before the
  controller's next edge could sample it. The controller kept its request,
  as it must, while the port had gone back to idle and waited for
  ``reg_req`` low, so the port hung.
- A reset of all three domains cleared ``armed`` to its reset value, so a
  request that had been answered and was still held was taken again as a
  new one, with whatever address and data the controller had moved to.

The port therefore keeps, through every reset, whether the held request has
been answered (``answered``), whether ``reg_ack`` was raised at the last
edge out of reset (``ack_raised``) and whether a reset then took it away
(``ack_owed``). All three flags follow ``reg_req`` and have no reset, since
a reset of all three domains must leave an answered request answered while
still serving one whose transfer it dropped. So ``reg_req`` must be low at
one clk_reg edge after power-up before the first request (interface
specification, Resets). An owed acknowledge is raised again at the first
edge out of reset (``resend``), with the read data of the access already
made, kept in ``kept_rdata``. That copy of ``reg_rdata`` has no reset and
loads ``reg_rdata``'s next value while the port is out of reset. A SCRATCH
write whose acknowledge was owed is made again, since the reset cleared
SCRATCH after it.

The RTL and testbench changes are ``eco/rtl_ack.patch`` and
``eco/tb_ack.patch``, applied after release 1.4's patches in
``build/ack_eco/src``. ``flow/func_eco.tcl`` applies the hand-written patch
list ``eco/ack_patch.tcl`` to release 1.4's final database:

.. list-table::
   :header-rows: 1

   * - Cell
     - Kind
     - Function
   * - ``u_regport.answered``, ``ack_owed``, ``ack_raised``
     - sdfrbpq_1
     - the three flags, with no reset
   * - ``u_regport.kept_rdata[0]`` to ``[31]``
     - sdfrbpq_1
     - the copy of ``reg_rdata``, with no reset
   * - ``eco_resend``
     - and3
     - out of reset, an acknowledge owed and the request held
   * - ``eco_ack_again``
     - or2
     - the next ``reg_ack``: release 1.4's answer (``eco_ack_owner``) or ``resend``
   * - ``eco_raised_next``
     - and2
     - the next ``ack_raised``: the next ``reg_ack`` while out of reset
   * - ``eco_owed_any``, ``eco_owed_hold``, ``eco_owed_next``
     - or2, nor2b, and2
     - the next ``ack_owed``: in reset with ``ack_raised`` or ``ack_owed``, while the request is held
   * - ``eco_answered_set``, ``eco_answered_next``
     - a21o, and2
     - the next ``answered``: an answer out of reset, or ``answered``, while the request is held
   * - ``eco_start_answered``
     - nor2b
     - the start of a transfer only while ``answered`` is low, at release 1.4's ``eco_start_reset``
   * - ``eco_scratch_again``
     - or2
     - the SCRATCH write enable in DECODE or on ``resend``, at the write gate's DECODE input
   * - ``eco_kept_answer_0`` to ``_31``
     - mux2
     - the next ``reg_rdata``: the kept word on ``resend``, else release 1.4's next value
   * - ``eco_kept_next_0`` to ``_31``
     - mux2
     - the next ``kept_rdata``: the next ``reg_rdata`` while out of reset, else its own value
   * - ``eco_resend_0`` to ``_3``, ``eco_kept_select_0`` to ``_3``, ``eco_reset_ack``
     - buf_1
     - ``resend`` and ``rst_reg_sync_n`` for eight bits each, within the kit's fanout limit of 8

Each new register shares the tie cell of the held transfer flop nearest to
the register it serves, at most three to a tie, and takes the clock leaf and
scan enable of the nearest clk_reg flop there with room on its nets, whose
chain it joins as in release 1.4. Release 1.4's final database was written
by its own ECO and keeps its global-route guides, so this ECO starts from it
as it is, with no guides copied. Its antenna diodes are named
``ack_antenna_*``. ``make
ack-logic`` writes the patched netlist without layout, for the equivalence
check's bad-patch cases (``tests/cases/ack_patch_dropped.tcl``,
``tests/cases/ack_patch_swapped.tcl``).

Area recovery (release 2.0)
---------------------------

Release 2.0 implements release 1.3's function anew for the next full-mask
tape-out. Its layout carries every release's history: three ECO rounds, the
SRAM antenna diodes and a fourth round, a functional patch, clock buffers resized after routing, and spares put into
fill after routing. About 11,800 of its 50,351 placed cells come from the
flow, not from synthesis. The new flow (``flow/area/``, build folder
``build/area``) synthesizes release 1.3's RTL (``rtl/`` with
``eco/rtl.patch`` and ``eco/rtl_reset.patch``) and goes to GDS with the
outline, pins, pin order and macro places of release 1.3. The release 1.x
stages stay as they are and still rebuild their layouts.

The figures below come from release 1.3's final database of run 15, read by
``flow/area/cell_causes.tcl``, and from its placement and global-route
databases, read by ``flow/area/shift_hold_domains.tcl`` and
``scripts/wire_estimate_error.py``. The goals are sign-off's figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 15)
     - Goal
     - Expected
   * - placed cells, spares included
     - 50,351
     - 46,500 at most
     - 43,800
   * - cell area, macros left out
     - 802,072 um2
     - 762,000 um2 at most
     - 737,000 um2
   * - clock network power
     - 17.50 mW
     - 17.5 mW at most
     - 15 to 16.5 mW
   * - power
     - 55.36 mW
     - 55.3 mW at most
     - 52 to 54 mW
   * - setup at slow, func and capture
     - +0.057 ns
     - +0.050 ns at least
     - +0.05 to +0.10 ns

Cells by class
~~~~~~~~~~~~~~

.. list-table:: Release 1.3's cells by class, the step that adds them, and release 2.0's expected count
   :header-rows: 1

   * - Class
     - Release 1.3 cells / um2
     - Added by
     - Cause
     - Fix in release 2.0
     - Expected cells
   * - logic
     - 38,542 / 662,537
     - synthesis, scan replacement, sizing
     - 2,133 register bits with an enable, each with a hold mux in front of D, since the kit has no enable flop
     - clock gates in synthesis (below)
     - 35,200
   * - tie
     - 1,350 / 9,800 (and 140 in spare groups)
     - the floorplan's ``repair_tie_fanout``, one per tied pin
     - 1,236 tied SRAM pins (BIST inputs, bit masks, ``A_DLY``, ``B_DLY``) and 114 cell pins, mostly ``RESET_B`` of the 105 flops without a reset
     - shared ties, eight pins each within 60 um, after global placement
     - 230 (and 140)
   * - slew, capacitance, fanout and wire repair
     - 6,431 / 60,973
     - ``repair_design`` at placement (6,169) with 30% margins and a 600 um wire limit, and at global route (262)
     - 4,170 for fanout over 8 (scan enable 1,005, resets 925, mux selects 64, data 2,215), 827 for the wire limit, 1,342 for slew or capacitance with the margins, 42 at SRAM pins
     - margins 20%, no wire limit, the placement estimate's resistance fitted to long nets, enables gone from the fanout
     - 4,300
   * - hold
     - 975 / 15,921
     - tree stage 559, global route 60 and ECO 25 in func; hold stage 222 and ECO 106 in shift
     - in shift, 442 of 695 endpoints under the margin are launched by clk_reg, whose tree is 1.7 ns earlier than clk_sys's
     - clk_reg's tree root delayed to clk_sys's insertion
     - 650
   * - clock tree
     - 1,333 / 29,101
     - the tree step, buf_16 everywhere, resized after routing in release 1.2
     - no leaf buffer given to the tree step
     - leaves of buf_4 from the start, heavy leaves buf_8, no resize after routing
     - 1,350
   * - port, scan port and SRAM pin buffers
     - 606 / 5,646
     - placement
     - every port needs a buffer; the history SRAM inputs are far from their drivers
     - kept
     - 606
   * - setup repair
     - 151 / 1,168
     - global route
     - long paths
     - kept
     - 200
   * - antenna diodes
     - 53 / 288
     - hold stage and routing
     - long nets on Metal2 and Metal3
     - kept
     - 50
   * - spare groups
     - 770 logic and 140 tie / 15,622 and 1,016
     - release 1.3's spare stage, after routing
     - plan of Spare cells (release 1.3)
     - the same groups, placed after global placement
     - 910

The expected sum is 43,500 to 44,000 placed cells. The logic's area falls by
about 31,000 um2 with the clock gates, the ties by 8,100 um2, the repair
buffers by 17,000 um2 (most of it the 580 buf_8 of the wire limit) and the
hold cells by 5,200 um2, which gives about 737,000 um2.

Synthesis
~~~~~~~~~

Release 1.3's synthesis, read by unit with the same mapping
(``flow/area/synth.tcl`` with ``SYNTH_UNITS=1``, ``scripts/synth_units_table.py``), holds
5,541 flops (271,447 um2 as ``sg13g2_dfrbpq_1`` before scan, 47% of the
logic), 5,433 XOR and XNOR cells (78,861 um2, the adders and multipliers of
the mixers and the combiner), 513 multiplexers and 23,249 other gates. The
combiner (202,794 um2), the four mixers (125,542 um2) and the two
moving-average sections (52,145 and 52,131 um2) hold 72% of the logic area.
ABC adds 11,396 buffers, which the floorplan stage removes.

Of the 5,638 register bits before mapping, 3,500 have an asynchronous reset
and no enable, 2,033 an asynchronous reset and an enable, and 105 an enable
and no reset. There is no synchronous reset. Every register maps to
``sg13g2_dfrbpq_1``, because the kit has no flop with an enable, so each
enable becomes a hold multiplexer in front of D, about 16.4 um2 a bit and
35,100 um2 in all (a run that drops the enables before mapping, for the
estimate only). A flop without a reset takes a tie on ``RESET_B``.

Release 2.0's synthesis (``flow/area/synth.tcl``) is a Yosys script with the
flow's reading, ABC area script and slow-corner Liberty, plus Yosys's
``clockgate`` ahead of flop mapping. It puts one ``sg13g2_slgcp_1`` on each
set of at least four flops that share a clock and an enable, and the flops
lose their hold multiplexers. On release 1.3's RTL this converts 2,071 flops
behind 68 new gates, and removes about 3,400 cells and 31,400 um2 (94 gates
with the 26 that the RTL instantiates). The gates' test enables are tied low
in synthesis and join ``scan_en`` in the floorplan stage, as the RTL's own
gates do, so the gated flops shift. The clock controllers, the clk_reg mux,
the reset synchronizers, the two-flop synchronizers and the registers of the
long clk_sys branches (the dump reader's and history's capture flops and the
link registers) stay ungated, as Clock trees requires.

ABC's adder map stays Kogge-Stone: Brent-Kung adders save 18,760 um2 but
take clk_sys from +0.08 to -4.75 ns on the netlist (the combiner multiplier's
final adder), and the speed script costs 41,000 um2 and 2.2 ns.

Ties
~~~~

The floorplan still splits ties per pin, so that global placement puts each
tie by its pin. After global placement, ties of one kind are merged: each
group holds up to eight pins (the kit's fanout limit) within 60 um of its
first pin, and one tie at the group's centre drives them. The SRAM ties sit
along the pin edges, so about 1,236 / 8 = 155 ties serve them. The spare
groups keep their own two ties each.

Repair margins
~~~~~~~~~~~~~~

Placement's ``repair_design`` ran with 30% capacitance and slew margins and a
600 um wire limit, because in runs 05 and 06, before the wire RC was
calibrated, long crossings between the bands were timed 0.9 ns faster at
global route than extracted. The calibrated placement estimate of release
1.3's final database against its extraction at slow (1.12 times the
capacitance) gives these ratios of extracted to estimated wire values:

.. list-table::
   :header-rows: 1

   * - Estimated wire capacitance
     - Nets
     - C, median / 80th / 90th percentile
     - R, median / 80th / 90th percentile
   * - 20 fF or more
     - 6,009
     - 1.01 / 1.18 / 1.29
     - 0.59 / 0.95 / 1.13
   * - 50 fF or more
     - 2,321
     - 1.03 / 1.24 / 1.36
     - 0.34 / 0.51 / 0.62
   * - 100 fF or more
     - 323
     - 1.02 / 1.21 / 1.28
     - 0.29 / 0.42 / 0.48

The capacitance is right on the median, and a 20% margin covers four in five
of the long nets. Global routing repairs again with its own layer-aware
estimate (15% margins), and the ECO stage at extracted parasitics, so the
few that the margin misses are caught later. The single resistance per
micron fits short nets, whose vias dominate, and reads two to three times
too high on long nets, which run on Metal3 to Metal5. Placement's slew
repair therefore buffered long nets for slew they do not have. Release 2.0
repairs slew and capacitance at placement with the resistance at 0.62 times
the calibrated value (the 90th percentile of nets of 50 fF or more), and
times setup with the calibrated value. The wire-length limit goes, since
slew, capacitance and setup repair now judge long nets themselves. In a
scratch run on release 1.3's placement, margins of 10% without the limit
gave 5,012 repair buffers against 5,703 with release 1.3's settings.

Fanout
~~~~~~

The kit's fanout limit of 8 asks for at least (sinks - 8) / 7 buffers on a
net. Release 1.3's fanout trees hold 4,169 buffers against a floor of 3,460:
scan enable 1,005 (floor 793), the two largest reset nets 913 (floor 764),
and data 2,215 (floor 1,841). Enables that go into clock gates no longer fan
out to a hold multiplexer per bit, so their trees go with them. If placement's repair still leaves the scan enable and reset trees
more than 10% over their floor, they are built by the flow: sinks in groups
of eight by place, one buffer per group, level by level.

Clock trees
~~~~~~~~~~~

The tree step gets ``-sink_clustering_buffer sg13g2_buf_4``, ``-tree_buf
sg13g2_buf_16`` and the same root buffer, so it balances the tree with the
leaves that it keeps. After the tree and before any routing, leaves whose
load exceeds 100 fF take buf_8 and the fanout splits are sized by their
loads, as release 1.2's table found. No clock buffer is resized after
routing. The clk_sys insertion must stay at or below 2.642 ns at slow and
every other domain's at or below 2.7 ns, with skew within 0.6 ns. A clock
gate on a branch adds its delay and its own subtree to the flops behind it,
which is why the gates stay off the long branches that set the insertion.
The tree stage's report gives each domain's insertion with the gated
branches in, and a gate whose branch sets it leaves synthesis' selection.

Shift-mode hold
~~~~~~~~~~~~~~~

In shift every domain's tree carries clk_scan, and the functional D paths
between trees are timed for hold, since the kit's scan flop checks hold at D
whatever its scan enable. On release 1.3's global-route database, 695
endpoints were under the shift stage's 0.1 ns margin at fast:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Worst (ns)
   * - clk_reg
     - clk_sys D
     - 390
     - -0.573
   * - clk_reg
     - clk_adc D
     - 19
     - -0.022
   * - clk_reg
     - ports (reg_rdata, reg_ack)
     - 33
     - -0.365
   * - ports
     - clk_sys D
     - 139
     - +0.021
   * - clk_sys, clk_adc
     - their own scan data, D and SRAM pins
     - 107
     - +0.050
   * - clk_adc
     - clk_sys D
     - 7
     - -0.310

The clk_reg tree reaches its 118 flops at 0.93 ns (slow) and 0.37 ns (fast),
against about 2.6 and 1.1 ns for clk_sys, so every register-bridge path from
the clk_reg domain into the settings misses hold by up to half a nanosecond.
Release 1.3 mended them with chains of delay cells at each endpoint. Release
2.0 puts the delay once, at the root of the clk_reg tree, after the clock
mux: a chain of clock buffers that brings clk_reg's insertion to within
0.3 ns of clk_sys's earliest sinks at slow, which still meets the 2.7 ns
limit. The clk_reg domain's ports keep their 16 ns budgets, so the later
clock costs them nothing. The scan chains of each domain are then stitched
again after the tree, in the order of their clock leaves, so that
neighbours in a chain share a leaf where the chain allows. Delay cells fix
what is left and are counted.

Spares
~~~~~~

The spare groups of Spare cells (release 1.3) keep their cells, count and
grid rule. They are created after global placement and scan stitching, at
their grid points, with their inputs on their own ties and their clocks
tied, and legalization places them with the design. They stay out of the
chains and the trees, their tie nets are routed with every other net, and
``flow/spare_list.tcl`` writes the hand-off list.

Order of judgement
~~~~~~~~~~~~~~~~~~

The plan is judged at placement (placed count, cell area, repair buffers by
class) and after the tree and global route (insertion, skew, setup at slow
with scan, clock gates, OCV and uncertainty in, and congestion) before
detailed routing. The last violations are repaired by the ECO stage on the
routed database.

As built
~~~~~~~~

The first runs of the new flow (run 16) changed the plan in five places.

- **Lane NCOs.** Flat, ABC mapped each lane's 32-bit phase adder to the
  design's longest path and left a 30-stage carry chain. The lanes spread
  over the whole width of the clk_adc band, so after placement the chain
  missed by 3.3 ns and no repair could mend it. ``flow/area/synth.tcl`` now
  maps the NCO modules on their own (``keep_hierarchy`` until after ABC, then
  flattened), which took that path from 6.6 to 4.8 ns in the netlist at no
  area cost. Register names are unchanged.
- **Clock gates.** ``clockgate`` ignores a partial selection, so the ungated
  units' enables are turned back into multiplexers (``dffunmap -ce-only``)
  and the rest of the design is gated whole. On release 1.3's RTL that gives
  60 gates over 1,915 flops (the plan's 68 over 2,071 counted the excluded
  units). The gates' test enables join ``scan_en`` in
  ``flow/area/floorplan.tcl``.
- **Clock trees.** The tree step treats the gates as macro sinks and its
  latency balancer put delay chains at the register trees' roots (0.27 ns on
  clk_sys, 0.72 ns on clk_adc). The tree is therefore built with buf_16
  leaves as before and ``flow/area/clock_leaves.tcl`` then, still before
  routing, takes out the balancer's chains, sizes each leaf by its load
  (buf_4, or buf_8 over 100 fF) unless its sinks would then arrive after
  2.60 ns, buffers each controller's output, gives each SRAM clock pin a
  buffer of its own, moves the dump reader's late leaves at the south corners
  onto a branch of their own from the register tree's root, and delays gated
  branches, SRAM clocks and those branches that come more than 0.45 ns before
  their domain's latest sink. The clk_reg root delay is one
  ``sg13g2_dlygate4sd3_1``, which brought clk_reg's latest sink from 1.42 to
  2.23 ns at slow (design review A3): within the 2.7 ns limit in func and
  capture.
- **Repair.** The reset trees are timed only in shift and capture, by their
  7 ns bound from the pins, and the flow repaired setup in func only. With the
  placement estimate's resistance at 0.62 times the calibrated value and no
  wire limit, placement's repair built the clk_adc reset tree from chains of
  buf_1 cells loaded with 0.2 to 0.3 pF, inside every slew and capacitance
  limit, and the reset from ``rst_adc_n`` took 9.2 ns. The 600 um wire limit
  mended most of it but cost 951 buf_8 cells at global route (787,112 um2,
  over the goal). The flow therefore keeps the calibrated resistance, has no
  wire limit, and repairs setup in shift mode after global routing
  (``flow/area/grt_shift.tcl``). The capacitance and slew margins are 20% at
  placement and 15% at global route.
- **Spares.** ``global_connect`` skips cells marked do not touch, so the
  spare groups get their supplies before their cells and tie nets are marked.
