#!/bin/sh
# ===========================================================================
# band_cut.tcl  The stacked top's worst band cut by unit
# ===========================================================================
# Usage: DB=DATABASE BLOCK_LEFS="BRANCH_LEF ..." scripts/band_cut.tcl \
exec openroad -no_init -no_splash -exit -threads 1 "$0"

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc block {} {
  return [ord::get_db_block]
}

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]

# Views
if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  fail "usage: DB=DATABASE BLOCK_LEFS=\"BRANCH_LEF ...\" scripts/band_cut.tcl"
}
if {![info exists ::env(BLOCK_LEFS)] || [llength $::env(BLOCK_LEFS)] == 0} {
  fail "BLOCK_LEFS names no branch abstract"
}
source $flow_dir/kit.tcl
set lefs [concat [list $tech_lef $cell_lef] $sram_lefs $::env(BLOCK_LEFS)]
foreach file [concat $lefs [list $::env(DB)]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
foreach lef $lefs {
  read_lef $lef
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}
if {[block] eq "NULL" || [[block] getName] ne "stilt_acq"} {
  fail "$::env(DB) holds no block named stilt_acq"
}

# Stacked outline only
set strips 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "acq_branch"} {
    incr strips
    if {[$master getWidth] <= 3 * [$master getHeight]} {
      fail "$::env(DB) holds the two-row outline, which has no band"
    }
  }
}
if {!$strips} {
  fail "$::env(DB) holds no branch"
}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    fail "[$inst getName] and possibly others are not placed"
  }
}

# Count and composition
source $flow_dir/crossings.tcl
source $flow_dir/stilt_acq/units.tcl
set counts [count_crossings_stacked]
set composition [band_cut_composition [label_units]]
if {[dict get $composition band] != [dict get $counts band] ||
    [dict get $composition band_y_um] != [dict get $counts band_y_um]} {
  fail "the composition's cut ([dict get $composition band] at [dict get $composition band_y_um] um)\
    is not the count's ([dict get $counts band] at [dict get $counts band_y_um] um)"
}

puts [format "band_cut %s: %d nets at y %.1f um, budget %d" [file tail $::env(DB)] \
  [dict get $counts band] [dict get $counts band_y_um] [crossing_budget_stacked band]]
puts "units: a gate's is that of the first named register or macro it reaches,"
puts "top the top's own registers and unlabelled cells, port a pin of the top"
puts [format "%6s  %s" nets units]
foreach {units count} [dict get $composition sets] {
  puts [format "%6d  %s" $count $units]
}
