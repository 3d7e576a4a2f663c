# ===========================================================================
# acq_branch.toml  Sign-off configuration of the branch partition
# ===========================================================================

include = "signoff/acq_branch.limits.toml"
design  = "designs/acq_branch.json"

# The outline's build folder: -D build=build/two_row for OUTLINE=two_row
[vars]
build = "build"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/acq_branch.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/acq_branch.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================

# Both sides of every functional port are registered. The top keeps 4.0 ns
# of the core period, and the branch gets the rest less the uncertainty.

[[timing.port]]
name     = "clk"
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "smp_*"
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "cfg_*"
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "acq_*"
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "nco_*"
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "disc_*"
output_ns = [0.0, 4.0]
load_ff   = 20

[[timing.port]]
name      = "sweep_start"
output_ns = [0.0, 4.0]
load_ff   = 20

[[timing.port]]
name      = "psum_*"
output_ns = [0.0, 4.0]
load_ff   = 20

# The reset and the test ports come straight from the top's ports. In func
# a branch scan output reaches the top's port with no register between, so
# it leaves the top 6.0 ns of the cycle. In shift the outside is the top's
# 16 ns test budget plus 4 ns of wiring at the top.

[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "scan_en"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "test_mode"
modes    = ["func"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 20.0]
driver   = "sg13g2_buf_4"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 6.0]
load_ff   = 20

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 20.0]
load_ff   = 20

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the eight chains stitched in the layout flow, after synthesis"

# ===========================================================================
# Coverage
# ===========================================================================

[[coverage.exclude]]
module = "reset_sync"
text   = ["test_mode ? rst_in_n"]
reason = "test_mode must be low in functional operation (Stilt-ACQ interface, section 1.5) and is high only in scan shift, which the scan shift simulation runs on the netlist"

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "$build/acq_branch/synth.v"
odb   = "$build/acq_branch/final.odb"
gds   = "$build/acq_branch/final.gds"

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "unread_input"
names  = ["nco_corr[0]", "nco_corr[1]", "nco_corr[2]", "nco_corr[3]", "nco_corr[4]", "nco_corr[5]"]
reason = "the derotator's angle takes corr[15:6] (Stilt-ACQ specification, section 3.2); the port keeps the loop's full 16-bit phase correction word, whose low bits lie below the angle's resolution"
