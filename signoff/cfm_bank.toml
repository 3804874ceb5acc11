# ------------------------------------------------------------------------------
# cfm_bank.toml
# Sign-off configuration of the bank partition
# ------------------------------------------------------------------------------
include  = "signoff/cfm_bank.limits.toml"
design   = "designs/cfm_bank.json"
patience = 2

[files]
synth = "build/cfm_bank/results/asap7/cfm_bank/base/1_2_yosys.v"
odb   = "build/cfm_bank/results/asap7/cfm_bank/base/6_final.odb"
gds   = "build/cfm_bank/results/asap7/cfm_bank/base/6_final.gds"

# ------------------------------------------------------------------------------
# Own deck: M1 to M3 spacing by edge length over the whole layout
# ------------------------------------------------------------------------------
[decks]
own = ["scripts/metal_space.drc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/cfm_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfm_bank_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets: 60% of the period for the top's side
# ------------------------------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.533]
output_ns = [0.0, 0.533]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after synthesis"
