# A clk_sys insertion limit 1 ps under the built tree's 2.642 ns, so the clk_sys insertion check must fail
set domain_insertion_limits {clk_sys 2.641}
