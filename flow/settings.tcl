# =====================================================================
# settings.tcl : layout settings of sundance_scd, by stage
# =====================================================================

set design   sundance_scd
set platform /opt/orfs/flow/platforms/asap7

# ---------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------
# One layout serves both grades. The flow closes the 1.5 GHz grade,
# whose functional clock is the shorter, and the 1.35 GHz grade is
# timed on the same layout.
set grade_sdc [dict create 1500 constraints/sundance_scd_1500_func.sdc \
                           1350 constraints/sundance_scd_func.sdc]
set func_sdc  [dict get $grade_sdc 1500]
set shift_sdc constraints/sundance_scd_scan_shift.sdc
set mode_sdc  [dict create func $func_sdc scan_shift $shift_sdc]

# ---------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_cells {fakeram7_256x256 fakeram_256x128 fakeram7_128x64}
set slow_libs  {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
# The layout stages read the SRAM views from copies that limit the slew
# at their inputs (flow/sram_liberty.py); other readers take the kit's.
set sram_lib_dir $platform/lib/NLDM
if {[info exists ::env(SRAM_LIB_DIR)]} { set sram_lib_dir $::env(SRAM_LIB_DIR) }
foreach cell $sram_cells {
  lappend slow_libs $sram_lib_dir/$cell.lib
}

# Cells kept out of every stage
# The platform also bars SDF* and ICG*, which scan and clock gating need,
# so its list is not taken over. Flops without a scan twin stay barred.
# The DC clock gates take about 30 ps more enable setup than the plain
# ones of the same drive, which the stage enables cannot spare.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L
              DFFASRHQNx1_ASAP7_75t_L ICGx*DC_ASAP7*}

# ---------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------
set site            asap7sc7p5t
set utilization     62.0
set aspect_ratio    1.6
# Cell area added to the scan netlist by repair, clock tree and hold
# buffers. With the chains ordered by clock leaf, few scan links need
# hold buffers, and routed runs grew by 7 to 8 %. The scan flops
# themselves are counted exactly, from the twins below.
set cell_growth     0.08
# Part of that growth still to come once the design is placed
set growth_after_placement 0.03
set core_margin     2.16
# Release 2.0 keeps the core of release 1.3, width and height in um, so
# that the block drops into the same slot; empty sizes the core above
set core_size       {414.720 259.200}
set channel_minimum 14.0

# Macro rows, west to east
# Each entry is a bank or line-store index and its orientation. R0 has
# the pins on the west edge and MY on the east edge, so pairs face a
# channel between them.
set north_row {{ring 0 MY} {ring 1 R0} {ring 2 MY} {ring 3 R0} {ring 4 MY}
               {ring 5 R0} {ring 6 MY} {ring 7 R0} {ring 8 MY}}
set south_row {{line 0 MY} {line 1 R0} {ring 16 MY} {ring 15 R0} {ring 14 MY}
               {ring 13 R0} {ring 12 MY} {ring 11 R0} {ring 10 MY} {ring 9 R0}}
set macro_halo      2.0
# Gap between the half-sum macro and the line-store macro it stands on
set stack_gap       0.288
set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25

# Scan twins
# SDFH and SDFL have only QN, like the flops that synthesis is allowed
# to use, so every register keeps its stored polarity.
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# ---------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------
set west_pins  {pix_* clk rst_n scan_en scan_in*}
set east_pins  {res_* refresh_pulse scan_out*}
set pin_layer  M4
# Release 2.0 keeps the pin plan of release 1.3, written from its routed
# DEF by scripts/pin_plan.py; empty places the pins by the edges above
set pin_plan   flow/pin_plan.txt

# ---------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------
set rail_width        0.018
set row_pitch         0.54
set m9_width          1.6
set m9_spacing        1.0
# A VDD and VSS pair every 5.4 um keeps every rail end beside a macro
# within about 6 um of a stack, and crosses each SRAM at three to six
# places along every supply bar.
set m9_pitch          5.4
# M8 runs along the rails, so a wide strap would hide the rails of the
# other net from their stacks. Each M8 strap is kept narrow and centred
# on a rail of its own net, and the pitch is a whole number of rail pairs.
set m8_width          0.224
set m8_pitch          [expr {20 * $row_pitch}]
# Four columns of cuts at 0.114 um give the SRAM stacks 366 nm pads on
# M5 and 374 nm on M7, under the 480 and 640 nm those layers allow.
set sram_stack_columns 4

# ---------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.60
set slvt_limit        28.0
# The net from a clock gate to its registers weighs as much in global
# placement as the most critical data nets, whose timing weights reach
# the placer's default cap of 5. At the default weight of 1 the
# registers of a small gate followed their wide data nets to both macro
# rows, and the tree then needed several leaves and launch delays for
# each gate.
set gate_net_weight   5

# Port cells
# Registers and drivers at the ports are chosen here and held in the
# rows by their pins, so no later stage resizes or moves them. An output
# register drives its port's inverter and buffer beside it, besides its
# scan link and any feedback into the port logic, so a two-fold drive is
# enough. An input register stays small, since its hold at FF counts
# from a zero input delay.
set port_output_register SDFHx2_ASAP7_75t_L
set port_input_register  SDFHx1_ASAP7_75t_L
set port_inverter        INVx3_ASAP7_75t_L
set port_buffer          BUFx4_ASAP7_75t_L
# A port gate's enable comes late from its port, so the gate takes the
# SLVT cell, whose setup at the enable is about 10 ps shorter
set port_gate_cell       ICGx2_ASAP7_75t_SL
# Most registers of a port gate that stand at the edge with it
set port_gate_registers  96
# Deepest place from the core edge, in um
set port_edge_depth      12.0
set clock_wire_layer  M5

# Spare cells
# Clusters stand on a grid over the center band and along each macro
# channel, at most this pitch apart, each drawn to the centroid of the
# registers of its grid cell. A cluster holds the gates of a small
# change to a field of up to about eight bits. The mux is an AO22 with
# one of the inverters on its select, since the library has no 2:1 mux.
set spare_prefix      spare_
set spare_pitch       46.0
set spare_cluster {
  INVx2_ASAP7_75t_L    3
  BUFx2_ASAP7_75t_L    2
  NAND2x1_ASAP7_75t_L  3
  NOR2x1_ASAP7_75t_L   3
  AND2x2_ASAP7_75t_L   2
  OR2x2_ASAP7_75t_L    1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  XOR2x1_ASAP7_75t_L   1
  XNOR2x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   1
  SDFHx1_ASAP7_75t_L   1
}
set spare_tie_low     TIELOx1_ASAP7_75t_L
set spare_tie_high    TIEHIx1_ASAP7_75t_L

# Scan chains
set scan_chains       16
set scan_strip        10.0
set scan_out_gate     AND2x2_ASAP7_75t_L
set scan_out_buffer   BUFx4_ASAP7_75t_L

# Buffer trees of the wide nets
# The slew target, at SS with estimated wires, keeps about a third of
# the 320 ps limit in hand for the routed parasitics.
set tree_slew_target   200
set tree_buffers       {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                        BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_inverters     {INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L INVx6_ASAP7_75t_L INVx8_ASAP7_75t_L
                        INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L}
set tree_buffer        BUFx4_ASAP7_75t_L
set tree_inverter      INVx4_ASAP7_75t_L
# Longest wire from a tree cell to one it drives, in um
set tree_reach         80
# Loads of a leaf buffer, then of the buffers on each level above
set scan_en_sizes      {32 8 4}
set scan_en_gate_sizes {8 4}
set reset_register     {u_reset.rst$*}
set reset_sizes        {24 4}
set advance_sources    {u_intake.starve_q* u_result.res_stall*}
set enable_buffer      BUFx12f_ASAP7_75t_L
set enable_inverter    INVx8_ASAP7_75t_L
set enable_sizes       {8}
set enable_top         8
set enable_min_fanout  12
set enable_root_drive  4
set enable_drive_limit 6

# ---------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------
# From the clock tree on, hold is repaired at SS and FF together. The
# SRAMs have one view, which serves both corners.
set fast_libs {}
foreach vt {LVT SLVT} {
  foreach group {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz
                 OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz
                 SEQ_${vt}_FF_nldm_220123.lib} {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach cell $sram_cells {
  lappend fast_libs $sram_lib_dir/$cell.lib
}

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
set clock_max_skew    30
set clock_max_slew    45
# Leaves aim at 45 ps scaled by this over 0.6, which is 60 ps at SS and
# about 45 ps at TT, under the 60 ps clock-pin limit there. Larger
# clusters took the tree from 1,672 to about 1,000 cells.
set clock_load_ratio  0.8

# Designed upper levels, on the upper clock layers at double spacing.
# Double width routed too, but the wire estimate of the tree stages does
# not see it, so extraction moved the taps apart after the tree was
# balanced (hold -5.9 ps before repair on the routed layout, against
# +0.9 ps at single width). A tap that the center reaches this much
# earlier than the latest gets a matching buffer ahead of it.
set trunk_root_cell   BUFx24_ASAP7_75t_L
set trunk_cell        BUFx24_ASAP7_75t_L
set clock_tap_cell    BUFx24_ASAP7_75t_L
set tap_match_cell    BUFx16f_ASAP7_75t_L
set tap_match_threshold 15.0
set clock_leaf_cell   BUFx8_ASAP7_75t_L
# A gate whose registers span more than this, in um of half perimeter,
# hangs on the center driver, one level above the taps
set clock_wide_span   400.0
# Gates whose enable an input port reaches through at most this many
# cells get this many buffers of clock delay ahead of them
set clock_port_levels 8
set clock_port_gate_delay 3
set clock_gate_delay_cell BUFx6f_ASAP7_75t_L
# A delay comes out again where the gate's registers end later than the
# block's mean by more than this, in ps, since they launch and capture
# at the ports
set clock_port_tolerance 10.0
# A wide group that ends earlier than the mean by more than this gets up
# to this many matching buffers ahead of its gate
set clock_wide_tolerance 5.0
set clock_wide_delay_limit 2
set trunk_layers      M6-M7
set trunk_ndr_spacing {M6:M7 *2}
# Registers that launch into the SRAMs get their clock up to this many
# buffers later, as far as the hold slack at their own inputs allows
set macro_delay_buffer BUFx4_ASAP7_75t_L
set macro_delay_levels 4
# Least mean gain at the SRAM pins for each buffer, in ps
set macro_delay_gain   2
# Setup slack at SS, in ps, that the registers' other paths keep; a
# launch under it is delayed no further
set macro_delay_setup_floor 30

# Scan chains are laid again by clock leaf, taken in strips this high
set scan_leaf_strip   20.0

# ---------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------
set setup_margin      5
# SLVT twins on the paths under the setup margin come ahead of each
# setup repair. A twin is counted to gain this share of its stage's
# delay at SS, from the Liberty tables of common cells at mid load.
set vt_gain           0.2
set vt_rounds         3
set hold_margin       10
# The SRAM inputs need 50 ps of hold and lost up to 13 ps of the margin
# between estimated and extracted wires at FF, so they are repaired with
# more clock uncertainty than the constraints give.
set hold_uncertainty  8
set sram_hold_extra   15
# Estimated wires credited a long link from a scan input port to its
# chain's first flop with hold delay that routing did not keep (39 ps
# estimated, 8 ps routed on chain 15 of release 1.3). The heads now
# stand by their ports, so only a small extra margin is kept.
set scan_head_hold_extra 10
# The pixel input registers stand at their pins, so only hold padding
# delays their data from a zero input delay. At the plain margin their
# hold at FF came to 14.6 ps once routed, against the 18 ps that the
# level above was given in release 2.0, so they are repaired 10 ps over.
set pixel_hold_extra  10

# ---------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------
# Rounds of repair and reroute on the routed layout, at most
set eco_rounds        3
# Hold slack at FF that the routed layout keeps on its own extraction.
# Repair before routing keeps only the hold margin on estimated wires,
# and extraction takes up to 8 ps of it. Sign-off read 2.1 ps less than
# this extraction on an SRAM address input of trial T5 (Run 11), so the
# floor stands 3 ps above the +5 ps target.
set eco_hold_floor    8
# Slew at standard-cell pins that the routed layout keeps on its own
# extraction, 80 % of the 320 ps limit at SS. Repair before routing
# holds the limit on estimated wires, which showed the wide nets of
# the clamp's top bus at about half their routed slew.
set eco_max_slew      256
# Setup slack at SS that the routed layout keeps on its own extraction,
# repaired on that extraction. The 1.5 GHz grade asks for 0 ps at
# sign-off, and sign-off read 6.4 ps more than the flow in Run 08, less
# in Run 09; 10 ps covers that offset with some to spare.
set eco_setup_floor   10

# SLVT cells whose worst setup slack at SS, on the layout's own
# extraction, stands over this floor by a round's margin take their LVT
# twin on the routed layout (flow/vt_recover.tcl). The floor stands
# 10 ps over eco_setup_floor, so that no path that a swap slows becomes
# the worst. The margins fall round by round, so that the cells with
# the most slack go first and fewer shared paths need cells back.
set vt_recover_floor   20
set vt_recover_margins {60 30 15}

# Plain fillers only: the decap cells carry M1 shapes that can break
# spacing to wires once the design is routed.
set fill_cells        {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                       FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ---------------------------------------------------------------------
# Options of the present router
# ---------------------------------------------------------------------
# The tool make include may name a file of options that only its router
# takes. Without it the stages run on OpenROAD's own options.
set hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
