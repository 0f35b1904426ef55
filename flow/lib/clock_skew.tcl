# Clock skew and insertion delay across both levels
source $::env(FLOW_DIR)/lib/flat_design.tcl
set check clock_skew
set main_clock clk
set max_skew [env_limit MAX_SKEW_NS 0.6]
set mode func
set kinds {flip_flops latches sram_clock_pins}
set kind_names {flip_flops flip-flops latches latches sram_clock_pins {SRAM clock pins}}
set levels {top partition}

# Early and late arrival of one source edge of a clock at a pin, in whichever
# transition it reaches the pin; empty if the edge does not arrive
proc edge_arrival {pin clock edge corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  regsub -all {\W} $clock {\\&} quoted
  set edge_pattern [expr {$edge eq "^" ? "\\^" : "v"}]
  set time {(---|[-0-9.eE]+)}
  set found {}
  foreach line [split $text \n] {
    if {[regexp "^\\($quoted $edge_pattern\\) r $time:$time f $time:$time\\s*\$" $line -> rise_early rise_late fall_early fall_late]} {
      foreach early [list $rise_early $fall_early] late [list $rise_late $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          lappend found [list $early $late]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "$clock $edge reaches [get_full_name $pin] in both transitions at corner $corner"
  }
  return [lindex $found 0]
}

# Widen the range of one group by an insertion delay
proc widen {range_name group value pin} {
  upvar $range_name range
  if {![dict exists $range {*}$group min] || $value < [dict get $range {*}$group min]} {
    dict set range {*}$group min $value
    dict set range {*}$group min_pin $pin
  }
  if {![dict exists $range {*}$group max] || $value > [dict get $range {*}$group max]} {
    dict set range {*}$group max $value
    dict set range {*}$group max_pin $pin
  }
}

if {[catch {
  load_flat
  link_flat $mode

  # Take the clocks from the constraints, main clock first, unless CLOCKS names them
  if {[info exists ::env(CLOCKS)]} {
    set clocks $::env(CLOCKS)
  } else {
    set clocks [lsort [lmap object [all_clocks] {get_full_name $object}]]
  }
  set clocks [linsert [lsearch -all -inline -not -exact $clocks $main_clock] 0 $main_clock]
  foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
      error "$clock is no clock of the constraints in mode $mode"
    }
  }

  # Read back what the STA applies: derates and common-path pessimism removal
  set sdc $flat_dir/${check}_$mode.sdc
  write_sdc $sdc
  set file [open $sdc r]
  set derates {}
  set factors {cell_delay {early 1.0 late 1.0} net_delay {early 1.0 late 1.0}}
  set derates_cancel 1
  foreach line [split [read $file] \n] {
    if {![regexp {^set_timing_derate\s+(.*)$} $line -> arguments]} {
      continue
    }
    set arguments [string trim $arguments]
    lappend derates $arguments
    set words [regexp -all -inline {\S+} $arguments]
    set sides [lsearch -all -inline -regexp $words {^-(early|late)$}]
    set delays [lsearch -all -inline -regexp $words {^-(cell_delay|net_delay)$}]
    set numbers [lsearch -all -inline -regexp $words {^[0-9.]+$}]
    if {[llength $sides] != 1 || [llength $numbers] != 1 || [llength $words] != [llength $sides] + [llength $delays] + 1} {
      set derates_cancel 0
      continue
    }
    foreach delay [expr {[llength $delays] ? $delays : {-cell_delay -net_delay}}] {
      dict set factors [string range $delay 1 end] [string range $sides 1 end] [lindex $numbers 0]
    }
  }
  close $file
  dict for {delay sides} $factors {
    if {abs([dict get $sides early] + [dict get $sides late] - 2.0) > 1e-6} {
      set derates_cancel 0
    }
  }
  set crpr_enabled [sta::crpr_enabled]
  set crpr_mode $::sta_crpr_mode

  # Print the measurement once
  puts "$check: measured in mode $mode on the flat layout of both levels, at corners [join $corners { and }]"
  puts "$check:   the insertion delay of a sink is the mean of the early and late arrival of the edge that it is clocked on, counted from that edge at the clock's source port"
  if {![llength $derates]} {
    puts "$check:   the STA holds no derates"
  } elseif {$derates_cancel} {
    puts "$check:   the STA holds the derates [join $derates {, }], which cancel in that mean"
  } else {
    puts "$check:   the STA holds the derates [join $derates {, }], which do not cancel in that mean"
  }
  puts "$check:   skew is the spread of that insertion delay over a clock's flip-flops of both levels, and latches and SRAM clock pins are reported apart"
  puts "$check:   skew with derates is the latest late arrival minus the earliest early arrival over the same flip-flops"
  if {$crpr_enabled} {
    puts "$check:   the STA removes common-path pessimism (mode $crpr_mode) from its setup and hold checks, but the skew with derates compares pins one by one and takes no such credit, so it also counts the derates on the shared part of the tree"
  } else {
    puts "$check:   the STA removes no common-path pessimism, and neither does the skew with derates"
  }
  puts [format "%s:   only %s's skew is judged, against %.3f ns; the other clocks are reported for information" $check $main_clock $max_skew]

  # Fail on registers that no clock reaches, since they have no arrival to measure
  set clocked {}
  foreach object [all_clocks] {
    foreach pin [all_registers -clock $object -clock_pins] {
      dict set clocked [get_full_name $pin] 1
    }
  }
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    error "no clock reaches [llength $unclocked] register clock pins in mode $mode, such as [lindex $unclocked 0]"
  }
  puts "$check: every one of [dict size $clocked] register clock pins is reached by a clock"

  # Collect the sinks of each clock by kind and level; clock gates and the
  # registers that drive a clock are no sinks of the tree
  set sinks {}
  set counts {}
  foreach clock $clocks {
    set macros {}
    set latch_pins {}
    set seen {}
    dict set sinks $clock {}
    foreach kind $kinds {
      foreach level $levels {
        dict set counts $clock $kind $level 0
      }
    }
    foreach edge {^ v} option {-rise_clock -fall_clock} {
      foreach pin [all_registers $option $clock -clock_pins -level_sensitive] {
        dict set latch_pins [get_full_name $pin] 1
      }
      foreach pin [all_registers $option $clock -clock_pins] {
        set cell [$pin instance]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set master [[ord::get_db] findMaster [get_property $cell ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
          dict set macros [get_full_name $cell] $edge
          continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            set drives_clock 1
          }
        }
        if {$drives_clock} {
          continue
        }
        set kind [expr {[dict exists $latch_pins $name] ? "latches" : "flip_flops"}]
        set level [expr {[lindex [split $name /] 0] in $partitions ? "partition" : "top"}]
        dict lappend sinks $clock [list $name $kind $level $edge]
        dict set counts $clock $kind $level [expr {[dict get $counts $clock $kind $level] + 1}]
      }
    }

    # Take every clock input of an SRAM that carries this clock, not only its
    # register clock pin, because the BIST clock pin hangs on the same tree
    dict for {macro edge} $macros {
      foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
        if {$clock in [lmap object [get_property $pin clocks] {get_full_name $object}]} {
          set name [get_full_name $pin]
          set level [expr {[lindex [split $name /] 0] in $partitions ? "partition" : "top"}]
          dict lappend sinks $clock [list $name sram_clock_pins $level $edge]
          dict set counts $clock sram_clock_pins $level [expr {[dict get $counts $clock sram_clock_pins $level] + 1}]
        }
      }
    }

    # State which levels lack a kind of sink
    set flip_flops [expr {[dict get $counts $clock flip_flops top] + [dict get $counts $clock flip_flops partition]}]
    if {$flip_flops == 0} {
      error "$clock clocks no flip-flops in mode $mode"
    }
    set line {}
    foreach kind $kinds {
      set parts {}
      foreach level $levels {
        if {[dict get $counts $clock $kind $level]} {
          lappend parts "[dict get $counts $clock $kind $level] $level"
        }
      }
      lappend line "[dict get $kind_names $kind] [expr {[llength $parts] ? [join $parts { + }] : "none"}]"
    }
    puts "$check: $clock sinks: [join $line {, }]"
    foreach level $levels {
      if {[dict get $counts $clock flip_flops $level] == 0} {
        if {$clock eq $main_clock} {
          error "$clock has no flip-flops in the ${level} level, so that level is missing"
        }
        puts "$check: $clock clocks no flip-flops in the $level level, so its figures cover the [lsearch -inline -not $levels $level] level alone"
      }
    }
    if {$clock eq $main_clock && [dict get $counts $clock sram_clock_pins partition] + [dict get $counts $clock sram_clock_pins top] == 0} {
      error "$clock reaches no SRAM clock pin"
    }
  }

  # Measure each sink at each corner; any sink without an arrival fails the check
  set results {}
  foreach corner $corners {
    foreach clock $clocks {
      set sources [get_property [get_clocks $clock] sources]
      if {[llength $sources] != 1} {
        error "$clock has [llength $sources] sources, expected 1"
      }
      set offsets {}
      foreach edge {^ v} {
        set arrival [edge_arrival [lindex $sources 0] $clock $edge $corner]
        if {![llength $arrival]} {
          error "no $clock $edge arrival at its source at corner $corner"
        }
        dict set offsets $edge [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}]
      }

      set range {}
      set missing {}
      foreach sink [dict get $sinks $clock] {
        lassign $sink name kind level edge
        set arrival [edge_arrival [get_pins $name] $clock $edge $corner]
        if {![llength $arrival]} {
          lappend missing $name
          continue
        }
        set early [expr {[lindex $arrival 0] - [dict get $offsets $edge]}]
        set late [expr {[lindex $arrival 1] - [dict get $offsets $edge]}]
        set insertion [expr {($early + $late) / 2}]
        widen range [list $kind $level] $insertion $name
        if {$kind eq "flip_flops"} {
          widen range {flip_flops both} $insertion $name
          widen range early $early $name
          widen range late $late $name
        }
      }
      if {[llength $missing]} {
        error "no $clock arrival at [llength $missing] of [llength [dict get $sinks $clock]] sinks at corner $corner, such as [lindex $missing 0]"
      }

      set skew [expr {[dict get $range flip_flops both max] - [dict get $range flip_flops both min]}]
      set skew_with_derates [expr {[dict get $range late max] - [dict get $range early min]}]
      dict set results $clock $corner [dict create skew $skew skew_with_derates $skew_with_derates range $range]
    }
  }

  # Print the figures by clock, corner and level
  puts [format "%s: %-9s %-6s %-10s %-16s %6s %8s %8s" $check clock corner level sinks count "min ns" "max ns"]
  foreach clock $clocks {
    foreach corner $corners {
      set figures [dict get $results $clock $corner]
      foreach kind $kinds {
        foreach level $levels {
          if {[dict exists $figures range $kind $level]} {
            puts [format "%s: %-9s %-6s %-10s %-16s %6d %8.3f %8.3f" $check $clock $corner $level \
              [dict get $kind_names $kind] [dict get $counts $clock $kind $level] \
              [dict get $figures range $kind $level min] [dict get $figures range $kind $level max]]
          }
        }
      }
      puts [format "%s: %-9s %-6s skew %.3f ns from %s to %s, with derates %.3f ns" $check $clock $corner \
        [dict get $figures skew] [dict get $figures range flip_flops both min_pin] \
        [dict get $figures range flip_flops both max_pin] [dict get $figures skew_with_derates]]
    }
  }
} message]} {
  give_up $check $message
}

# Judge the main clock's skew at its worst corner
set worst_corner ""
set by_corner {}
foreach corner $corners {
  set skew [dict get $results $main_clock $corner skew]
  if {$worst_corner eq "" || $skew > [dict get $results $main_clock $worst_corner skew]} {
    set worst_corner $corner
  }
  lappend by_corner [format "%s %.3f" $corner $skew]
}
set skew [format %.3f [dict get $results $main_clock $worst_corner skew]]
set passed [expr {$skew <= $max_skew}]

# Write the figures and the verdict
set measurement [json_object [list \
  mode [json_string $mode] \
  corners [json_array [lmap corner $corners {json_string $corner}]] \
  insertion [json_string "mean of early and late arrival of the edge that the sink is clocked on, from that edge at the clock's source port"] \
  skew [json_string "spread of insertion delay over the clock's flip-flops of both levels; latches and SRAM clock pins left out"] \
  skew_with_derates [json_string "latest late minus earliest early arrival over the same flip-flops, with no common-path credit"] \
  derates [json_array [lmap derate $derates {json_string $derate}]] \
  derates_cancel_in_mean [expr {$derates_cancel ? "true" : "false"}] \
  crpr_enabled [expr {$crpr_enabled ? "true" : "false"}] \
  crpr_mode [json_string $crpr_mode] \
  crpr_in_skew false]]

set clock_pairs {}
foreach clock $clocks {
  set sink_pairs {}
  foreach kind $kinds {
    lappend sink_pairs $kind [json_object [concat {*}[lmap level $levels {list $level [dict get $counts $clock $kind $level]}]]]
  }
  set corner_pairs {}
  foreach corner $corners {
    set figures [dict get $results $clock $corner]
    set insertion_pairs {}
    foreach kind $kinds {
      set level_pairs {}
      foreach level [concat $levels both] {
        if {[dict exists $figures range $kind $level]} {
          set range [dict get $figures range $kind $level]
          lappend level_pairs $level [json_object [list \
            min_ns [format %.3f [dict get $range min]] max_ns [format %.3f [dict get $range max]] \
            min_pin [json_string [dict get $range min_pin]] max_pin [json_string [dict get $range max_pin]]]]
        }
      }
      lappend insertion_pairs $kind [json_object $level_pairs]
    }
    lappend corner_pairs $corner [json_object [list \
      skew_ns [format %.3f [dict get $figures skew]] \
      skew_with_derates_ns [format %.3f [dict get $figures skew_with_derates]] \
      earliest_pin [json_string [dict get $figures range flip_flops both min_pin]] \
      latest_pin [json_string [dict get $figures range flip_flops both max_pin]] \
      insertion_ns [json_object $insertion_pairs]]]
  }
  set missing_levels {}
  foreach level $levels {
    if {![dict get $counts $clock flip_flops $level]} {
      lappend missing_levels [json_string $level]
    }
  }
  lappend clock_pairs $clock [json_object [list \
    judged [expr {$clock eq $main_clock ? "true" : "false"}] \
    max_skew_ns [expr {$clock eq $main_clock ? $max_skew : "null"}] \
    sinks [json_object $sink_pairs] \
    levels_without_flip_flops [json_array $missing_levels] \
    by_corner [json_object $corner_pairs]]]
}

set pairs [list clock [json_string $main_clock] skew_ns $skew skew_at [json_string $worst_corner] max_skew_ns $max_skew \
  registers [expr {[dict get $counts $main_clock flip_flops top] + [dict get $counts $main_clock flip_flops partition]}] \
  partition_registers [dict get $counts $main_clock flip_flops partition] \
  measurement $measurement clocks [json_object $clock_pairs]]
puts "$check: took [expr {[clock seconds] - $start}] s"
puts [format "%s %s: %s skew %.3f ns at corner %s (%s), limit %.3f ns, over %d flip-flop clock pins of both levels" \
  [expr {$passed ? "PASS" : "FAIL"}] $check $main_clock $skew $worst_corner [join $by_corner ", "] \
  $max_skew [expr {[dict get $counts $main_clock flip_flops top] + [dict get $counts $main_clock flip_flops partition]}]]
write_figures $check $pairs $passed
