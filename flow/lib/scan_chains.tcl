# Scan chain tracing and checks

# Chain clocks, in the order that a segment walks them. The scan inputs are
# timed against clk, so a segment begins with clk registers: a coef_clk register
# next to the pin would make a clock crossing out of the port.
set scan_clocks {clk coef_clk}
set off_chain_clocks {jtag_tck}

# Lockup latch and its reset tie
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set tie_high_pin L_HI

# Largest departure of a chain's length from the mean
set chain_tolerance 0.03

# Find the Liberty cell of a master, once
proc liberty_cell {master} {
  global liberty_cells
  set name [$master getName]
  if {![info exists liberty_cells($name)]} {
    set liberty_cells($name) [sta::find_liberty_cell $name]
  }
  return $liberty_cells($name)
}

# Tell a buffer or an inverter from other cells
proc repeater_kind {inst} {
  set cell [liberty_cell [$inst getMaster]]
  if {$cell eq "NULL" || $cell eq ""} {
    return ""
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return ""
}

# Name the clock port behind a clock pin, through buffers, inverters and
# clock gates; an inverted clock is marked with a trailing ~
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "[$bterm getName]~" : [$bterm getName]}]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [liberty_cell [$driver getMaster]]
    if {$cell eq "NULL" || $cell eq ""} {
      return ""
    }
    set next ""
    foreach input [$driver getITerms] {
      set mterm [$input getMTerm]
      if {![$input isInputSignal] && [$mterm getSigType] ne "CLOCK"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || [$cell is_buffer] || [$cell is_inverter]} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    if {[$cell is_inverter]} {
      set inverted [expr {!$inverted}]
    }
    set net $next
  }
  return ""
}

# Collect the loads of a net behind its buffers and inverters, as pairs of
# an iterm or output port and whether an odd number of inverters lies between
proc net_loads {net} {
  set loads {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm $inverted
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set kind [repeater_kind $inst]
      if {$kind eq ""} {
        lappend loads $iterm $inverted
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $loads
}

# Sort a load into scan register, lockup, partition pin, scan output or other
proc load_kind {load} {
  if {[string match *dbBTerm $load]} {
    return [expr {[string match scan_out* [$load getName]] ? "port" : "other"}]
  }
  set inst [$load getInst]
  set master [$inst getMaster]
  set pin [[$load getMTerm] getName]
  if {$pin eq "SCD"} {
    return register
  }
  if {[$master getName] eq $::lockup_cell && $pin eq "D"} {
    return lockup
  }
  if {[$master isBlock] && [string match scan_in* $pin]} {
    return partition
  }
  return other
}

# Tell whether a register only feeds the D pin of one other register, as a
# synchronizer stage ahead of the last does; scan paths are left out, and a
# pipeline register of the same shape is taken for a stage too
proc feeds_one_register {inst} {
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    return 0
  }
  set loads {}
  foreach {load inverted} [net_loads [$q getNet]] {
    if {[load_kind $load] eq "other"} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || [string match *dbBTerm [lindex $loads 0]]} {
    return 0
  }
  set load [lindex $loads 0]
  return [expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]}]
}

# Name of a load for messages
proc load_name {load} {
  if {[string match *dbBTerm $load]} {
    return [$load getName]
  }
  return "[[$load getInst] getName]/[[$load getMTerm] getName]"
}

# Read the chain lengths from a partition's chain file
proc partition_chains {master} {
  set file_name [file dirname $::block_dir]/$master/scan_chains.txt
  if {![file exists $file_name]} {
    error "scan: $file_name is missing, so the chains through $master can't be counted"
  }
  set lengths {}
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) length (\d+) } $line -> chain length]} {
      dict set lengths $chain $length
    }
  }
  close $file
  if {[dict size $lengths] == 0} {
    error "scan: $file_name lists no chain"
  }
  return $lengths
}

# Find the clock of each scan register; a clock that is neither a chain
# clock nor one left off, or a chain clock inverted, stops the flow
proc scan_register_clocks {} {
  set clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $::scan_clocks && [string trimright $clock ~] ni $::off_chain_clocks} {
      error "scan: [$inst getName] is clocked by '$clock', which is neither a chain clock nor left off"
    }
    dict set clocks $inst $clock
  }
  return $clocks
}

# Trace every chain from its scan input, check it, and write the chain file
proc check_scan_chains {} {
  set db_block [ord::get_db_block]
  set problems {}

  # Count the registers that belong on the chains
  array set register_clock [scan_register_clocks]
  set on_chain_count 0
  foreach {inst clock} [array get register_clock] {
    if {$clock in $::scan_clocks} {
      incr on_chain_count
    }
  }

  # Follow each chain from its input port to the next port or partition pin
  set chains {}
  set seen {}
  foreach port [port_names scan_in*] {
    regexp {\[(\d+)\]} $port -> index
    set net [[$db_block findBTerm $port] getNet]
    set cells {}
    set end ""
    while {$end eq ""} {
      set scan_loads {}
      foreach {load inverted} [net_loads $net] {
        if {[load_kind $load] ne "other"} {
          lappend scan_loads $load $inverted
        }
      }
      set after [expr {[llength $cells] ? [[lindex $cells end] getName] : $port}]
      if {[llength $scan_loads] != 2} {
        lappend problems "$port: [expr {[llength $scan_loads] / 2}] scan loads after $after"
        break
      }
      lassign $scan_loads load inverted
      if {$inverted} {
        lappend problems "$port: the scan path after $after is inverted"
      }
      switch [load_kind $load] {
        port - partition {
          set end $load
        }
        register - lockup {
          set inst [$load getInst]
          if {[dict exists $seen $inst]} {
            lappend problems "$port: [$inst getName] is on [dict get $seen $inst] already"
            break
          }
          dict set seen $inst $port
          lappend cells $inst
          set net [[$inst findITerm Q] getNet]
          if {$net eq "NULL"} {
            lappend problems "$port: [$inst getName] drives nothing"
            break
          }
        }
      }
    }
    dict set chains $index [dict create port $port cells $cells end $end]
  }

  # Check the ends, lockups and synchronizer stages of each chain
  set segments {}
  set totals {}
  dict for {index chain} $chains {
    set port [dict get $chain port]
    set cells [dict get $chain cells]
    set end [dict get $chain end]
    set registers 0
    set previous ""
    lappend cells $end
    foreach cell $cells {
      if {$cell eq ""} {
        break
      }
      if {[string match *dbInst $cell] && [[$cell getMaster] getName] eq $::lockup_cell} {
        set kind lockup
      } elseif {[string match *dbInst $cell]} {
        set kind register
        incr registers
      } else {
        set kind end
      }
      if {$previous ne "" && $kind ne "register" && [feeds_one_register $previous]} {
        lappend problems "$port: synchronizer stage [$previous getName] drives [expr {$kind eq "end" ? "the chain's end" : "a lockup"}]"
      }
      switch $kind {
        register {
          if {$register_clock($cell) ni $::scan_clocks} {
            lappend problems "$port: [$cell getName] on '$register_clock($cell)' is on a chain"
          }
          if {$previous ne "" && [[$previous getMaster] getName] ne $::lockup_cell
              && $register_clock($previous) ne $register_clock($cell)} {
            lappend problems "$port: no lockup between [$previous getName] ($register_clock($previous)) and [$cell getName] ($register_clock($cell))"
          }
          set previous $cell
        }
        lockup {
          if {$previous eq ""} {
            lappend problems "$port: lockup [$cell getName] follows no register"
          } else {
            set gate [clock_root [$cell findITerm GATE_N]]
            if {$gate ne $register_clock($previous)} {
              lappend problems "$port: lockup [$cell getName] is enabled by '$gate', not by the low phase of $register_clock($previous)"
            }
            set register_clock($cell) $gate
          }
          set reset [[$cell findITerm RESET_B] getNet]
          set tied 0
          if {$reset ne "NULL"} {
            foreach iterm [$reset getITerms] {
              if {[[[$iterm getInst] getMaster] getName] eq $::tie_high_cell} {
                set tied 1
              }
            }
          }
          if {!$tied} {
            lappend problems "$port: lockup [$cell getName] has RESET_B not tied high"
          }
          set previous $cell
        }
      }
    }
    if {$end eq ""} {
      dict set chains $index line "chain $index length $registers from $port to nowhere"
      continue
    }

    # Match the far end with the port's index, or with the partition's chain
    set end_name [load_name $end]
    set partition_length 0
    if {[load_kind $end] eq "port"} {
      if {$end_name ne "scan_out\[$index\]"} {
        lappend problems "$port: chain ends at $end_name"
      }
      set line "chain $index length $registers from $port to $end_name"
    } else {
      if {$previous eq "" || [[$previous getMaster] getName] ne $::lockup_cell} {
        lappend problems "$port: no lockup ahead of partition pin $end_name"
      }
      set partition [$end getInst]
      set master [[$partition getMaster] getName]
      regexp {\[(\d+)\]} [[$end getMTerm] getName] -> partition_chain
      set output [$partition findITerm "scan_out\[$partition_chain\]"]
      set outputs {}
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        foreach {load inverted} [net_loads [$output getNet]] {
          lappend outputs [expr {$inverted ? "inverted [load_name $load]" : [load_name $load]}]
        }
      }
      if {$outputs ne [list "scan_out\[$index\]"]} {
        lappend problems "$port: [$partition getName]/scan_out\[$partition_chain\] drives '$outputs', not scan_out\[$index\]"
      }
      if {![info exists lengths($master)]} {
        set lengths($master) [partition_chains $master]
      }
      if {![dict exists $lengths($master) $partition_chain]} {
        lappend problems "$port: $master has no chain $partition_chain"
      } else {
        set partition_length [dict get $lengths($master) $partition_chain]
      }
      set line "chain $index length [expr {$registers + $partition_length}] from $port to $end_name"
      append line " segment $registers partition $partition_length"
      dict set segments $index $registers
    }
    dict set chains $index line $line
    dict set totals $index [expr {$registers + $partition_length}]
  }

  # Count the registers left off
  set on_chains 0
  dict for {inst port} $seen {
    if {[[$inst getMaster] getName] ne $::lockup_cell} {
      incr on_chains
    }
  }
  if {$on_chains != $on_chain_count} {
    lappend problems "[expr {$on_chain_count - $on_chains}] registers of [join $::scan_clocks {, }] are on no chain"
  }

  # Hold each chain, and each top segment, to the tolerance about the mean
  foreach {what lengths_by_chain} [list chain $totals segment $segments] {
    if {[dict size $lengths_by_chain] == 0} {
      continue
    }
    set sum 0
    dict for {index length} $lengths_by_chain {
      incr sum $length
    }
    set mean [expr {double($sum) / [dict size $lengths_by_chain]}]
    dict for {index length} $lengths_by_chain {
      if {abs($length - $mean) > $::chain_tolerance * $mean} {
        lappend problems [format "%s %d: %d registers, %.1f%% from the mean of %.1f" $what $index $length \
          [expr {100.0 * ($length - $mean) / $mean}] $mean]
      }
    }
  }

  # Stop on any problem, before the chain file is written
  if {[llength $problems] > 0} {
    foreach problem [lrange $problems 0 49] {
      puts "scan: $problem"
    }
    error "scan: [llength $problems] chain problems"
  }

  # Write the chain file: a line for each chain, then its cells in shift order
  set file [open $::block_dir/scan_chains.txt w]
  puts $file "# Scan chains of $::block in shift order, from flow/lib/scan_chains.tcl"
  puts $file "# chain INDEX length REGISTERS from INPUT to OUTPUT, then a line for each cell:"
  puts $file "# INSTANCE CLOCK for a register, INSTANCE lockup CLOCK for a lockup latch"
  set lockups 0
  dict for {index chain} $chains {
    puts $file [dict get $chain line]
    foreach cell [dict get $chain cells] {
      if {[[$cell getMaster] getName] eq $::lockup_cell} {
        puts $file "  [$cell getName] lockup $register_clock($cell)"
        incr lockups
      } else {
        puts $file "  [$cell getName] $register_clock($cell)"
      }
    }
    puts "scan: [dict get $chain line]"
  }
  close $file
  puts "scan: [dict size $chains] chains, $on_chains registers, $lockups lockup latches, [expr {[array size register_clock] - $lockups - $on_chains}] registers left off"
}
