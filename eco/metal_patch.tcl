# Release 1.3 patch list: the dump reader's reset fixes of eco/rtl_reset.patch on spare cells.
# Nets are named by the register or gate that drives them at the time of the step.

set sync_stage1 {u_dump_reader.u_adc_reset_sync.sync_stage1$_DFF_PN0_}
set refill_pending {u_dump_reader.refill_pending$_DFFE_PN0P_}
set idle_state {u_dump_reader.state\[0\]$_DFF_PN1_}

# E4: rst_adc_n clears a clk_sys register that the next clk_sys edge sets, and test_mode holds the
# clear off. The register takes the synchronizer's clock leaf, scan enable and place in its chain.
spare adc_reset_clear or2 [list \
  A [list pin $sync_stage1 D] \
  B {pin test_mode_input_buffer1789 X}] \
  X u_dump_reader.adc_reset_clear_n
spare adc_reset_seen flop [list \
  D high \
  RESET_B {net u_dump_reader.adc_reset_clear_n} \
  CLK [list pin $sync_stage1 CLK] \
  SCE [list pin $sync_stage1 SCE] \
  SCD [list pin $sync_stage1 SCD]] \
  Q u_dump_reader.adc_reset_seen_n
move $sync_stage1 D u_dump_reader.adc_reset_seen_n
move $sync_stage1 SCD u_dump_reader.adc_reset_seen_n

# E2: the slot's mark is taken while the reader is idle and held through the slot's reads. Synthesis
# keeps the IDLE bit of the one-hot state inverted in state[0], which resets high, so the mux takes
# the mark while state[0] is low. It replaces refill_pending and restart_quiet at both AND inputs of
# eco_restart_mark, which then gives capture_i[21] or the mark at the out_restart load mux. The mark
# is refill_pending and restart_quiet while read_gray[0] is low, so that a second slot waiting behind
# the first after a restart is not marked.
set read_gray0 {u_dump_reader.read_gray\[0\]$_DFFE_PN0P_}
spare refill_mark_n nand2 [list \
  A [list pin $refill_pending Q] \
  B {pin eco_restart_quiet Y}] \
  Y u_dump_reader.refill_mark_n
spare refill_mark nor2 [list \
  A {net u_dump_reader.refill_mark_n} \
  B [list pin $read_gray0 Q]] \
  Y u_dump_reader.refill_mark
spare slot_mark_next mux2 [list \
  S [list pin $idle_state Q] \
  A0 {net u_dump_reader.refill_mark} \
  A1 {net u_dump_reader.slot_mark}] \
  X u_dump_reader.slot_mark_next
# The register joins the clk_sys chain that release 1.1 left one flop short (chain 0, 731 flops),
# just ahead of its nearest flop there, so that the domain's chains stay within one of each other
# Its clock leaf and reset net are those of the nearest reader flop whose nets have room for another
# sink under the kit's fanout limit of 8 (refill_pending's have none).
set chain0_flop {u_dump_reader.capture_i\[9\]$_DFF_PN0_}
set leaf_flop {u_dump_reader.rd_addr\[6\]$_DFFE_PN0P_}
spare slot_mark flop [list \
  D {net u_dump_reader.slot_mark_next} \
  RESET_B [list pin $leaf_flop RESET_B] \
  CLK [list pin $leaf_flop CLK] \
  SCE [list pin $refill_pending SCE] \
  SCD [list pin $chain0_flop SCD]] \
  Q u_dump_reader.slot_mark
move eco_restart_mark A1 u_dump_reader.slot_mark
move eco_restart_mark A2 u_dump_reader.slot_mark
move $chain0_flop SCD u_dump_reader.slot_mark
