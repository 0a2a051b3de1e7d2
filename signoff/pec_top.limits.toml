# Powellite-EC top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 of the top's own

[timing]
max_delay_ns = 1.0             # Gray pointers and reset crossings, within one core period

[[timing.clock]]               # core clock
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]               # AXI4-Lite clock, the core clock divided by two
name = "aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]               # sample clock, 102.4 MHz
name = "sclk"
modes = ["func"]
period_ns = 9.765625
uncertainty_ns = [0.008, 0.29296875]

[[timing.clock]]               # scan shift from the tester
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]                # west edge: references and receive streams
name = ["ref_*", "adj_*", "rx_*"]
modes = ["func"]
input_ns = [0.0, 4.4]

[[timing.port]]                # east edge: cancelled streams
name = ["cancel_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]                # north edge: AXI4-Lite
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]                # scan shift from the tester
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]                # every port
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 1.8              # the top's share of 2.5% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 8.0
macro_mw.fakeram7_256x32 = 2.0

[[goal]]                       # sustained throughput of the slowest cancelled stream
figure = "bench_stream_msps"
min = 102.4

[[goal]]                       # receive to cancelled, port to port, in sample-clock cycles
figure = "bench_latency_sclk"
max = 10
