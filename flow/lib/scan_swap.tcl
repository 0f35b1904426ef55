# Scan register replacement

# Each plain register and its scan twin, which has the same Q, CLK, D and RESET_B
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set db [ord::get_db]
set db_block [ord::get_db_block]
set scan_enable [$db_block findNet $scan_enable_port]

# Tie the scan inputs low until the chains are stitched
set tie [odb::dbInst_create $db_block [$db findMaster $tie_low_cell] scan_tie]
set tie_net [odb::dbNet_create $db_block scan_tie_low]
[$tie findITerm $tie_low_pin] connect $tie_net

# Find the clock nets of the registers that stay off the chains (the TAP's),
# through the buffers and inverters that synthesis put on them and through the
# clock pins of clock gates
set off_chain_nets {}
foreach port $off_chain_clock_ports {
  set front [list [[$db_block findBTerm $port] getNet]]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    lappend off_chain_nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set through_buffer [regexp {^sg13g2_(buf|inv)_} [$master getName]]
      set through_gate [expr {[regexp {^sg13g2_s?lgcp_} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
      if {[$iterm isInputSignal] && ($through_buffer || $through_gate)} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
}

# Replace each register by a new instance of the same name, since the masters' pins differ
set replaced 0
set kept 0
foreach inst [$db_block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] in $off_chain_nets} {
    incr kept
    continue
  }
  set name [$inst getName]
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $db_block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect $tie_net
  incr replaced
}
puts "scan: $replaced registers replaced by scan registers, $kept kept plain off the chains"
