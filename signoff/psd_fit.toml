# ============================================================================
# psd_fit.toml
# Sign-off configuration of the fit partition
# ============================================================================

include = "signoff/psd_fit.limits.toml"
design  = "designs/psd_fit.json"

# clk_fit is clk_core through a root gate of the top, same source and phase
related_clocks = [["clk_core", "clk_fit"]]

[files]
synth = "build/flow/psd_fit/synth.v"
odb   = "build/flow/psd_fit/final.odb"
gds   = "build/flow/psd_fit/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/psd_fit_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psd_fit_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every port is registered next to its pin, and the top takes 70% of the
# period for its register and its wire across the north strip.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 5.25]
output_ns = [0.0, 5.25]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 28.0]
output_ns = [0.0, 28.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Readout FIFO of the top, which the top's testbench holds around the partition
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Logic added by the flow
# ----------------------------------------------------------------------------
[[inserted]]
stage  = "layout"
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
reason = "scan flops replace the registers, local clock gates take their test enable from scan_en, and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "raw core reset, asserted and released through the partition's two-stage reset synchroniser"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
