# Flat design of both levels
source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/$block/setup.tcl
set flat_dir $::env(FLAT_DIR)
set figures_dir $::env(FIGURES_DIR)
file mkdir $flat_dir $figures_dir
set corners {slow fast}
set start [clock seconds]

# The kit's extraction rules are nominal only, so the slow corner takes 1.12
# times their capacitance and the fast corner 0.88 times, as the sign-off run
# does; resistance stays nominal at both
set capacitance_scale {slow 1.12 fast 0.88}

# A limit from the environment, else its default
proc env_limit {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

# JSON text of a string, an object from key and JSON value pairs, and an array
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_object {pairs} {
  set members {}
  foreach {key value} $pairs {
    lappend members "[json_string $key]: $value"
  }
  return "{[join $members {, }]}"
}

proc json_array {items} {
  return "\[[join $items {, }]\]"
}

# Write a check's figures, given as JSON pairs, and end the session on a miss
proc write_figures {name pairs passed} {
  set file [open $::figures_dir/$name.json w]
  puts $file [json_object [list check [json_string $name] passed [expr {$passed ? "true" : "false"}] {*}$pairs]]
  close $file
  if {!$passed} {
    exit 1
  }
}

# Fail the check on anything it cannot read
proc give_up {name message} {
  puts "FAIL $name: $message"
  write_figures $name [list error [json_string $message]] false
}

# Scale the capacitance of a level's nominal parasitics for a corner
proc scale_parasitics {spef scale target} {
  set file [open $spef r]
  fconfigure $file -translation binary
  set text [read $file]
  close $file
  if {![regexp -line -indices {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
    error "$spef has no C_UNIT line"
  }
  set scaled [expr {[string range $text {*}$value] * $scale}]
  set text [string replace $text {*}$line "*C_UNIT $scaled [string range $text {*}$unit]"]
  set file [open $target w]
  fconfigure $file -translation binary
  puts -nonewline $file $text
  close $file
}

# Read the kit and both final netlists, and scale both levels' parasitics for
# each corner; the parasitics must be newer than the netlists
proc load_flat {} {
  puts "$::check: reading both levels"
  foreach level {TOP PARTITION} {
    set netlist $::env(${level}_NETLIST)
    set spef $::env(${level}_SPEF)
    foreach path [list $netlist $spef] {
      if {![file readable $path]} {
        error "no file $path"
      }
    }
    if {[file mtime $spef] < [file mtime $netlist]} {
      error "$spef is older than $netlist"
    }
  }
  read_kit $::corners
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)

  set ::parasitics {}
  foreach level {top partition} spef [list $::env(TOP_SPEF) $::env(PARTITION_SPEF)] {
    foreach corner $::corners {
      set target $::flat_dir/${level}_$corner.spef
      scale_parasitics $spef [dict get $::capacitance_scale $corner] $target
      dict set ::parasitics $level $corner $target
    }
  }
}

# Link the top with its partitions kept as hierarchy, annotate each level's
# parasitics and read the top's constraints in one mode, with the clock trees
# built. Linking again deletes the constraints and the parasitics, so every
# mode is linked anew.
proc link_flat {mode} {
  link_design -hier $::block
  set ::partitions {}
  foreach cell [get_cells -filter {is_hierarchical == 1} *] {
    if {[string match ${::partition_master}* [get_property $cell ref_name]]} {
      lappend ::partitions [get_full_name $cell]
    }
  }
  if {[llength $::partitions] != 4} {
    error "found [llength $::partitions] instances of $::partition_master, expected 4"
  }
  foreach corner $::corners {
    read_spef -corner $corner [dict get $::parasitics top $corner]
    foreach partition $::partitions {
      read_spef -corner $corner -path $partition [dict get $::parasitics partition $corner]
    }
  }
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found 0 unannotated drivers} $text] || ![regexp {Found 0 partially unannotated drivers} $text]} {
    error "parasitics are missing: [string trim $text]"
  }

  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(SDC_FILE)
}
