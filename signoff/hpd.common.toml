# Macros, modes, inserted scan, crossings and supply sources of the block, shared by every release.
# The dump reader's entry for rst_adc_n differs: signoff/hpd.reader_pin.toml for releases 1.0 to 1.2
# and release 1.3's base layers, signoff/hpd.reader_flop.toml for release 1.3.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# timing modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/hpd_common.sdc", "constraints/hpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpd_common.sdc", "constraints/hpd_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpd_common.sdc", "constraints/hpd_capture.sdc"]

# Scan flops are swapped in after the floorplan and stitched by location after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and chain stitching are layout steps, and the RTL ties the scan outputs low"

# Clock-domain crossings and asynchronous inputs (Estevan-HPD design plan, Crossings)
# clk_adc is locked 7:10 to clk_sys with an unknown phase, so no two clocks are related.

# dump FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_dump_writer.write_gray", "u_dump_writer.write_count[5]"]
to = ["u_dump_reader.u_write_sync.sync_stage1"]
reason = "Dump FIFO write pointer, Gray coded, into a two-flop synchronizer on clk_sys. It steps once per epoch, at the edge at which the dump SRAMs take the last lane. The restart answer clears it in all bits at once, and the reader takes it only after two equal samples and ignores it until the restart handshake is over. Synthesis merged the top Gray bit with write_count[5], which always has the same value."

[[crossing]]
scheme = "synchroniser"
from = ["u_dump_reader.read_gray", "u_dump_reader.read_count[5]"]
to = ["u_dump_writer.u_read_sync.sync_stage1"]
reason = "Dump FIFO read pointer, Gray coded, into a two-flop synchronizer on clk_adc for the full check. It steps once per slot, after the last lane has been read. When it is cleared by a clk_sys reset or a restart, the writer keeps its last stable copy until the restart is answered, so the jump is never read as free slots. Synthesis merged the top Gray bit with read_count[5], which always has the same value."

# dump FIFO restart handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_dump_reader.restart_req"]
to = ["u_dump_writer.u_restart_sync.sync_stage1"]
reason = "Restart request of the dump FIFO, a clk_sys level held until the acknowledge is seen, into a two-flop synchronizer on clk_adc. The writer answers it only between epoch bursts."

[[crossing]]
scheme = "synchroniser"
from = ["u_dump_writer.restart_ack"]
to = ["u_dump_reader.u_ack_sync.sync_stage1"]
reason = "Restart acknowledge of the dump FIFO, a clk_adc level held until the synchronized request falls, into a two-flop synchronizer on clk_sys that resets high."

# register bridges
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.sys_req", "u_regport.adc_req"]
to = ["u_bridge_sys.u_req_sync.sync_stage1", "u_bridge_adc.u_req_sync.sync_stage1"]
reason = "Four-phase request of the register bridges. The level from the clk_reg domain (clk_scan in capture) is held until the synchronized acknowledge and enters a two-flop synchronizer in the target bank's domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_sys.ack", "u_bridge_adc.ack"]
to = ["u_regport.u_sys_ack_sync.sync_stage1", "u_regport.u_adc_ack_sync.sync_stage1"]
reason = "Four-phase acknowledge of the register bridges. The level from the target bank is held until the synchronized request falls and enters a two-flop synchronizer in the clk_reg domain (clk_scan in capture)."

[[crossing]]
scheme = "qualified"
from = ["u_regport.xfer_we", "u_regport.xfer_addr", "u_regport.xfer_wdata"]
to = ["u_sys_regs.*", "u_history.*", "u_bridge_sys.rdata"]
gated_by = ["u_bridge_sys.u_req_sync.sync_out"]
reason = "Held write flag, address and write data of a transfer to the clk_sys bank. The port loads them a cycle before it raises sys_req and starts no new transfer until both synchronized acknowledges are low, and the bank uses them only in the access that the synchronized request starts."

[[crossing]]
scheme = "qualified"
from = ["u_regport.xfer_we", "u_regport.xfer_addr", "u_regport.xfer_wdata"]
to = ["u_adc_regs.*"]
gated_by = ["u_bridge_adc.u_req_sync.sync_out"]
reason = "Held write flag, address and write data of a transfer to the clk_adc bank. The port loads them a cycle before it raises adc_req and starts no new transfer until both synchronized acknowledges are low, and the bank uses them only in the access that the synchronized request starts."

[[crossing]]
scheme = "qualified"
from = ["u_bridge_sys.rdata", "u_bridge_adc.rdata"]
to = ["u_regport.reg_rdata"]
gated_by = ["u_regport.u_sys_ack_sync.sync_out", "u_regport.u_adc_ack_sync.sync_out"]
reason = "Read data held by each bridge from the end of its bus access until the next access. The port takes it into reg_rdata only when the synchronized acknowledge of the selected bank is high."

# capture trigger
[[crossing]]
scheme = "synchroniser"
from = ["test_shot"]
to = ["u_occ_sys.u_shot_sync.sync_stage1", "u_occ_adc.u_shot_sync.sync_stage1"]
reason = "Capture trigger from the tester into each clock controller's two-flop synchronizer and rising-edge detector on the raw functional clock. It is held low in function mode."

[[crossing]]
scheme = "static"
from = ["test_shot_sel"]
to = ["u_occ_sys.pulse_window", "u_occ_adc.pulse_window"]
reason = "Domain select of the clock controllers. The tester keeps it static while test_shot is high, and a controller reads it only together with the synchronized trigger edge."

# domain resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sys_n"]
to = ["u_rst_sys.reset_stage*", "u_occ_sys.u_rst.reset_stage*"]
reason = "rst_sys_n is asserted asynchronously and released through the reset synchronizers of the clk_sys domain and of its clock controller."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n"]
to = ["u_rst_adc.reset_stage*", "u_occ_adc.u_rst.reset_stage*"]
reason = "rst_adc_n is asserted asynchronously and released through the reset synchronizers of the clk_adc domain and of its clock controller."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_rst_reg.reset_stage*"]
reason = "rst_reg_n is asserted asynchronously and released through the reset synchronizer of the clk_reg domain."

# partner resets of the dump FIFO
[[crossing]]
scheme = "synchroniser"
from = ["rst_sys_n"]
to = ["u_dump_writer.u_sys_reset_sync.sync_stage1"]
reason = "The rst_sys_n pin level enters a two-flop synchronizer on clk_adc, which the clk_adc reset clears. While it shows the reset, the dump writer holds its copy of the read pointer until the restart is answered, so the pointer's jump to zero is never read as free slots."


# reset bypass in the test modes
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_sys_n"]
to = ["u_rst_sys.*", "u_occ_sys.*", "u_passthrough.*", "u_dump_reader.*", "u_bridge_sys.*", "u_sys_regs.*", "u_ma_sec1.*", "u_ma_sec2.*", "u_combiner.*", "u_history.*"]
reason = "With test_mode high the reset synchronizers pass rst_sys_n straight to the clk_sys domain and its clock controller, so shifting cannot reset the domain. The tester asserts and releases it only while every clock is stopped."

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_adc_n"]
to = ["u_rst_adc.*", "u_occ_adc.*", "u_adc_capture.*", "u_adc_regs.*", "g_lane[*].u_nco.*", "g_lane[*].u_mixer.*", "u_bridge_adc.*", "u_dump_writer.*"]
reason = "With test_mode high the reset synchronizers pass rst_adc_n straight to the clk_adc domain and its clock controller, so shifting cannot reset the domain. The tester asserts and releases it only while every clock is stopped."

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_reg_n"]
to = ["u_rst_reg.*", "u_regport.*"]
reason = "With test_mode high the reset synchronizer passes rst_reg_n straight to the clk_reg domain, which then runs on clk_scan, so shifting cannot reset the domain. The tester asserts and releases it only while every clock is stopped."

# Static drop with the chip's supply: TopMetal2 straps 400 um apart cross every TopMetal1 strap of
# the block at y = 190, 590 and 990 um (integration notes, Supply), and feed it only there.
[power]
sources.VDD = [
  ["TopMetal1", 85.02, 190.0], ["TopMetal1", 85.02, 590.0], ["TopMetal1", 85.02, 990.0],
  ["TopMetal1", 160.62, 190.0], ["TopMetal1", 160.62, 590.0], ["TopMetal1", 160.62, 990.0],
  ["TopMetal1", 236.22, 190.0], ["TopMetal1", 236.22, 590.0], ["TopMetal1", 236.22, 990.0],
  ["TopMetal1", 311.82, 190.0], ["TopMetal1", 311.82, 590.0], ["TopMetal1", 311.82, 990.0],
  ["TopMetal1", 387.42, 190.0], ["TopMetal1", 387.42, 590.0], ["TopMetal1", 387.42, 990.0],
  ["TopMetal1", 463.02, 190.0], ["TopMetal1", 463.02, 590.0], ["TopMetal1", 463.02, 990.0],
  ["TopMetal1", 538.62, 190.0], ["TopMetal1", 538.62, 590.0], ["TopMetal1", 538.62, 990.0],
  ["TopMetal1", 614.22, 190.0], ["TopMetal1", 614.22, 590.0], ["TopMetal1", 614.22, 990.0],
  ["TopMetal1", 689.82, 190.0], ["TopMetal1", 689.82, 590.0], ["TopMetal1", 689.82, 990.0],
  ["TopMetal1", 765.42, 190.0], ["TopMetal1", 765.42, 590.0], ["TopMetal1", 765.42, 990.0],
  ["TopMetal1", 841.02, 190.0], ["TopMetal1", 841.02, 590.0], ["TopMetal1", 841.02, 990.0],
  ["TopMetal1", 916.62, 190.0], ["TopMetal1", 916.62, 590.0], ["TopMetal1", 916.62, 990.0],
  ["TopMetal1", 992.22, 190.0], ["TopMetal1", 992.22, 590.0], ["TopMetal1", 992.22, 990.0],
  ["TopMetal1", 1067.82, 190.0], ["TopMetal1", 1067.82, 590.0], ["TopMetal1", 1067.82, 990.0],
  ["TopMetal1", 1143.42, 190.0], ["TopMetal1", 1143.42, 590.0], ["TopMetal1", 1143.42, 990.0],
  ["TopMetal1", 1219.02, 190.0], ["TopMetal1", 1219.02, 590.0], ["TopMetal1", 1219.02, 990.0],
  ["TopMetal1", 1294.62, 190.0], ["TopMetal1", 1294.62, 590.0], ["TopMetal1", 1294.62, 990.0],
  ["TopMetal1", 1370.22, 190.0], ["TopMetal1", 1370.22, 590.0], ["TopMetal1", 1370.22, 990.0],
  ["TopMetal1", 1445.82, 190.0], ["TopMetal1", 1445.82, 590.0], ["TopMetal1", 1445.82, 990.0],
  ["TopMetal1", 1521.42, 190.0], ["TopMetal1", 1521.42, 590.0], ["TopMetal1", 1521.42, 990.0],
  ["TopMetal1", 1597.02, 190.0], ["TopMetal1", 1597.02, 590.0], ["TopMetal1", 1597.02, 990.0],
  ["TopMetal1", 1672.62, 190.0], ["TopMetal1", 1672.62, 590.0], ["TopMetal1", 1672.62, 990.0],
  ["TopMetal1", 1748.22, 190.0], ["TopMetal1", 1748.22, 590.0], ["TopMetal1", 1748.22, 990.0],
  ["TopMetal1", 1823.82, 190.0], ["TopMetal1", 1823.82, 590.0], ["TopMetal1", 1823.82, 990.0]
]
sources.VSS = [
  ["TopMetal1", 47.22, 190.0], ["TopMetal1", 47.22, 590.0], ["TopMetal1", 47.22, 990.0],
  ["TopMetal1", 122.82, 190.0], ["TopMetal1", 122.82, 590.0], ["TopMetal1", 122.82, 990.0],
  ["TopMetal1", 198.42, 190.0], ["TopMetal1", 198.42, 590.0], ["TopMetal1", 198.42, 990.0],
  ["TopMetal1", 274.02, 190.0], ["TopMetal1", 274.02, 590.0], ["TopMetal1", 274.02, 990.0],
  ["TopMetal1", 349.62, 190.0], ["TopMetal1", 349.62, 590.0], ["TopMetal1", 349.62, 990.0],
  ["TopMetal1", 425.22, 190.0], ["TopMetal1", 425.22, 590.0], ["TopMetal1", 425.22, 990.0],
  ["TopMetal1", 500.82, 190.0], ["TopMetal1", 500.82, 590.0], ["TopMetal1", 500.82, 990.0],
  ["TopMetal1", 576.42, 190.0], ["TopMetal1", 576.42, 590.0], ["TopMetal1", 576.42, 990.0],
  ["TopMetal1", 652.02, 190.0], ["TopMetal1", 652.02, 590.0], ["TopMetal1", 652.02, 990.0],
  ["TopMetal1", 727.62, 190.0], ["TopMetal1", 727.62, 590.0], ["TopMetal1", 727.62, 990.0],
  ["TopMetal1", 803.22, 190.0], ["TopMetal1", 803.22, 590.0], ["TopMetal1", 803.22, 990.0],
  ["TopMetal1", 878.82, 190.0], ["TopMetal1", 878.82, 590.0], ["TopMetal1", 878.82, 990.0],
  ["TopMetal1", 954.42, 190.0], ["TopMetal1", 954.42, 590.0], ["TopMetal1", 954.42, 990.0],
  ["TopMetal1", 1030.02, 190.0], ["TopMetal1", 1030.02, 590.0], ["TopMetal1", 1030.02, 990.0],
  ["TopMetal1", 1105.62, 190.0], ["TopMetal1", 1105.62, 590.0], ["TopMetal1", 1105.62, 990.0],
  ["TopMetal1", 1181.22, 190.0], ["TopMetal1", 1181.22, 590.0], ["TopMetal1", 1181.22, 990.0],
  ["TopMetal1", 1256.82, 190.0], ["TopMetal1", 1256.82, 590.0], ["TopMetal1", 1256.82, 990.0],
  ["TopMetal1", 1332.42, 190.0], ["TopMetal1", 1332.42, 590.0], ["TopMetal1", 1332.42, 990.0],
  ["TopMetal1", 1408.02, 190.0], ["TopMetal1", 1408.02, 590.0], ["TopMetal1", 1408.02, 990.0],
  ["TopMetal1", 1483.62, 190.0], ["TopMetal1", 1483.62, 590.0], ["TopMetal1", 1483.62, 990.0],
  ["TopMetal1", 1559.22, 190.0], ["TopMetal1", 1559.22, 590.0], ["TopMetal1", 1559.22, 990.0],
  ["TopMetal1", 1634.82, 190.0], ["TopMetal1", 1634.82, 590.0], ["TopMetal1", 1634.82, 990.0],
  ["TopMetal1", 1710.42, 190.0], ["TopMetal1", 1710.42, 590.0], ["TopMetal1", 1710.42, 990.0],
  ["TopMetal1", 1786.02, 190.0], ["TopMetal1", 1786.02, 590.0], ["TopMetal1", 1786.02, 990.0]
]
