# Delay chains ahead of the clock controllers' own flops
# The tree builder's latency balancer puts a chain of delay buffers between each clock pin and the
# controller's own flops, to match them to the tree behind the controller. Those flops only steer
# the controller's gate, which sits ahead of the tree, so the chain is taken out: on run 10 it made
# u_occ_sys.shot_delayed the latest clk_sys sink at 2.778 ns, over the 2.7 ns limit, while the
# tree's latest sink was at 2.608 ns.
proc remove_controller_chains {} {
  set block [ord::get_db_block]
  set chain [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match delaybuf_* $name] && ![string match clkbuf_* $name] || [dict exists $chain $name]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set loads 0
      set controller 1
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr loads
        set load [[$iterm getInst] getName]
        # clkload cells are the tree builder's dummy loads
        if {![string match u_occ_* $load] && ![string match clkload* $load] && ![dict exists $chain $load]} {
          set controller 0
        }
      }
      if {$loads && $controller} {
        dict set chain $name 1
        set changed 1
      }
    }
  }
  set names {}
  foreach name [dict keys $chain] {
    if {[string match delaybuf_* $name]} {
      lappend names $name
    }
  }
  puts "controller clock chain buffers: [llength $names] of [dict size $chain] buffers that clock only the controllers"
  # remove_buffers with no names strips every buffer, the clock trees too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
