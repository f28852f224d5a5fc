# Bad input for the Liberty check: the slow model written with the driving cell of the
# constraints in place and its delay left in the arcs, so that they count the port drivers
# Environment: HANDOFF_FROM, HANDOFF_OUT, CASE_OUT

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/handoff/common.tcl
read_corner_liberty slow
read_db $from/final.odb
read_spef $from/final_slow.spef
read_sdc $out/hpd_func.sdc
write_timing_model -library_name hpd_slow_1p08V_125C -cell_name hpd $::env(CASE_OUT)
