# ===========================================================================
# ir_level.tcl  Static IR drop of one level at a stated current
# ===========================================================================
# Usage: IR_LEVEL=acq_branch|stilt_acq IR_DATABASE=ODB IR_CURRENT_MA=N
#        [IR_BRANCH_MA=N] IR_OUT=DIR openroad -exit scripts/ir_level.tcl

proc fail {message} {
  puts "IR-ERROR: $message"
  exit 1
}

foreach name {IR_LEVEL IR_DATABASE IR_CURRENT_MA IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level      $::env(IR_LEVEL)
set database   $::env(IR_DATABASE)
set current_ma $::env(IR_CURRENT_MA)
set out_dir    $::env(IR_OUT)
file mkdir $out_dir

# Supply of the typical corner, at which the sign-off measures IR drop
set supply_volts 1.2

# Each level is fed over its supply pins, which are its top straps
array set strap_layer {acq_branch TopMetal1 stilt_acq TopMetal2}
if {![info exists strap_layer($level)]} {
  fail "unknown level $level"
}
if {![file readable $database]} {
  fail "missing database $database"
}

# ===========================================================================
# Design
# ===========================================================================

# No Liberty is read. With the kit's loaded the solver's drops on the
# routed branch did not follow the current (22 mV at 11.9 mA, 24 mV at
# 121 mA), and without it they scale as they must.
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $database
set block [ord::get_db_block]

# ===========================================================================
# Kit resistances
# ===========================================================================

# The flow's set_layer_rc leaves its own figures in the database (Metal1 at
# 1.37 ohm a square against the kit's 0.135), so each layer gets the kit's
# ohms a square or a cut again
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set handle [open $tech_lef]
set layer ""
set kit_ohms {}
while {[gets $handle line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
    continue
  }
  if {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    dict set kit_ohms $layer $ohms
  }
}
close $handle

set tech [ord::get_db_tech]
foreach name {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  if {![dict exists $kit_ohms $name]} {
    fail "$tech_lef gives no resistance for $name"
  }
  set found [$tech findLayer $name]
  if {$found eq "NULL"} {
    fail "the database has no layer $name"
  }
  $found setResistance [dict get $kit_ohms $name]
}

# ===========================================================================
# Feed points
# ===========================================================================

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "$level has no net $name"
  }
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $strap_layer($level)} {
          fail "$name has a pin on $layer, expected only $strap_layer($level) straps"
        }
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    fail "$name has no pin on its $strap_layer($level) straps"
  }
  puts "feed $name: $shapes pin shapes on $strap_layer($level)"
}

# ===========================================================================
# Stated current
# ===========================================================================

# The level's own current is spread over its standard cells by area. Fill
# has no signal pin and draws nothing. The kit's SRAM Liberty gives the
# macros 1.5% of a placed branch's power, so they draw nothing here either.
# Each branch instance at the top draws the branch's stated current.
set scene [sta::cmd_scene]
set cells {}
set branches {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "acq_branch"} {
    lappend branches $inst
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  # An instance left without a figure would take the Liberty estimate
  if {[$master isBlock] || !$signals} {
    psm::set_inst_power $inst $scene 0.0
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  lappend cells $inst $area
  set total_area [expr {$total_area + $area}]
}
if {$total_area <= 0} {
  fail "$level has no standard cell to draw current"
}

set level_watts [expr {$current_ma * 1e-3 * $supply_volts}]
foreach {inst area} $cells {
  psm::set_inst_power $inst $scene [expr {$level_watts * $area / $total_area}]
}

set branch_ma 0.0
if {$level eq "stilt_acq"} {
  if {[llength $branches] != 4} {
    fail "the top holds [llength $branches] branch instances, expected 4"
  }
  if {![info exists ::env(IR_BRANCH_MA)] || $::env(IR_BRANCH_MA) eq ""} {
    fail "IR_BRANCH_MA is not set"
  }
  set branch_ma $::env(IR_BRANCH_MA)
  foreach inst $branches {
    psm::set_inst_power $inst $scene [expr {$branch_ma * 1e-3 * $supply_volts}]
  }
}
puts [format "current: %.1f mA over %d cells, %.1f mA in each of %d branches" \
  $current_ma [expr {[llength $cells] / 2}] $branch_ma [llength $branches]]

# ===========================================================================
# Solve
# ===========================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
  file delete -force $out_dir/$name.voltage.csv
  analyze_power_grid -net $name -voltage_file $out_dir/$name.voltage.csv
  if {![file exists $out_dir/$name.voltage.csv]} {
    fail "analyze_power_grid wrote no voltages for $name"
  }
}

# Instances that draw current, where the drop is read
set handle [open $out_dir/loads.txt w]
foreach {inst area} $cells {
  puts $handle "cell [$inst getName]"
}
foreach inst $branches {
  puts $handle "branch [$inst getName]"
}
close $handle

set handle [open $out_dir/source.txt w]
puts $handle "database    $database"
puts $handle "feed        supply pins on $strap_layer($level)"
puts $handle "supply_v    $supply_volts"
puts $handle "current_ma  $current_ma"
puts $handle "branch_ma   $branch_ma"
close $handle
puts "IR-DONE $level"
