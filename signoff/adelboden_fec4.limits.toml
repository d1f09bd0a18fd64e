# Adelboden-FEC four-link derivative, the specification's limits for the block (one level)
kind = "block"
kit = "asap7"
cells = 188000                 # ceiling: twice the 94,000 estimated for four links from the three-link syntheses

[limits]
ir_drop_pct = 3                # static drop per rail

# functional mode: clk_f from the pin, clk_h and clk_q divided on block, forwarded copies
[[timing.clock]]
name = "clk_f"
modes = ["func"]
period_ns = 0.822
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.644
uncertainty_ns = [0.008, 0.049]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.288
uncertainty_ns = [0.008, 0.099]

[[timing.clock]]
name = "clk_h_out"
modes = ["func"]
optional = true
period_ns = 1.644
uncertainty_ns = [0.008, 0.049]

[[timing.clock]]
name = "clk_q_out"
modes = ["func"]
optional = true
period_ns = 3.288
uncertainty_ns = [0.008, 0.099]

# scan shift: 250 MHz on the clk_f pin, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = "pma_*"
modes = ["func"]
input_ns = [0.0, 1.480]
output_ns = [0.0, 1.480]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_ns = [0.0, 0.820]
output_ns = [0.0, 0.820]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeregfile_32x46 = 1.0

[routing]
top_layer = "M7"

# full line rate: one codeword per 264 clk_f cycles on every link
[[goal]]
figure = "bench_codeword_cycles"
max = 264

# receive latency: at most 100 clk_f cycles, and the same in every run
[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 100

[[goal]]
figure = "rx_latency_spread_cycles"
value = "bench_max_rx_latency_cycles - bench_min_rx_latency_cycles"
max = 0
