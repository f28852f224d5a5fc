# The register port's copy of reg_rdata of release 1.5 (eco/rtl_ack.patch)

[[crossing]]
scheme = "qualified"
from = ["u_bridge_sys.rdata", "u_bridge_adc.rdata"]
to = ["u_regport.kept_rdata"]
gated_by = ["u_regport.u_sys_ack_sync.sync_out", "u_regport.u_adc_ack_sync.sync_out"]
reason = "The copy of reg_rdata, which no reset clears, loads the word that reg_rdata loads. It takes a bank's read data only when the synchronized acknowledge of the selected bank is high, as reg_rdata does, and otherwise reg_rdata's held value or its own."
