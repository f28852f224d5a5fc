# A clk_sys insertion limit 1 ps under release 1.4's built tree (2.6313 ns, run 18), so the clk_sys
# insertion check must fail
set domain_insertion_limits {clk_sys 2.630}
