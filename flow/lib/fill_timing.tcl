# Timing of the final layout with its metal fill
source $::env(FLOW_DIR)/lib/flow.tcl
read_db $block_dir/final.odb
read_corners {slow fast}
set ::clock_tree_built 1
read_modes

# Add the fill as a grounded net, which the extraction takes as neighbouring
# metal. Floating fill couples less than grounded fill, so this bounds its effect.
if {$::env(FILL_RECTS) ne ""} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  set file [open $::env(FILL_RECTS)]
  while {[gets $file line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 FILLWIRE
    incr count
  }
  close $file
  puts "fill_timing: $count fill rectangles as net FILL"
}

# Extract as sign-off does, each corner with its capacitance scale, and time
# every mode that sign-off times with the parasitics read back
define_mode_scenes {slow fast} [read_extracted_parasitics {slow fast} $::env(SPEF_DIR)]

# Report the worst slack of each corner over the modes and path groups
foreach corner {slow fast} {
  set scenes [list $corner]
  foreach mode [lrange [flow_modes] 1 end] {
    lappend scenes ${mode}_$corner
  }
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $scenes -format slack_only -digits 3}
    set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
    if {![llength $slacks]} {
      error "cannot read the worst $check slack: $text"
    }
    set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
    puts "fill_timing: $corner $check $worst"
  }
}
