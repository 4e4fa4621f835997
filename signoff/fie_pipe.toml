# Starling-FIE pipe partition sign-off
include = "signoff/fie_pipe.limits.toml"
design = "designs/fie_pipe.json"

[files]
synth = "build/fie_pipe/synth.v"
def = "build/fie_pipe/final.def"
gds = "build/fie_pipe/final.gds"

# Modes, the aged functional one first
[[mode]]
name = "func_aged"
sdc = ["constraints/fie_pipe.sdc"]
vars = { FIE_MODE = "func_aged" }

[[mode]]
name = "func_fresh"
sdc = ["constraints/fie_pipe.sdc"]
vars = { FIE_MODE = "func_fresh" }

[[mode]]
name = "shift_aged"
sdc = ["constraints/fie_pipe.sdc"]
vars = { FIE_MODE = "shift_aged" }

[[mode]]
name = "shift_fresh"
sdc = ["constraints/fie_pipe.sdc"]
vars = { FIE_MODE = "shift_fresh" }

# Port budgets: every signal at the pipe edge is registered on both sides, so each side owns half the cycle
[[timing.port]]
name = "plane_*"
modes = ["func_fresh", "func_aged"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ptcl_*"
modes = ["func_fresh", "func_aged"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "pforce_*"
modes = ["func_fresh", "func_aged"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "status_*"
modes = ["func_fresh", "func_aged"]
output_ns = [0.0, 0.455]

# Reset and scan pins in the functional modes
[[timing.port]]
name = "*"
modes = ["func_fresh", "func_aged"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift_fresh", "shift_aged"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Memories
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement"
