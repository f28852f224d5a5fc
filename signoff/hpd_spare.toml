# Release 1.3's base layers: release 1.2's routed database with the spare-cell groups of
# flow/spare_cells.tcl in its fill space (doc/plan.rst, Spare cells). The function is release 1.1's:
# the RTL and testbench with eco/rtl.patch and eco/tb.patch applied in build/eco/src.
include = ["signoff/hpd.limits.toml", "signoff/hpd.common.toml", "signoff/hpd.reader_pin.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/spare/final.odb"
gds = "build/spare/final.gds"

# Against release 1.2's final database: ports, pins, pin order, outline and placement unchanged
[frozen]
start = "build/power_eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the spare-cell stage only adds the groups into fill space and routes their tie nets"

# Counts of the stage: 70 groups of 13 cells, nothing of release 1.2 moved, resized or removed.
# Nets routed again: the 140 tie nets and the neighbours that the detailed router moved around them,
# as sign-off counts them on run 15
[[goal]]
figure = "cells_added"
max = 910

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 376

# Release 1.2's power goals: the spares' clocks and inputs are tied, so the power may not rise
[[goal]]
figure = "clock_power_mw"
max = 18.0

[[goal]]
figure = "power_mw"
max = 56.0
