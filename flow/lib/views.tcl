# Partition timing view of one corner
source $::env(FLOW_DIR)/lib/flow.tcl
set corner $::env(CORNER)

# Leave out the ports' driving cells, which write_timing_model would count into every arc
rename set_driving_cell {}
proc set_driving_cell {args} {}

# Time a routed partition on its extracted wires and built tree
set stage $::env(VIEW_STAGE)
load_stage $stage $corner [expr {$stage in {cts route eco final}}]
if {$stage in {route eco final}} {
  # Extract as sign-off does, with the corner's capacitance scale
  read_extracted_parasitics [list $corner] $block_dir/views/parasitics_$corner
} else {
  estimate_parasitics -placement
}
file mkdir $block_dir/views
write_timing_model -corner $corner -library_name ${block}_$corner $block_dir/views/${block}_$corner.lib

# Give the view's clock tree arcs the earliest and latest arrival of clk at
# the registers and banks behind the clock gates, where write_timing_model
# stops at the gates. The top's tree balances its own flip-flops against
# these arcs.
# At the top, the partitions' clk pins are left out, since their trees are
# in their own views, and so are the TAP and coefficient registers, which
# have no arrival of clk. The other clocks' arcs stay as written.
proc clock_edge_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set time {([-0-9.eE]+)}
  foreach line [split $text \n] {
    if {[regexp "^\\(clk \\^\\) r $time:$time f \\S+\\s*\$" $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "views: no rising arrival of clk at [get_full_name $pin]"
}

set source [clock_edge_arrival [get_ports clk]]
set latencies {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "dmu_stripe"} {
    continue
  }
  lappend latencies [expr {[clock_edge_arrival $pin] - $source}]
}
if {[llength $latencies] == 0} {
  error "views: no flip-flop clock pins"
}
set flop_latency [dict create min_clock_tree_path [tcl::mathfunc::min {*}$latencies] \
  max_clock_tree_path [tcl::mathfunc::max {*}$latencies]]

set view_file $block_dir/views/${block}_$corner.lib
set file [open $view_file]
set lines [split [read $file] \n]
close $file
set kind ""
set offset ""
set patched {}
set pin_name ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
    set kind ""
  } elseif {$pin_name eq "clk" && [regexp {timing_type : (min_clock_tree_path|max_clock_tree_path);} $line -> kind]} {
    set offset ""
  } elseif {$kind ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head numbers tail]} {
    set values [split $numbers ,]
    if {$offset eq ""} {
      set offset [expr {[dict get $flop_latency $kind] - [lindex $values 0]}]
      puts "views: $kind of $corner moved by [format %.3f $offset] ns to [format %.3f [dict get $flop_latency $kind]] ns"
      dict set patched $kind 1
    }
    set line "$head[join [lmap value $values {format %.5f [expr {$value + $offset}]}] ,]$tail"
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set kind ""
  }
  lappend moved_lines $line
}
if {[dict size $patched] != 2} {
  error "views: found [dict size $patched] of the two clock tree path arcs of clk in $view_file"
}
set file [open $view_file w]
puts -nonewline $file [join $moved_lines \n]
close $file
