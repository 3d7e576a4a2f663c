# ===========================================================================
# load_views.tcl  A level's LEF and Liberty in a scratch design
# ===========================================================================
# Usage: LEVEL=acq_branch|stilt_acq CORNER=slow|typ|fast VIEW_DIR=BUILD_ROOT/LEVEL/views
#        REPORT=FILE openroad -exit scripts/load_views.tcl

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set report   $::env(REPORT)
set work     [file dirname $report]
file mkdir $work

proc fail {message} {
  puts "LOAD-ERROR: $message"
  exit 1
}

source [file join [file dirname [info script]] .. flow kit.tcl]

# ===========================================================================
# Kit and level views
# ===========================================================================

set lefs [concat [list $tech_lef $cell_lef] $sram_lefs [list $view_dir/$level.lef]]
set libraries [concat [corner_libs $corner] [list $view_dir/${level}_$corner.lib]]
foreach file [concat $lefs $libraries] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "$view_dir/$level.lef defines no macro $level"
}
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {$cell eq ""} {
  fail "${level}_$corner.lib defines no cell $level"
}

# Every LEF pin in the Liberty cell and back
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
  set name [get_name $pin]
  dict set lib_pins $name [get_property $pin direction]
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $lib_pins $name] && [get_lib_pins -quiet ${level}_$corner/$level/$name] eq ""} {
    fail "LEF pin $name is not in the Liberty cell"
  }
}
foreach name [dict keys $lib_pins] {
  if {![dict exists $lef_pins $name] && ![llength [lsearch -glob [dict keys $lef_pins] "$name\\\[*"]]} {
    fail "Liberty pin $name is not in the LEF macro"
  }
}

# ===========================================================================
# Scratch design
# ===========================================================================

# Every scalar pin of the level goes to a port of its own name, and one
# output also feeds a kit register, so that paths run from an input port
# into the instance and from the instance to a port and to a register
set clocks [expr {$level eq "stilt_acq" ? {clk aclk} : {clk}}]
set inputs {}
set outputs {}
dict for {name direction} $lef_pins {
  if {[string match *\\\[* $name]} {
    continue
  }
  if {$direction eq "input"} {
    lappend inputs $name
  } elseif {$direction eq "output"} {
    lappend outputs $name
  }
}
foreach clock $clocks {
  if {$clock ni $inputs} {
    fail "$level has no clock pin $clock"
  }
}
if {![llength $outputs]} {
  fail "$level has no scalar output"
}
set captured [lindex [lsort $outputs] 0]

set netlist $work/load_views_${level}_$corner.v
set handle [open $netlist w]
puts $handle "module scratch ([join [concat $inputs $outputs reset_n captured] {, }]);"
foreach name [concat $inputs reset_n] {
  puts $handle "  input $name;"
}
foreach name [concat $outputs captured] {
  puts $handle "  output $name;"
}
set connections {}
foreach name [concat $inputs $outputs] {
  lappend connections ".$name\($name\)"
}
puts $handle "  $level u_level ([join $connections {, }]);"
puts $handle "  $plain_flop u_capture (.CLK(clk), .D($captured), .RESET_B(reset_n), .Q(captured));"
puts $handle "endmodule"
close $handle

read_verilog $netlist
link_design scratch

# Die with a margin of 20 um around the level, which is placed fixed
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu) + 40.0}]
set height [expr {[$master getHeight] / double($dbu) + 40.0}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 10 10 [expr {$width - 10}] [expr {$height - 10}]] \
  -site [[lindex [[[ord::get_db] findMaster $plain_flop] getSite] 0] getName]
set instance [[ord::get_db_block] findInst u_level]
$instance setLocation [expr {20 * $dbu}] [expr {20 * $dbu}]
$instance setPlacementStatus FIRM

# ===========================================================================
# Timing through the instance
# ===========================================================================

create_clock -name clk -period 8.680 [get_ports clk]
if {"aclk" in $clocks} {
  create_clock -name aclk -period 17.360 [get_ports aclk]
}
set data_inputs [lsearch -all -inline -not -regexp [concat $inputs reset_n] "^([join $clocks |])$"]
set_input_delay 0.0 -clock clk [get_ports $data_inputs]
set_output_delay 0.0 -clock clk [get_ports [concat $outputs captured]]

set level_pins [get_pins u_level/*]
set handle [open $report w]
puts $handle "Loaded"
foreach file [concat $lefs $libraries] {
  puts $handle "  $file"
}
puts $handle "Not loaded: the level's netlist, SPEF and SDC, which this check does not use"
puts $handle "Scratch design $netlist, $level placed FIRM at (20, 20) um"
puts $handle "[llength $inputs] scalar inputs and [llength $outputs] scalar outputs connected, $captured captured by u_capture\n"
close $handle
report_checks -path_delay max -from [get_ports $data_inputs] -to $level_pins >> $report
report_checks -path_delay max -through $level_pins -to [get_pins u_capture/D] >> $report
report_checks -path_delay min -through $level_pins >> $report

foreach {name options} [list \
    "input port into $level"    [list -from [get_ports $data_inputs] -to $level_pins] \
    "$level to a register"       [list -through $level_pins -to [get_pins u_capture/D]] \
    "$level to an output port"   [list -through $level_pins -to [get_ports $outputs]]] {
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -path_delay $side {*}$options] 0]
    if {$path_end eq ""} {
      fail "no $side path $name at corner $corner"
    }
    puts [format "%-32s %-4s slack %8.3f ns  %s -> %s" $name $side [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
puts "PASS $level views load and time at corner $corner, report $report"
