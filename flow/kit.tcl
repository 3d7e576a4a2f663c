# ==========================================================================
# kit.tcl  IHP SG13G2 views by corner
# ==========================================================================

set kit_root   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_dir   $kit_root/sg13g2_stdcell
set sram_dir   $kit_root/sg13g2_sram

set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# --------------------------------------------------------------------------
# Physical views
# --------------------------------------------------------------------------

set tech_lef   $cell_dir/lef/sg13g2_tech.lef
set cell_lef   $cell_dir/lef/sg13g2_stdcell.lef
set sram_lefs  {}
foreach master $sram_masters {
  lappend sram_lefs $sram_dir/lef/$master.lef
}

# --------------------------------------------------------------------------
# Liberty by corner
# --------------------------------------------------------------------------

# The SRAM views stop at -55 C, the cells at -40 C. Both are the kit's fast
# corner and are read together.
set corner_cell_lib(slow)  $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_cell_lib(typ)   $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set corner_cell_lib(fast)  $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set corner_sram_suffix(slow)  slow_1p08V_125C
set corner_sram_suffix(typ)   typ_1p20V_25C
set corner_sram_suffix(fast)  fast_1p32V_m55C

proc corner_libs {corner} {
  global corner_cell_lib corner_sram_suffix sram_masters sram_dir
  set libs [list $corner_cell_lib($corner)]
  foreach master $sram_masters {
    lappend libs $sram_dir/lib/${master}_$corner_sram_suffix($corner).lib
  }
  return $libs
}

# --------------------------------------------------------------------------
# Cell choices
# --------------------------------------------------------------------------

# Flops map to sg13g2_dfrbp_1 alone, so that every register has a reset pin
# and a scan twin (sg13g2_sdfrbp_1) of the same footprint class.
set dont_use_cells {
  sg13g2_dfrbp_2
  sg13g2_dfrbpq_1
  sg13g2_dfrbpq_2
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dlhq_1
  sg13g2_dlhr_1
  sg13g2_dlhrq_1
  sg13g2_dllr_1
  sg13g2_dllrq_1
}

set scan_flop      sg13g2_sdfrbp_1
set plain_flop     sg13g2_dfrbp_1
set tie_high       {sg13g2_tiehi L_HI}
set tie_low        {sg13g2_tielo L_LO}
set driver_cell    sg13g2_buf_4
set filler_cells   {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
