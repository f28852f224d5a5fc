# Func mode's bounds on the paths between domains, for a session in a test mode
# In shift every flop runs on clk_scan through its domain's tree, so the paths between domains,
# which func mode bounds by maximum delay alone, are timed for hold there. Hold repair keeps the
# setup slack that it sees, so these bounds are set in the shift-mode session too, to keep it from
# spending the func budget of a crossing.

# Registers by clock domain, from the tree that clocks each one: the clock nets are traced back
# through the tree's buffers and inverters to the clock mux that feeds the domain.
set domain_roots {u_occ_sys.* clk_sys u_occ_adc.* clk_adc u_mux_reg.* clk_reg}
set net_domain [dict create]
proc net_domain {net} {
  global net_domain domain_roots
  set name [$net getName]
  if {[dict exists $net_domain $name]} {
    return [dict get $net_domain $name]
  }
  set domain ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    foreach {pattern clock} $domain_roots {
      if {[string match $pattern [$driver getName]]} {
        set domain $clock
      }
    }
    # A buffer or inverter has one signal input; a register bank's clock gate is followed at CLK.
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {$domain eq "" && [$driver findITerm CLK] ne "NULL" && [[$driver findITerm CLK] getNet] ne "NULL"} {
      set domain [net_domain [[$driver findITerm CLK] getNet]]
    } elseif {$domain eq "" && [llength $inputs] == 1} {
      set domain [net_domain [[lindex $inputs 0] getNet]]
    }
  }
  dict set net_domain $name $domain
  return $domain
}
set registers [dict create clk_sys {} clk_adc {} clk_reg {}]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set domain [net_domain [$clock_pin getNet]]
  if {$domain ne ""} {
    dict lappend registers $domain [$inst getName]
  }
}
dict for {domain names} $registers {
  puts "$domain registers: [llength $names]"
  if {![llength $names]} {
    error "no register traced to the $domain tree"
  }
}

# The timer's cells by name, looked up once, since one get_cells per register is slow. The
# database escapes the brackets in a flat name and the timer does not.
set timer_cells [dict create]
foreach cell [get_cells *] {
  dict set timer_cells [string map {\\ {}} [get_full_name $cell]] $cell
}
set domain_cells [dict create]
dict for {domain names} $registers {
  set cells {}
  foreach name [string map {\\ {}} $names] {
    if {![dict exists $timer_cells $name]} {
      error "register $name not found in the timer"
    }
    lappend cells [dict get $timer_cells $name]
  }
  dict set domain_cells $domain $cells
}
foreach {from to} {clk_sys clk_adc clk_adc clk_sys clk_reg clk_sys clk_reg clk_adc clk_sys clk_reg clk_adc clk_reg} {
  set_max_delay 7.0 -ignore_clock_latency -from [dict get $domain_cells $from] -to [dict get $domain_cells $to]
}
