# Powellite-EC leg partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 54000                  # twice the planned 27,000

[timing]

[[timing.clock]]               # core clock
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]               # scan shift from the tester
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[limits]
ir_drop_pct = 0.7              # the leg's share of 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0
