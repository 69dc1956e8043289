# ============================================================================
# irc.toml
# Sign-off configuration of the irc block
# ============================================================================

include = ["signoff/irc.limits.toml", "signoff/irc.power.toml"]
design  = "design.json"

# The layout's folder; a first pass in another folder is judged with -D pd=...
[vars]
pd = "build/pd"

[files]
synth = "build/synth/results/ihp-sg13g2/irc/base/1_2_yosys.v"
odb   = "$pd/final.odb"
gds   = "$pd/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/irc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irc_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The specification gives no budget for the scan ports, nor for the other
# ports in shift. The tester is given 40% of the period on each side.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func", "shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops and their chains are inserted by the physical flow, and scan_en is low in functional mode"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_awprot", "axi_arprot"]
reason = "the slave ignores the protection bits and decodes whole words only, so these bits are never read"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) or SLVERR (2), whose low bit is always zero"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin is asynchronous and is sampled by the two-stage synchroniser of its own domain"

# ============================================================================
# Hand-off views
# ============================================================================

# make views writes these from the final layout and copies them into views/
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"
