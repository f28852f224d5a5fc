# Release 1.3: the dump reader's reset fixes (eco/rtl_reset.patch) as a metal-only ECO on the spare
# cells of the spare-cell database (flow/metal_eco.tcl, patch list eco/metal_patch.tcl). The function
# is the RTL and testbench with eco/rtl.patch, eco/tb.patch, eco/rtl_reset.patch and eco/tb_reset.patch
# applied in build/metal_eco/src.
include = ["signoff/hpd.limits.toml", "signoff/hpd.common.toml", "signoff/hpd.reader_flop.toml"]
design = "eco/design_reset.json"

[files]
synth = "build/metal_eco/synth.v"
odb = "build/metal_eco/final.odb"
gds = "build/metal_eco/final.gds"

# Against the spare-cell database: the base layers, ports, pins, pin order and outline unchanged, and
# no wire, via or fill above Metal3
[frozen]
start = "build/spare/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
reason = "a metal-only ECO rewires spare cells on Metal1 to Metal3 and their vias"

# Connections only: no cell added, removed, moved or resized. Nets routed again: those whose pins
# changed, as sign-off counts them on run 15
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 23

# Release 1.2's power goals
[[goal]]
figure = "clock_power_mw"
max = 18.0

[[goal]]
figure = "power_mw"
max = 56.0

# A used spare that moved by one site
[[fault]]
name = "metal_eco_moved_spare"
build = "openroad -exit -no_init tests/cases/metal_eco_moved_spare.tcl"
fails = "frozen"
needs = ["build/metal_eco/final.odb", "build/spare/final.odb"]

# The committed hand-off views are release 1.4's, so they are held equal to the build in
# signoff/hpd_port.toml, not here.
