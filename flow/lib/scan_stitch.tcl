# Scan chain stitching by placement
source $::env(FLOW_DIR)/lib/scan_chains.tcl

set db [ord::get_db]
set db_block [ord::get_db_block]

proc center {object} {
  set box [$object getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc bounds {items} {
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Order items {inst x y} in upright lanes, lane by lane along x and up and
# down in turn, so that the last lane runs down or up as asked
proc serpentine {items reverse last_down} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  lassign [bounds $items] x0 y0 x1 y1
  set width [expr {max($x1 - $x0, 1.0)}]
  # Lanes sqrt(3 A / n) wide give the shortest walk over evenly spread registers
  set pitch [expr {sqrt(3.0 * $width * max($y1 - $y0, 1.0) / $count)}]
  set lanes [expr {max(1, min($count, round($width / $pitch)))}]
  set sorted [lsort -real -index 1 [expr {$reverse ? "-decreasing" : "-increasing"}] $items]
  set order {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set first [expr {$lane * $count / $lanes}]
    set last [expr {($lane + 1) * $count / $lanes - 1}]
    set down [expr {(($lanes - 1 - $lane) % 2 == 0) == $last_down}]
    lappend order {*}[lsort -real -index 2 [expr {$down ? "-decreasing" : "-increasing"}] [lrange $sorted $first $last]]
  }
  return $order
}

# Split a sorted list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set count [llength $items]
  set groups {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend groups [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $groups
}

# Move a synchronizer stage off the end of a run, since a stage ahead of the
# last may feed nothing but the next stage
proc settle_end {run} {
  set last [expr {[llength $run] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![feeds_one_register [lindex $run $index 0]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: every register of a run is a synchronizer stage"
  }
  if {$index < $last} {
    set moved [lindex $run $index]
    set run [lreplace $run $index $index [lindex $run $last]]
    set run [lreplace $run $last $last $moved]
    puts "scan: [[lindex $moved 0] getName] ends a run in place of a synchronizer stage"
  }
  return $run
}

# Destroy the tie cells, buffers and inverters that drive a net, and the
# nets behind them that nothing else needs
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master ni [list $::tie_low_cell $::tie_high_cell] && [repeater_kind $inst] eq ""} {
      error "scan: $master [$inst getName] drives [$net getName], which the chains take over"
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
}

proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  remove_drivers $net
  odb::dbNet_destroy $net
}

# Place a new cell on a spot; detailed placement legalizes it later
proc place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Find a spot just outside a partition, across the edge nearest one of its pins
set lockup_clearance 10.0
proc beside_pin {iterm} {
  lassign [center $iterm] x y
  set box [[$iterm getInst] getBBox]
  set edges [list \
    [list [expr {$x - [ord::dbu_to_microns [$box xMin]]}] -1 0] \
    [list [expr {[ord::dbu_to_microns [$box xMax]] - $x}] 1 0] \
    [list [expr {$y - [ord::dbu_to_microns [$box yMin]]}] 0 -1] \
    [list [expr {[ord::dbu_to_microns [$box yMax]] - $y}] 0 1]]
  lassign [lindex [lsort -real -index 0 $edges] 0] distance dx dy
  set step [expr {$distance + $::lockup_clearance}]
  return [list [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
}

# Sort the scan registers by clock, with their places
set registers {}
set left_off 0
dict for {inst clock} [scan_register_clocks] {
  if {$clock in $scan_clocks} {
    dict lappend registers $clock [list $inst {*}[center $inst] $clock]
  } else {
    incr left_off
  }
}
puts "scan: [join [lmap {clock items} $registers {format "%d on %s" [llength $items] $clock}] {, }], $left_off left off"

# Find each chain's ends: the partition pin that the RTL ties to the scan
# input, or else the scan output of the same index
set chains {}
foreach port [port_names scan_in*] {
  regexp {\[(\d+)\]} $port -> index
  set input [$db_block findBTerm $port]
  set end ""
  foreach {load inverted} [net_loads [$input getNet]] {
    if {[load_kind $load] eq "partition"} {
      set end $load
    }
  }
  if {$end eq ""} {
    set end [$db_block findBTerm "scan_out\[$index\]"]
    if {$end eq "NULL"} {
      error "scan: $port has no scan_out\[$index\] and reaches no partition"
    }
  }
  lassign [center $end] end_x end_y
  lappend chains [dict create index $index input $input end $end \
    start_y [lindex [center $input] 1] end_x $end_x end_y $end_y]
}
set chain_count [llength $chains]

# Share the registers among the chains by place. A chain back to an output
# of this block gets a band of rows and runs out along the band's far half
# and back along its near half. A segment into a partition gets a slice of
# columns, taken in the order of the partition pins, and runs towards its pin.
set all {}
foreach clock $scan_clocks {
  if {[dict exists $registers $clock]} {
    lappend all {*}[dict get $registers $clock]
  }
}
set into_partitions [expr {[load_kind [dict get [lindex $chains 0] end]] eq "partition"}]
if {$into_partitions} {
  set groups [split_even [lsort -real -index 1 $all] $chain_count]
  set by_end [lsort -real -index 1 [lmap chain $chains {list [dict get $chain index] [dict get $chain end_x]}]]
  set chain_groups {}
  foreach entry $by_end group $groups {
    dict set chain_groups [lindex $entry 0] $group
  }

  # Give every segment a register of the first chain clock at its head. The
  # scan inputs are timed against that clock, so a segment of other registers
  # alone would begin with a clock crossing out of the port. Trade one register
  # with the nearest segment that can spare one, to keep the lengths even.
  set first_clock [lindex $scan_clocks 0]
  set indexes [lmap entry $by_end {lindex $entry 0}]
  foreach index $indexes {
    set group [dict get $chain_groups $index]
    if {[lsearch -exact -index 3 $group $first_clock] >= 0} {
      continue
    }
    lassign [bounds $group] x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2}]
    set donors [lsort -real -index 1 [lmap other $indexes {
      set spare [lsearch -all -inline -exact -index 3 [dict get $chain_groups $other] $first_clock]
      if {[llength $spare] < 2} { continue }
      lassign [bounds [dict get $chain_groups $other]] ox0 oy0 ox1 oy1
      list $other [expr {abs(($ox0 + $ox1) / 2 - $middle)}]
    }]]
    if {[llength $donors] == 0} {
      error "scan: no segment can give segment $index a $first_clock register"
    }
    set donor [lindex $donors 0 0]
    set donor_group [dict get $chain_groups $donor]
    set taken [lindex [lsort -real -index 0 [lmap item [lsearch -all -inline -exact -index 3 $donor_group $first_clock] {
      list [expr {abs([lindex $item 1] - $middle)}] $item
    }]] 0 1]
    lassign [bounds $donor_group] dx0 dy0 dx1 dy1
    set given [lindex [lsort -real -index 0 [lmap item $group {
      list [expr {abs([lindex $item 1] - ($dx0 + $dx1) / 2)}] $item
    }]] 0 1]
    set donor_group [lreplace $donor_group [lsearch -exact $donor_group $taken] [lsearch -exact $donor_group $taken] $given]
    set group [lreplace $group [lsearch -exact $group $given] [lsearch -exact $group $given] $taken]
    dict set chain_groups $donor $donor_group
    dict set chain_groups $index $group
    puts "scan: segment $index takes [[lindex $taken 0] getName] from segment $donor"
  }
} else {
  set pin_y [dict get [lindex $chains 0] start_y]
  set by_distance [lsort -real -index 0 [lmap item $all {list [expr {abs([lindex $item 2] - $pin_y)}] $item}]]
  set chain_groups {}
  foreach chain $chains group [split_even [lmap entry $by_distance {lindex $entry 1}] $chain_count] {
    dict set chain_groups [dict get $chain index] $group
  }
}

# Give every run a register that can end it. A run of synchronizer stages
# alone would end on a stage that feeds the next clock's run, so trade one of
# its stages for a plain register of the same clock from the nearest segment
# that has two or more, which keeps every segment's length and clocks.
set indexes [lmap chain $chains {dict get $chain index}]
foreach index $indexes {
  foreach clock $scan_clocks {
    set group [dict get $chain_groups $index]
    set run [lsearch -all -inline -exact -index 3 $group $clock]
    if {[llength $run] == 0 || [llength [lmap item $run {
      if {[feeds_one_register [lindex $item 0]]} { continue }
      set item
    }]] > 0} {
      continue
    }
    lassign [bounds $group] x0 y0 x1 y1
    set middle [expr {($x0 + $x1) / 2}]
    set donors {}
    foreach other $indexes {
      if {$other == $index} { continue }
      set plain [lmap item [lsearch -all -inline -exact -index 3 [dict get $chain_groups $other] $clock] {
        if {[feeds_one_register [lindex $item 0]]} { continue }
        set item
      }]
      if {[llength $plain] < 2} { continue }
      lappend donors [list $other [lindex [lsort -real -index 0 [lmap item $plain {
        list [expr {abs([lindex $item 1] - $middle)}] $item
      }]] 0]]
    }
    if {[llength $donors] == 0} {
      error "scan: no segment can give segment $index a plain $clock register"
    }
    lassign [lindex [lsort -real -index {1 0} $donors] 0] donor nearest
    set taken [lindex $nearest 1]
    set given [lindex $run 0]
    set donor_group [dict get $chain_groups $donor]
    set donor_group [lreplace $donor_group [lsearch -exact $donor_group $taken] [lsearch -exact $donor_group $taken] $given]
    set group [lreplace $group [lsearch -exact $group $given] [lsearch -exact $group $given] $taken]
    dict set chain_groups $donor $donor_group
    dict set chain_groups $index $group
    puts "scan: segment $index trades [[lindex $given 0] getName] for [[lindex $taken 0] getName] of segment $donor"
  }
}

# Order each chain, one run of registers a clock
set orders {}
foreach chain $chains {
  set index [dict get $chain index]
  set group [dict get $chain_groups $index]
  lassign [bounds $group] x0 y0 x1 y1
  set toward_west [expr {[dict get $chain end_x] < ($x0 + $x1) / 2}]
  set end_below [expr {[dict get $chain end_y] < ($y0 + $y1) / 2}]
  set runs {}
  foreach clock $scan_clocks {
    set run [lsearch -all -inline -exact -index 3 $group $clock]
    if {[llength $run] > 0} {
      lappend runs $run
    }
  }
  set ordered {}
  foreach run $runs {
    set heading_home [expr {([llength $runs] - 1 - [llength $ordered]) % 2 == 0}]
    if {$into_partitions} {
      set run [serpentine $run [expr {$heading_home ? $toward_west : !$toward_west}] $end_below]
    } else {
      set by_distance [lsort -real -index 0 [lmap item $run {list [expr {abs([lindex $item 2] - $pin_y)}] $item}]]
      set near_half [lmap entry [lrange $by_distance 0 [expr {[llength $run] / 2 - 1}]] {lindex $entry 1}]
      set far_half [lmap entry [lrange $by_distance [expr {[llength $run] / 2}] end] {lindex $entry 1}]
      set run [concat [serpentine $far_half [expr {!$toward_west}] $end_below] [serpentine $near_half $toward_west $end_below]]
    }
    lappend ordered [settle_end $run]
  }
  dict set orders $index $ordered
}

# Take the partition pins off their scan inputs
foreach chain $chains {
  set end [dict get $chain end]
  if {[load_kind $end] eq "partition"} {
    set net [$end getNet]
    $end disconnect
    remove_dead_net $net
  }
}

# Stitch each chain, with a lockup latch after every run that a register of
# another clock or a partition follows. The latch holds while its register's
# clock is high: GATE_N is the enable's complement, so it takes the clock as it is.
# A latch between clocks sits at its register, on the register's clock net. A
# latch into a partition sits beside the partition pin, on the clock port's
# net, so that the long wire lies ahead of the latch, where the path has the
# whole period, and not behind it, where it has half.
set lockup_master [$db findMaster $lockup_cell]
set tie_high_master [$db findMaster $tie_high_cell]
set buffer_master [$db findMaster sg13g2_buf_1]
foreach chain $chains {
  set index [dict get $chain index]
  set end [dict get $chain end]
  set runs [dict get $orders $index]
  set net [[dict get $chain input] getNet]
  set runs_left [llength $runs]
  set lockups 0
  foreach run $runs {
    incr runs_left -1
    foreach item $run {
      set scan_input [[lindex $item 0] findITerm SCD]
      set tie_net [$scan_input getNet]
      $scan_input disconnect
      if {$tie_net ne "NULL"} {
        remove_dead_net $tie_net
      }
      $scan_input connect $net
      set q [[lindex $item 0] findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set q_net [odb::dbNet_create $db_block "[[lindex $item 0] getName]_scan_q"]
        $q connect $q_net
      }
      set net [$q getNet]
    }
    if {$runs_left == 0 && [load_kind $end] ne "partition"} {
      break
    }
    lassign [lindex $run end] last x y clock
    set clock_net [[$last findITerm CLK] getNet]
    if {$runs_left == 0} {
      set clock_net [[$db_block findBTerm $clock] getNet]
      lassign [beside_pin $end] x y
    }
    set name scan_lockup_${index}_$lockups
    set lockup [odb::dbInst_create $db_block $lockup_master $name]
    set tie [odb::dbInst_create $db_block $tie_high_master ${name}_tie]
    set tie_net [odb::dbNet_create $db_block ${name}_reset_b]
    [$tie findITerm $tie_high_pin] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm GATE_N] connect $clock_net
    [$lockup findITerm D] connect $net
    set net [odb::dbNet_create $db_block ${name}_q]
    [$lockup findITerm Q] connect $net
    place_at $lockup $x $y
    place_at $tie $x $y
    incr lockups
  }

  # Drive the partition pin, or the output port in place of its tie
  if {[load_kind $end] eq "partition"} {
    $end connect $net
  } else {
    set port_net [$end getNet]
    remove_drivers $port_net
    set buffer [odb::dbInst_create $db_block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net

    # Put the buffer beside the last register, so that the wire to the pin
    # loads the buffer and not the register's own logic
    place_at $buffer {*}[lrange [lindex $runs end end] 1 2]
  }
}

# Join the new latches, ties and buffers to the supplies
global_connect

check_scan_chains
