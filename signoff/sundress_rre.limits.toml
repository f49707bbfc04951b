# Sundress-RRE: the specification's limits for the level sundress_rre.
kind = "block"
kit = "asap7"

# Planned size, corrected at the first synthesis from about 50,000 instances to
# about 157,000 cells; this is the ceiling, twice the planned size.
cells = 314000

[limits]
# Static IR drop: the block's share of the 3% per rail, leaving 0.5% to the chip's grid,
# because the drops of the two levels add.
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[timing]
# One core period bounds every crossing and asynchronous input.
max_delay_ns = 1.185

# Functional clocks: 843.75 MHz core, 100 MHz register port.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.185185
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# Scan shift at 100 MHz on both clocks.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# West edge: TCP offload engine streams.
[[timing.port]]
name = ["rx_*", "tx_*"]
modes = ["func"]
input_ns = [0.0, 0.535]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# East edge: host DMA, placement, send queue engine, events.
[[timing.port]]
name = ["hrd_*", "hc_*", "pl_*", "sq_*", "ev_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# North to south: placement write bus.
[[timing.port]]
name = ["pwb_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# South edge: register port on reg_clk.
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Any other port in functional mode (clock, reset and test pins).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift: the tester takes half of the 10 ns shift cycle.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Macro power for IR drop, from the block owner's figures.
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 4.0
fakeram_256x64 = 2.5

# Throughput and latency, from the testbench's workload run.
[[goal]]
figure = "bench_rx_beats_pct"
min = 95.0

[[goal]]
figure = "bench_tx_beats_pct"
min = 95.0

[[goal]]
figure = "bench_request_latency_cycles"
max = 10

[[goal]]
figure = "bench_pwb_latency_cycles"
min = 2
max = 2

# Frozen outline: 46% starting utilization of the netlist at RTL freeze, 3:2,
# 345.87 x 230.58 um.
[[goal]]
figure = "die_area_um2"
min = 79750
max = 79751
