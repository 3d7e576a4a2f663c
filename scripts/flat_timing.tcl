# ===========================================================================
# flat_timing.tcl  Flat timing of the top with its routed branches
# ===========================================================================
# Usage: FLAT_MODE=func|shift FLAT_CORNER=slow|typ|fast sta -exit scripts/flat_timing.tcl
#   FLAT_BRANCH=liberty times the top on the branch Liberty view instead and
#   compares the paths across the branch edge with the flat run's.
#   BUILD_ROOT is the build folder of the views (default build), FLAT_OUT
#   the report folder, FLAT_BRANCH_NETLIST, FLAT_TOP_NETLIST and FLAT_SDC
#   replace the views' inputs, and FLAT_NO_PARASITICS=1 permits a trial
#   without SPEF.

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
    puts "FAIL flat timing $::mode $::corner $::branch_view: [llength $::problems] problems"
    exit 1
  }
  puts "PASS flat timing $::mode $::corner $::branch_view"
  exit 0
}

set mode        [setting FLAT_MODE]
set corner      [setting FLAT_CORNER]
set branch_view [setting FLAT_BRANCH netlist]
if {$mode ni {func shift} || $corner ni {slow typ fast} || $branch_view ni {netlist liberty}} {
  puts "FLAT-ERROR: FLAT_MODE must be func or shift, FLAT_CORNER slow, typ or fast, FLAT_BRANCH netlist or liberty"
  puts "FAIL flat timing"
  exit 1
}
set trial    [expr {[setting FLAT_NO_PARASITICS 0] eq "1"}]
set build    [setting BUILD_ROOT build]
set out_dir  [setting FLAT_OUT $build/postroute/flat_timing]
file mkdir $out_dir
set name     ${mode}_$corner[expr {$branch_view eq "liberty" ? "_liberty" : ""}]
set report   $out_dir/$name.rpt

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
if {$branch_view eq "liberty"} {
  lappend libraries $build/acq_branch/views/acq_branch_$corner.lib
}

# ===========================================================================
# Netlists and parasitics of each level
# ===========================================================================

# The hand-off views of each level: the netlist that keeps every cell and
# the SPEF of the corner, which the views stage checks for every net
set branch_netlist [setting FLAT_BRANCH_NETLIST $build/acq_branch/views/acq_branch.v]
set top_netlist    [setting FLAT_TOP_NETLIST $build/stilt_acq/views/stilt_acq.v]
set branch_spef    $build/acq_branch/views/acq_branch_$corner.spef
set top_spef       $build/stilt_acq/views/stilt_acq_$corner.spef

# Explicit netlists come without parasitics unless named
if {[setting FLAT_BRANCH_NETLIST] ne ""} {
  set branch_spef [setting FLAT_BRANCH_SPEF]
}
if {[setting FLAT_TOP_NETLIST] ne ""} {
  set top_spef [setting FLAT_TOP_SPEF]
}
set sdc_file [setting FLAT_SDC flow/sdc/stilt_acq.sdc]
if {$branch_view eq "liberty"} {
  set branch_netlist ""
  set branch_spef    ""
}

puts "mode      $mode"
puts "corner    $corner"
puts "branch    [expr {$branch_view eq {liberty} ? [lindex $libraries end] : $branch_netlist}]"
puts "top       $top_netlist"
puts "sdc       $sdc_file"

foreach file [concat $libraries [list $top_netlist $sdc_file] [expr {$branch_netlist eq "" ? {} : $branch_netlist}]] {
  if {![file readable $file]} {
    problem "missing input $file"
  }
}
if {[llength $problems]} {
  finish
}

# The top's SPEF comes first: each branch SPEF read after it with -path
# joins its port nets to the top's nets at the branch pins. A top SPEF read
# last would replace the networks of those nets and drop the branch side.
set parasitics {}
set paths [expr {$branch_view eq "liberty" ? {{}} : {{} u_branch0 u_branch1 u_branch2 u_branch3}}]
foreach path $paths {
  set spef [expr {$path eq "" ? $top_spef : $branch_spef}]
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
set complete [expr {[llength $parasitics] == 2 * [llength $paths]}]

# ===========================================================================
# Design
# ===========================================================================

foreach library $libraries {
  read_liberty $library
}
if {$branch_netlist ne ""} {
  read_verilog $branch_netlist
}
read_verilog $top_netlist
link_design stilt_acq

# Every branch the netlist or the Liberty view, and no black box
set branches {u_branch0 u_branch1 u_branch2 u_branch3}
foreach branch $branches {
  set cell [get_cells -quiet $branch]
  if {$cell eq "" || [get_property $cell ref_name] ne "acq_branch"} {
    set linked 0
  } elseif {$branch_view eq "netlist"} {
    set linked [get_property $cell is_hierarchical]
  } else {
    set linked [expr {[get_property $cell liberty_cell] ni {"" NULL}}]
  }
  if {!$linked} {
    problem "$branch is not linked to the branch [expr {$branch_view eq {netlist} ? {netlist} : {Liberty view}}]"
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
# Annotation
# ===========================================================================

set handle [open $report w]
puts $handle "Flat timing, mode $mode, corner $corner, branches by their $branch_view"
puts $handle "branch [expr {$branch_view eq {liberty} ? [lindex $libraries end] : "$branch_netlist, parasitics $branch_spef"}]"
puts $handle "top    $top_netlist, parasitics $top_spef"
puts $handle "sdc    $sdc_file\n"
close $handle

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $out_dir/${name}_annotation.rpt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  problem "no annotation counts from report_parasitic_annotation"
} elseif {$complete && ($unannotated || $partial)} {
  problem "$unannotated drivers without parasitics and $partial partially annotated, see $out_dir/${name}_annotation.rpt"
}

# ===========================================================================
# Checks
# ===========================================================================

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report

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

# The Liberty-view run serves the comparison alone, so only the flat run
# is held to the slack
if {$setup_slack eq "" || $hold_slack eq ""} {
  problem "no setup or no hold path was timed"
} elseif {$branch_view eq "netlist"} {
  if {$setup_slack < 0} {
    problem "setup slack $setup_slack ns"
  }
  if {$hold_slack < 0} {
    problem "hold slack $hold_slack ns"
  }
}

# ===========================================================================
# Paths across the branch edge
# ===========================================================================

# A path crosses where one point lies in a branch and the next does not.
# The top net at each crossing names the path in both runs, because the
# Liberty view has no inner pins.
proc level_of {name} {
  if {[regexp {^(u_branch[0-3])/} $name -> branch]} {
    return $branch
  }
  return top
}

proc find_point {name} {
  set point [get_pins -quiet $name]
  if {$point eq ""} {
    set point [get_ports -quiet $name]
  }
  if {$point eq ""} {
    problem "$name is no pin or port of the Liberty-view design"
  }
  return $point
}

# The branch's own pin on a top net, which the Liberty view keeps
proc branch_pin {net branch} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
    if {[string match $branch/* [get_full_name $pin]]} {
      return $pin
    }
  }
  problem "net $net reaches no pin of $branch on the Liberty view"
  return ""
}

set crossings $out_dir/${mode}_${corner}_crossings.tsv
set compared  $out_dir/${mode}_${corner}_models.tsv
if {$branch_view eq "netlist"} {
  set handle [open $crossings w]
  puts $handle [join {check slack_ns startpoint endpoint top_nets} \t]
  set edge_pins [get_pins [lmap branch $branches {string cat $branch /*}]]
  foreach {check side} {setup max hold min} {
    set found 0
    foreach path_end [find_timing_paths -path_delay $side -through $edge_pins \
                        -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
      set points [get_property $path_end points]
      set nets {}
      set previous ""
      foreach point $points {
        set pin [get_property $point pin]
        set level [level_of [get_full_name $pin]]
        if {$previous ne "" && $level ne [lindex $previous 1]} {
          set top_pin [expr {$level eq "top" ? $pin : [lindex $previous 0]}]
          lappend nets [get_full_name [get_nets -of_objects $top_pin]]
        }
        set previous [list $pin $level]
      }
      if {![llength $nets]} {
        continue
      }
      puts $handle [join [list $check [format %.3f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] $nets] \t]
      incr found
    }
    if {!$found} {
      problem "no $check path crosses a branch edge"
    }
  }
  close $handle
  puts "crossings $crossings"
} else {
  # The same paths on the Liberty view, from the top's startpoint or
  # through the branch pin of the first crossing, to the top's endpoint or
  # the branch pin of the last crossing. OpenSTA 3.1 crashes on -from
  # together with -through, so a path takes one or the other.
  if {![file readable $crossings]} {
    problem "missing $crossings from the flat run"
    finish
  }
  set handle [open $crossings]
  set lines [lrange [split [string trim [read $handle]] \n] 1 end]
  close $handle
  set output [open $compared w]
  puts $output [join {check flat_slack_ns liberty_slack_ns error_ns startpoint endpoint} \t]
  set worst {}
  foreach line $lines {
    lassign [split $line \t] check flat start end nets
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set options [list -path_delay $side]
    if {[level_of $start] eq "top"} {
      lappend options -from [find_point $start]
    } else {
      lappend options -through [branch_pin [lindex $nets 0] [level_of $start]]
    }
    if {[level_of $end] eq "top"} {
      lappend options -to [find_point $end]
    } else {
      lappend options -to [branch_pin [lindex $nets end] [level_of $end]]
    }
    if {"" in $options} {
      continue
    }
    set path_end [lindex [find_timing_paths {*}$options] 0]
    if {$path_end eq ""} {
      problem "no $check path on the Liberty view for $start -> $end"
      continue
    }
    set model [format %.3f [get_property $path_end slack]]
    set error [format %.3f [expr {$model - $flat}]]
    puts $output [join [list $check $flat $model $error $start $end] \t]
    if {![dict exists $worst $check] || abs($error) > abs([dict get $worst $check])} {
      dict set worst $check $error
    }
  }
  close $output
  dict for {check error} $worst {
    puts [format "%-14s largest model error %s ns" $check $error]
  }
  puts "models    $compared"
}

if {!$complete} {
  puts "NOTE: timed without parasitics, so these figures are no sign-off result"
  if {$trial} {
    puts "TRIAL: FLAT_NO_PARASITICS=1 permits it for this run"
  }
}
puts "report    $report"
finish
