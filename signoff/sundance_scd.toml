# =====================================================================
# sundance_scd.toml : sign-off configuration of the flat block
# =====================================================================
include = "signoff/sundance_scd.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/sundance_scd.v"
def   = "build/layout/final.def"
gds   = "build/layout/final.gds"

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

# Faults of this project, each caught by its own test
[[fault]]
patch  = "tests/unit/faults/line_store_no_wait.patch"
fails  = "bench"

[[fault]]
patch   = "tests/unit/faults/error_counters_no_reset.patch"
command = "bash tests/unit/run_reset_start.sh build/unit_fault"
says    = "0 passed, 6 failed"
