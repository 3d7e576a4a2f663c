# ===========================================================================
# make_bad.tcl  Breaks a placed level for the floorplan check
# ===========================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Outline kind from the branch's shape: a stacked strip is about six times
# as long as it is high
set shape [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_branch"} {
    lappend branches $inst
    set shape [list [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
  }
}
set outline [expr {[lindex $shape 0] > 3 * [lindex $shape 1] ? "stacked" : "two_row"}]
puts "outline $outline"

set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] < 2} {
  error "fewer than two SRAMs in $::env(GOOD_ODB)"
}

proc find_sram {pattern} {
  foreach inst $::srams {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM matches $pattern"
}

# Moves an instance by its lower-left corner, keeping its status
proc move_inst {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# Replaces a pin's shapes by one 0.2 um wide box on the east edge at y
proc move_pin {name layer y} {
  global block dbu die
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {round(0.1 * $dbu)}]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] \
    [expr {[$die xMax] - $dbu}] [expr {$y - $half}] [$die xMax] [expr {$y + $half}]
  $bpin setPlacementStatus PLACED
  puts "moved pin $name to the east edge on $layer"
}

# First SRAM turned by 90 degrees, in the strip the working store
set turned [lindex $srams 0]
if {$outline eq "stacked" && [$block getName] eq "acq_branch"} {
  set turned [find_sram {(^|\.)u_work(\.|$)}]
}
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM
puts "turned [$turned getName] to R90"

# Second SRAM moved into the north-east corner of the die. The stacked
# top moves a standard cell there instead, so that the map channels and
# channel B stay as placed for the faults below.
if {$outline eq "two_row"} {
  set moved [lindex $srams 1]
  set master [$moved getMaster]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {[$die xMax] - [$master getWidth] - 10 * $dbu}] [expr {[$die yMax] - [$master getHeight] - 10 * $dbu}]
  $moved setPlacementStatus FIRM
  puts "moved [$moved getName] to the north-east corner"
}

# Stacked strip: u_ps1 moved 12 um south off the core's edge, and the sample
# valid pin moved to the east edge on Metal4
if {$outline eq "stacked" && [$block getName] eq "acq_branch"} {
  set upper [find_sram {(^|\.)u_ps1(\.|$)}]
  move_inst $upper [[$upper getBBox] xMin] [expr {[[$upper getBBox] yMin] - 12 * $dbu}]
  puts "moved [$upper getName] 12 um south"
  move_pin smp_valid Metal4 [expr {100 * $dbu}]
}

# Stacked top: a standard cell in the keep-out, u_branch3 in R0, the row
# channel above u_branch1 narrowed by 10 um, the first register of
# smp_i0[0] moved east of the strips and a demodulator pin moved south of
# channel B
if {$outline eq "stacked" && [$block getName] eq "stilt_acq"} {
  set net [[$block findBTerm "smp_i0\[0\]"] getNet]
  set register ""
  for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master findMTerm CLK] ne "NULL"} {
        set register [$iterm getInst]
        break
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$register eq ""} {
    error "smp_i0\[0\] reaches no register through buffers"
  }
  set strip_x1 [tcl::mathfunc::max {*}[lmap inst $branches {[$inst getBBox] xMax}]]
  move_inst $register [expr {$strip_x1 + 20 * $dbu}] [[$register getBBox] yMin]
  puts "moved [$register getName] east of the strips"

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced] && $inst ne $register} {
      set master [$inst getMaster]
      move_inst $inst [expr {[$die xMax] - [$master getWidth] - 10 * $dbu}] [expr {[$die yMax] - [$master getHeight] - 10 * $dbu}]
      puts "moved [$inst getName] to the north-east corner"
      break
    }
  }

  set strip [$block findInst u_branch3]
  set corner [list [[$strip getBBox] xMin] [[$strip getBBox] yMin]]
  set status [$strip getPlacementStatus]
  $strip setPlacementStatus PLACED
  $strip setOrient R0
  $strip setLocation {*}$corner
  $strip setPlacementStatus $status
  puts "turned u_branch3 to R0"

  set strip [$block findInst u_branch1]
  move_inst $strip [[$strip getBBox] xMin] [expr {[[$strip getBBox] yMin] + 10 * $dbu}]
  puts "moved u_branch1 10 um north"

  set dmd [lindex [lsort [lmap bterm [$block getBTerms] {
    expr {[string match dmd_* [$bterm getName]] ? [$bterm getName] : [continue]}
  }]] 0]
  move_pin $dmd Metal3 [expr {100 * $dbu}]
}

# Scan input of the first scan flop on chain 0 left open, past any input
# buffer
set net [[$block findBTerm "scan_in\[0\]"] getNet]
set opened 0
for {set depth 0} {$depth < 4 && !$opened} {incr depth} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      $iterm disconnect
      puts "opened [[$iterm getInst] getName]/SCD"
      set opened 1
      break
    }
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  if {$next eq ""} {
    break
  }
  set net $next
}
if {!$opened} {
  error "scan_in\[0\] reaches no scan flop through buffers"
}

# Gap in the keep-out's Metal3 obstruction
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "Metal3"} {
    odb::dbObstruction_destroy $obstruction
    puts "removed a Metal3 obstruction"
  }
}

# Signal wires in the north-east corner: one on Metal2, inside the top's
# keep-out, and one on the first layer above the level's routing layers
proc add_wire {net layer x0 y0 x1 y1} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "added a $layer wire to [$net getName]"
}

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    lappend nets $net
    if {[llength $nets] == 2} {
      break
    }
  }
}
set x [expr {[$die xMax] - 50 * $dbu}]
set y [expr {[$die yMax] - 50 * $dbu}]
add_wire [lindex $nets 0] Metal2 $x [expr {$y - 20 * $dbu}] $x $y
set above [expr {[$block getName] eq "acq_branch" ? "TopMetal1" : "TopMetal2"}]
add_wire [lindex $nets 1] $above [expr {$x - 20 * $dbu}] $y $x $y

write_db $::env(BAD_ODB)
