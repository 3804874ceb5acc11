# ------------------------------------------------------------------------------
# cfm_top_common.toml
# Top-level sign-off settings shared by the frozen top and its ECO
# ------------------------------------------------------------------------------
patience = 4

# clk and aclk share edges, aclk being clk divided by two
related_clocks = [["clk", "aclk"]]

# M1 to M3 spacing by edge length over the whole layout, which the kit's
# deck leaves unjudged at short edges (scripts/metal_space.drc)
[decks]
own = ["scripts/metal_space.drc"]

# The bank's hand-off views; CI points this at the placed bank's early views.
[vars]
bank_views = "build/cfm_bank/views"

# ------------------------------------------------------------------------------
# Macros and the hardened bank
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name   = "cfm_bank"
lef    = "build/cfm_bank/results/asap7/cfm_bank/base/cfm_bank.lef"
gds    = "build/cfm_bank/results/asap7/cfm_bank/base/6_final.gds"
lib    = { slow = "$bank_views/cfm_bank_slow.lib", typical = "$bank_views/cfm_bank_typical.lib", fast = "$bank_views/cfm_bank_fast.lib" }
report = "build/signoff/cfm_bank/report.json"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cfm_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfm_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in shift mode and of the scan ports
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "lane*_req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "lane*_rsp_*"
modes     = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name       = "s_axi_*"
modes      = ["shift"]
input_pct  = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name       = "irq"
modes      = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.356]
output_ns = [0.0, 0.400]

# ------------------------------------------------------------------------------
# Clocks and crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"

# ------------------------------------------------------------------------------
# Generated files
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "signoff/cfm_top_bumps.toml"
built     = "build/cfm_top/cfm_top_bumps.toml"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
reason = "descriptor bits [87:73] (lm bits [31:17]) are not read, as the interface gives"
names  = [
           "lane0_req_data[73]", "lane0_req_data[74]", "lane0_req_data[75]",
           "lane0_req_data[76]", "lane0_req_data[77]", "lane0_req_data[78]",
           "lane0_req_data[79]", "lane0_req_data[80]", "lane0_req_data[81]",
           "lane0_req_data[82]", "lane0_req_data[83]", "lane0_req_data[84]",
           "lane0_req_data[85]", "lane0_req_data[86]", "lane0_req_data[87]",
           "lane1_req_data[73]", "lane1_req_data[74]", "lane1_req_data[75]",
           "lane1_req_data[76]", "lane1_req_data[77]", "lane1_req_data[78]",
           "lane1_req_data[79]", "lane1_req_data[80]", "lane1_req_data[81]",
           "lane1_req_data[82]", "lane1_req_data[83]", "lane1_req_data[84]",
           "lane1_req_data[85]", "lane1_req_data[86]", "lane1_req_data[87]",
           "lane2_req_data[73]", "lane2_req_data[74]", "lane2_req_data[75]",
           "lane2_req_data[76]", "lane2_req_data[77]", "lane2_req_data[78]",
           "lane2_req_data[79]", "lane2_req_data[80]", "lane2_req_data[81]",
           "lane2_req_data[82]", "lane2_req_data[83]", "lane2_req_data[84]",
           "lane2_req_data[85]", "lane2_req_data[86]", "lane2_req_data[87]",
           "lane3_req_data[73]", "lane3_req_data[74]", "lane3_req_data[75]",
           "lane3_req_data[76]", "lane3_req_data[77]", "lane3_req_data[78]",
           "lane3_req_data[79]", "lane3_req_data[80]", "lane3_req_data[81]",
           "lane3_req_data[82]", "lane3_req_data[83]", "lane3_req_data[84]",
           "lane3_req_data[85]", "lane3_req_data[86]", "lane3_req_data[87]"
]

[[allow]]
what   = "constant_output"
reason = "the AXI4-Lite slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is 0"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
