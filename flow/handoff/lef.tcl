# Abstract of the block for chip integration

set handoff_dir [file dirname [file normalize [info script]]]
source $handoff_dir/common.tcl
read_db $from/final.odb
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDefUnits]

# Pins, size and supply straps as OpenROAD writes them
file mkdir $out/work
write_abstract_lef -bloat_occupied_layers $out/work/hpd_abstract.lef
set channel [open $out/work/hpd_abstract.lef]
set abstract [read $channel]
close $channel

# The written obstructions cover each occupied layer whole, pins included. They are cut back
# to the pins plus the layer's spacing, so that the chip can reach them. TopMetal2 stays free.
proc microns {value} {
  global dbu
  set text [format %.3f [expr {double($value) / $dbu}]]
  return [regsub {\.?0+$} $text ""]
}
set die [$block getDieArea]
set obstructions "  OBS\n"
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set free [odb::newSetFromRect 0 0 0 0]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set pin [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set free [odb::orSet $free [odb::bloatSet $pin $spacing]]
        }
      }
    }
  }
  set covered [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $free]
  append obstructions "    LAYER $layer_name ;\n"
  foreach rect [odb::getRectangles $covered] {
    append obstructions "      RECT [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;\n"
  }
}
append obstructions "  END\n"
if {![regsub {\n  OBS\n.*?\n  END\n(END hpd\n)} $abstract "\n$obstructions\\1" abstract]} {
  error "no obstruction section in the written abstract"
}

set channel [open $out/hpd.lef w]
puts $channel "# Generated from the final database by flow/handoff/lef.tcl (make handoff)"
puts -nonewline $channel $abstract
close $channel
