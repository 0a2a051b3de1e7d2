include = "signoff/pec_leg.limits.toml"
design = "designs/pec_leg.json"

[files]
synth = "build/pec_leg/1_synth.v"
odb = "build/pec_leg/6_final.odb"
gds = "build/pec_leg/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pec_leg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pec_leg_shift.sdc"]

# Port budgets, derived in the functional mode's constraints
[[timing.port]]
name = ["rst_n", "in_*", "cfg_*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["out_*", "snap_*", "stat_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Memories
[[macro]]
name = "fakeram7_128x64"
model = ["tb/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/sram/fakeram_256x64.sv"]

# The top's own memories, for the bench that tests the leg where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["tb/sram/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/sram/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and the RTL ties scan_out low"
