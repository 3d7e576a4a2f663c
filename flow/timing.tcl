# ==========================================================================
# timing.tcl  Timing report of a checkpoint at one corner
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner per session, because a second corner changes the first one's
# generated clock latencies
set corner $::env(CORNER)
set stage  $::env(STAGE_NAME)
load_checkpoint $out_dir/$stage.odb $corner
read_constraints
load_wire_models $corner
set_routing_rules
estimate_parasitics -placement

if {$corner eq "fast"} {
  set delay min
} else {
  set delay max
}

set report $out_dir/reports/${stage}_timing_$corner.rpt
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
  -format end > $report
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
set handle [open $out_dir/reports/${stage}_figures_$corner.txt w]
puts $handle [format "%-24s %s" corner $corner]
puts $handle [format "%-24s %s" check [expr {$delay eq "max" ? "setup" : "hold"}]]
puts $handle [format "%-24s %.3f" wns_ns [expr {min(0.0, $worst)}]]
puts $handle [format "%-24s %.3f" worst_slack_ns $worst]
puts $handle [format "%-24s %.3f" tns_ns $total]
close $handle

# Worst ten paths over all groups, by start and end point
set paths {}
foreach path [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set handle [open $out_dir/reports/${stage}_paths_$corner.txt w]
puts $handle [format "%8s  %-50s %s" slack_ns startpoint endpoint]
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  puts $handle [format "%8.3f  %-50s %s" {*}$path]
}
close $handle
