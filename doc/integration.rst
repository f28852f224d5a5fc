Estevan-HPD integration notes
=============================

Estevan-HPD goes into the timing distribution chip as one hard block,
``hpd``, on IHP SG13G2. It is flat and holds six kit SRAM macros and
49,543 design cells and 910 spare cells (release 1.5, run 21), built with H = 4 harmonics, so the ID register
reads 0x48504404. The ADC bus and the test pins enter at the south edge, the
estimate record, the register port and the domain resets of clk_sys and
clk_reg sit at the north edge, and the 144-bit link bus enters at the west
edge and leaves at the east edge exactly two clk_sys cycles later. Supply
comes in over TopMetal1 straps, and TopMetal2 above the block belongs to the
chip.

Every figure below names its run. The clock insertion table, the power
breakdown of release 1.5 and the IR drop come from run 21, which built
release 1.5, the block's hand-off; the README gives its other figures. The pin positions, supply straps and the
current per strap were read from run 07's database and sign-off. The
outline, the pin order and the supply grid are fixed by the flow's settings,
so the positions are the same in every later run (the committed pin order
table, handoff/hpd_pin_order.txt, is release 1.3's and unchanged since run
11), while the current per strap is run 07's estimate at 67.52 mW.

Outline
-------

The origin is the lower-left corner of the die. The outline was fixed at RTL
freeze, and the floorplan script takes it as given, so later runs keep it.

.. list-table:: Outline, run 07 routed database
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 1,886.88 x 1,179.36 um (2.225 mm2, aspect 1.600), from (0, 0) to (1,886.88, 1,179.36)
   * - Core
     - 1,830.24 x 1,141.56 um, lower-left corner at (28.32, 18.90)
   * - Margins, core to die edge
     - 28.32 um east and west, 18.90 um north and south
   * - Rows and sites
     - 3.78 um rows, 0.48 um sites
   * - Utilization of the core
     - 63.3% with the macros (run 07, sign-off placement check)

The dump SRAMs lie in the south-west and south-east corners of the core, the
moving-average SRAMs side by side about 40% up, and the history SRAMs in the
north-west and north-east corners, as the design plan's floorplan section
describes. The pins of the north and south edges sit in the gaps between the
corner SRAMs, and the link bus pins in the corridor between the middle and
north SRAM rows.

Pins
----

The block has 452 signal pins and two supply pins. Every signal pin is a
rectangle 0.20 um wide along the die edge and 0.80 um deep, touching the
edge. North and south pins are on Metal4 with centres on the 0.48 um track
grid, and west and east pins are on Metal3 with centres on the 0.42 um grid.
The floorplan spreads the pins of one side evenly over the free span of the
edge, 10 um in from each macro edge, and snaps each centre to a track, so
the pitch alternates between two track multiples.

.. list-table:: Pin sides, run 07 routed database
   :header-rows: 1

   * - Side
     - Pins
     - Layer
     - Centres (um)
     - Pitch (um)
   * - South
     - 36
     - Metal4
     - x = 746.88 to 1,140.00
     - 11.04 or 11.52
   * - North
     - 128
     - Metal4
     - x = 823.68 to 1,063.20
     - 1.44 or 1.92
   * - West
     - 144
     - Metal3
     - y = 546.42 to 1,029.84
     - 3.36 or 3.78
   * - East
     - 144
     - Metal3
     - y = 546.42 to 1,029.84
     - 3.36 or 3.78

South and north pins run west to east in the order below, and west and east
pins south to north. Bit k of ``link_out_data`` sits at exactly the height of
bit k of ``link_in_data``, with bit 0 lowest, so the chip can run the bus
straight across. The hand-off pin order table gives every pin's centre.

.. list-table:: Pin order, run 07 routed database
   :header-rows: 1

   * - Side
     - Pins
     - Centres (um)
   * - South
     - ``scan_in[0]`` to ``scan_in[7]``
     - 746.88 to 825.60
   * -
     - ``test_mode``, ``scan_en``, ``test_shot_sel``, ``test_shot``
     - 836.64, 847.68, 859.20, 870.24
   * -
     - ``adc_data[0]`` to ``adc_data[5]``
     - 881.76 to 937.92
   * -
     - ``clk_adc``, ``clk_scan``
     - 948.96, 960.48
   * -
     - ``adc_data[6]`` to ``adc_data[11]``
     - 971.52 to 1,027.68
   * -
     - ``adc_ovr``, ``rst_adc_n``
     - 1,039.20, 1,050.24
   * -
     - ``scan_out[0]`` to ``scan_out[7]``
     - 1,061.28 to 1,140.00
   * - North
     - ``est_data[0]`` to ``est_data[47]``
     - 823.68 to 912.48
   * -
     - ``est_valid``, ``reg_req``, ``reg_we``
     - 914.40, 916.32, 917.76
   * -
     - ``reg_addr[0]`` to ``reg_addr[7]``
     - 919.68 to 933.12
   * -
     - ``rst_sys_n``, ``rst_reg_n``, ``reg_ack``
     - 935.04, 936.96, 938.88
   * -
     - ``clk_sys``, ``clk_reg``
     - 940.80, 942.72
   * -
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 944.16 to 1,002.72
   * -
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 1,004.64 to 1,063.20
   * - West
     - ``link_in_data[0]`` to ``link_in_data[143]``
     - 546.42 to 1,029.84
   * - East
     - ``link_out_data[0]`` to ``link_out_data[143]``
     - 546.42 to 1,029.84

Supply
------

The grid inside the block is Metal1 follow-pins (0.44 um), horizontal Metal5
straps (1.6 um wide, one VDD and one VSS in every 30.24 um) and vertical
TopMetal1 straps. The TopMetal1 straps are the block's supply pins, VDD and
VSS, and run over the full height of the core. The SRAMs' own Metal4 supply
stripes are crossed by the Metal5 straps.

.. list-table:: Supply pins, run 07 routed database
   :header-rows: 1

   * - Pin
     - Layer
     - Straps
     - Centres x (um)
     - Width (um)
     - Extent y (um)
   * - VDD
     - TopMetal1
     - 24
     - 85.02 + 75.60 k, k = 0 to 23 (85.02 to 1,823.82)
     - 2.20
     - 18.68 to 1,160.68
   * - VSS
     - TopMetal1
     - 24
     - 47.22 + 75.60 k, k = 0 to 23 (47.22 to 1,786.02)
     - 2.20
     - 18.68 to 1,160.68 (five straps between x = 803.22 and 1,105.62 reach up to 0.41 um further)

The chip feeds the block from TopMetal2. Its preferred direction in the kit
is horizontal, so the chip's straps run east to west across the block's
straps and land on them through TopVia2 at the crossings. Every chip VDD
strap that crosses the block should land on all 24 VDD straps, and every VSS
strap on all 24 VSS straps.

The static IR drop is measured with the chip's supply modelled as TopMetal2
straps 400 um apart, which cross every TopMetal1 strap at y = 190, 590 and
990 um: sign-off's ir check feeds each net only at those 72 points
(``[power]`` sources in the sign-off configuration). Run 21 gave 0.149%
(1.78 mV) at 55.6 mW for release 1.5 against the 3% limit. The figure holds if the chip's
TopMetal2 straps cross the block at that pitch or closer, each with a via
array on every block strap of its net. With whole straps held at the supply,
run 07 gave 0.18%. The 3% limit per rail counts from the block's TopMetal1
straps inward, and the chip's own drop down to those straps adds to it.

The current that enters each strap, summed over its TopVia1 connections to
the Metal5 straps below, is the chip's figure for sizing its vias. It comes
from the same sign-off run, at the workload's power, and is an estimate for
the reasons given under Estimates. Each net carries 56.27 mA in all
(67.52 mW at 1.20 V), from 0.78 mA on the westernmost strap to 3.71 mA
near the middle.

.. list-table:: Current into each TopMetal1 strap, run 07 (sign-off ir, sustained workload, typical corner)
   :header-rows: 1

   * - VSS strap x (um)
     - VSS current (mA)
     - VDD strap x (um)
     - VDD current (mA)
   * - 47.22
     - 0.78
     - 85.02
     - 1.05
   * - 122.82
     - 0.94
     - 160.62
     - 1.28
   * - 198.42
     - 1.54
     - 236.22
     - 1.80
   * - 274.02
     - 1.98
     - 311.82
     - 2.05
   * - 349.62
     - 2.02
     - 387.42
     - 2.14
   * - 425.22
     - 2.24
     - 463.02
     - 2.25
   * - 500.82
     - 2.16
     - 538.62
     - 2.10
   * - 576.42
     - 2.16
     - 614.22
     - 2.14
   * - 652.02
     - 2.14
     - 689.82
     - 2.27
   * - 727.62
     - 2.38
     - 765.42
     - 2.82
   * - 803.22
     - 3.10
     - 841.02
     - 3.47
   * - 878.82
     - 3.59
     - 916.62
     - 3.61
   * - 954.42
     - 3.71
     - 992.22
     - 3.59
   * - 1,030.02
     - 3.33
     - 1,067.82
     - 2.80
   * - 1,105.62
     - 2.71
     - 1,143.42
     - 2.56
   * - 1,181.22
     - 2.35
     - 1,219.02
     - 2.29
   * - 1,256.82
     - 2.29
     - 1,294.62
     - 2.35
   * - 1,332.42
     - 2.41
     - 1,370.22
     - 2.39
   * - 1,408.02
     - 2.27
     - 1,445.82
     - 2.20
   * - 1,483.62
     - 2.15
     - 1,521.42
     - 2.06
   * - 1,559.22
     - 2.05
     - 1,597.02
     - 1.93
   * - 1,634.82
     - 2.06
     - 1,672.62
     - 2.04
   * - 1,710.42
     - 2.53
     - 1,748.22
     - 2.47
   * - 1,786.02
     - 3.35
     - 1,823.82
     - 2.59

Routing over the block
----------------------

Inside the outline the block uses every layer from Metal1 to TopMetal1.
Signals route on Metal1 to Metal5 (the router uses Metal2 to Metal5, and
Metal1 only within the cells), and the grid uses Metal1, Metal5 and
TopMetal1. The chip therefore places nothing inside the outline and routes
nothing there on Metal1 to TopMetal1 or on the vias between them. TopMetal2
is the chip's, for signals and supply alike, and the block draws nothing on
it (run 07 has no wire on TopMetal2). Signal pins are reached from outside
the die edge on their own layer.

The block's GDS holds no metal fill, and run 07's DRC did not check density.
TopMetal2 over the block is empty, and the block's TopMetal1 straps cover
about 5.8% of that layer (two 2.2 um straps in every 75.6 um), while the
kit's technology LEF asks for at least 25% on both top metals. Fill of the
block's area is still to be agreed with the chip.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source on the chip
     - Frequency
     - Relation
   * - clk_sys
     - north
     - reference pad
     - 142.86 MHz (7.0 ns)
     - main clock
   * - clk_adc
     - south
     - ADC forwarded clock
     - 100 MHz (10.0 ns)
     - locked 7:10 to clk_sys with unknown phase, so treated as asynchronous
   * - clk_reg
     - north
     - chip control block
     - 25 MHz (40.0 ns)
     - asynchronous
   * - clk_scan
     - south
     - test pad
     - 25 MHz (40.0 ns)
     - shift clock of every flop, and capture clock of the clk_reg domain; held low in function mode

Every crossing between clk_sys, clk_adc and clk_reg is synchronized inside
the block and constrained by a maximum delay of 7.0 ns with no hold check,
never by clock groups. The chip therefore does not need to balance these
clocks against each other, only each one against the neighbours that share
its port budgets. Setup uncertainty is 3% of each period and hold
uncertainty 50 ps.

Each of clk_sys and clk_adc enters through an on-chip clock controller next
to its pin, and clk_reg through a clock mux that selects clk_scan when
``test_mode`` is 1. The insertion delays below include them. They are
measured from the clock pin to every sink, late arrivals with the 5% derate,
by the project's clock report (``make clock-report-routed``) on the routed database
with its extracted parasitics; in shift it gives each tree apart, since no
scan chain crosses a tree. The mean is the one that sign-off's clocks
check takes (its port-skew items), midway between early and late arrival over the registers, and
the port budgets count from it (next section). For clock balancing the chip
brings each edge to the block's pin earlier than to the neighbours' registers
by that mean.

The table gives release 1.5 as run 21 built it: the clock report of
``make signoff`` at commit 63ec00b, and sign-off's clocks check of
``signoff/hpd_ack.toml`` for the mean. The clk_sys insertion at slow is
over the project's own goal of 2.6425 ns, and within the specification's
2.7 ns.

.. list-table:: Clock insertion from the block pin (ns), run 21 (release 1.5)
   :header-rows: 1

   * - Clock and tree
     - Mode
     - Corner
     - Earliest sink
     - Latest sink (insertion)
     - Skew
     - Mean at the registers
   * - clk_sys
     - func, capture
     - slow
     - 2.294
     - 2.648
     - 0.354
     - 2.336
   * - clk_sys
     - func, capture
     - fast
     - 0.955
     - 1.131
     - 0.176
     - 0.989
   * - clk_adc
     - func, capture
     - slow
     - 2.164
     - 2.330
     - 0.166
     - 2.116
   * - clk_adc
     - func, capture
     - fast
     - 0.869
     - 0.943
     - 0.074
     - 0.883
   * - clk_reg
     - func
     - slow
     - 0.880
     - 0.990
     - 0.110
     - 0.869
   * - clk_reg
     - func
     - fast
     - 0.352
     - 0.388
     - 0.036
     - 0.356
   * - clk_scan on the clk_reg tree
     - capture
     - slow
     - 1.364
     - 1.474
     - 0.110
     - 1.329
   * - clk_scan on the clk_reg tree
     - capture
     - fast
     - 0.539
     - 0.575
     - 0.036
     - 0.543
   * - clk_scan on the clk_sys tree
     - shift
     - slow
     - 2.389
     - 2.742
     - 0.354
     - 2.317 (every tree)
   * - clk_scan on the clk_adc tree
     - shift
     - slow
     - 2.204
     - 2.371
     - 0.166
     - (as above)
   * - clk_scan on the clk_reg tree
     - shift
     - slow
     - 1.364
     - 1.474
     - 0.110
     - (as above)
   * - clk_scan on the clk_sys tree
     - shift
     - fast
     - 0.975
     - 1.151
     - 0.176
     - 0.966 (every tree)
   * - clk_scan on the clk_adc tree
     - shift
     - fast
     - 0.864
     - 0.938
     - 0.074
     - (as above)
   * - clk_scan on the clk_reg tree
     - shift
     - fast
     - 0.539
     - 0.575
     - 0.036
     - (as above)

Slow is 1.08 V and 125 C with maximum RC, fast is 1.32 V and -40 C with
minimum RC. The skew is taken over 3,675 clk_sys, 1,744 clk_adc and 155
clk_reg sinks, against the specification's 0.6 ns, and the insertion against
its 2.7 ns.

Port budgets
------------

The budgets are the input and output delays of the block's constraints. All
but the ADC bus count from the mean clock arrival at the block's registers
(the last column above), which the constraints resolve to one reference
register pin for each clock. The ADC bus is forwarded with clk_adc, so its budget
counts from the clk_adc pin. As an example, ``link_in_data`` may change at
the west pins up to 3.5 ns after the clk_sys edge reaches the block's
registers, which at slow is 2.336 + 3.5 = 5.84 ns after the edge at the
clk_sys pin (run 21). Because every minimum delay is 0 ns, an input must also
not change before the edge reaches the registers, 0.989 ns after the pin at
fast (run 21). A chip tree that balanced the neighbours to the block's clock
pin instead would break this hold assumption.

.. list-table:: Port budgets in function and capture mode
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Budget (max / min, ns)
     - Counted from
   * - ``link_in_data``
     - west
     - clk_sys
     - input 3.5 / 0.0
     - mean register arrival
   * - ``link_out_data``
     - east
     - clk_sys
     - output 3.5 / 0.0
     - mean register arrival
   * - ``est_data``, ``est_valid``
     - north
     - clk_sys
     - output 2.8 / 0.0
     - mean register arrival
   * - ``adc_data``, ``adc_ovr``
     - south
     - clk_adc
     - input 4.5 / 0.0
     - clk_adc pin
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - north
     - clk_reg (clk_scan in capture)
     - input 16.0 / 0.0
     - mean register arrival
   * - ``reg_ack``, ``reg_rdata``
     - north
     - clk_reg (clk_scan in capture)
     - output 16.0 / 0.0
     - mean register arrival
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - south
     - clk_sys
     - 2.8 / 0.0
     - mean register arrival
   * - ``scan_in[6:5]``, ``scan_out[6:5]``
     - south
     - clk_adc
     - 4.0 / 0.0
     - mean register arrival
   * - ``scan_in[7]``, ``scan_out[7]``
     - south
     - clk_reg (clk_scan in capture)
     - 16.0 / 0.0
     - mean register arrival
   * - ``rst_sys_n``, ``rst_adc_n``, ``rst_reg_n``, ``test_shot``, ``test_shot_sel``
     - north, south
     - asynchronous
     - maximum delay 7.0, no hold check
     - pin
   * - ``test_mode``, ``scan_en``
     - south
     - static
     - constant in each mode
     -

In shift every input and output, scan ports included, is timed on clk_scan
with 16.0 ns in and out. Every input is assumed to be driven by an
sg13g2_buf_4 and every output to see 20 fF. A weaker driver or a larger load
at the chip is judged with the hand-off Liberty models.

The link bus has a latency of exactly two clk_sys cycles, because both
neighbours budget it. A word present at ``link_in_data`` at a rising edge of
clk_sys appears at ``link_out_data`` after the next rising edge, so the east
neighbour samples it two edges after the west neighbour launched it. Its two
register stages sit near the west and the east pins, and they reset to zero
with the clk_sys domain.

Resets
------

``rst_sys_n``, ``rst_adc_n`` and ``rst_reg_n`` are active low and
asynchronous. Each is asserted asynchronously and released through its
domain's synchronizer, two clock edges after the pin rises. Every reset must
be held low for at least 8 clk_reg cycles (320 ns). The resets may come in any
order and may overlap, and the chip needs no phase relation between a reset
and any clock. At power-up all three must be low together for at least that
long, since only then does the register port clear its handshake with the
banks (from release 1.4). From release 1.5 on, ``reg_req`` must also be low
at one clk_reg rising edge or more after power-up before the first request,
since the port keeps through every reset whether the request it holds was
acknowledged. No port accepts a transfer while the logic behind it is in
reset (``reg_ack`` stays low during ``rst_reg_n`` and ``est_valid`` during
``rst_sys_n``). What each reset clears, and what the other domains see, is
given in the interface specification, section Resets.

In shift and capture each domain's reset comes straight from its pin, and
the tester changes a reset only while every clock is stopped.

From release 1.3 on, an rst_adc_n is seen on the clk_sys side whether or not
clk_sys runs during it, so the chip may stop clk_sys across a clk_adc reset
(``test=reset_adc_stop``). Releases 1.0 to 1.2 need clk_sys to run for at
least four cycles while ``rst_adc_n`` is low, or ``rst_sys_n`` to be
asserted with it, because there an rst_adc_n that lies wholly inside a
clk_sys stop is never seen and no record comes out until the next rst_sys_n
(design review, E4).

In release 1.0 the first record after a restart of a locked combiner (after
rst_adc_n, at ``NCO_START`` or after a write of a section length) is marked
filling but not acquire, and its time comes from the old prediction rather
than from the first lane. Release 1.1 acquires that epoch from zero as the
interface specification gives it (doc/design_review.rst, E5). A chip that
uses release 1.0 should not use the time of the first filling record after
a restart.


Spare cells
-----------

Release 1.3 carries 70 groups of spare cells in its base layers, on a 10 by
7 grid over the standard-cell area with extra groups along every SRAM's pin
edge (doc/plan.rst, Spare cells). Each group has two sg13g2_sdfrbpq_1
registers, one each of NAND2, NOR2, AND2, OR2, INV, MUX2, XOR2, buf_2 and a
hold delay cell, and its own tie-high and tie-low cell. Free spares have
every input tied, their clock low and their reset high, and stay out of the
scan chains. ``handoff/hpd_spares.txt`` lists each spare's name, cell,
place, nearest clock domain and whether it is used. Release 1.3's own fix
uses six of them, so a later metal-only fix of the block finds 904 free
spare cells, with no register more than 331 um from a complete free group.

Power
-----

Power is measured by sign-off on the final netlist with its extracted
parasitics and the activity of the testbench's sustained workload
(``test=workload``, one record every 639,975 ps, activity on every pin). The
workload runs clk_sys at 7.0 ns, clk_adc at 10.0 ns and clk_reg at 40.0 ns
in function mode. The corner is typical (1.20 V, 25 C), and glitch power is
left out because the activity comes from a simulation without cell delays.
Power at the slow and fast corners was not measured. Release 1.2 resized the
clock tree's leaves (doc/plan.rst, Clock-tree power recovery), which took
the clock network from 29.76 to 17.49 mW.

.. list-table:: Power and static IR drop (sign-off power and ir checks), release 1.1 (run 13), release 1.2 (run 14) and release 1.5 (run 21)
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
     - Release 1.5
   * - Total
     - 67.82 mW
     - 55.33 mW
     - 55.59 mW
   * - Internal, switching, leakage
     - 50.63, 17.18 and 0.012 mW
     - 39.96, 15.36 and 0.012 mW
     - 40.10, 15.47 and 0.012 mW
   * - Clock network, sequential, combinational
     - 29.76, 28.26 and 9.52 mW
     - 17.49, 28.04 and 9.53 mW
     - 17.64, 28.14 and 9.54 mW
   * - SRAM macros
     - 0.27 mW
     - 0.27 mW
     - 0.27 mW
   * - Static IR drop, worst rail
     - 0.186% (2.23 mV)
     - 0.149% (1.78 mV)
     - 0.149% (1.78 mV)

Dynamic IR drop and current density were not measured.

Test modes
----------

In function mode ``test_mode``, ``scan_en`` and ``test_shot`` are held at 0
and ``clk_scan`` is held low. ``scan_out`` then stays low. The test modes are
entered only by the tester:

#. With ``clk_scan`` low, set ``test_mode`` and ``scan_en`` to 1 (shift).
   Every scan flop is then clocked by ``clk_scan`` at up to 25 MHz, and the
   chains run from ``scan_in[k]`` to ``scan_out[k]``. The longest chain needs
   870 shift cycles.
#. With ``clk_scan`` low, set ``scan_en`` to 0 (capture). clk_sys and clk_adc
   keep running, and their controllers stay closed.
#. Set ``test_shot_sel`` (1 for clk_sys, 0 for clk_adc) and raise
   ``test_shot``. The selected controller passes exactly two full pulses of
   its functional clock, the first on the third to fifth rising edge after
   ``test_shot`` rises. The other controller passes nothing.
   ``test_shot_sel`` must stay static while ``test_shot`` is high.
#. The clk_reg domain (chain 7) captures on a ``clk_scan`` pulse in capture
   mode.
#. Once the pulses are over, lower ``test_shot``, and with ``clk_scan`` low
   set ``scan_en`` to 1 to shift the result out. A controller fires again
   only after ``test_shot`` has been low and rises again, and ``test_shot``
   is ignored while ``scan_en`` is high.

The tester holds ``clk_scan`` low whenever ``scan_en`` changes. The
interface specification, section Test modes, gives the full rules.

.. list-table:: Scan chains, run 07 (``make sim-scan`` on the routed netlist)
   :header-rows: 1

   * - Chain (``scan_in[k]`` to ``scan_out[k]``)
     - Domain
     - Capture clock
     - Flops
   * - 0, 2
     - clk_sys
     - clk_sys through its controller
     - 706 each
   * - 1, 3, 4
     - clk_sys
     - clk_sys through its controller
     - 707 each
   * - 5, 6
     - clk_adc
     - clk_adc through its controller
     - 870 each
   * - 7
     - clk_reg
     - clk_scan
     - 116

Every flop but the 24 in the clock controllers, the clock mux and the reset
synchronizers is on a chain, 5,389 in all (run 07). The CORDIC's longer
pipeline added flops after run 07. In release 1.1 (run 13, ``scan_shift.sh``
on the ECO netlist) chains 0 to 4 hold 731, 732, 732, 732 and 732 flops,
chains 5 and 6 hold 870 each and chain 7 116, 5,515 in all, and every chain
shifts its length. The ECO's two new registers each joined one of the
shortest clk_sys chains, at the nearest clock leaf with room: ``refill_pending``
sits on chain 1 just ahead of ``restart_needed``, and ``restart_waiting`` on
chain 3 just ahead of ``u_combiner.phase_entry[67]``. Shift was timed at the
25 MHz of clk_scan, with +3.130 ns setup slack at slow and +0.032 ns hold
slack at fast (run 07, sign-off).

Estimates
---------

Some figures rest on the kit's SRAM models and are estimates.

- Power, the static IR drop and the current per strap take the SRAMs from
  the kit's typical Liberty views only (1.20 V, 25 C), at the typical corner
  of the whole block. They are estimates. The SRAMs add 0.27 mW to the
  55.59 mW of release 1.5 (run 21).
- Timing, insertion delays and the hand-off Liberty models use the kit's
  SRAM Liberty views at slow (1.08 V, 125 C) and fast. The kit has no SRAM
  view at -40 C, so the fast corner takes the one at 1.32 V and -55 C.
  These are the kit's corner views, not typical-only ones, but the SRAMs'
  fast arcs come from a colder temperature than the rest of the fast corner.
- DRC and LVS treat the SRAMs as black boxes with the kit's layouts, which
  are not checked inside.

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the final layout
   * - LEF
     - abstract of the block: outline, pins and supply straps, with TopMetal2 free
   * - Liberty
     - port timing models of function mode at slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
   * - Verilog
     - the final netlist without supply connections, and one with them
   * - SPEF
     - extracted parasitics at slow and fast
   * - SDC
     - stand-alone constraints for func, shift and capture
   * - Pin order
     - table of every pin with its side, position, layer, domain and budget, and of the supply straps

Open items
----------

The sign-off status of the block, with every open item and its figure, is
given in the README.
