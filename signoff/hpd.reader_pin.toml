# The dump reader's clk_adc reset entry of releases 1.0 to 1.2 and of release 1.3's base layers

[[crossing]]
scheme = "synchroniser"
from = ["rst_adc_n"]
to = ["u_dump_reader.u_adc_reset_sync.sync_stage1"]
reason = "The rst_adc_n pin level enters a two-flop synchronizer on clk_sys, which the clk_sys reset clears. The dump reader latches it and restarts the FIFO at its next slot boundary."
