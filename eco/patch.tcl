# Patch list of release 1.1 against release 1.0's final netlist, from eco/rtl.patch
#
# The dump reader gets the register refill_pending and marks every lane of the first slot after a
# clk_adc reset's FIFO restart, so that the sections refill after it. Nets are named by the register
# whose Q drives them, so the list holds whatever buffering the layout gave those nets.
# The restart_needed register resets high, and the kit's flops reset low, so synthesis stores its
# inverse (Q is high while no restart is needed).
#
# RTL                                         cell                 function
# restart_quiet = !restart_needed && !restart_req
#                                             eco_restart_quiet    nor2b(A = restart_req, B_N = Q of restart_needed)
# clear when restart_quiet && read_gray[0]    eco_refill_clear_n   nand2(restart_quiet, read_gray[0])
# hold while refill_pending and not cleared   eco_refill_hold_n    nand2(refill_pending, clear_n)
# set while !adc_running                      eco_refill_next      nand2(adc_running, hold_n)
# refill_pending                              new scan register, clk_sys leaf, reset of restart_needed
# out_restart <= capture_i[21] || refill_mark eco_restart_mark     a21o(refill_pending, restart_quiet, capture_i[21]),
#                                                                  in place of capture_i[21] at the load mux's A1

set refill_register {u_dump_reader.refill_pending$_DFFE_PN0P_}

# The register comes first, since its D net is named before the gate that drives it
patch_register $refill_register sg13g2_sdfrbpq_1 {
  D {cell eco_refill_next}
} {u_dump_reader.restart_needed$_DFFE_PN1P_}
patch_cell eco_restart_quiet sg13g2_nor2b_1 {
  A   {register u_dump_reader.restart_req$_DFFE_PN0P_}
  B_N {register u_dump_reader.restart_needed$_DFFE_PN1P_}
}
patch_cell eco_refill_clear_n sg13g2_nand2_1 {
  A {cell eco_restart_quiet}
  B {register u_dump_reader.read_gray[0]$_DFFE_PN0P_}
}
patch_cell eco_refill_hold_n sg13g2_nand2_1 {
  A {register u_dump_reader.refill_pending$_DFFE_PN0P_}
  B {cell eco_refill_clear_n}
}
patch_cell eco_refill_next sg13g2_nand2_1 {
  A {register u_dump_reader.u_adc_reset_sync.sync_out$_DFF_PN0_}
  B {cell eco_refill_hold_n}
}

# The load mux of out_restart takes capture_i[21] at A1 while a lane moves
patch_mux_input {u_dump_reader.out_restart$_DFFE_PN0P_} A1 {u_dump_reader.capture_i[21]$_DFF_PN0_} \
  eco_restart_mark sg13g2_a21o_1 {
  A1 {register u_dump_reader.refill_pending$_DFFE_PN0P_}
  A2 {cell eco_restart_quiet}
  B1 {old}
}
