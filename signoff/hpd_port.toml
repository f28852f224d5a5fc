# Release 1.4: release 1.3's routed database with the functional ECO of eco/port_patch.tcl, from the
# RTL and testbench with eco/rtl_port.patch and eco/tb_port.patch applied after release 1.3's patches
# in build/port_eco/src
include = ["signoff/hpd.limits.toml", "signoff/hpd.common.toml", "signoff/hpd.reader_flop.toml", "signoff/hpd.port.toml"]
design = "eco/design_port.json"

[files]
synth = "build/port_eco/synth.v"
odb = "build/port_eco/final.odb"
gds = "build/port_eco/final.gds"

# Against release 1.3's final database, only the patch's cells are new, and no other cell moved
[frozen]
start = "build/metal_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_rst_all.*", "u_ma_sec2.item_restart*", "u_ma_sec2.out_restart*", "u_combiner.restart_entry*", "_76991_"]
reason = "the handshake's reset synchronizer and the six restart-mark registers join clk_reg and clk_sys leaves, and the old load gate of reg_rdata (_76991_) gave way to the patch's eco_rdata_owner"

# Targets of the functional ECO: the patch's 40 cells and its 7 antenna diodes, the one gate that the
# patch replaces, and no other cell moved, sized anew or removed
[[goal]]
figure = "cells_added"
max = 47

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.2's power goals
[[goal]]
figure = "clock_power_mw"
max = 18.0

[[goal]]
figure = "power_mw"
max = 56.0

# The equivalence check rejects a patch with the register port's start gate left without
# rst_reg_sync_n, and one with the combiner's slot selects swapped
[[fault]]
name = "port_patch_dropped_input"
build = "make port-logic PORT_PATCH=tests/cases/port_patch_dropped.tcl"
fails = "equiv"
needs = ["build/metal_eco/final.odb", "build/port_eco/synth.v"]

[[fault]]
name = "port_patch_swapped_input"
build = "make port-logic PORT_PATCH=tests/cases/port_patch_swapped.tcl"
fails = "equiv"
needs = ["build/metal_eco/final.odb", "build/port_eco/synth.v"]
