# Checks of a placed stage
source $::env(FLOW_DIR)/lib/flow.tcl
set mode $::env(SIGNOFF_MODE)
load_stage $::env(CHECK_STAGE)
set db_block [ord::get_db_block]
set faults 0

proc verdict {ok rule figure} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $figure"
  if {!$ok} {
    incr ::faults
  }
}

# Check the constraints for unconstrained endpoints, missing port delays,
# unclocked registers and loops
file mkdir $block_dir/checks
set setup_report $block_dir/checks/setup_$mode.rpt
check_setup -verbose > $setup_report
set file [open $setup_report]
set gaps [lsearch -all -inline -regexp [split [read $file] \n] {\S}]
close $file
verdict [expr {[llength $gaps] == 0}] "constraint gaps in mode $mode" \
  "[llength $gaps] report lines in $setup_report"
foreach line [lrange $gaps 0 19] {
  puts "  $line"
}

if {$::env(CHECK_LAYOUT)} {

  # Check each macro: placed, inside the core, on the grid, in an orientation
  # that its LEF allows, clear of rows and of the other macros
  set core [$db_block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set macro_faults {}
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend macro_faults "$name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend macro_faults "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set allowed [expr {
      $orient eq "R0"
      || ($orient eq "MX" && [$master getSymmetryX])
      || ($orient eq "MY" && [$master getSymmetryY])
      || ($orient eq "R180" && [$master getSymmetryX] && [$master getSymmetryY])
      || ($orient in {R90 R270 MXR90 MYR90} && [$master getSymmetryR90])}]
    if {!$allowed} {
      lappend macro_faults "$name in $orient, which its LEF does not allow"
    }
    foreach row [$db_block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
        lappend macro_faults "$name lies on row [$row getName]"
        break
      }
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [string compare [$other getName] $name] > 0
          && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        lappend macro_faults "$name overlaps [$other getName]"
      }
    }
  }
  verdict [expr {[llength $macros] > 0 && [llength $macro_faults] == 0}] "macro legality" \
    "[llength $macros] macros, [llength $macro_faults] faults"
  foreach fault [lrange $macro_faults 0 19] {
    puts "  $fault"
  }

  # Check that every supply pin of every cell and macro is on a net
  set loose {}
  foreach inst [$db_block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {[llength $loose] == 0}] "supply pins on a net" "[llength $loose] supply pins left open"
  foreach pin [lrange $loose 0 19] {
    puts "  $pin"
  }

  # Check that the grid of each supply is joined to its ports. Before detailed
  # placement the cells are off their rails, so only the grid is judged here.
  foreach net_name {VDD VSS} {
    set net [$db_block findNet $net_name]
    if {$net eq "NULL"} {
      verdict 0 "power grid of $net_name" "no net $net_name"
      continue
    }
    set error_file $block_dir/checks/power_grid_$net_name.rpt
    file delete $error_file
    set failed [catch {check_power_grid -net $net_name -floorplanning -error_file $error_file} result]
    verdict [expr {!$failed && $result == 1}] "power grid of $net_name" \
      [expr {$failed ? "check failed: $result" : "all shapes joined to [llength [$net getBTerms]] ports"}]
  }
}

if {$faults > 0} {
  puts "stage check: $faults failed"
  exit 1
}
puts "stage check: all passed"
