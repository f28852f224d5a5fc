# Setup and hold slack at each data input and clock-to-output at each output. Inputs count only
# path ends with a capture clock, because a max-delay path that ends at a pin blocked by case
# analysis has no arc in a timing model.

proc worst_clocked_slack {from_option port side} {
  set worst INF
  foreach path_end [find_timing_paths $from_option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {[get_property $path_end endpoint_clock] in {"" NULL}} {
      continue
    }
    set slack [get_property $path_end slack]
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc port_figures {channel} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_sources} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      foreach check {setup hold} side {max min} {
        foreach edge {rise fall} {
          puts $channel [list figure $name ${check}_$edge [worst_clocked_slack -${edge}_from $port $side]]
        }
      }
    } else {
      foreach side {max min} {
        foreach edge {rise fall} {
          set path_end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1]
          set value none
          if {[llength $path_end]} {
            set value [get_property [lindex [get_property $path_end points] end] arrival]
          }
          puts $channel [list figure $name output_${side}_$edge $value]
        }
      }
    }
  }
}
