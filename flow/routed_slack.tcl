# Slack per path group and corner of a routed database with its extracted parasitics, in one mode
# SLACK_DB, SLACK_SPEF (prefix of PREFIX_slow.spef and PREFIX_fast.spef), SLACK_MODE, SLACK_OUT

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/slack_report.tcl
set mode $::env(SLACK_MODE)
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_$mode.sdc
read_spef -corner slow $::env(SLACK_SPEF)_slow.spef
read_spef -corner fast $::env(SLACK_SPEF)_fast.spef
write_slack_report $::env(SLACK_OUT) "Routed timing, mode $mode, extracted parasitics, 5% derates" \
  [llength [[ord::get_db_block] getInsts]]
puts [exec cat $::env(SLACK_OUT)]
