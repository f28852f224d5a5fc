# Bad patch for the equivalence check: eco/ack_patch.tcl, then reg_req dropped from the register
# port's resend gate, whose C input takes its A net a second time
source [file join [file dirname [file normalize [info script]]] .. .. eco ack_patch.tcl]
set bad_pin [[find_inst eco_resend] findITerm C]
$bad_pin disconnect
$bad_pin connect [pin_net [find_inst eco_resend] A]
