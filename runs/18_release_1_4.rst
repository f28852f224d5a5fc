Run 18: release 1.4, the register port and restart mends as a functional ECO
============================================================================

Run 18 rebuilt releases 1.0 to 1.3 from an empty build folder at 8 threads
and then applied the release 1.4 patch list (``eco/port_patch.tcl``) to
release 1.3's final database with ``make port-eco`` (doc/plan.rst, Release
1.4 functional ECO). Release 1.1's stage was run twice more after changes to
``flow/func_eco.tcl`` (spare flops off the chains, the antenna prefix), and
wrote byte-equal ``build/eco/final.odb``, ``.def`` and ``.v`` each time. Its
new SPEF date line reran the power recovery, whose database was byte-equal
too, and no later stage reran.

Function
--------

The twelve bench runs pass on the patched RTL (sign-off's bench, 18 of 18
items). On release 1.3's RTL with the new testbench patch, ``test=reset_reg``
fails with 20 named failures (held requests served twice, answered requests
taken again, writes acknowledged while a bank's clock was stopped and then
lost) and ``test=restart`` fails on the start record at N = 1 (status 80, not
an acquisition, 0.2863 cycles against 0.200). The first RTL patch left a
given-up read's data on ``reg_rdata`` without an acknowledge, which the
bench's monitor caught nine times, and sign-off's mutant check found that
the handshake reset's second synchronizer stage without its clear survived
the bench. Both got a fix or a test before the layout (the commit messages
give them).

Patch routing
-------------

The first runs of the patch on release 1.3's database did not converge. The
detailed router stopped at 48 to 52 Metal2 shorts between the new pins' vias
and neighbouring wires from the sixth iteration on, and a trial was stopped in
its eleventh (13 minutes an iteration). Routing the named neighbours again
from scratch left the same shorts. The same patch on release 1.1's database
routed clean in three iterations. Release 1.3's database was read back from
DEF and held no global-route guides (0 of 49,970 nets, against 49,734 of
49,821 in release 1.1's), so the router could not move a neighbour. Global
routing the database again gave no guides either, since it skips routed nets.
``flow/eco_guides.py`` now copies each net's guides from the spare-cell
database (49,964 nets, all but the six new nets of release 1.3's fix), and
the ECO then routed clean.

The first routed result failed two sign-off checks, which the patch list now
answers:

.. code-block:: text

   grid: 216 supply pins are on no net of their kind: port_antenna_5/VDD, port_antenna_5/VSS,
         FILLER_225_1962/VDD, ...
   fanout: 4 pins over; worst _43705_/Y 11 (at most 8), _76057_/X 11 (at most 8)

The DEF had kept no global connection rules, so the new cells, diodes and
fill got no supply; the patch list adds them. The combiner's admit, the clk_reg
reset and ``tag_slot[1]`` gained four to six loads; they now reach the new
gates through buffers of their own, and the mux takes ``head_slot[1]`` from its
placement buffer.

Result
------

The patch list with those answers routed clean in ``make port-eco`` (1,036 s
at 8 threads): three detailed-routing iterations to 0 violations, two
antenna rounds with seven diodes (``port_antenna_*``), and then 0 violations.

.. code-block:: text

   Functional ECO against release 1.3
   cells added: 47 (40 patch cells, 7 antenna diodes)
   cells removed by the patch: 1 (_76991_)
   other cells removed: 0, cells resized: 0, cells moved: 0
   nets with changed pins, rerouted: 96
   signal wire length: 2660128.2 um before, 2668887.8 um after, +8759.5 um

``signoff run signoff/hpd_port.toml --record -j 12`` on this build:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  faults       2 of 2 items passed
   PASS  goals        12 of 12 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hpd_port: 32 passed; not applicable: levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 15)
     - Release 1.4 (run 18)
   * - clk_sys setup at slow, func and capture
     - +0.057 ns
     - +0.057 ns
   * - hold, worst
     - +0.072 ns
     - +0.072 ns
   * - power on the workload (clock network)
     - 55.36 mW (17.50)
     - 55.43 mW (17.53)
   * - clk_sys insertion / skew at slow (own clock report)
     - 2.642 / 0.353 ns
     - 2.631 / 0.353 ns
   * - clk_reg insertion / skew at slow (own clock report)
     - 0.932 / 0.062 ns
     - 0.970 / 0.095 ns
   * - IR drop
     - 0.15%
     - 0.15% (1.78 mV)
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 18 of 20

clk_reg's latest sink is now ``u_rst_all.reset_stage2`` (0.970 ns), on the leaf
that the patch found with room near ``u_rst_reg``. The clk_sys insertion reads
11 ps earlier than release 1.3's on this stage's extraction; the clock report's
late-insertion bad input was moved to 1 ps under the new figure. The own checks
of ``scripts/signoff.sh`` all passed on this build: the hand-off views (11 of
11), scan shift (25 of 25, 8 chains, 5,523 scan flops), the four-state reset on
the RTL and the synthesized, final and hand-off netlists, both clock-controller
simulations (1,553 of 1,553 on the routed netlist), the clock report (54 of 54),
the floorplan check, the cell report and the pictures.

``signoff run signoff/hpd_port.toml --release -j 14`` at commit 297286c on the
same build then gave SIGNOFF PASS, 33 checks passed (the record within 2% of
the rows just written; levels not applicable).

Not run: ``SIGNOFF_ARGS=--release make signoff`` from a clean checkout, and
releases 1.0 to 1.3's configurations on this build. Sign-off's mutant check
still reports ``u_rst_all.reset_stage2`` without its clear as a survivor,
although the short-overlap trial of ``test=reset_reg`` fails on a copy of the
RTL with that change.

.. image:: 18_place.png
