Run 19: release 1.4 from a clean checkout, make signoff with the release bars
=============================================================================

Run 19 ran ``SIGNOFF_ARGS=--release make signoff`` on a fresh clone of commit
c196b26, with an empty build folder, on a machine that held no earlier
build. The stages ran at 8 threads, and make rebuilt every release from
synthesis: release 1.0's flow, release 1.1's functional ECO, release 1.2's
power recovery, release 1.3's spare cells and metal-only ECO, and release
1.4's functional ECO. Then ``scripts/signoff.sh`` ran the hand-off views, the
sign-off command on all six configurations with ``--release``, and the
project's own checks. The build took 95 minutes, and the whole run 2 hours
34 minutes. The clone's working tree was still clean after the run.

Stage times (seconds, from the build's ``reports/*.time``):

.. code-block:: text

   release 1.0  synth 45  floorplan 5  place 127  cts 85  hold 102  grt 286  route 711
                eco 234  eco1 397  eco3 278  gds 6
   release 1.1  synth 37  func_eco 435  gds 6
   release 1.2  power_eco rounds 309, 184, 222  gds 6
   release 1.3  spare_cells 394  held_route 520  synth 34  gds 8 and 6
   release 1.4  port_eco 743  synth 36  gds 7

Result
------

``build/signoff/summary.txt``:

.. code-block:: text

   PASS handoff 131 s: 11 passed, 0 failed
   PASS signoff_hpd_port 564 s: SIGNOFF PASS hpd_port: 33 passed; not applicable: levels
   PASS signoff_hpd_spare 1079 s: SIGNOFF PASS hpd_spare: 31 passed; not applicable: rebuilt, levels, faults
   PASS signoff_hpd_power 1156 s: SIGNOFF PASS hpd_power: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd_metal 1233 s: SIGNOFF PASS hpd_metal: 32 passed; not applicable: rebuilt, levels
   PASS signoff_hpd 954 s: SIGNOFF PASS hpd: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS signoff_hpd_eco 990 s: SIGNOFF PASS hpd_eco: 32 passed; not applicable: rebuilt, levels
   PASS scan_shift 255 s: 25 passed, 0 failed
   PASS reset_rtl 3 s: 1 passed, 0 failed
   PASS reset_synthesized 12 s: 9 passed, 0 failed
   PASS reset_final 20 s: 9 passed, 0 failed
   PASS reset_handoff 26 s: 9 passed, 0 failed
   PASS occ 12 s
   PASS occ_final 82 s: 1553 passed, 0 failed
   PASS clock_report 233 s: 54 passed, 0 failed
   PASS floorplan 4 s: check_floorplan: 0 failures
   PASS cells 20 s
   PASS pictures 10 s: build/pictures/spares.png: 1200x828, 910 spare cells, 6 used
   18 passed, 0 failed

The hand-off views written from this build equal the committed ones (11 of
11), and the placement picture is byte-equal to ``runs/18_place.png``. Every
figure of the hpd_eco, hpd_power, hpd_spare, hpd_metal and hpd_port rows of
``runs/signoff.csv`` matches this run's report to four significant digits
or better. Release 1.4 (hpd_port) again gave setup +0.05658 ns and hold
+0.072365 ns at sign-off, with power 55.427 mW (clock network 17.531 mW),
2,669,074 um of signal wire and IR drop 1.784 mV (0.149%). The own clock
report gave clk_sys insertion 2.6313 ns and skew 0.353 ns at slow, and clk_reg
0.9697 and 0.095 ns. The hpd rows differ in cell area
(812,579 against 816,215 um2, -0.45%) and wire length (2,640,869 against
2,616,530 um, +0.93%), both within the 2% that ``--release`` allows.

Mutants
-------

On release 1.4's RTL and testbench, sign-off's mutant check caught 28 of 30
mutants over all modules (one more proved equivalent) and 19 of 20 in
control logic. The survivors are 9 (the write-back correction), 16 (the clk_adc
controller's first reset stage) and 104 (section 2's ``out_valid`` in
``finish``), as doc/verification.rst gives them. Mutant 97, the handshake
reset's second synchronizer stage without its clear, was caught by
``test=reset_reg``:

.. code-block:: text

   91870.094 ns ERROR reset_reg: write to 5b in rst_sys_n, then all three resets for the last 3 ns of it: register 5b reads 0000479b, expected 00000000
   93910.094 ns ERROR reset_reg: write to 17 in rst_adc_n, then all three resets for the last 3 ns of it: register 17 reads 0000479b, expected 00000000

Run 18's record reports this mutant as a survivor in its sign-off run. That
build folder is gone, so the difference could not be traced. The mutant
check of ``.ci/run`` on commit 500ac7c, run on the same machine, also caught it.
