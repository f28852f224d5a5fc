# Insertion limit far below the built tree, so the clk_sys insertion check must fail
set insertion_limit 0.5
