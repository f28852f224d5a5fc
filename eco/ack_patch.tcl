# Release 1.5 patch list against release 1.4's final netlist, from eco/rtl_ack.patch
#
# The register port keeps through every reset whether the held request has been answered (answered),
# whether reg_ack was raised at the last edge out of reset (ack_raised), and whether a reset cleared
# it before the controller could sample it (ack_owed), with a copy of reg_rdata (kept_rdata) that
# follows reg_rdata's next value while the port is out of reset. An owed acknowledge is raised again
# once the port leaves reset (resend), with the kept data, and a SCRATCH write is repeated then. A
# request that has been answered is not started again until reg_req has been low, whatever reset came
# between. Release 1.4's cells named below:
#   _76057_           mux2, rst_reg_sync_n
#   input1524         buf, reg_req from its pin
#   eco_ack_owner     and2, reg_ack's next value before this patch, the answer
#   eco_start_reset   and2, start before this patch, at _42680_ B (nand2, not start)
#   _76889_           nand4, SCRATCH's write enable (low), whose C input is state[2] (DECODE)
#
# RTL                                          cell                 function
# resend = rst_n && ack_owed && reg_req        eco_resend           and3
# reg_ack <= answer || resend                  eco_ack_again        or2 at reg_ack's D
# ack_raised <= rst_n && (answer || resend)    eco_raised_next      and2
# ack_owed: !reg_req clears, then !rst_n && ack_raised sets and rst_n clears
#                                              eco_owed_any, eco_owed_hold, eco_owed_next
#                                                                   or2, nor2b, and2
# answered: !reg_req clears, rst_n && answer sets
#                                              eco_answered_set, eco_answered_next
#                                                                   a21o, and2
# start && !answered                           eco_start_answered   nor2b at _42680_ B
# SCRATCH written in DECODE or on resend       eco_scratch_again    or2 at _76889_ C
# reg_rdata <= resend ? kept_rdata : ...       eco_kept_answer_N    mux2 at each reg_rdata D
# kept_rdata <= rst_n ? rdata_next : kept      eco_kept_next_N      mux2 at each kept_rdata D

# New cells and diodes get their supply pins by these rules, as release 1.4's did
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set reg_req {net net1523}
set answer {cell eco_ack_owner}
set reg_ack {u_regport.reg_ack$_DFF_PN0_}
set state2 {u_regport.state[2]$_DFF_PN0_}
set answered {u_regport.answered$_SDFFE_PN0P_}
set ack_owed {u_regport.ack_owed$_SDFFE_PN0P_}
set ack_raised {u_regport.ack_raised$_DFF_P_}

if {[[source_net {gate input1524}] getName] ne [lindex $reg_req 1]} {
  error "func_eco: reg_req's buffer drives [[source_net {gate input1524}] getName], not [lindex $reg_req 1]"
}

# New registers, with no reset. Each shares the tie cell of the held transfer flop nearest to the
# register it serves, at most three to a tie, which also puts it on a clk_reg leaf there.
set held_flops {}
foreach inst [$block getInsts] {
  if {[string match {u_regport.xfer_*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend held_flops $inst
  }
}
set tie_shares [dict create]
proc ack_register {name net pins near} {
  lassign [[find_inst $near] getLocation] x y
  set best ""
  foreach flop $::held_flops {
    if {[dict exists $::tie_shares [$flop getName]] && [dict get $::tie_shares [$flop getName]] >= 3} {
      continue
    }
    set d [distance $flop $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $flop
      set best_distance $d
    }
  }
  dict incr ::tie_shares [$best getName]
  patch_register $name sg13g2_sdfrbpq_1 $pins [$best getName]
  [pin_net [find_inst $name] Q] rename $net
}
ack_register $answered {u_regport.answered} {D {cell eco_answered_next}} $reg_ack
ack_register $ack_owed {u_regport.ack_owed} {D {cell eco_owed_next}} $reg_ack
ack_register $ack_raised {u_regport.ack_raised} {D {cell eco_raised_next}} $reg_ack
for {set bit 0} {$bit < 32} {incr bit} {
  ack_register "u_regport.kept_rdata\\\[$bit\\\]\$_DFFE_PP_" "u_regport.kept_rdata\\\[$bit\\\]" \
    [list D [list cell eco_kept_next_$bit]] "u_regport.reg_rdata\[$bit\]\$_DFFE_PN0P_"
}

# Control
patch_cell eco_resend sg13g2_and3_1 [list \
  A {cell eco_reset_ack} \
  B [list register $ack_owed] \
  C $reg_req]
patch_gate_input $reg_ack D $answer eco_ack_again sg13g2_or2_1 {
  A {old}
  B {cell eco_resend}
}
patch_cell eco_raised_next sg13g2_and2_1 {
  A {cell eco_ack_again}
  B {cell eco_reset_ack}
}
patch_cell eco_owed_any sg13g2_or2_1 [list \
  A [list register $ack_raised] \
  B [list register $ack_owed]]
patch_cell eco_owed_hold sg13g2_nor2b_1 {
  A {cell eco_reset_ack}
  B_N {cell eco_owed_any}
}
patch_cell eco_owed_next sg13g2_and2_1 [list \
  A {cell eco_owed_hold} \
  B $reg_req]
patch_cell eco_answered_set sg13g2_a21o_1 [list \
  A1 $answer \
  A2 {cell eco_reset_ack} \
  B1 [list register $answered]]
patch_cell eco_answered_next sg13g2_and2_1 [list \
  A {cell eco_answered_set} \
  B $reg_req]
patch_gate_input _42680_ B {cell eco_start_reset} eco_start_answered sg13g2_nor2b_1 [list \
  A [list register $answered] \
  B_N {old}]
patch_gate_input _76889_ C [list register $state2] eco_scratch_again sg13g2_or2_1 {
  A {old}
  B {cell eco_resend}
}

# Read data, in groups of eight bits by place, each group with a select buffer for resend and one
# for rst_reg_sync_n
set bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  lassign [[find_inst "u_regport.reg_rdata\[$bit\]\$_DFFE_PN0P_"] getLocation] x y
  lappend bits [list $bit $x $y]
}
set group 0
set count 0
foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $bits]] {
  set bit [lindex $entry 0]
  set flop "u_regport.reg_rdata\[$bit\]\$_DFFE_PN0P_"
  set kept "u_regport.kept_rdata\[$bit\]\$_DFFE_PP_"
  set rdata_next [list net [[pin_net [find_inst $flop] D] getName]]
  patch_gate_input $flop D $rdata_next eco_kept_answer_$bit sg13g2_mux2_1 [list \
    A0 {old} \
    A1 [list register $kept] \
    S [list cell eco_resend_$group]]
  patch_cell eco_kept_next_$bit sg13g2_mux2_1 [list \
    A0 [list register $kept] \
    A1 [list cell eco_kept_answer_$bit] \
    S [list cell eco_kept_select_$group]]
  if {[incr count] % 8 == 0} {
    incr group
  }
}

# Select buffers last, so that each is placed among its loads
for {set group 0} {$group < 4} {incr group} {
  patch_cell eco_resend_$group sg13g2_buf_1 {
    A {cell eco_resend}
  }
  patch_cell eco_kept_select_$group sg13g2_buf_1 {
    A {cell eco_reset_ack}
  }
}
patch_cell eco_reset_ack sg13g2_buf_1 {
  A {gate _76057_}
}
