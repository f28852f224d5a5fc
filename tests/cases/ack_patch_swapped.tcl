# Bad patch for the equivalence check: eco/ack_patch.tcl, then the kept read data of bits 0 and 1
# swapped at the inputs of their reg_rdata muxes
source [file join [file dirname [file normalize [info script]]] .. .. eco ack_patch.tcl]
set pin_0 [[find_inst eco_kept_answer_0] findITerm A1]
set pin_1 [[find_inst eco_kept_answer_1] findITerm A1]
set net_0 [$pin_0 getNet]
set net_1 [$pin_1 getNet]
$pin_0 disconnect
$pin_1 disconnect
$pin_0 connect $net_1
$pin_1 connect $net_0
