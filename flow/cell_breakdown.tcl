# Cells of each stage's database by kind, and the cells each stage adds
# Environment: FLOW_BUILD, BREAKDOWN_REPORT

set build $::env(FLOW_BUILD)
set stages {floorplan scan place cts grt hold route eco1 eco2 final}
if {[info exists ::env(BREAKDOWN_STAGES)]} {
  set stages $::env(BREAKDOWN_STAGES)
}
set kinds {
  logic         "synthesized logic"
  patch         "functional ECO cells"
  tie           "tie cells"
  port          "port buffers"
  scan          "scan port buffers and output gates"
  sram_pin      "SRAM pin buffers"
  clock         "clock tree buffers and inverters"
  clock_split   "clock fanout split buffers"
  design_repair "slew, capacitance and wire repair buffers"
  setup_repair  "setup repair buffers and clones"
  hold          "hold delay cells and buffers"
  antenna       "antenna diodes"
  spare         "spare cells, free and used, with their tie cells"
  fill          "fill cells"
}

proc kind_of {name master} {
  if {[string match spare_* $name]} {
    return spare
  }
  switch -glob -- $master {
    sg13g2_fill_* {return fill}
    sg13g2_antennanp {return antenna}
    sg13g2_tiehi - sg13g2_tielo {return tie}
  }
  switch -glob -- $name {
    *_pin_buffer* {return sram_pin}
    *_input_buffer* {return port}
    *_split_buffer* {return clock_split}
    clkbuf_* - clkload* - delaybuf_* - clknet* {return clock}
    input* - output* {return port}
    scan_in* - scan_out* {return scan}
    place* - fanout* - wire* - load_slew* - max_length* - max_cap* - max_slew* {return design_repair}
    rebuffer* - clone* - split* - gate_clone* {return setup_repair}
    hold* {return hold}
    ANTENNA_* {return antenna}
    eco_* - u_dump_reader.refill_pending* - u_combiner.restart_waiting* {return patch}
  }
  return logic
}

set report [open $::env(BREAKDOWN_REPORT) w]
set stage_names {}
foreach entry $stages {
  lappend stage_names [lindex [split $entry =] 0]
}
puts $report "Cells by kind in each stage's database ([join $stage_names {, }]), macros left out"
puts $report ""
set header [format "%-14s" kind]
foreach entry $stages {
  append header [format " %8s" [lindex [split $entry =] 0]]
}
puts $report $header
set counts [dict create]
set hold_names [dict create]
# A stage may be given as NAME=DATABASE, for a database outside the build folder
foreach entry $stages {
  lassign [split $entry =] stage path
  if {$path eq ""} {
    set path $build/$stage.odb
  }
  if {![file exists $path]} {
    error "cell_breakdown: missing $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  foreach {kind text} $kinds {
    dict set counts $stage,$kind 0
  }
  set names {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set kind [kind_of [$inst getName] [$master getName]]
    dict incr counts $stage,$kind
    if {$kind eq "hold"} {
      lappend names [$inst getName]
    }
  }
  dict set hold_names $stage $names
  odb::dbDatabase_destroy $db
}
set stages $stage_names
foreach {kind text} $kinds {
  set line [format "%-14s" $kind]
  foreach stage $stages {
    append line [format " %8d" [dict get $counts $stage,$kind]]
  }
  puts $report $line
}
foreach total {placed all} {
  set line [format "%-14s" $total]
  foreach stage $stages {
    set sum 0
    foreach {kind text} $kinds {
      if {$total eq "all" || $kind ni {fill antenna spare}} {
        incr sum [dict get $counts $stage,$kind]
      }
    }
    append line [format " %8d" $sum]
  }
  puts $report $line
}
puts $report ""
puts $report "placed: every cell but fill, antenna diodes and spare cells"
foreach {kind text} $kinds {
  puts $report [format "%-14s %s" $kind $text]
}

# Hold cells by the stage that added them: the clock-tree and global-route stages and the ECO
# repair in function mode, the hold stage in shift mode
puts $report ""
puts $report "Hold cells added by stage"
set previous {}
foreach stage $stages {
  set added 0
  foreach name [dict get $hold_names $stage] {
    if {![dict exists $previous $name]} {
      incr added
    }
  }
  set previous [dict create]
  foreach name [dict get $hold_names $stage] {
    dict set previous $name 1
  }
  puts $report [format "%-10s %6d" $stage $added]
}
close $report
puts "cell breakdown written to $::env(BREAKDOWN_REPORT)"
