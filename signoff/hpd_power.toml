# Release 1.2: release 1.1's routed database with the clock-tree power recovery of
# flow/clock_power_eco.tcl (clock buffer sizes of flow/clock_power_table.tcl). The function is
# release 1.1's: the RTL and testbench with eco/rtl.patch and eco/tb.patch applied in build/eco/src.
include = ["signoff/hpd.limits.toml", "signoff/hpd.common.toml", "signoff/hpd.reader_pin.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
odb = "build/power_eco/final.odb"
gds = "build/power_eco/final.gds"

# Against release 1.1's final database: ports, pins, pin order, outline and placement unchanged. The
# clock_tree kind is left out: it flags the 871 resized clock buffers for their new masters, and an
# except list for them would also waive their places. placement holds every cell of release 1.1 at its
# place, resized ones included, and equiv holds each register's clock source and edge.
[frozen]
start = "build/eco/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the power recovery resizes clock buffers in place (masters change, places and connections do not) and adds three hold delay cells"

# Counts of the power recovery: the table's resize, three hold delay cells and no other change. Nets
# routed again: the 1,074 at the pins of resized and added cells and the neighbours that the detailed
# router ripped up and rerouted around them (pins unchanged), as sign-off counts them on run 14
[[goal]]
figure = "cells_resized"
max = 893

[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1211

# Goals of the power recovery, from sign-off's power check on the workload: release 1.1's 29.76 mW of
# clock network and 67.82 mW in all, less the leaves' saving
[[goal]]
figure = "clock_power_mw"
max = 18.0

[[goal]]
figure = "power_mw"
max = 56.0

# A resized leaf that moved by one site
[[fault]]
name = "power_eco_moved_leaf"
build = "openroad -exit -no_init tests/cases/power_eco_moved_leaf.tcl"
fails = "frozen"
needs = ["build/power_eco/final.odb", "build/eco/final.odb"]
