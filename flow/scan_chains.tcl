# ==========================================================================
# scan_chains.tcl  Scan chain stitching by location
# ==========================================================================

# The RTL leaves the level's own scan inputs unread and ties its own scan
# outputs low. Each clock gets the chain numbers listed for it.

# Timing repair may size a scan flop up, so any drive strength counts
proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name is missing"
  }
  return [$bterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port that clocks a flop, through clock gates, buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      fail "clock of [$inst getName] has no driver"
    }
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
      sg13g2_buf_* - sg13g2_inv_*    { set pin A }
      default { fail "clock of [$inst getName] passes [$cell getName]" }
    }
    set net [[[$driver getInst] findITerm $pin] getNet]
  }
  fail "clock of [$inst getName] is too deep to trace"
}

# A first synchronizer stage takes its D straight from a port or from a
# flop of another clock
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {[llength [$net getBTerms]]} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[is_scan_flop $source] && [clock_source $source] ne $domain} {
    return 1
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Strips of equal flop count from west to east, each walked in a snake
# over horizontal bands
proc snake_order {insts strips band} {
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[inst_center $inst]}]]
  set count [llength $by_x]
  set result {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set rows [dict create]
    foreach item [lrange $by_x $first $last] {
      dict lappend rows [expr {[lindex $item 2] / $band}] $item
    }
    set chain {}
    set flip 0
    foreach key [lsort -integer [dict keys $rows]] {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend chain {*}[lmap item $row {lindex $item 0}]
      set flip [expr {!$flip}]
    }
    lappend result $chain
  }
  return $result
}

proc remove_tie_driver {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    fail "[$net getName] is driven by [$inst getName], not a tie cell"
  }
  odb::dbInst_destroy $inst
}

proc stitch_scan_chains {chain_ports report} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    fail "no scan flops found"
  }

  # Flops by clock port
  set domains [dict create]
  foreach inst $flops {
    dict lappend domains [clock_source $inst] $inst
  }

  foreach domain [dict keys $domains] {
    if {![dict exists $chain_ports $domain]} {
      fail "flops on clock $domain have no scan chain"
    }
  }

  set scan_enable [port_net scan_en]
  set master [[ord::get_db] findMaster sg13g2_buf_1]
  set handle [open $report w]
  puts $handle [format "%-6s %-8s %6s  %-40s %s" chain clock flops first last]
  set chain_count 0
  set band [expr {round(15.12 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  dict for {domain numbers} $chain_ports {
    if {![dict exists $domains $domain]} {
      fail "no flops on clock $domain"
    }
    set chains [snake_order [dict get $domains $domain] [llength $numbers] $band]
    foreach chain $chains index $numbers {
      # No chain ends on a first synchronizer stage
      set last [expr {[llength $chain] - 1}]
      if {[first_stage [lindex $chain $last] $domain]} {
        for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
          if {![first_stage [lindex $chain $k] $domain]} {
            set swap [lindex $chain $k]
            lset chain $k [lindex $chain $last]
            lset chain $last $swap
            break
          }
        }
      }

      set scan_in [port_net "scan_in\[$index\]"]
      set scan_out [port_net "scan_out\[$index\]"]
      if {[llength [$scan_in getITerms]]} {
        fail "scan_in\[$index\] already has loads"
      }
      set previous $scan_in
      foreach inst $chain {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
          $q connect [odb::dbNet_create [block] scan_[$inst getId]]
        }
        set previous [$q getNet]
      }

      # Output buffer beside the last flop
      remove_tie_driver $scan_out
      set buffer [odb::dbInst_create [block] $master scan_out_buffer_$index]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm X] connect $scan_out
      lassign [inst_center [lindex $chain end]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      puts $handle [format "%-6d %-8s %6d  %-40s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr chain_count
    }
  }
  close $handle
  puts "Stitched $chain_count scan chains of [llength $flops] flops"
}
