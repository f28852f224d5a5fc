# Bad input for the layout checks: damages a copy of the placed database
# Environment: CASE_DB_IN, CASE_DB_OUT

read_db $::env(CASE_DB_IN)
set block [ord::get_db_block]

# u_ma2 slid west onto u_ma1
set ma1 [$block findInst u_ma1.u_ram]
set ma2 [$block findInst u_ma2.u_ram]
$ma2 setPlacementStatus PLACED
$ma2 setLocation [expr {[[$ma1 getBBox] xMin] + 100000}] [[$ma1 getBBox] yMin]
$ma2 setPlacementStatus FIRM

# u_hist1 turned to face north
set hist1 [$block findInst u_hist1.u_ram]
set box [$hist1 getBBox]
$hist1 setPlacementStatus PLACED
$hist1 setOrient MX
$hist1 setLocation [$box xMin] [$box yMin]
$hist1 setPlacementStatus FIRM

# est_valid moved to the east edge
set die [$block getDieArea]
set pin_box [lindex [[lindex [[$block findBTerm est_valid] getBPins] 0] getBoxes] 0]
set width [$pin_box getDX]
set height [$pin_box getDY]
set pin [lindex [[$block findBTerm est_valid] getBPins] 0]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin [[$block getTech] findLayer Metal3] [expr {[$die xMax] - $height}] 600000 [$die xMax] [expr {600000 + $width}]

# One dump capture flop moved 300 um away from its SRAM
foreach iterm [[$block findInst u_dump_i.u_ram] getITerms] {
  if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set flop [$load getInst]
        lassign [$flop getLocation] x y
        $flop setLocation $x [expr {$y + 300000}]
        break
      }
    }
    break
  }
}

# Scan chain 0 cut after its first flop
set chain_start [[[$block findInst scan_in0_buffer] findITerm X] getNet]
foreach iterm [$chain_start getITerms] {
  if {[$iterm isInputSignal]} {
    set second [[[$iterm getInst] findITerm Q] getNet]
    foreach load [$second getITerms] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        $load disconnect
      }
    }
  }
}

# One cell's supply pin left open
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# Die one row taller than the fixed outline
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]]

write_db $::env(CASE_DB_OUT)
