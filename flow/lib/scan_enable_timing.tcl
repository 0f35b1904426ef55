# Scan enable timing across both levels
source $::env(FLOW_DIR)/lib/flat_design.tcl
set check scan_enable_timing
set mode shift
set port_name $scan_enable_port
set min_slack [env_limit MIN_SLACK_NS 0.0]
set path_count 5
# The kit's scan flip-flops name their scan enable SCE, as the clock gate does
set targets {
  clock_gates {sg13g2_slgcp_1 SCE}
  scan_flip_flops {sg13g2_sdf* SCE}
}
set sides {setup {slow max} hold {fast min}}

# The TAP's two clock gates take scan_en too, but jtag_tck is no scan clock and
# the TAP is off the chains, so pins that only jtag_tck clocks are listed and
# left out
set unchecked_clocks {jtag_tck}

# The case value that the constraints put on the port, or none
proc port_case_value {file} {
  write_sdc $file
  set channel [open $file r]
  set value none
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> case ports] \
        && $::port_name in $ports} {
      set value $case
    }
  }
  close $channel
  return $value
}

# The level of a pin: top or the partition instance that holds it
proc level_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {$head in $::partitions ? $head : "top"}]
}

# Arrival of a clock's rising edge at the port through its input delay, early
# or late, from the timer's report; the paths' arrivals count from it
proc port_arrival {port clock corner delay} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $port]
  regsub -all {\W} $clock {\\&} quoted
  set time {([-0-9.eE]+)}
  set found {}
  foreach line [split $text \n] {
    if {[regexp "^\\($quoted \\^\\) r $time:$time f $time:$time\\s*\$" $line -> rise_early rise_late fall_early fall_late]} {
      lappend found [expr {$delay eq "max" ? max($rise_late, $fall_late) : min($rise_early, $fall_early)}]
    }
  }
  if {[llength $found] != 1} {
    error "no single arrival of $clock at [get_full_name $port] at corner $corner in: [string trim $text]"
  }
  return [lindex $found 0]
}

# Describe a figure and where it is, for the result line
proc at {value pin} {
  return [format "%.3f ns at %s" $value $pin]
}

if {[catch {
  load_flat
  link_flat $mode
  set levels [concat top $partitions]

  # Lift the case value on the port so that its change is timed
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1} {
    error "the top has no port $port_name"
  }
  set case_before [port_case_value $flat_dir/${check}_$mode.sdc]
  unset_case_analysis $port
  set case_after [port_case_value $flat_dir/${check}_${mode}_lifted.sdc]
  if {$case_after ne "none"} {
    error "case analysis still holds $port_name at $case_after after unset_case_analysis"
  }
  puts "$check: mode $mode, case analysis on $port_name lifted (it was $case_before)"

  # Find the scan enable pins of both levels, by kind and level
  set pins {}
  set left_out {}
  set kind_of {}
  set counts {}
  dict for {kind target} $targets {
    lassign $target master pin_name
    foreach level $levels {
      dict set counts $level $kind 0
    }
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $master"]
    foreach cell $cells {
      set found [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $pin_name"]
      if {[llength $found] != 1} {
        error "[get_full_name $cell] ([get_property $cell ref_name]) has no $pin_name pin"
      }
      set name [get_full_name $found]
      set cell_clocks [lsort -unique [lmap clock [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] {get_full_name $clock}]]
      set scan_clocks [lmap clock $cell_clocks {expr {$clock in $unchecked_clocks ? [continue] : $clock}}]
      if {[llength $cell_clocks] > 0 && [llength $scan_clocks] == 0} {
        lappend left_out $name
        continue
      }
      lappend pins $found
      dict set kind_of $name $kind
      set level [level_of $name]
      dict set counts $level $kind [expr {[dict get $counts $level $kind] + 1}]
    }
  }
  foreach level $levels {
    foreach kind [dict keys $targets] {
      if {[dict get $counts $level $kind] == 0} {
        error "found no $kind in $level"
      }
    }
    puts [format "%s: %-14s %5d clock gate SCE pins, %5d scan flip-flop SCE pins" $check $level \
      [dict get $counts $level clock_gates] [dict get $counts $level scan_flip_flops]]
  }
  puts "$check: [llength $pins] scan enable pins in all; [llength $left_out] left out, clocked only by [join $unchecked_clocks {, }]: [join $left_out {, }]"

  # Time every pin from the port: the worst path to each, with its slack, its
  # capturing clock and its arrival counted from the port's input delay
  set timed {}
  set report $flat_dir/$check.rpt
  file delete $report
  dict for {side setting} $sides {
    lassign $setting corner delay
    set ends [find_timing_paths -from $port -to $pins -path_delay $delay -scenes $corner \
                -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no $side paths from $port_name at corner $corner"
    }
    set launch {}
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      if {$from ne $port_name} {
        error "a $side path to $to starts at $from, not at $port_name"
      }
      if {![dict exists $kind_of $to]} {
        error "a $side path from $port_name ends at $to, which is no scan enable pin"
      }
      set launch_clock [get_full_name [get_property $end startpoint_clock]]
      if {![dict exists $launch $launch_clock]} {
        dict set launch $launch_clock [port_arrival $port $launch_clock $corner $delay]
      }
      set clock [get_full_name [get_property $end endpoint_clock]]
      set slack [get_property $end slack]
      set arrival [get_property $end arrival]
      if {![string is double -strict $slack] || ![string is double -strict $arrival] || abs($slack) > 1e6} {
        error "the $side path to $to at corner $corner has slack '$slack' and arrival '$arrival'"
      }
      set arrival [expr {$arrival - [dict get $launch $launch_clock]}]
      if {$arrival < 0} {
        error "the $side path to $to at corner $corner arrives [format %.3f $arrival] ns after the port's input delay"
      }
      if {![dict exists $timed $side $to] || $slack < [lindex [dict get $timed $side $to] 0]} {
        dict set timed $side $to [list $slack $arrival $clock]
      }
    }
    puts "$check: $side at corner $corner: paths to [dict size [dict get $timed $side]] of [llength $pins] pins, launched by [join [dict keys $launch] {, }]"

    with_output_to_variable text [list report_checks -from $port -to $pins -path_delay $delay -scenes $corner \
      -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      error "report_checks gave no $side path from $port_name at corner $corner"
    }
    set file [open $report a]
    puts $file "Mode $mode, corner $corner, worst $side paths from $port_name to scan enable pins in each path group, case analysis lifted\n$text"
    close $file
  }

  # Collect the figures by level and by capturing clock, and the pins that a
  # side does not reach
  set unreached {}
  set figures {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set level [level_of $name]
    set reached 1
    set clock {no path}
    dict for {side setting} $sides {
      if {![dict exists $timed $side $name]} {
        dict lappend unreached $side $name
        set reached 0
        continue
      }
      lassign [dict get $timed $side $name] slack arrival clock
      foreach scope [list $level clock:$clock all] {
        if {![dict exists $figures $scope ${side}_slack] || $slack < [dict get $figures $scope ${side}_slack]} {
          dict set figures $scope ${side}_slack $slack
          dict set figures $scope ${side}_pin $name
        }
        if {$side eq "setup" && (![dict exists $figures $scope longest_arrival] || $arrival > [dict get $figures $scope longest_arrival])} {
          dict set figures $scope longest_arrival $arrival
          dict set figures $scope longest_pin $name
        }
        if {$side eq "hold" && (![dict exists $figures $scope shortest_arrival] || $arrival < [dict get $figures $scope shortest_arrival])} {
          dict set figures $scope shortest_arrival $arrival
          dict set figures $scope shortest_pin $name
        }
      }
    }
    foreach scope [list $level clock:$clock all] {
      foreach key {found reached} value [list 1 $reached] {
        dict set figures $scope $key [expr {([dict exists $figures $scope $key] ? [dict get $figures $scope $key] : 0) + $value}]
      }
    }
  }
  set clocks {}
  foreach scope [dict keys $figures] {
    if {[string match clock:* $scope]} {
      lappend clocks [string range $scope 6 end]
    }
  }
  set clocks [lsort $clocks]
  foreach scope [concat $levels [lmap clock $clocks {string cat clock: $clock}]] {
    set line [format "%s: %-18s %5d of %5d pins reached" $check [string map {{clock:no path} {no path} clock: {clock }} $scope] \
      [dict get $figures $scope reached] [dict get $figures $scope found]]
    foreach key {setup_slack hold_slack longest_arrival} label {{setup slack} {hold slack} {longest arrival}} {
      if {[dict exists $figures $scope $key]} {
        append line [format ", %s %.3f ns" $label [dict get $figures $scope $key]]
      } else {
        append line ", no $label"
      }
    }
    puts $line
  }
  dict for {side names} $unreached {
    puts "$check: $side at corner [lindex [dict get $sides $side] 0] times no path from $port_name to [llength $names] pins, such as [lindex $names 0]"
  }
  foreach key {setup_slack hold_slack longest_arrival shortest_arrival} {
    if {![dict exists $figures all $key]} {
      error "no $key figure from $port_name"
    }
  }

  # Add the path of the longest arrival to the report
  with_output_to_variable text [list report_checks -from $port -to [get_pins [dict get $figures all longest_pin]] \
    -path_delay max -scenes [lindex [dict get $sides setup] 0] -format full_clock_expanded -digits 3]
  set file [open $report a]
  puts $file "Mode $mode, corner [lindex [dict get $sides setup] 0], the longest arrival from $port_name\n$text"
  close $file
} message]} {
  give_up $check $message
}

# Judge the slacks and the reach
set all [dict get $figures all]
set passed [expr {[dict get $all reached] == [dict get $all found] \
  && [dict get $all setup_slack] >= $min_slack && [dict get $all hold_slack] >= $min_slack}]

# Name the capturing clocks of the pins that miss, for the result line
set missing {}
foreach pin $pins {
  set name [get_full_name $pin]
  set miss 0
  set clock {}
  dict for {side setting} $sides {
    if {![dict exists $timed $side $name]} {
      set miss 1
    } else {
      set clock [lindex [dict get $timed $side $name] 2]
      if {[lindex [dict get $timed $side $name] 0] < $min_slack} {
        set miss 1
      }
    }
  }
  if {$miss} {
    dict incr missing [expr {$clock eq "" ? "no path" : $clock}]
  }
}

# Write the figures and the verdict
proc scope_pairs {scope_figures} {
  set pairs [list pins_found [dict get $scope_figures found] pins_reached [dict get $scope_figures reached]]
  foreach key {setup_slack hold_slack longest_arrival shortest_arrival} pin {setup_pin hold_pin longest_pin shortest_pin} {
    if {[dict exists $scope_figures $key]} {
      lappend pairs ${key}_ns [format %.3f [dict get $scope_figures $key]] $pin [json_string [dict get $scope_figures $pin]]
    }
  }
  return $pairs
}
set level_pairs {}
foreach level $levels {
  lappend level_pairs $level [json_object [concat [list \
    clock_gate_pins [dict get $counts $level clock_gates] \
    scan_flip_flop_pins [dict get $counts $level scan_flip_flops]] [scope_pairs [dict get $figures $level]]]]
}
set clock_pairs {}
foreach clock $clocks {
  lappend clock_pairs $clock [json_object [scope_pairs [dict get $figures clock:$clock]]]
}
set unreached_pairs {}
dict for {side setting} $sides {
  set names [expr {[dict exists $unreached $side] ? [dict get $unreached $side] : {}}]
  lappend unreached_pairs $side [json_object [list count [llength $names] \
    pins [json_array [lmap name [lrange $names 0 19] {json_string $name}]]]]
}
set pairs [list mode [json_string $mode] port [json_string $port_name] \
  case_value_lifted [json_string $case_before] min_slack_ns $min_slack \
  setup_corner [json_string [lindex [dict get $sides setup] 0]] hold_corner [json_string [lindex [dict get $sides hold] 0]] \
  arrival_from [json_string "the port's input delay, so that the modelled driving cell counts"] \
  {*}[scope_pairs $all] \
  left_out [json_array [lmap name $left_out {json_string $name}]] \
  failing_pins_by_clock [json_object [concat {*}[lmap {clock count} $missing {list $clock $count}]]] \
  unreached [json_object $unreached_pairs] by_level [json_object $level_pairs] by_clock [json_object $clock_pairs] \
  report [json_string $report]]
set misses [join [lmap {clock count} $missing {expr {$clock eq "no path" ? "$count with no path" : "$count on $clock"}}] {, }]
puts "$check: took [expr {[clock seconds] - $start}] s"
puts [format "%s %s: %d of %d scan enable pins reached from %s in mode %s%s, setup slack %s (slow), hold slack %s (fast), longest arrival from the port %s, limit %.3f ns" \
  [expr {$passed ? "PASS" : "FAIL"}] $check [dict get $all reached] [dict get $all found] $port_name $mode \
  [expr {[llength $missing] ? " (pins that miss: $misses)" : ""}] \
  [at [dict get $all setup_slack] [dict get $all setup_pin]] [at [dict get $all hold_slack] [dict get $all hold_pin]] \
  [at [dict get $all longest_arrival] [dict get $all longest_pin]] $min_slack]
write_figures $check $pairs $passed
