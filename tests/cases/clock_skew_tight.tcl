# Skew limit far below the built tree, so the per-tree skew check in shift must fail
set skew_limit 0.01
