# Timing of the hand-off views in one mode
source $::env(FLOW_DIR)/lib/flow.tcl
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set corners {slow typ fast}

# Read the hand-off netlist and each corner's parasitics
read_kit $corners
read_verilog $::env(NETLIST)
link_design $block
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# Require every driver annotated. Other extractions leave out nets that have
# no wire, which are then timed without one, so they are only counted.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "cannot read the parasitic annotation: [string trim $text]"
}
if {$unannotated + $partial > 0} {
  if {$::env(FULL_ANNOTATION)} {
    error "parasitics are missing: [string trim $text]"
  }
  puts "handoff_timing: $unannotated drivers without parasitics, $partial partly annotated"
}

# Read the resolved constraints as they stand
read_sdc $sdc_file

# Keep the commands of a constraints file, one a line, without comments or
# the library that a driving cell was found in
proc sdc_commands {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set commands {}
  foreach line [split $text \n] {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    lappend commands [regsub {^(set_driving_cell) -library \S+} $line {\1}]
  }
  return [lsort $commands]
}

# Write the constraints again and compare, so that nothing read was dropped
set again $::env(RESULT_FILE).sdc
write_sdc -digits 6 $again
set read_commands [sdc_commands $sdc_file]
set written_commands [sdc_commands $again]
file delete $again
set changed {}
foreach command $read_commands {
  if {$command ni $written_commands} {
    lappend changed $command
  }
}
foreach command $written_commands {
  if {$command ni $read_commands} {
    lappend changed $command
  }
}
if {[llength $changed]} {
  error "$sdc_file does not read back as written: [llength $changed] commands differ, first [lindex $changed 0]"
}
puts "handoff_timing: $mode, [llength $read_commands] commands read back unchanged"

# Report the worst setup and hold slack of each corner
set file [open $::env(RESULT_FILE) w]
puts $file "mode\tcorner\tsetup_ns\thold_ns"
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set slacks {}
  foreach delay {max min} {
    set slack [sta::worst_slack_scene $scene $delay]
    # A scene without paths gives a worst slack of about 1e30 s
    if {abs($slack) > 1.0} {
      error "no [expr {$delay eq "max" ? "setup" : "hold"}] paths in mode $mode at corner $corner"
    }
    lappend slacks [format %.4f [expr {1e9 * $slack}]]
  }
  puts $file [join [list $mode $corner {*}$slacks] \t]
  puts [format "handoff_timing: %-7s %-4s setup %8s hold %8s ns" $mode $corner {*}$slacks]
}
close $file
