# Clock gate test enables tied to scan_en, as a plain scan flow would do
connect -port u_occ_sys.u_gate.u_cell SCE scan_en
connect -port u_occ_adc.u_gate.u_cell SCE scan_en
