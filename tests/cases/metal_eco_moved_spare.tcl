# A used spare shifted by one site in release 1.3's final database, which frozen must reject as a
# change of the base layers
read_db build/metal_eco/final.odb
set spare [[ord::get_db_block] findInst spare_4_0_mux2]
if {$spare eq "NULL" || [[$spare findITerm X] getNet] eq "NULL"} {
  error "metal_eco_moved_spare: spare_4_0_mux2 is not a used spare"
}
lassign [$spare getLocation] x y
$spare setLocation [expr {$x + 480}] $y
write_db build/metal_eco/final.odb
