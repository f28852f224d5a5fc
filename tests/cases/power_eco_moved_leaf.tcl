# A resized leaf shifted by one site in release 1.2's final database, which frozen must reject
read_db build/power_eco/final.odb
set leaf [[ord::get_db_block] findInst clkbuf_leaf_9_clk_sys_root_regs]
if {$leaf eq "NULL" || [[$leaf getMaster] getName] ne "sg13g2_buf_4"} {
  error "power_eco_moved_leaf: clkbuf_leaf_9_clk_sys_root_regs is not a resized leaf"
}
lassign [$leaf getLocation] x y
$leaf setLocation [expr {$x + 480}] $y
write_db build/power_eco/final.odb
