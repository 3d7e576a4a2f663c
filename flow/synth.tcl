# ==========================================================================
# synth.tcl  Flat synthesis of one level
# ==========================================================================

yosys -import

set flow_dir  [file dirname [info script]]
source $flow_dir/kit.tcl

set top       $::env(LEVEL)
set out_dir   $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $out_dir/reports

# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

foreach lib [corner_libs slow] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach module [split [string trim [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]]] {
  if {$module ne ""} {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Workaround for yosys-slang initial values on flops
setattr -unset init
hierarchy -check -top $top

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------

# Booth multipliers, and the default prefix adders: a Kogge-Stone map doubled
# the branch's cell area here
synth -flatten -top $top -booth -run :fine
synth -top $top -booth -noabc -run fine:check
opt -purge

# Register names follow the RTL so that equivalence matches them
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# --------------------------------------------------------------------------
# Technology mapping
# --------------------------------------------------------------------------

set cell_lib [lindex [corner_libs slow] 0]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $driver_cell"
puts $handle "set_load 6.0"
close $handle

# Area-oriented mapping gave faster logic on this kit than the delay script
abc -liberty $cell_lib {*}$dont_use_args -constr $constraint_file -D $period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check
check -assert -mapped
set stat_args {}
foreach lib [corner_libs slow] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

proc count_cells {args} {
  regexp {(\d+)} [tee -q -s result.string select -count {*}$args] -> count
  return $count
}
set all_cells   [count_cells t:*]
set buffers     [count_cells t:sg13g2_buf_*]
set ties        [count_cells t:sg13g2_tiehi t:sg13g2_tielo]
set flops       [count_cells t:sg13g2_dfrbp_*]
set gates       [count_cells t:sg13g2_slgcp_1]
set macros      [count_cells t:RM_IHPSG13_*]
set handle [open $out_dir/reports/synth_cells.txt w]
puts $handle [format "%-24s %s" level $top]
puts $handle [format "%-24s %d" cells $all_cells]
puts $handle [format "%-24s %d" buffers $buffers]
puts $handle [format "%-24s %d" ties $ties]
puts $handle [format "%-24s %d" logic_cells [expr {$all_cells - $buffers - $ties}]]
puts $handle [format "%-24s %d" flops $flops]
puts $handle [format "%-24s %d" clock_gates $gates]
puts $handle [format "%-24s %d" macros $macros]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
