# ===========================================================================
# flat_timing.tcl  Flat timing of the top with its routed branches
# ===========================================================================
# Usage: FLAT_MODE=func|shift FLAT_CORNER=slow|typ|fast sta -exit scripts/flat_timing.tcl
#   FLAT_BRANCH_NETLIST, FLAT_TOP_NETLIST and FLAT_SDC replace the found
#   inputs, and FLAT_NO_PARASITICS=1 permits a trial without SPEF.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set problems {}
proc problem {text} {
  lappend ::problems $text
  puts "FLAT-ERROR: $text"
}

proc finish {} {
  if {[llength $::problems]} {
    puts "FAIL flat timing $::mode $::corner: [llength $::problems] problems"
    exit 1
  }
  puts "PASS flat timing $::mode $::corner"
  exit 0
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift} || $corner ni {slow typ fast}} {
  puts "FLAT-ERROR: FLAT_MODE must be func or shift and FLAT_CORNER slow, typ or fast"
  puts "FAIL flat timing"
  exit 1
}
set trial    [expr {[setting FLAT_NO_PARASITICS 0] eq "1"}]
set out_dir  [setting FLAT_OUT build/postroute/flat_timing]
file mkdir $out_dir
set report   $out_dir/${mode}_$corner.rpt

# ===========================================================================
# Kit views of the corner
# ===========================================================================

set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
array set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# The sign-off names its corners by the kit's cell files
array set signoff_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

set libraries [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix($corner).lib]
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $kit_root/sg13g2_sram/lib/${master}_$sram_suffix($corner).lib
}

# ===========================================================================
# Netlists and parasitics of each level
# ===========================================================================

# The sign-off's export of a whole run, unless the flow's database is newer
proc level_inputs {level} {
  global corner signoff_corner
  set signoff_netlist build/signoff/$level/layout/final.v
  set flow_netlist    build/$level/final.v
  set flow_database   build/$level/final.odb
  set newer_flow [expr {[file exists $flow_database] && [file exists $signoff_netlist]
                        && [file mtime $flow_database] > [file mtime $signoff_netlist]}]
  if {[file exists $signoff_netlist] && !$newer_flow} {
    return [list $signoff_netlist build/signoff/$level/parasitics/$signoff_corner($corner).spef sign-off]
  }
  return [list $flow_netlist build/$level/views/${level}_$corner.spef flow]
}

lassign [level_inputs acq_branch] branch_netlist branch_spef branch_source
lassign [level_inputs stilt_acq]  top_netlist    top_spef    top_source

# Explicit netlists come without parasitics unless named
set branch_netlist [setting FLAT_BRANCH_NETLIST $branch_netlist]
set top_netlist    [setting FLAT_TOP_NETLIST $top_netlist]
if {[setting FLAT_BRANCH_NETLIST] ne ""} {
  set branch_spef   [setting FLAT_BRANCH_SPEF]
  set branch_source given
}
if {[setting FLAT_TOP_NETLIST] ne ""} {
  set top_spef   [setting FLAT_TOP_SPEF]
  set top_source given
}
set sdc_file [setting FLAT_SDC flow/sdc/stilt_acq.sdc]

puts "mode      $mode"
puts "corner    $corner"
puts "branch    $branch_netlist ($branch_source)"
puts "top       $top_netlist ($top_source)"
puts "sdc       $sdc_file"

foreach file [concat $libraries [list $branch_netlist $top_netlist $sdc_file]] {
  if {![file readable $file]} {
    problem "missing input $file"
  }
}
if {[llength $problems]} {
  finish
}

set parasitics {}
foreach {spef path} [list $branch_spef u_branch0 $branch_spef u_branch1 $branch_spef u_branch2 \
                          $branch_spef u_branch3 $top_spef {}] {
  if {$spef ne "" && [file readable $spef]} {
    lappend parasitics $spef $path
  } else {
    set shown [expr {$spef eq "" ? "none given" : $spef}]
    set where [expr {$path eq "" ? "top" : $path}]
    if {$trial} {
      puts "NOTE: no parasitics for $where ($shown), trial without parasitics"
    } else {
      problem "no parasitics for $where ($shown)"
    }
  }
}

# ===========================================================================
# Design
# ===========================================================================

foreach library $libraries {
  read_liberty $library
}

# The branch's own netlist stands for every acq_branch instance, so no
# branch Liberty is read
read_verilog $branch_netlist
read_verilog $top_netlist
link_design stilt_acq

# Every instance a netlist or a kit cell, never a black box
set branches {u_branch0 u_branch1 u_branch2 u_branch3}
foreach name $branches {
  set cell [get_cells -quiet $name]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "acq_branch"} {
    problem "$name is not linked to the branch netlist"
  }
}
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  problem "[llength $black_boxes] instances have no Liberty cell: [lrange $black_boxes 0 4]"
}
if {[llength $problems]} {
  finish
}

# ===========================================================================
# Parasitics
# ===========================================================================

# The sign-off writes a bar divider where flat names hold a slash
foreach {spef path} $parasitics {
  set handle [open $spef]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
  puts "parasitics [expr {$path eq {} ? {top} : $path}]: $spef"
}

# ===========================================================================
# Constraints
# ===========================================================================

# As the sign-off times a routed layout: built tree, propagated clocks, OCV,
# recovery, removal and clock gating checks
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::SIGNOFF_CORNER $signoff_corner($corner)
set ::env(SIGNOFF_CORNER) $signoff_corner($corner)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# Without a database the sourced arrival script lists no macros, so SRAM clock
# pins count among the registers of the mean clock arrival here
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ===========================================================================
# Checks
# ===========================================================================

set handle [open $report w]
puts $handle "Flat timing, mode $mode, corner $corner"
puts $handle "branch netlist $branch_netlist ($branch_source), parasitics [expr {$branch_spef eq {} ? {none} : $branch_spef}]"
puts $handle "top netlist    $top_netlist ($top_source), parasitics [expr {$top_spef eq {} ? {none} : $top_spef}]"
puts $handle "sdc            $sdc_file\n"
close $handle

report_parasitic_annotation >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report

# Unannotated nets of the routed levels
if {[llength $parasitics] == 10} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] && $unannotated > 0} {
    problem "$unannotated drivers have no parasitics, see $report"
  }
}

proc slack_figure {side} {
  set value [sta::worst_slack_cmd $side]
  if {abs($value) > 1e30} {
    return ""
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

set setup_slack [slack_figure max]
set hold_slack  [slack_figure min]
set setup_tns   [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold_tns    [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  set path [lindex $ends 0]
  return "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

puts [format "%-14s %10s %10s  %s" "" "slack ns" "TNS ns" "worst path"]
puts [format "%-14s %10s %10s  %s" setup $setup_slack $setup_tns [worst_path max]]
puts [format "%-14s %10s %10s  %s" hold  $hold_slack  $hold_tns  [worst_path min]]
set handle [open $report a]
puts $handle [format "\n%-20s %s" setup_slack_ns $setup_slack]
puts $handle [format "%-20s %s" setup_tns_ns $setup_tns]
puts $handle [format "%-20s %s" hold_slack_ns $hold_slack]
puts $handle [format "%-20s %s" hold_tns_ns $hold_tns]
close $handle

if {$setup_slack eq "" || $hold_slack eq ""} {
  problem "no setup or no hold path was timed"
} else {
  if {$setup_slack < 0} {
    problem "setup slack $setup_slack ns"
  }
  if {$hold_slack < 0} {
    problem "hold slack $hold_slack ns"
  }
}

if {[llength $parasitics] < 10} {
  puts "NOTE: timed without parasitics, so these figures are no sign-off result"
  if {$trial} {
    puts "TRIAL: FLAT_NO_PARASITICS=1 permits it for this run"
  }
}
puts "report    $report"
finish
