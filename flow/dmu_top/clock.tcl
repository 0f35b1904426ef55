# dmu_top clock tree

# Keep leaf clusters within the kit's fanout limit of 8, and bound skew so the
# tree builder does not spend it on timing. Wide clusters, long spans and a
# 0.18 ns slew aim, as in the partition, halve the tree's cells
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
  -distance_between_buffers 500 -max_slew 0.18 -max_skew 0.1 -apply_ndr none

# Delay the top's own branches of clk behind the partitions' pins. The
# partition's timing view gives the tree's latency to its clock gates, not to
# the registers behind them, which sit about 0.3 ns later at the slow corner,
# so the tree balances the top's registers that much early against the
# partitions' and the flat skew reaches the limit of 0.6 ns. One delay cell
# on each branch that reaches no partition moves the top's registers by the
# same amount.
proc reaches_partition {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    if {[string match clkbuf* [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_partition [$out getNet]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set db_block [ord::get_db_block]
set branches 0
set nets [list [$db_block findNet clk]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set top_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set below {}
    if {[string match clkbuf* [$inst getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set below [$out getNet]
        }
      }
    }
    if {$below ne "" && [reaches_partition $below]} {
      lappend nets $below
    } else {
      lappend top_loads [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $top_loads] > 0} {
    insert_buffer -load_pins $top_loads -buffer_cell $top_branch_delay_cell \
      -buffer_name top_branch_delay -net_name top_branch_clk
    incr branches
  }
}
puts "clock: $branches delay cells on the top's own branches of clk"
