# Clock buffer sizes of the clock-tree power recovery, by level and load (doc/plan.rst, Clock trees,
# Power recovery). Every clock buffer of release 1.1's tree is sg13g2_buf_16.
#
# Classes, from the loads on a clock buffer's output net:
#   leaf         every load is a sink: a flop's clock pin, an SRAM clock pin or a dummy load
#   leaf_parent  every load is a leaf or a dummy load
#   trunk        any other clock buffer: the H-tree levels, the roots, the delay and split buffers, and
#                the buffers that drive a clock gate, a controller or a clock mux
# Dummy loads (the tree builder's clkload cells) on a leaf parent's net stand for a leaf buffer's
# input and take the leaves' size.
set clock_power_sizes {
  leaf        sg13g2_buf_4
  leaf_parent sg13g2_buf_16
  trunk       sg13g2_buf_16
}
set clock_power_dummy_sizes {
  sg13g2_buf_16 sg13g2_buf_4
  sg13g2_buf_8  sg13g2_buf_2
}
# A leaf group (the leaves of one parent) with a leaf whose load (pins and wire, extracted at the slow
# corner) is above this takes sg13g2_buf_8, so that clock-pin slew stays within the plan's margin.
set clock_power_heavy_leaf_ff 100.0
set clock_power_heavy_size sg13g2_buf_8
# A leaf group whose input slew at the slow corner, with the group at its
# table size, is above this keeps sg13g2_buf_16, since a buf_4 there is 55 to 70 ps slower and those
# groups hold the domain's latest sinks.
set clock_power_slow_input_ns 0.130

proc clock_power_is_dummy {inst} {
  return [string match clkload* [$inst getName]]
}
proc clock_power_is_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![clock_power_is_dummy $inst]}]
}
proc clock_power_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc clock_power_loads {inst} {
  set loads {}
  set net [clock_power_output_net $inst]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc clock_power_is_sink {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match sg13g2_*df* [$master getName]] || [clock_power_is_dummy $inst]}]
}
proc clock_power_is_leaf {inst} {
  foreach load [clock_power_loads $inst] {
    if {![clock_power_is_sink $load]} {
      return 0
    }
  }
  return 1
}

# The clock buffers with their class: a dict of instance to class
proc clock_power_classes {} {
  set block [ord::get_db_block]
  set classes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || ![clock_power_is_buffer $inst]} {
        continue
      }
      if {[clock_power_is_leaf $inst]} {
        dict set classes $inst leaf
        continue
      }
      set class leaf_parent
      foreach load [clock_power_loads $inst] {
        if {![clock_power_is_dummy $load] && !([clock_power_is_buffer $load] && [clock_power_is_leaf $load])} {
          set class trunk
        }
      }
      dict set classes $inst $class
    }
  }
  return $classes
}
