# Release 1.1: release 1.0's routed database with the functional ECO of eco/patch.tcl, from the RTL
# and testbench with eco/rtl.patch and eco/tb.patch applied in build/eco/src
include = ["signoff/hpd.limits.toml", "signoff/hpd.common.toml", "signoff/hpd.reader_pin.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Against release 1.0's final database, only the patch's cells are new, and no other cell moved
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_dump_reader.refill_pending*", "u_combiner.restart_waiting*", "wire17716", "wire17717"]
reason = "the registers refill_pending and restart_waiting join clk_sys leaves, and the two wire buffers from capture_i[21] to the out_restart mux lost their only load to the patch's a21o and were removed"

# Targets of the functional ECO: the patch's 15 cells and at most one antenna diode, the two
# buffers that the patch leaves without load, and no other cell moved or sized anew. Nets routed
# again: the 39 whose pins the patch changes, the 2 removed, and the 6 neighbours that the detailed
# router rerouted around them in the combiner's crowded area (pins unchanged)
[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 47

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The equivalence check rejects a patch with one input swapped in the dump reader (read_gray[1] for
# read_gray[0]) and one with an input dropped in the combiner (admitted[2])
[[fault]]
name = "eco_patch_swapped_input"
build = "make eco-logic ECO_PATCH=tests/cases/eco_patch_swapped.tcl"
fails = "equiv"
needs = ["build/flow/final.odb", "build/eco/synth.v"]

[[fault]]
name = "eco_patch_dropped_input"
build = "make eco-logic ECO_PATCH=tests/cases/eco_patch_dropped.tcl"
fails = "equiv"
needs = ["build/flow/final.odb", "build/eco/synth.v"]

# The committed hand-off views are release 1.2's since the clock-tree power recovery, so they are
# held equal to the build in signoff/hpd_power.toml, not here.
