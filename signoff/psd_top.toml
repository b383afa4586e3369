# ============================================================================
# psd_top.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/psd_top.limits.toml"
design  = "designs/psd_top.json"

[files]
synth = "build/flow/psd_top/synth.v"
odb   = "build/flow/psd_top/final.odb"
gds   = "build/flow/psd_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/psd_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psd_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Clocks and raw resets come from the same pad buffers as the data
[[timing.port]]
name   = ["clk_*", "rst_*"]
driver = "sg13g2_buf_4"

# In functional mode the scan ports keep a tenth of the core period outside
# and leave the rest to the 4.2 mm wire from the west edge to the far
# partition's pin gap; they only shift at 40 ns, where the specification's
# budget binds
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver     = "sg13g2_buf_4"
load_ff    = 20

# Shift keeps the functional budgets of the other interfaces
[[timing.port]]
name     = "adc*"
modes    = ["shift"]
input_ns = [0.0, 2.7]
driver   = "sg13g2_buf_4"
load_ff  = 20

[[timing.port]]
name      = "link_*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ----------------------------------------------------------------------------
# Partitions and memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "psd_fit"
lef   = "build/flow/psd_fit/psd_fit.lef"
gds   = "build/flow/psd_fit/final.gds"
lib   = { slow = "build/flow/psd_fit/psd_fit_slow.lib", typical = "build/flow/psd_fit/psd_fit_typ.lib", fast = "build/flow/psd_fit/psd_fit_fast.lib" }
model = ["rtl/psd_fit.v", "rtl/fit_*.v", "rtl/sram_1p.v", "rtl/reset_sync.v", "rtl/clock_gate.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Inputs read by nothing
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits below the word: every register is a 32-bit word, and the slave ignores apb_paddr[1:0] (interface, section 7)"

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
# Readout FIFO pointers, Gray coded, each bit through two stages. Since
# synthesis keeps registers as written, the top bit of each Gray count has
# its own register, no longer merged with that of the binary count.
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray"]
reason = "Gray write pointer of the readout FIFO into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.read_gray"]
reason = "Gray read pointer of the readout FIFO into clk_core"

# The write pointer leaves reset only once the read side has
[[crossing]]
scheme = "synchroniser"
from   = ["u_clocks.u_sync_flush_link.stage2"]
reason = "link side's FIFO flush, seen on clk_core before the write pointer is released"

# APB bridge, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.bridge_request"]
reason = "bridge request into clk_core"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.bridge_write", "u_apb.bridge_address", "u_apb.bridge_data"]
reason = "command held by the APB side while the request is high, loaded on the synchronised request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.bridge_ack", "u_bridge.core_idle"]
reason = "bridge acknowledge and core idle level into clk_apb"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.bridge_rdata"]
reason = "read data held by the core side while the acknowledge is high, loaded on the synchronised acknowledge"

# Raw resets
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
to     = ["u_apb.u_sync_core_live.stage1"]
modes  = ["func"]
reason = "the APB side watches the raw core reset to refuse accesses within three clk_apb cycles"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_fit*.rst_core_n"]
modes  = ["func"]
reason = "each partition takes the raw core reset into its own two-stage reset synchroniser, checked at the partition's level"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n", "rst_apb_n"]
modes  = ["func"]
reason = "raw resets, each asserted and released through two-stage reset synchronisers in the domains that it clears"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
