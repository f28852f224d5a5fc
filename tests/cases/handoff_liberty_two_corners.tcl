# Bad input for the Liberty check: the fast model written with both corners loaded, so that
# its clock-to-output follows the slow corner
# Environment: HANDOFF_FROM, HANDOFF_OUT, CASE_OUT

set root [file normalize [file dirname [info script]]/../..]
source $root/flow/handoff/common.tcl
source $root/flow/corners.tcl
read_db $from/final.odb
read_spef -corner slow $from/final_slow.spef
read_spef -corner fast $from/final_fast.spef
read_sdc $out/hpd_func.sdc
write_timing_model -scene fast -library_name hpd_fast_1p32V_m40C -cell_name hpd $::env(CASE_OUT)
