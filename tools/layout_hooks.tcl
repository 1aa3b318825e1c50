# =====================================================================
# layout_hooks.tcl : router options beyond OpenROAD's own
# =====================================================================

# Sourced by flow/settings.tcl when run_layout names it. The flow runs
# without it on any OpenROAD, with these options left out.

# Hold repair pads only the ends that miss the margin. By default the
# router also pads ends that meet it narrowly, and that padding was a
# third of the hold cells after global routing.
set hold_repair_options {-hold_missed_only}
