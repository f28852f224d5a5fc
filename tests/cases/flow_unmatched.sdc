# Bad input for the placed-design check: an exception on a port that does not exist

# A reset pin under a misspelled name, bounded like the real resets
set_max_delay 7.0 -from [get_ports rst_sys_reset_n]
