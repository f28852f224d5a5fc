# A clk_sys insertion limit 1 ps under release 1.5's built tree (2.6477 ns, run 21), so the clk_sys
# insertion check must fail
set domain_insertion_limits {clk_sys 2.6467}
