Run 20: release 1.5, the register port's acknowledge across resets as a functional ECO
======================================================================================

Run 20 applied the release 1.5 patch list (``eco/ack_patch.tcl``) to release
1.4's final database with ``make ack-eco ack-gds`` (doc/plan.rst, Release
1.5 functional ECO). The build folder was a copy of run 19's, in which
releases 1.0 to 1.4 were up to date, so no earlier stage ran again.

Function
--------

The twelve bench runs pass on the patched RTL with seeds 1 and 2 (scratch
Verilator builds) and in sign-off's bench (18 of 18 items). Release 1.4's
RTL with the new testbench patch fails both new groups of trials:

.. code-block:: text

   64790.094 ns ERROR reset_reg: HIST_DATA_HI with rst_reg_n 5.0 ns after reg_ack rose: no acknowledge within 40 clk_reg cycles after rst_reg_n rose
   78230.094 ns ERROR reset_reg: SCRATCH write of a981fb37 with rst_reg_n 9.0 ns after reg_ack rose: register c1 reads 00000000, expected a981fb37
  128630.094 ns ERROR reset_reg: read of c1 answered, then held as a write of a5a5a5a5 to c1 through all three resets: 1 acknowledges after the resets with reg_req never low
  131110.094 ns ERROR reset_reg: read of 58 answered, then held as a write of 00001357 to 59 through all three resets: register 59 reads 00001357, expected 00000000
   86990.652 ns ERROR reset_min: write of 00003105 to 62 met by rst_sys_n, then by rst_reg_n 1.0 ns after reg_ack rose: no acknowledge within 40 clk_reg cycles after rst_reg_n rose

In all, ``test=reset_reg`` reports 22 errors (8 hangs and 2 lost SCRATCH
writes of the first case, 12 of the second) and ``test=reset_min`` 4 hangs.
On the patched RTL every owed acknowledge came at the third clk_reg edge
after ``rst_reg_n`` rose, and the testbench now requires that edge.

Patch and routing
-----------------

The first run copied global-route guides from the spare-cell database onto
release 1.4's, as release 1.4's ECO did on release 1.3's. The detailed router
stopped at once:

.. code-block:: text

   [ERROR DRT-0222] Pin place13718/X is not visited by any guide

Release 1.4's ECO had moved every load of ``net13717`` to the handshake
reset, leaving its buffer ``place13718`` with no load, no wire and no guide.
The copy gave that net the spare-cell stage's nine-pin route. Release 1.4's
final database was written by its own ECO and holds guides for every routed
net (94 nets without one: SRAM outputs that nothing reads, ``net13717`` and
the six nets of release 1.3's metal fix), so the ECO now starts from it as
it is. Then ``make ack-eco`` routed clean in 550 s at 8 threads: five
detailed-routing iterations (537, 205, 185, 3, 0 violations), and no
antenna round was needed.

.. code-block:: text

   Functional ECO against release 1.4
   cells added: 118, cells removed by the patch: 0
   other cells removed: 0, cells resized: 0, cells moved: 0
   fill cells taken out: 335
   nets with changed pins, rerouted: 205
   signal wire length: 2669074.0 um before, 2685126.3 um after, +16052.3 um

The 35 new registers joined the clk_reg chain, which now holds 151 flops,
on leaves near the port. ``place13718`` still drives no load.

Sign-off
--------

``signoff run signoff/hpd_ack.toml --record -j 12`` on this build, after
``make handoff`` and a copy of the changed views into ``handoff/``. An
earlier run without the ``kept_rdata`` crossing entry failed the crossings
check (64 unlisted crossings from the bridges' read data), and
``signoff/hpd.ack.toml`` now lists them as qualified by the acknowledge
synchronizers, as ``reg_rdata``'s are.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  crossings    26 of 26 items passed
   PASS  slack        57 of 57 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  faults       2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hpd_ack: 32 passed; not applicable: levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 19)
     - Release 1.5 (run 20)
   * - clk_sys setup at slow, func and capture
     - +0.05658 ns
     - +0.05658 ns
   * - hold, worst
     - +0.072365 ns
     - +0.072238 ns (capture at fast)
   * - power on the workload (clock network)
     - 55.427 mW (17.531)
     - 55.485 mW (17.548)
   * - clk_sys insertion / skew at slow (own clock report)
     - 2.6313 / 0.353 ns
     - 2.6353 / 0.353 ns
   * - clk_reg insertion / skew at slow (own clock report)
     - 0.9697 / 0.095 ns
     - 0.9927 / 0.109 ns
   * - IR drop
     - 1.784 mV (0.149%)
     - 1.784 mV (0.149%)
   * - signal wire
     - 2,669,074 um
     - 2,685,126 um
   * - design cells (cell report)
     - 49,427
     - 49,545
   * - mutants caught, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20

clk_reg's latest sink is now ``u_regport.kept_rdata[0]``. The clock report's
late-insertion bad input moved to 1 ps under the new clk_sys figure. The
mutant check gave the same survivors as release 1.4's (9, 16 and 104), and
none of its drawn mutants lies in the new logic of the port. Coverage is
99.34% of lines and 99.28% of branches.

Release run
-----------

``SIGNOFF_ARGS=--release make signoff`` then ran on a fresh clone of commit
98b4e5c with a copy of this build folder. No stage ran again, and the clone's
working tree was still clean after the run (59 minutes).

.. code-block:: text

   PASS handoff 130 s: 11 passed, 0 failed
   PASS signoff_hpd_ack 696 s: SIGNOFF PASS hpd_ack: 33 passed; not applicable: levels
   PASS signoff_hpd_spare 971 s: SIGNOFF PASS hpd_spare: 31 passed; not applicable: rebuilt, levels, faults
   PASS signoff_hpd_metal 1068 s: SIGNOFF PASS hpd_metal: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd_port 1156 s: SIGNOFF PASS hpd_port: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd 926 s: SIGNOFF PASS hpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff_hpd_power 1014 s: SIGNOFF PASS hpd_power: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd_eco 1061 s: SIGNOFF PASS hpd_eco: 32 passed; not applicable: rebuilt, levels
   PASS scan_shift 167 s: 25 passed, 0 failed
   PASS reset_rtl 2 s: 1 passed, 0 failed
   PASS reset_synthesized 12 s: 9 passed, 0 failed
   PASS reset_final 17 s: 9 passed, 0 failed
   PASS reset_handoff 15 s: 9 passed, 0 failed
   PASS occ 12 s
   PASS occ_final 75 s: 1553 passed, 0 failed
   PASS clock_report 175 s: 54 passed, 0 failed
   PASS floorplan 2 s: check_floorplan: 0 failures
   PASS cells 13 s
   PASS pictures 7 s: build/pictures/spares.png: 1200x828, 910 spare cells, 6 used
   19 passed, 0 failed

The hpd_ack record check passed (17 of 17), the placement picture is
byte-equal to ``20_place.png``, and the mutant check gave the same
survivors. Not run on release 1.5: a rebuild from an empty build folder.

.. image:: 20_place.png
