# Global routing and repair at routing parasitics

set flow_dir [file dirname [file normalize [info script]]]
set constraints_dir [file normalize $flow_dir/../constraints]
set build $::env(FLOW_BUILD)
source $flow_dir/settings.tcl
source $flow_dir/corners.tcl
source $flow_dir/slack_report.tcl

read_db $build/cts.odb
set block [ord::get_db_block]
set cells_cts [llength [$block getInsts]]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $constraints_dir/hpd_common.sdc
read_sdc $constraints_dir/hpd_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Clock trunks stay at the default rule. With double width and spacing on the 367 trunk nets,
# detailed routing was clean, but the ECO stage's second detailed routing left 187 to 206 of
# them open, with minimum-area faults at their vias (runs 04 and 05).

# Routing resources
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# Repair at routing parasitics
# Setup repair here may buffer and clone too, since legalization now moves cells little. On the
# first routed run that halved the total negative slack at this stage. It removes no buffers,
# for the reason given in the clock-tree stage.
# Sign-off times the slow corner with 1.12 times the extracted capacitance, and global-route
# estimates ran low on long nets (359 fF extracted on a 300 fF limit in run 06), hence the margins
# and the wire length limit.
estimate_parasitics -global_routing
repair_design -max_wire_length 600 -cap_margin 30 -slew_margin 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt

# The incremental route opens before the edits, so that it sees every net they change. Rebuffer
# chains stay here: removing them and sizing again took clk_sys from -0.674 to -1.315 ns at this
# stage in run 08.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -repair_tns 100 -sequence "sizeup,swap,buffer,clone,split"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt

estimate_parasitics -global_routing
write_slack_report $build/reports/grt_timing.rpt \
  "Global-route timing, mode func, parasitics from global routing, 5% derates" \
  "$cells_cts after the tree, [llength [$block getInsts]] with repair"

write_db $build/grt.odb
