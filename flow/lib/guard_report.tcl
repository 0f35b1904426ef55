# Timing of a level after the guard edit
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage final {slow fast} 1 1
define_mode_scenes {slow fast} [read_extracted_parasitics {slow fast}]

# Report the worst paths of each corner over every mode
foreach corner {slow fast} {
  set scenes [list $corner]
  foreach mode [lrange [flow_modes] 1 end] {
    lappend scenes ${mode}_$corner
  }
  foreach delay {max min} {
    puts "guard_report: $corner $delay"
    report_checks -path_delay $delay -scenes $scenes -group_path_count 5 -format end -digits 3
    report_checks -path_delay $delay -scenes $scenes -digits 3
  }
}
report_stage guard_report
