# Worst slack per path group, check and corner of one mode, from constraints/ or from a hand-off SDC

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/handoff/common.tcl
source $root/flow/corners.tcl
source $root/flow/slack_report.tcl
set mode $::env(CHECK_MODE)
set report $::env(CHECK_REPORT)

read_db $from/final.odb
read_spef -corner slow $from/final_slow.spef
read_spef -corner fast $from/final_fast.spef
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
  set source $::env(CHECK_SDC)
} else {
  set ::clock_tree_built 1
  read_sdc $root/constraints/hpd_common.sdc
  read_sdc $root/constraints/hpd_$mode.sdc
  set source "constraints/hpd_common.sdc and constraints/hpd_$mode.sdc"
}
write_slack_report $report "Mode $mode from $source, extracted parasitics" [llength [[ord::get_db_block] getInsts]]
