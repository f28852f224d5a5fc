# Bad input for the SDC check: damages a copy of the hand-off function-mode SDC
# Environment: CASE_IN, CASE_OUT

set channel [open $::env(CASE_IN)]
set sdc [read $channel]
close $channel

proc replace {from to} {
  upvar sdc sdc
  if {[string first $from $sdc] < 0} {
    error "not in $::env(CASE_IN): $from"
  }
  set sdc [string map [list $from $to] $sdc]
}

# Leans on the sign-off procedures again
replace "set_propagated_clock \[all_clocks\]" "set_propagated_clock \[all_clocks\]\nsource /opt/signoff/sdc.tcl"

# Link bus inputs under a name that matches nothing
replace "\[get_ports link_in_data*\]" "\[get_ports link_in_bus*\]"

# Hold exception of the clk_adc to clk_sys crossing dropped
replace "set_false_path -hold -from \[get_clocks clk_adc\] -to \[get_clocks clk_sys\]\n" ""

set channel [open $::env(CASE_OUT) w]
puts -nonewline $channel $sdc
close $channel
