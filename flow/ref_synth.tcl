# ==========================================================================
# ref_synth.tcl  Reference synthesis of the whole design on sky130
# ==========================================================================

yosys -import

set out_dir   $::env(OUT_DIR)
set period_ps $::env(CLOCK_PERIOD_PS)
file mkdir $out_dir/reports

set sky130    $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib  $sky130/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib  $sky130/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set dont_use  {*__probe* *__lpflow* *__macro_sparecell*}

# --------------------------------------------------------------------------
# Read
# --------------------------------------------------------------------------

read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
if {[file exists $sram_lib]} {
  read_liberty -overwrite -setattr liberty_cell -lib $sram_lib
} else {
  # Port list of the macro when its view is not installed
  read_verilog -sv -lib [file join [file dirname [info script]] sky130_sram_stub.v]
}

read_slang --top stilt_acq -D SYNTHESIS --ignore-assertions {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top stilt_acq

# --------------------------------------------------------------------------
# Synthesis and mapping
# --------------------------------------------------------------------------

synth -flatten -top stilt_acq -booth -run :fine
synth -top stilt_acq -booth -noabc -run fine:check
opt -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero
abc -liberty $cell_lib {*}$dont_use_args -D $period_ps \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_1 A X

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check
check -assert -mapped
tee -q -o $out_dir/reports/synth_stat.txt stat -liberty $cell_lib

proc count_cells {args} {
  regexp {(\d+)} [tee -q -s result.string select -count {*}$args] -> count
  return $count
}
set all_cells [count_cells t:*]
set buffers   [count_cells t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_*]
set ties      [count_cells t:sky130_fd_sc_hd__conb_1]
set handle [open $out_dir/reports/synth_cells.txt w]
puts $handle [format "%-24s %s" level stilt_acq_sky130]
puts $handle [format "%-24s %d" cells $all_cells]
puts $handle [format "%-24s %d" buffers $buffers]
puts $handle [format "%-24s %d" ties $ties]
puts $handle [format "%-24s %d" logic_cells [expr {$all_cells - $buffers - $ties}]]
puts $handle [format "%-24s %d" flops [count_cells t:sky130_fd_sc_hd__*df*]]
puts $handle [format "%-24s %d" macros [count_cells t:$sram_name]]
puts $handle [format "%-24s %s" sram_view [expr {[file exists $sram_lib] ? "liberty" : "stub"}]]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out_dir/stilt_acq_sky130.v
