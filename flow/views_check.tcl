# ==========================================================================
# views_check.tcl  Every net of the shipped netlist annotated
# ==========================================================================

# Plain OpenSTA, as an integrator reads the views: the netlist that keeps
# every cell, with the SPEF of one corner
set level    $::env(LEVEL)
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set netlist  [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : "$view_dir/$level.v"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$view_dir/${level}_$corner.spef"}]
set report   $::env(REPORT)

proc fail {message} {
  puts "VIEWS-ERROR: $message"
  exit 1
}

source [file join [file dirname [info script]] kit.tcl]
set libraries [corner_libs $corner]
if {[info exists ::env(BLOCK_LIBS_$corner)]} {
  lappend libraries {*}[string trim $::env(BLOCK_LIBS_$corner)]
}
foreach file [concat $libraries [list $netlist $spef]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# ==========================================================================
# Design
# ==========================================================================

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
if {![llength [get_cells -quiet *]]} {
  fail "$netlist does not link as $level"
}
read_spef $spef

# ==========================================================================
# Annotation
# ==========================================================================

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $report w]
puts $handle "$netlist with $spef"
puts -nonewline $handle $annotation
close $handle

if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  fail "no annotation counts in the report of report_parasitic_annotation, see $report"
}
puts "Unannotated drivers $unannotated, partially unannotated $partial"
if {$unannotated || $partial} {
  fail "$unannotated drivers without parasitics and $partial partially annotated in $spef, see $report"
}
puts "Every net of $netlist annotated by $spef"
