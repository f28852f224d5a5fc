# Release 1.4 patch list against release 1.3's final netlist, from eco/rtl_port.patch
#
# Register port
#
# The port's handshake with the banks (state, armed, sys_req, adc_req and the acknowledge
# synchronizers) moves from the clk_reg reset to rst_handshake_n, which a new synchronizer releases
# after all three reset pins were low together. The handshake stands still while rst_reg_sync_n is
# low, no transfer starts then, and an acknowledge goes out only while the request that started the
# transfer is still held. Synthesis keeps armed inverted (Q is high once a request is taken) and the
# one-hot IDLE bit state[0] inverted, because both reset high. Release 1.0's gates named below:
#   _76057_  mux2, rst_reg_sync_n (the clk_reg reset synchronizer's test-mode mux)
#   _42679_  nor2b, a request is held and the port is armed
#   _42680_  nand2, not start
#   _42702_  a21oi, next state[0]
#   _75027_  o21ai, next state[1] (WAIT_ACK)
#   _75000_  inv, start, the next state[2] (DECODE)
#   _82181_  mux2, next sys_req
#   _82179_  o21ai, next adc_req
#   _42700_  or2, next reg_ack: a local answer in DECODE or the bank's acknowledge in WAIT_ACK
#   _76991_  a21oi, the load of reg_rdata, which nothing else reads; it gives way to eco_rdata_owner
#
# RTL                                          cell                 function
# rst_all_pin_n = rst_sys_n || rst_adc_n || rst_reg_n
#                                              eco_rst_all_pin      or3 of the three buffered pins
# u_rst_all                                    two registers on a clk_reg leaf, cleared by it
# rst_handshake_n                              eco_rst_handshake    mux2, test_mode selects the pins
# start = rst_n && ...                         eco_start_reset      and2(held and armed, rst_reg_sync_n)
# state, sys_req, adc_req held while !rst_n    eco_hold_*           mux2(Q, next, rst_reg_sync_n) at D
# reg_ack <= !armed                            eco_ack_owner        and2(next reg_ack, Q of armed)
# reg_rdata loaded only with an answer          eco_rdata_owner      and2(next reg_ack before the patch, Q of armed),
#                                                                   in place of _76991_ at all its loads

# Release 1.3's database was read back from DEF, which keeps no global connection rules, so the new
# cells, diodes and fill would get no supply pins without these
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set reset_reference {u_rst_reg.reset_stage1$_DFF_PN0_}
set armed {u_regport.armed$_DFFE_PN1P_}
set state0 {u_regport.state[0]$_DFF_PN1_}
set state1 {u_regport.state[1]$_DFF_PN0_}
set state2 {u_regport.state[2]$_DFF_PN0_}
set sys_req {u_regport.sys_req$_DFFE_PN0P_}
set adc_req {u_regport.adc_req$_DFFE_PN0P_}
set reg_ack {u_regport.reg_ack$_DFF_PN0_}
set handshake_flops [list $state0 $state1 $state2 $armed $sys_req $adc_req \
  {u_regport.u_sys_ack_sync.sync_stage1$_DFF_PN0_} {u_regport.u_sys_ack_sync.sync_out$_DFF_PN0_} \
  {u_regport.u_adc_ack_sync.sync_stage1$_DFF_PN0_} {u_regport.u_adc_ack_sync.sync_out$_DFF_PN0_}]

# The net on PIN of a start-database cell
proc pin_source {name pin} {
  return [list net [[pin_net [find_inst $name] $pin] getName]]
}

# PIN of a start-database cell, whose net must be EXPECTED's, moves to the net of SOURCE
proc move_pin {name pin expected source} {
  set iterm [[find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne [source_net $expected]} {
    error "func_eco: $name/$pin is on [[$iterm getNet] getName], not on $expected"
  }
  $iterm disconnect
  $iterm connect [source_net $source]
  puts "func_eco: $name/$pin moved to [[source_net $source] getName]"
}

# A plain register with its Q net named NET, for the handshake's reset synchronizer, which stays out
# of the scan chains like the domains' reset synchronizers
proc patch_plain_register {name net pins} {
  set inst [new_inst $name sg13g2_dfrbpq_1]
  connect_pins $inst $pins
  set q_net [[ord::get_db_block] findNet $net]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create [ord::get_db_block] $net]
    lappend ::patch_nets $q_net
  }
  [$inst findITerm Q] connect $q_net
}

patch_cell eco_rst_all_pin sg13g2_or3_1 [list \
  A [pin_source $reset_reference RESET_B] \
  B [pin_source {u_rst_adc.reset_stage1$_DFF_PN0_} RESET_B] \
  C [pin_source {u_rst_sys.reset_stage1$_DFF_PN0_} RESET_B]]
lassign [[find_inst $reset_reference] getLocation] reference_x reference_y
set reset_leaf [nearest_net [find_inst $reset_reference] CLK $reference_x $reference_y]
patch_plain_register {u_rst_all.reset_stage1$_DFF_PN0_} u_rst_all.reset_stage1 [list \
  D [pin_source $reset_reference D] \
  CLK [list net [$reset_leaf getName]] \
  RESET_B {cell eco_rst_all_pin}]
patch_plain_register {u_rst_all.reset_stage2$_DFF_PN0_} u_rst_all.reset_stage2 [list \
  D {net u_rst_all.reset_stage1} \
  CLK [list net [$reset_leaf getName]] \
  RESET_B {cell eco_rst_all_pin}]
patch_cell eco_rst_handshake sg13g2_mux2_1 [list \
  A0 {net u_rst_all.reset_stage2} \
  A1 {cell eco_rst_all_pin} \
  S [pin_source _76057_ S]]

# Ten flops on the handshake reset, four of them through a buffer
patch_cell eco_rst_handshake_buffer sg13g2_buf_2 {
  A {cell eco_rst_handshake}
}
foreach flop $handshake_flops {
  set source [expr {[string match *ack_sync* $flop] ? "eco_rst_handshake_buffer" : "eco_rst_handshake"}]
  set pin [[find_inst $flop] findITerm RESET_B]
  $pin disconnect
  $pin connect [source_net [list cell $source]]
}

# rst_reg_sync_n drives eleven pins at most with its six new loads behind a buffer
patch_cell eco_reset_reg sg13g2_buf_1 {
  A {gate _76057_}
}
patch_gate_input _42680_ B {gate _42679_} eco_start_reset sg13g2_and2_1 {
  A {old}
  B {cell eco_reset_reg}
}
foreach {flop gate name} [list $state0 _42702_ eco_hold_idle $state1 _75027_ eco_hold_wait \
  $state2 _75000_ eco_hold_decode $sys_req _82181_ eco_hold_sys_req $adc_req _82179_ eco_hold_adc_req] {
  patch_gate_input $flop D [list gate $gate] $name sg13g2_mux2_1 [list \
    A0 [list register $flop] \
    A1 {old} \
    S {cell eco_reset_reg}]
}
patch_gate_input $reg_ack D {gate _42700_} eco_ack_owner sg13g2_and2_1 [list \
  A {old} \
  B [list register $armed]]

# The old load tells DECODE from WAIT_ACK by the next state, which differs from the RTL's decode where
# both bits are set, so the new one is built from the answer's own terms, and the old gate goes.
set rdata_load [source_net {gate _76991_}]
patch_cell eco_rdata_owner sg13g2_and2_1 [list \
  A {gate _42700_} \
  B [list register $armed]]
foreach iterm [$rdata_load getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect [source_net {cell eco_rdata_owner}]
  }
}
lappend patch_removed _76991_
odb::dbInst_destroy [find_inst _76991_]
odb::dbNet_destroy $rdata_load

# The data select of reg_rdata takes the local word where the RTL does, in DECODE for a local address
# (_42690_, a nor2), in place of not WAIT_ACK (_42692_, an inv) at the two buffer trees and the gate of
# the select. The bits where the ID word is 1 take the local word through _77001_ (an a21oi), whose
# B1 input is WAIT_ACK, which the select's inverse replaces.
patch_cell eco_rdata_select sg13g2_buf_2 {
  A {gate _42690_}
}
patch_cell eco_rdata_select_n sg13g2_inv_1 {
  A {gate _42690_}
}
foreach {gate pin expected source} [list place14011 A {gate _42692_} eco_rdata_select \
  place14017 A {gate _42692_} eco_rdata_select _77234_ A {gate _42692_} eco_rdata_select \
  _77001_ B1 [list register $state1] eco_rdata_select_n] {
  move_pin $gate $pin $expected [list cell $source]
}

# Restart mark to the combiner
#
# Section 2 passes the dump's restart mark on with each lane, as section 1 does, and the combiner
# keeps it with the lane's tag. An epoch whose first lane carries it is an acquisition epoch, and its
# prediction is cleared as for a filling first lane. Release 1.0's gates named below:
#   _82584_  nor2, section 2 takes an item (accept)
#   _42773_  nand2, section 2 holds its output item (not finish)
#   _43705_  nor2b, the combiner admits a lane (accept)
#   _83271_  nand2, acquire's load, whose B input release 1.1 gave to eco_acquire_unlocked
#   _83240_  o21ai, the head tag's filling bit, at eco_first_filling's B_N since release 1.1
#
# RTL                                          cell                 function
# u_ma_sec2.item_restart <= in_restart         eco_item_restart_next mux2 by accept
# u_ma_sec2.out_restart <= item_restart        eco_out_restart_next  mux2 by finish
# restart_entry[tag_slot] <= in_restart        eco_load_0 .. 3       accept and tag_slot == k
#                                              eco_restart_entry_*   mux2 by the slot's load
# head_restart                                 eco_head_restart      mux4 by head_slot
# acquire <= !locked || filling || restart     eco_acquire_restart   or2, in place of eco_acquire_unlocked at _83271_ B
# restart_waiting: filling || restart          eco_first_mark        or2, in place of _83240_ at eco_first_filling B_N

set item_restart {u_ma_sec2.item_restart$_DFFE_PN0P_}
set out_restart {u_ma_sec2.out_restart$_DFFE_PN0P_}
patch_register $item_restart sg13g2_sdfrbpq_1 {
  D {cell eco_item_restart_next}
} {u_ma_sec2.item_first$_DFFE_PN0P_}
patch_register $out_restart sg13g2_sdfrbpq_1 {
  D {cell eco_out_restart_next}
} {u_ma_sec2.out_lost$_DFFE_PN0P_}
patch_cell eco_item_restart_next sg13g2_mux2_1 [list \
  A0 [list register $item_restart] \
  A1 {register u_ma_sec1.out_restart$_DFFE_PN0P_} \
  S {gate _82584_}]
patch_cell eco_out_restart_next sg13g2_mux2_1 [list \
  A0 [list register $item_restart] \
  A1 [list register $out_restart] \
  S {gate _42773_}]

# The slot decode takes tag_slot[1] and the admit through buffers of their own, and the mux takes
# head_slot[1] from its placement buffer, to keep every driver within the kit's fanout limit of 8
patch_cell eco_tag_slot1 sg13g2_buf_1 {
  A {register u_combiner.tag_slot[1]$_DFFE_PN0P_}
}
patch_cell eco_accept sg13g2_buf_1 {
  A {gate _43705_}
}
set tag_slot0 {register u_combiner.tag_slot[0]$_DFFE_PN0P_}
set tag_slot1 {cell eco_tag_slot1}
# The registers are created under their database names, with the bus brackets escaped
for {set slot 0} {$slot < 4} {incr slot} {
  patch_register "u_combiner.restart_entry\\\[$slot\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 [list \
    D [list cell eco_restart_entry_$slot]] {u_combiner.tag_slot[0]$_DFFE_PN0P_}
}
patch_cell eco_slot_0 sg13g2_nor2_1 [list A $tag_slot0 B $tag_slot1]
patch_cell eco_slot_1 sg13g2_nor2b_1 [list A $tag_slot1 B_N $tag_slot0]
patch_cell eco_slot_2 sg13g2_nor2b_1 [list A $tag_slot0 B_N $tag_slot1]
for {set slot 0} {$slot < 3} {incr slot} {
  patch_cell eco_load_$slot sg13g2_and2_1 [list A {cell eco_accept} B [list cell eco_slot_$slot]]
}
patch_cell eco_load_3 sg13g2_and3_1 [list A {cell eco_accept} B $tag_slot0 C $tag_slot1]
for {set slot 0} {$slot < 4} {incr slot} {
  set entry "u_combiner.restart_entry\[$slot\]\$_DFFE_PN0P_"
  patch_cell eco_restart_entry_$slot sg13g2_mux2_1 [list \
    A0 [list register $entry] \
    A1 [list register $out_restart] \
    S [list cell eco_load_$slot]]
}
patch_cell eco_head_restart sg13g2_mux4_1 {
  A0 {register u_combiner.restart_entry[0]$_DFFE_PN0P_}
  A1 {register u_combiner.restart_entry[1]$_DFFE_PN0P_}
  A2 {register u_combiner.restart_entry[2]$_DFFE_PN0P_}
  A3 {register u_combiner.restart_entry[3]$_DFFE_PN0P_}
  S0 {register u_combiner.head_slot[0]$_DFFE_PN0P_}
  S1 {gate place14959}
}
patch_gate_input _83271_ B {cell eco_acquire_unlocked} eco_acquire_restart sg13g2_or2_1 {
  A {old}
  B {cell eco_head_restart}
}
patch_gate_input eco_first_filling B_N {gate _83240_} eco_first_mark sg13g2_or2_1 {
  A {old}
  B {cell eco_head_restart}
}

