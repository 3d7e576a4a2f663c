# ===========================================================================
# stilt_acq.toml  Sign-off configuration of the top level
# ===========================================================================

include = "signoff/stilt_acq.limits.toml"
design  = "design.json"

# The top holds four branches and 78,000 placed cells, so every tool
# gets three times its usual time
patience = 3

# aclk is divided from the source of clk outside the block, and their
# rising edges coincide at the ports
related_clocks = [["clk", "aclk"]]

# The routed branch's views. -D branch_views=build/acq_branch/abstract takes
# the placed branch's abstract instead, as CI does before routing.
[vars]
branch_views = "build/acq_branch/views"
# The outline's build folder: -D build=build/two_row for OUTLINE=two_row,
# with branch_views under it
build = "build"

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
# Port budgets
# ===========================================================================

# Every port is timed in both modes. In shift the functional ports keep
# their functional budgets, and in func the test ports are timed on their
# chain's clock.

[[timing.port]]
name      = "smp_*"
modes     = ["shift"]
input_ns  = [0.0, 3.5]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "dmd_*"
modes     = ["shift"]
output_ns = [0.0, 3.9]
load_ff   = 20

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 8.7]
load_ff   = 20

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 3.5]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "test_mode"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
driver    = "sg13g2_buf_4"

# The resets are asynchronous in func, with a bound in place of a budget.
# In shift the tester drives them like the scan inputs.

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "aresetn"
modes     = ["func"]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "aresetn"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "clk"
driver    = "sg13g2_buf_4"

[[timing.port]]
name      = "aclk"
driver    = "sg13g2_buf_4"

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "acq_branch"
lef  = "$branch_views/acq_branch.lef"
gds  = "$build/acq_branch/final.gds"
lib  = { slow = "$branch_views/acq_branch_slow.lib", typical = "$branch_views/acq_branch_typ.lib", fast = "$branch_views/acq_branch_fast.lib" }

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the control port answers only OKAY (0) or SLVERR (2) (Stilt-ACQ interface, section 1.4), so bit 0 of both responses is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at byte addresses (Stilt-ACQ interface, section 3), so the two low address bits select no register and are not decoded"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous reset ports, each taken through a synchronizer in every domain that it resets before it reaches any other register"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test_mode passes both resets straight from their ports to the reset pins, and the tester drives them as timed test inputs"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the top's eight chains stitched in the layout flow, after synthesis"

# ===========================================================================
# Coverage
# ===========================================================================

[[coverage.exclude]]
module = "reset_sync"
text   = ["test_mode ? rst_in_n"]
reason = "test_mode must be low in functional operation (Stilt-ACQ interface, section 1.5) and is high only in scan shift, which the scan shift simulation runs on the netlist"

[[coverage.exclude]]
module = "map_ctrl"
text   = ["else if (total[32])"]
reason = "the saturating map add cannot be reached at the ports: one dwell adds at most 4 * 16 * 65,535 = 4,194,240 to an entry, and 1,024 dwells, the most that DWELLS holds, add up to 4,294,901,760, below 2^32 - 1"

# ===========================================================================
# Files
# ===========================================================================

[files]
synth = "$build/stilt_acq/synth.v"
odb   = "$build/stilt_acq/final.odb"
gds   = "$build/stilt_acq/final.gds"
