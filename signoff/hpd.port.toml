# The register handshake's reset of release 1.4 (eco/rtl_port.patch)

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sys_n", "rst_adc_n", "rst_reg_n"]
to = ["u_rst_all.reset_stage*"]
reason = "The register handshake's reset is asserted while all three reset pins are low together (an OR of the active-low pins) and released through its own two-flop synchronizer on clk_reg. A bank may still finish a transfer during any one reset, so only the power-up case, with every domain in reset, clears the handshake."

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_sys_n", "rst_adc_n", "rst_reg_n"]
to = ["u_rst_all.*", "u_regport.*"]
reason = "With test_mode high the handshake's reset synchronizer passes the OR of the three reset pins straight to the register port, so shifting cannot reset it. The tester asserts and releases the resets only while every clock is stopped."
