# ===========================================================================
# make_bad.tcl  Breaks a placed level for the floorplan check
# ===========================================================================

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# First SRAM turned by 90 degrees
set turned [lindex $srams 0]
$turned setPlacementStatus PLACED
$turned setOrient R90
$turned setPlacementStatus FIRM
puts "turned [$turned getName] to R90"

# Second SRAM moved into the north-east corner of the die
set die [$block getDieArea]
set moved [lindex $srams 1]
set master [$moved getMaster]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$die xMax] - [$master getWidth] - 10 * $dbu}] [expr {[$die yMax] - [$master getHeight] - 10 * $dbu}]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] to the north-east corner"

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
