# Chains of rebuffer cells
# Setup repair with buffering strung up to 25 buf_1 rebuffer cells in series on one net in run 07
# (2.2 ns on the worst clk_sys path, u_ma_sec1 lane sums). Every rebuffer cell that drives or is
# driven by another goes, and sizing repairs what is left.
proc remove_rebuffer_chains {} {
  set chained [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver isOutputSignal] && [string match rebuffer* [$source getName]]} {
          dict set chained [$source getName] 1
          dict set chained [$inst getName] 1
        }
      }
    }
  }
  set names [dict keys $chained]
  puts "rebuffer cells in chains: [llength $names]"
  # remove_buffers with no names strips every buffer, the clock trees too
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}
