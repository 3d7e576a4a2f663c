# ==========================================================================
# clock_arrivals.tcl  Every register's clock arrival at one corner
# ==========================================================================

# Writes, for a database at one corner, each register clock pin's arrival
# (midway between early and late, as sign-off's port skew reads it) with
# its clock and place, and the worst hold paths with their launch and
# capture arrivals. With SPEF set the arrivals come from that extraction;
# without it, from the flow's placement estimate on its wire models (the
# tree stage's view). scripts/clock_compare.py sets two such files side by
# side.
#
#   env LEVEL=stilt_acq OUT_DIR=DIR THREADS=4 SDC_FILE=flow/sdc/stilt_acq.sdc
#       BLOCK_LEFS=... BLOCK_LIBS_fast=... DB=cts.odb CORNER=fast
#       [SPEF=route_fast.spef] ARRIVALS=out.txt [HOLD_PATHS=2000]
#       openroad -exit scripts/clock_arrivals.tcl

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
load_checkpoint $::env(DB) $corner
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "extraction $::env(SPEF)"
} else {
  load_wire_models [list $corner]
  estimate_parasitics -placement
  set source "placement estimate"
}

set handle [open $::env(ARRIVALS) w]
puts $handle "# source $source, corner $corner, database $::env(DB)"
set count 0
# Macros (the SRAMs and the branches) are listed with the registers
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    puts $handle [format "arrival %s %s %.4f %.1f %.1f" $clock [sta::get_full_name $pin] \
      [sta::time_sta_ui $time] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr count
  }
}
if {$count == 0} {
  close $handle
  fail "no register clock arrival found"
}

# Worst hold paths: start and end register, slack
set limit [expr {[info exists ::env(HOLD_PATHS)] ? $::env(HOLD_PATHS) : 2000}]
set paths [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  puts $handle [format "hold %.4f %s %s" $slack $start $end]
}
close $handle
puts "clock arrivals: $count register pins, [llength $paths] hold paths, $source"
