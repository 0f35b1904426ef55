# Finishing stage
source $::env(FLOW_DIR)/lib/flow.tcl
load_stage eco {slow fast} 1

# Merge sorted intervals that touch or overlap
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Take out each stretch of a row that holds no cell over at least $gap um,
# keeping $margin um of row beside every cell for later changes, so that
# front-end fill can lie where the row was. Each row is rebuilt from the
# stretches that stay, on its own site grid. A row that runs along a Metal1
# obstruction stays whole: its rail stops where the obstruction begins, and
# its cells beyond that point reach the supply through their neighbours' rails.
proc cut_empty_rows {margin gap} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin]
  set gap [ord::microns_to_dbu $gap]

  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal1"} {
      lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Cells by the rows that they stand on
  set rows [$block getRows]
  set rows_at [dict create]
  foreach row $rows {
    dict lappend rows_at [[$row getBBox] yMin] $row
  }
  set spans [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict for {y at} $rows_at {
      if {$y >= [$box yMax] || $y + [$master getHeight] <= [$box yMin]} {
        continue
      }
      foreach row $at {
        set row_box [$row getBBox]
        if {[$box yMin] < [$row_box yMax] && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
          dict lappend spans [$row getName] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        }
      }
    }
  }

  set cut 0
  set count 0
  set whole 0
  foreach row $rows {
    set name [$row getName]
    set row_box [$row getBBox]
    set low [$row_box xMin]
    set high [$row_box xMax]
    set touches 0
    foreach box $obstructions {
      lassign $box x1 y1 x2 y2
      if {$low < $x2 && $high > $x1 && [$row_box yMin] <= $y2 && [$row_box yMax] >= $y1} {
        set touches 1
      }
    }
    if {$touches} {
      incr whole
      continue
    }
    set busy {}
    if {[dict exists $spans $name]} {
      set busy [merge_intervals [dict get $spans $name]]
    }

    # Stretches without a cell within the margin; only long ones go
    set kept {}
    set start $low
    foreach interval [concat $busy [list [list [expr {$high + $gap}] [expr {$high + $gap}]]]] {
      lassign $interval busy_low busy_high
      set end [expr {min($busy_low, $high)}]
      if {$end - $start < $gap} {
        lappend kept [list $start $end]
      }
      set start [expr {max($start, $busy_high)}]
      if {$busy_low < $high} {
        lappend kept [list [expr {max($busy_low, $low)}] [expr {min($busy_high, $high)}]]
      }
    }
    set kept [merge_intervals [lmap interval $kept {
      if {[lindex $interval 1] <= [lindex $interval 0]} continue
      set interval
    }]]
    set kept_length 0
    foreach interval $kept {
      incr kept_length [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
    if {$kept_length == $high - $low} {
      continue
    }

    # Rebuild the row from what stays, on the row's own site grid
    set site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set total [$row getSiteCount]
    odb::dbRow_destroy $row
    set part 0
    foreach interval $kept {
      lassign $interval first last
      set first_site [expr {($first - $low) / $step}]
      set last_site [expr {min($total, ($last - $low + $step - 1) / $step)}]
      if {$last_site > $first_site} {
        odb::dbRow_create $block ${name}_$part $site [expr {$low + $first_site * $step}] $y $orient \
          HORIZONTAL [expr {$last_site - $first_site}] $step
        incr part
      }
    }
    incr cut [expr {($high - $low) - $kept_length}]
    incr count
  }
  puts [format "finish: %d rows shortened, %.0f um of row taken out, %d rows along a Metal1 obstruction kept whole" \
    $count [ord::dbu_to_microns $cut] $whole]
}

# The level's own finishing settings, where it has them
if {[file exists $::env(FLOW_DIR)/$block/finish.tcl]} {
  source $::env(FLOW_DIR)/$block/finish.tcl
}
if {[info exists ::empty_row_gap]} {
  cut_empty_rows $::empty_row_margin $::empty_row_gap
}

# Fill the rows with fill cells alone, since decap cells break Metal1 spacing
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_verilog $block_dir/final.v
save_stage final
