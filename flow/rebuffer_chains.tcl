# Chains of rebuffer cells
# Setup repair with buffering strung up to 25 buf_1 rebuffer cells in series on one net within
# 20 um in run 07 (2.2 ns on the worst clk_sys path, u_ma_sec1 lane sums). A run of four or more
# rebuffer cells, each driving only the next within 25 um, goes, and sizing repairs what is left.
# Shorter runs and spaced ones are buffer trees and repeaters, and removing them cost 0.47 ns at
# global route in run 08.
proc rebuffer_next {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return ""
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength [[$output getNet] getBTerms]] || [llength $loads] != 1} {
    return ""
  }
  set load [lindex $loads 0]
  if {![string match rebuffer* [$load getName]]} {
    return ""
  }
  lassign [$inst getLocation] x0 y0
  lassign [$load getLocation] x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {abs($x1 - $x0) + abs($y1 - $y0) > 25 * $dbu} {
    return ""
  }
  return $load
}

proc remove_rebuffer_chains {} {
  set block [ord::get_db_block]
  set follows [dict create]
  set preceded [dict create]
  foreach inst [$block getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
      set next [rebuffer_next $inst]
      if {$next ne ""} {
        dict set follows [$inst getName] $next
        dict set preceded [$next getName] 1
      }
    }
  }
  set names {}
  dict for {first next} $follows {
    if {[dict exists $preceded $first]} {
      continue
    }
    set chain [list $first]
    set name $first
    while {[dict exists $follows $name]} {
      set name [[dict get $follows $name] getName]
      lappend chain $name
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }
  puts "rebuffer cells in chains of four or more: [llength $names]"
  # remove_buffers with no names strips every buffer, the clock trees too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
