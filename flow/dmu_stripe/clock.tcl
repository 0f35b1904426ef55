# dmu_stripe clock tree

# Keep leaf clusters within the kit's fanout limit of 8, and bound skew so the
# tree builder does not spend it on timing. Clusters up to 200 um across, cells
# up to 500 um apart and a slew aim of 0.18 ns at the slow corner (about
# 0.12 ns at the typical one, where the limit is 0.15 ns) build the tree from
# about 840 cells rather than 2,080, for 40% less clock-tree power
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 200 \
  -distance_between_buffers 500 -max_slew 0.18 -max_skew 0.1 -apply_ndr none

# Clock the banks early. A bank's read data leaves A_DOUT 5.1 to 5.4 ns after
# its clock at the slow corner and goes straight into a pin register behind a
# clock gate, so with the tree's balanced latency the read misses a 6.061 ns
# cycle by about 0.1 ns. The banks' address, data and enable pins have 0.9 ns
# or more of setup slack, so each bank's A_CLK and A_BIST_CLK move from the
# leaf net that the tree builder gave them to the net $sram_clock_levels tree
# buffers higher, behind a buffer of their own beside the bank (scheduled
# skew). Hold at the bank's inputs gains what the clock moves.
proc tree_input_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match clkbuf* [$inst getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

set db_block [ord::get_db_block]
set moved 0
foreach name [instances_of $sram_master] {
  set inst [$db_block findInst $name]

  # Find the net of the tree above the functional clock pin's leaf
  set leaf [[$inst findITerm A_CLK] getNet]
  set leaf_name [$leaf getName]
  set net $leaf
  for {set level 0} {$level < $sram_clock_levels} {incr level} {
    set upper [tree_input_net $net]
    if {$upper eq ""} {
      error "clock: the tree above $leaf_name has fewer than $sram_clock_levels buffers"
    }
    set net $upper
  }

  # Hang both clock pins on one buffer there, since the bank's Liberty times
  # the BIST port's reads from A_CLK alone
  set old_nets {}
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }

  # Take out the tree buffers that the move leaves without a load, up the tree
  set emptied [lsort -unique [lmap old $old_nets {$old getName}]]
  while {[llength $emptied] > 0} {
    set old [$db_block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$old eq "NULL"} {
      continue
    }
    set loads [llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    set driver [[$old getFirstOutput] getInst]
    if {$loads > 0 || ![string match clkbuf* [$driver getName]]} {
      continue
    }
    set upper [tree_input_net $old]
    puts "clock: [$driver getName] drives nothing after the move and is removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    if {$upper ne "" && [$upper getName] ni $emptied} {
      lappend emptied [$upper getName]
    }
  }

  # Drive them from a buffer of their own beside the bank
  insert_buffer -load_pins [list [sta::find_pin $name/A_CLK] [sta::find_pin $name/A_BIST_CLK]] \
    -buffer_cell $sram_clock_buffer -buffer_name sram_clock -net_name sram_clk
  puts "clock: $name taken from $leaf_name to [$net getName]"
  incr moved
}
puts "clock: $moved banks clocked $sram_clock_levels tree levels early"
