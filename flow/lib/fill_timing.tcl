# Timing of the final layout with its metal fill
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage final {slow fast} 1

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

# Extract with the kit's nominal rules, as the flow's parasitics stage does, and
# time with the parasitics read back
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# Report the worst slack of each corner over its path groups
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format slack_only -digits 3}
    set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)$} $text]
    if {![llength $slacks]} {
      error "cannot read the worst $check slack: $text"
    }
    set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks {set slack}]]
    puts "fill_timing: $corner $check $worst"
  }
}
