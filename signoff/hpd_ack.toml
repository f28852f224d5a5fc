# Release 1.5: release 1.4's routed database with the functional ECO of eco/ack_patch.tcl, from the
# RTL and testbench with eco/rtl_ack.patch and eco/tb_ack.patch applied after release 1.4's patches
# in build/ack_eco/src
include = [
  "signoff/hpd.limits.toml", "signoff/hpd.common.toml", "signoff/hpd.reader_flop.toml", "signoff/hpd.port.toml",
  "signoff/hpd.ack.toml",
]
design = "eco/design_ack.json"

[files]
synth = "build/ack_eco/synth.v"
odb = "build/ack_eco/final.odb"
gds = "build/ack_eco/final.gds"

# Against release 1.4's final database, only the patch's cells are new, and no other cell moved
[frozen]
start = "build/port_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regport.kept_rdata*", "u_regport.answered*", "u_regport.ack_owed*", "u_regport.ack_raised*"]
reason = "the register port's 35 new registers join clk_reg leaves"

# Targets of the functional ECO: the patch's cells and its antenna diodes, and no cell moved, sized
# anew or removed
[[goal]]
figure = "cells_added"
max = 130

[[goal]]
figure = "cells_removed"
max = 0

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

# The equivalence check rejects a patch whose resend leaves out reg_req, and one with two bits of the
# kept read data swapped
[[fault]]
name = "ack_patch_dropped_input"
build = "make ack-logic ACK_PATCH=tests/cases/ack_patch_dropped.tcl"
fails = "equiv"
needs = ["build/port_eco/final.odb", "build/ack_eco/synth.v"]

[[fault]]
name = "ack_patch_swapped_input"
build = "make ack-logic ACK_PATCH=tests/cases/ack_patch_swapped.tcl"
fails = "equiv"
needs = ["build/port_eco/final.odb", "build/ack_eco/synth.v"]

# Hand-off views, committed at the release and rebuilt by make handoff ahead of sign-off
[[rebuilt]]
committed = "handoff/hpd.lef"
built = "build/handoff/hpd.lef"

[[rebuilt]]
committed = "handoff/hpd_*.lib"
built = "build/handoff/hpd_*.lib"

[[rebuilt]]
committed = "handoff/hpd_*.sdc"
built = "build/handoff/hpd_*.sdc"

[[rebuilt]]
committed = "handoff/hpd_pin_order.txt"
built = "build/handoff/hpd_pin_order.txt"

[[rebuilt]]
committed = "handoff/hpd_spares.txt"
built = "build/handoff/hpd_spares.txt"
