# ==============================================================================
# sre_c0.toml        Cloudberry-SRE revision C0 sign-off configuration
# ==============================================================================

include        = ["signoff/sre_c0.limits.toml", "signoff/sre_c0_feeds.toml"]
name           = "sre_c0"
design         = "design_c0.json"
related_clocks = [["clk", "axil_clk"]]

# As for B0, every time-out is doubled, since the gate-level scales run can
# share the machine with another sign-off run
patience       = 2

# A stage's database can be judged early with -D stage=NAME
[vars]
stage = "final"

[files]
synth = "build/c0/flow/synth/sre.v"
odb   = "build/c0/flow/$stage/sre.odb"
gds   = "build/c0/flow/$stage/sre.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sre_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after placement"

# The chains carry no data in functional mode, so their ports get half a cycle
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The clk and axil_clk domains exchange data on a fixed phase and are timed
# together, so only the asynchronous resets cross. Each reset port clears the
# two-stage synchronizer of its own domain, and a two-stage level
# synchronizer on clk without a clear samples it for the other domain and
# for the crossings between the domains.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes  = ["func"]
reason = "clk-domain reset, released by the clk-domain synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_core_level.stage1"]
modes  = ["func"]
reason = "level of rst_n for the register file and the crossing clear, asserted and released at clk edges"

[[crossing]]
scheme = "reset"
from   = ["axil_rst_n"]
to     = ["u_axil_reset.stage1", "u_axil_reset.stage2"]
modes  = ["func"]
reason = "axil_clk-domain reset, released by the axil_clk-domain synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["axil_rst_n"]
to     = ["u_axil_level.stage1"]
modes  = ["func"]
reason = "level of axil_rst_n for header acceptance, the settings and the crossing clear, asserted and released at clk edges"

# The flops that send events to the other domain also take their own reset
# port as data, so that no event leaves once the port is low. No scheme of
# the sign-off command describes a port sampled in its own domain, so these
# are listed as other and their structure is not checked. A port change
# inside such a flop's aperture can leave it metastable. The flop then has
# one clk period, less its path's delay, to settle before any other flop
# samples it, as a synchronizer's first stage would, and either value is an
# allowed outcome: the event leaves, or it is lost before it left.
[[crossing]]
scheme = "other"
from   = ["axil_rst_n"]
to     = ["request_toggle"]
modes  = ["func"]
reason = "axil_rst_n gates the request toggle of the register file, which flips only while the port is high. After a port change at an axil_clk edge either value sends or loses the request"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["answer_toggle", "decode_error_toggle", "encode_error_toggle", "engine_busy"]
modes  = ["func"]
reason = "rst_n gates the answer and error toggles, which flip only while the port is high, and clears the busy flag at the next clk edge. After a port change at a clk edge either value sends or loses the event, or shows busy for one more edge"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, and the byte offset within a word is ignored"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The flow platform's Liberty of the 512x64 and 256x64 states max_capacitance
# in farads against a pF unit, so the kit's views are named for those two
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode = "func"

# ------------------------------------------------------------------------------
# Goals of C0
# ------------------------------------------------------------------------------

# The clock gates of lines P1 and P2 of the B1 breakdown remove 2,541 of
# 5,235 clocked flip-flop pins a cycle in the workload run, 14.2 mW of B1's
# 85.3 mW at 5.6 uW a pin (runs/power_breakdown.rst)
[[goal]]
figure = "power_mw"
max    = 71.1
