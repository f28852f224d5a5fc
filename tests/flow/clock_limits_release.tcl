# Release 1.3's goal: clk_sys insertion no later than release 1.2's 2.642 ns at slow (run 14), at the
# report's resolution of 1 ps
set domain_insertion_limits {clk_sys 2.6425}
