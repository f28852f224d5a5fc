Run 12: release 1.1 functional ECO
==================================

Run 12 puts the dump reader's refill mark (doc/design_review.rst, E1) into
run 11's final database (release 1.0) by ``make func-eco`` at commit
ef1ee53, with the same tools as run 11 at 8 threads. The stage took 575 s.
From a clean clone of ef1ee53, with run 11's base stages (all stamps equal),
the stage gave the same cell, fill and net changes and the same timing
before the patch. The full ``make signoff`` of release 1.1 was started on
that clone but stopped with the session after the ECO stage, so DRC, LVS,
timing, power and IR of release 1.1 come from no sign-off run yet.

Patch
-----

The first runs of the stage placed the a21o at the mean of its neighbours
and then beside the mux it feeds. The mux lies 450 um from the reader's
registers, so two long new nets broke the antenna rule, a diode round
rerouted 13 neighbour nets and clk_sys setup fell to +0.042 ns. The a21o now
takes ``capture_i[21]`` straight from its register, beside the reader, and
the two wire buffers that carried that bit to the mux (``wire17716``,
``wire17717``) are removed with their nets. One antenna diode is still
needed on the a21o's output net.

.. code-block:: text

   cells added: 7 (eco_antenna_1, eco_refill_clear_n, eco_refill_hold_n, eco_refill_next,
                   eco_restart_mark, eco_restart_quiet, u_dump_reader.refill_pending$_DFFE_PN0P_)
   cells removed by the patch: 2 (wire17716, wire17717)
   other cells removed: 0, cells resized: 0, cells moved: 0
   fill cells taken out: 11
   nets with changed pins, rerouted: 15
   nets with other routing: 15, nets removed: 2 (scripts/def_net_changes.py)
   signal wire length: 2640869.3 um before, 2641129.2 um after, +259.9 um

Sign-off's frozen check, run on this database against run 11's, counts 6
cells added, 2 removed, 0 resized, 0 moved and 17 nets rerouted (the 15
above and the two removed). Its equivalence check of the final netlist
against the synthesis of the patched RTL passed 6 of 6 items in 42 s
(function mode, scan_en held at 0), and its structure check passed. The
frozen check's except list was first wrong (it named the new cells, which
are not changes of placement) and has been corrected; the run with the
corrected list was not made.

Timing
------

Extracted timing of the stage, at sign-off's slow and fast scaling, func
mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0 (run 11)
     - Release 1.1 (run 12)
   * - clk_sys setup, slow
     - +0.060
     - +0.061
   * - clk_adc setup, slow
     - +0.435
     - +0.440
   * - path delay (crossings), slow
     - +0.087
     - +0.087
   * - clk_sys hold, fast
     - +0.100
     - +0.100
   * - clk_adc hold, fast
     - +0.066
     - +0.066

The patch's own paths have +3.78 ns of setup and +0.21 ns of hold (func).
No repair ran. Shift and capture timing, clock insertion and skew, IR and
power of release 1.1 were not measured in this run. ``scan_shift.sh`` on the
ECO netlist passed 25 of 25 (chain 1 now 732 flops).

Not done
--------

- The full sign-off of release 1.1 (``make signoff``), hence no figures of
  release 1.1 in runs/signoff.csv and no rebuilt hand-off views.
- The bad-patch fault (``tests/cases/eco_patch_swapped.tcl``) is listed in
  signoff/hpd_eco.toml and has not been run.
- The four-state reset and OCC simulations of the final and hand-off
  netlists of release 1.1.
