# Hold slack at the pins that the guard edit connected
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage $::env(GUARD_FROM) {slow fast} 1 1
define_mode_scenes {slow fast} [read_extracted_parasitics {slow fast}]

# Find the worst hold slack of each pin over the fast corner's scenes, and list
# those under the flow's hold margin for a delay cell each
set scenes {fast}
foreach mode [lrange [flow_modes] 1 end] {
  lappend scenes ${mode}_fast
}
set file [open $::env(GUARD_PINS)]
set pins [split [string trim [read $file]] \n]
close $file
set out [open $::env(GUARD_HOLD_PINS) w]
set short 0
foreach line $pins {
  # Split by hand, since the names escape their brackets for the pin search
  lassign [split $line " "] inst_name pin_name
  set pin [get_pins -quiet "$inst_name/$pin_name"]
  if {[llength $pin] > 1} {
    error "guard_hold: $inst_name/$pin_name names [llength $pin] pins"
  }
  if {$pin eq ""} {
    error "guard_hold: no pin $inst_name/$pin_name"
  }
  set worst ""
  foreach scene $scenes {
    with_output_to_variable text {report_checks -path_delay min -to $pin -scenes [list $scene] -format slack_only -digits 4}
    foreach {match slack} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)$} $text] {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst ne "" && $worst < $hold_margin} {
    puts $out "$inst_name $pin_name $worst"
    puts "guard_hold: $inst_name/$pin_name hold slack $worst ns"
    incr short
  }
}
close $out
puts "guard_hold: $short of [llength $pins] pins under the hold margin of $hold_margin ns"
