# Failing overlay for scripts/flat_timing.sh --bad (ps)

# clk at 300 ps instead of 1 ns, in either mode. Redefining the clock keeps
# its uncertainty and the port delays that refer to it, so only the period
# changes and paths in and between the legs miss setup.
create_clock -name clk -period 300 [get_ports clk]
