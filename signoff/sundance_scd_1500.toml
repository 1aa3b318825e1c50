# =====================================================================
# sundance_scd_1500.toml : sign-off of the 1.5 GHz grade
# =====================================================================
include = "signoff/sundance_scd_1500.limits.toml"
design  = "design.json"

# The build folder, for a run on another build: -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/sundance_scd.v"
def   = "$build/layout/final.def"
gds   = "$build/layout/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/sundance_scd_1500_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/sundance_scd_scan_shift.sdc"]

# The sustained run gives the activity for power at this grade's period.
# The bench takes the first period plusarg that it finds, and the one
# that the runs add last is the design's 0.74 ns.
[power]
workload = "test=workload +period_ns=0.666"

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

# Hand-off views of the 1.5 GHz grade, committed for the level above
[[rebuilt]]
committed = "views/sundance_scd.lef"
built     = "$build/handoff/sundance_scd.lef"

[[rebuilt]]
committed = "views/sundance_scd_1500_*.lib"
built     = "$build/handoff/sundance_scd_1500_*.lib"

# The faults of this project are planted by the 1.35 GHz configuration,
# which runs the same design and bench

# Inputs that the function never reads
[[allow]]
what   = "unread_input"
names  = ["pix_tdata[58]", "pix_tdata[59]", "pix_tdata[60]", "pix_tdata[61]", "pix_tdata[62]", "pix_tdata[63]"]
reason = "bits 63:58 are the unused top bits of sample 3, zero by the stream format, and reserved in both configuration beats"
