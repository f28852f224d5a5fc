# Bad patch for the equivalence check: eco/port_patch.tcl, then the two slot selects of the
# combiner's restart mux swapped (head_slot[1] at S0, head_slot[0] at S1)
source [file join [file dirname [file normalize [info script]]] .. .. eco port_patch.tcl]
set select0 [[find_inst eco_head_restart] findITerm S0]
set select1 [[find_inst eco_head_restart] findITerm S1]
set net0 [$select0 getNet]
set net1 [$select1 getNet]
$select0 disconnect
$select1 disconnect
$select0 connect $net1
$select1 connect $net0
