# ===========================================================================
# stilt_acq.toml  Sign-off configuration of the top level
# ===========================================================================

include = "signoff/stilt_acq.limits.toml"
design  = "design.json"

# aclk is divided from the source of clk outside the block, and their
# rising edges coincide at the ports
related_clocks = [["clk", "aclk"]]

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/stilt_acq.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/stilt_acq.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "acq_branch"
lef  = "build/acq_branch/abstract/acq_branch.lef"
gds  = "build/acq_branch/final.gds"
lib  = { slow = "build/acq_branch/abstract/acq_branch_slow.lib", typical = "build/acq_branch/abstract/acq_branch_typ.lib", fast = "build/acq_branch/abstract/acq_branch_fast.lib" }

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each taken through a two-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test_mode passes both resets straight from their ports to the reset pins, and the tester drives them as timed test inputs"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the top's eight chains stitched in the layout flow, after synthesis"

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "build/stilt_acq/synth.v"
odb   = "build/stilt_acq/final.odb"
gds   = "build/stilt_acq/final.gds"
