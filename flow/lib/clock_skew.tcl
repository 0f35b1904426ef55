# Main-clock skew across both levels
source $::env(FLOW_DIR)/lib/flat_design.tcl
set check clock_skew
set clock clk
set max_skew [expr {[info exists ::env(MAX_SKEW_NS)] ? $::env(MAX_SKEW_NS) : 0.6}]

set start [clock seconds]
if {[catch {
  puts "$check: reading both levels"
  load_flat
  link_flat
  read_mode func

  # Collect the clock pins of the rising-edge registers; macros and clock gates
  # are no sinks of the tree
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    set master [[ord::get_db] findMaster [get_property $cell ref_name]]
    if {$master ne "NULL" && [$master isBlock]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend sinks $pin
    }
  }
  set partition_sinks 0
  foreach pin $sinks {
    incr partition_sinks [expr {[lindex [split [get_full_name $pin] /] 0] in $partitions}]
  }
  puts "$check: [llength $sinks] register clock pins, $partition_sinks of them in the partitions"
  if {$partition_sinks == 0 || $partition_sinks == [llength $sinks]} {
    error "the registers of one level are missing"
  }

  # Take each pin's arrival midway between early and late, which leaves the
  # derates out, and keep the extremes by level
  set results {}
  foreach corner $corners {
    set extremes {}
    set unread 0
    foreach pin $sinks {
      set name [get_full_name $pin]
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.eE\]+):(\[-0-9.eE\]+)" $text -> early late]} {
        incr unread
        continue
      }
      set arrival [expr {($early + $late) / 2}]
      set level [expr {[lindex [split $name /] 0] in $partitions ? "partition" : "top"}]
      foreach group [list all $level] {
        if {![dict exists $extremes $group] || $arrival < [dict get $extremes $group min]} {
          dict set extremes $group min $arrival
          dict set extremes $group min_pin $name
        }
        if {![dict exists $extremes $group max] || $arrival > [dict get $extremes $group max]} {
          dict set extremes $group max $arrival
          dict set extremes $group max_pin $name
        }
      }
      if {![dict exists $extremes all late_max] || $late > [dict get $extremes all late_max]} {
        dict set extremes all late_max $late
      }
      if {![dict exists $extremes all early_min] || $early < [dict get $extremes all early_min]} {
        dict set extremes all early_min $early
      }
    }
    if {$unread > 0} {
      error "no $clock arrival at $unread register clock pins at corner $corner"
    }
    set skew [expr {[dict get $extremes all max] - [dict get $extremes all min]}]
    dict set results $corner [dict create \
      skew_ns [format %.3f $skew] \
      latency_min_ns [format %.3f [dict get $extremes all min]] \
      latency_max_ns [format %.3f [dict get $extremes all max]] \
      earliest_pin [dict get $extremes all min_pin] \
      latest_pin [dict get $extremes all max_pin] \
      top_latency_ns [format "%.3f %.3f" [dict get $extremes top min] [dict get $extremes top max]] \
      partition_latency_ns [format "%.3f %.3f" [dict get $extremes partition min] [dict get $extremes partition max]] \
      skew_with_derates_ns [format %.3f [expr {[dict get $extremes all late_max] - [dict get $extremes all early_min]}]]]
    puts [format "%s: %-4s skew %.3f ns, latency %.3f to %.3f ns (top %s, partitions %s), with the derates %.3f ns" \
      $check $corner $skew [dict get $extremes all min] [dict get $extremes all max] \
      [dict get $results $corner top_latency_ns] [dict get $results $corner partition_latency_ns] \
      [dict get $results $corner skew_with_derates_ns]]
  }
} message]} {
  give_up $check $message
}

# Write the figures and the verdict
set worst_corner ""
set by_corner {}
dict for {corner figures} $results {
  if {$worst_corner eq "" || [dict get $figures skew_ns] > [dict get $results $worst_corner skew_ns]} {
    set worst_corner $corner
  }
  lappend by_corner "$corner [dict get $figures skew_ns]"
}
set skew [dict get $results $worst_corner skew_ns]
set passed [expr {$skew <= $max_skew}]
set pairs [list skew_ns $skew skew_at [json_string $worst_corner] max_skew_ns $max_skew \
  registers [llength $sinks] partition_registers $partition_sinks]
set corner_pairs {}
dict for {corner figures} $results {
  set figure_pairs {}
  dict for {key value} $figures {
    lappend figure_pairs $key [expr {[string is double -strict $value] ? $value : [json_string $value]}]
  }
  lappend corner_pairs $corner [json_object $figure_pairs]
}
lappend pairs by_corner [json_object $corner_pairs]
puts "$check: took [expr {[clock seconds] - $start}] s"
puts [format "%s %s: %s skew %.3f ns at corner %s (%s), limit %.3f ns, over %d register clock pins of both levels" \
  [expr {$passed ? "PASS" : "FAIL"}] $check $clock $skew $worst_corner [join $by_corner ", "] \
  $max_skew [llength $sinks]]
write_figures $check $pairs $passed
