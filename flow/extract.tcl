# ==========================================================================
# extract.tcl  Nominal extraction of a routed database
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

# A session of its own, because extraction drops the router's patches from
# the database that it reads
read_physical_views
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
