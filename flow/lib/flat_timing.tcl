# Flat timing of both levels
source $::env(FLOW_DIR)/lib/flat_design.tcl
set check flat_timing
set modes $::env(MODES)
set min_slack [env_limit MIN_SLACK_NS 0.0]
set path_count 3

# Describe the worst paths that pass a partition's ports
proc crossing_paths {pins delay corner} {
  set paths {}
  foreach end [find_timing_paths -through $pins -path_delay $delay -scenes $corner \
                 -group_path_count $::path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [dict create \
      from [get_full_name [get_property $end startpoint]] \
      to [get_full_name [get_property $end endpoint]] \
      slack [get_property $end slack]]
  }
  return [lrange [lsort -real -index 5 $paths] 0 [expr {$::path_count - 1}]]
}

if {[catch {
  load_flat
  set results {}
  set report $flat_dir/$check.rpt
  file delete $report

  foreach mode $modes {
    link_flat $mode
    set ports [get_pins -of_objects [get_cells $partitions]]
    puts "$check: mode $mode, [llength $ports] partition ports"

    foreach corner $corners {
      set scene [sta::find_scene $corner]
      set figures {}
      foreach side {setup hold} delay {max min} {
        # A scene without paths gives a worst slack of about 1e30 s
        set wns [sta::worst_slack_scene $scene $delay]
        if {abs($wns) > 1.0} {
          error "no $side paths in mode $mode at corner $corner"
        }
        dict set figures ${side}_wns_ns [format %.3f [expr {1e9 * $wns}]]
        dict set figures ${side}_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $delay]}]]
        set paths [crossing_paths $ports $delay $corner]
        if {![llength $paths]} {
          error "no $side paths across a partition boundary in mode $mode at corner $corner"
        }
        dict set figures crossing_${side}_wns_ns [format %.3f [dict get [lindex $paths 0] slack]]
        dict set figures crossing_${side}_paths $paths
        with_output_to_variable text [list report_checks -through $ports -path_delay $delay -scenes $corner \
          -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3]
        set file [open $report a]
        puts $file "Mode $mode, corner $corner, $side paths across a partition boundary\n$text"
        close $file
      }
      dict set results $mode $corner $figures
      puts [format "%s: %-7s %-4s setup WNS %7.3f TNS %8.3f, hold WNS %7.3f TNS %8.3f, across partitions setup %7.3f hold %7.3f ns" \
        $check $mode $corner {*}[lmap key {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns crossing_setup_wns_ns crossing_hold_wns_ns} {dict get $figures $key}]]
    }
  }
} message]} {
  give_up $check $message
}

# Find the worst of each figure over modes and corners
set worst {}
dict for {mode by_corner} $results {
  dict for {corner figures} $by_corner {
    foreach key {setup_wns_ns hold_wns_ns crossing_setup_wns_ns crossing_hold_wns_ns setup_tns_ns hold_tns_ns} {
      set value [dict get $figures $key]
      if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value "$mode $corner"]
      }
    }
  }
}
set passed [expr {[lindex [dict get $worst setup_wns_ns] 0] >= $min_slack && [lindex [dict get $worst hold_wns_ns] 0] >= $min_slack}]

# Write the figures and the verdict
set pairs [list min_slack_ns $min_slack modes [json_array [lmap mode $modes {json_string $mode}]]]
foreach key [dict keys $worst] {
  lassign [dict get $worst $key] value where
  lappend pairs $key $value ${key}_at [json_string $where]
}
set by_mode {}
dict for {mode by_corner} $results {
  set corner_pairs {}
  dict for {corner figures} $by_corner {
    set figure_pairs {}
    dict for {key value} $figures {
      if {[string match *_paths $key]} {
        set value [json_array [lmap path $value {json_object [list \
          from [json_string [dict get $path from]] to [json_string [dict get $path to]] slack_ns [dict get $path slack]]}]]
      }
      lappend figure_pairs $key $value
    }
    lappend corner_pairs $corner [json_object $figure_pairs]
  }
  lappend by_mode $mode [json_object $corner_pairs]
}
lappend pairs by_mode [json_object $by_mode] report [json_string $report]
puts "$check: took [expr {[clock seconds] - $start}] s"
puts [format "%s %s: setup WNS %.3f ns (%s), hold WNS %.3f ns (%s), across partitions setup %.3f hold %.3f ns, limit %.3f ns, over %d modes at 2 corners" \
  [expr {$passed ? "PASS" : "FAIL"}] $check \
  {*}[dict get $worst setup_wns_ns] {*}[dict get $worst hold_wns_ns] \
  [lindex [dict get $worst crossing_setup_wns_ns] 0] [lindex [dict get $worst crossing_hold_wns_ns] 0] \
  $min_slack [llength $modes]]
write_figures $check $pairs $passed
