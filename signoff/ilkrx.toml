# Fafnir-ILKRX sign-off configuration
include = "signoff/ilkrx.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/ilkrx/synth/ilkrx.v"
def = "build/ilkrx/final/ilkrx.def"
gds = "build/ilkrx/final/ilkrx.gds"

# Modes, main first
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# Scan port budget in shift mode: 40% of the scan_clk period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
