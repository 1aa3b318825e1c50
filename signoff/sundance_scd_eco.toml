# =====================================================================
# sundance_scd_eco.toml : sign-off configuration of ECO A
# =====================================================================
include = "signoff/sundance_scd.limits.toml"
name    = "sundance_scd_eco"
design  = "$build/eco/src/design.json"

# The build folder, for a run on another build: -D build=FOLDER
[vars]
build = "build"

# The patched sources and their synthesis, and the changed layout
[files]
synth = "$build/eco/synth/sundance_scd.v"
def   = "$build/eco/layout/final.def"
gds   = "$build/eco/layout/final.gds"

# The change is made in metal on the base's routed layout. The grid's
# layers and M7 with the vias on both its sides are held as in the base;
# the rerouted nets use M1 to M6.
[frozen]
start  = "$build/layout/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M7", "M8", "M9", "V6", "V7", "V8"]
reason = "ECO A uses spare cells of the base and reroutes only the nets whose pins change"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sundance_scd_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/sundance_scd_scan_shift.sdc"]

# Macros, with the project's own behavioral models
[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement"

# Coverage
[[coverage.exclude]]
module = "scd_search"
text   = ["if (read_valid_q)"]
reason = "read_valid_q and continue_q load the same prepared_valid_q at count 126, so a region that runs on into phase 0 always has a valid first step"

# Hand-off views of the ECO layout, committed for the level above
[[rebuilt]]
committed = "views/sundance_scd.lef"
built     = "$build/eco/handoff/sundance_scd.lef"

[[rebuilt]]
committed = "views/sundance_scd_*.lib"
built     = "$build/eco/handoff/sundance_scd_*.lib"

# Inputs that the function never reads
[[allow]]
what   = "unread_input"
names  = ["pix_tdata[58]", "pix_tdata[59]", "pix_tdata[60]", "pix_tdata[61]", "pix_tdata[62]", "pix_tdata[63]"]
reason = "bits 63:58 are the unused top bits of sample 3, zero by the stream format, and reserved in both configuration beats"
