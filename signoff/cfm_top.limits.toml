# Barathea-CFM top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lane*_req_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane*_rsp_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_desc_per_kcycle"
min = 2000

[[goal]]
figure = "bench_hot_bank_desc_per_kcycle"
min = 492

[[goal]]
figure = "bench_latency_uncontended_max"
max = 13

[[goal]]
figure = "bench_latency_bank_spread"
max = 0

# Outline: a 1:4 north-south strip around banks at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 196000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 3.96
max = 4.04
