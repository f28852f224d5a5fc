# Bad patch for the equivalence check: eco/port_patch.tcl, then rst_reg_sync_n dropped from the
# register port's start gate, whose B input takes its A net a second time
source [file join [file dirname [file normalize [info script]]] .. .. eco port_patch.tcl]
set bad_pin [[find_inst eco_start_reset] findITerm B]
$bad_pin disconnect
$bad_pin connect [pin_net [find_inst eco_start_reset] A]
