# ------------------------------------------------------------------
# platte_agu_eco.toml  Sign-off of the metal-only change, 1.15 GHz grade
# ------------------------------------------------------------------

include  = ["signoff/platte_agu.limits.toml", "signoff/bumps_$bump_phase.toml"]
design   = "eco/design.json"
patience = 3

# The bump grid's phase against the block is set at chip floorplanning,
# so IR drop is run at each of the four phases; the default is the worst.
[vars]
bump_phase = "x0_y0"

[files]
synth = "build/eco/synth/build/flow/synth.v"
def   = "build/eco/route/final.def"
gds   = "build/eco/route/final.gds"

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
macro_mw = { fakeram_256x128 = 0.19 }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to core_clk flops"

# Reserved descriptor fields and register write-data bits above the
# writable fields are ignored, as the interface specification says.
[[allow]]
what   = "unread_input"
names  = ["desc_data", "reg_wdata"]
reason = "reserved descriptor bits and register write-data bits that no register holds are ignored"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, synchronized in both directions by their reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bridge.request_q", "u_register_bridge.core_ack_q"]
reason = "four-phase request and acknowledge of the register bridge, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bridge.held_write_q", "u_register_bridge.held_addr_q", "u_register_bridge.held_wdata_q", "u_register_bridge.core_rdata_q"]
reason = "held request fields and read data, sampled only after the synchronized request or acknowledge"

# ------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------

# The change is made in metal on Release 1.3's routed layout. Every
# layer listed here must come out equal to the start, so the list holds
# the layers that the change leaves alone.
[frozen]
start  = "build/route/final.def"
keep   = ["ports", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the 43 nets that the change connects or disconnects, tie nets
# included (make eco-compare)
[[goal]]
figure = "nets_rerouted"
max    = 86
