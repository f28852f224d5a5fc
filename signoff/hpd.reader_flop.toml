# The dump reader's clk_adc reset entry of release 1.3 (eco/rtl_reset.patch)

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_adc_n"]
to = ["u_dump_reader.adc_reset_seen_n"]
reason = "rst_adc_n clears the clk_sys register adc_reset_seen_n, whose D is tied high, so a clk_adc reset is held until the next clk_sys edge even when it lies wholly inside a clk_sys stop. The clear is released with no relation to clk_sys, as at the first stage of a reset synchronizer, and the register feeds only the dump reader's two-flop synchronizer, which resolves a metastable release; the reader then restarts the FIFO at its next slot boundary. test_mode holds the clear off, so the path exists in function mode only."
