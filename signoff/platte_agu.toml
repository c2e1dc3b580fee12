# ------------------------------------------------------------------
# platte_agu.toml  Sign-off configuration of platte_agu
# ------------------------------------------------------------------

include  = "signoff/platte_agu.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

# Whole-line writes and a held output, unlike the kit's model
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/sim/fakeram_256x128.sv"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=power_virus"
mode     = "func"
