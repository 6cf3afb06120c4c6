# Paju-RTU sign-off limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the planned size, which the first synthesis corrected from
# 50,000 to the frozen RTL's 180,973 cells with four box testers, the fewest
# that give one node block every 2 cycles
cells = 362000

[limits]
# the block's share of the 3% static drop per rail: the drops of the block and
# of the shader core's grid above its M9 pins add, and the block takes 2.0%
ir_drop_pct = 2.0

# core_clk: 900 MHz at SS, 0.63 V, 100 C; hold also at FF
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# ray input and hit output: left edge, 40% of the period
[[timing.port]]
name = ["ray_in_*", "hit_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# block fetch request and return: notch edges, 45%
[[timing.port]]
name = ["fetch_req_*", "fetch_rsp_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# APB3: bottom edge, 50% of the APB period
[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the SRAM views carry no power
[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x128 = 3.0
fakeram7_64x28 = 0.5

# one node block every 2 cycles with 24 rays resident and cache hits
[[goal]]
figure = "bench_node_interval_cycles"
max = 2.0

# stack pop to the ray's next pop on a cache hit
[[goal]]
figure = "bench_node_visit_cycles"
max = 16

# outline fixed at RTL freeze: 436.32 um x 218.16 um bounding rectangle, 2:1,
# from 52% utilization over the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 95188
