# Flow settings

# Design
set design_top tellurite_det
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]

# Platform
if {[info exists env(PLATFORM_DIR)]} {
  set platform_dir $env(PLATFORM_DIR)
} else {
  set platform_dir $env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Standard cells by corner
set vt_flavors {RVT LVT SLVT}
set vt_tags {RVT R LVT L SLVT SL}
set cell_families {
  SIMPLE 211120.lib.gz
  AO 211120.lib.gz
  OA 211120.lib.gz
  INVBUF 220122.lib.gz
  SEQ 220123.lib
}
foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach vt $vt_flavors {
    foreach {family suffix} $cell_families {
      lappend cell_libs($corner) $lib_dir/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$suffix
    }
  }
}

# Macros
# The fakeram views are typical only, so every corner reads the same file.
set macro_cells {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach macro $macro_cells {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach {vt tag} $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# Cells kept out of synthesis
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set-reset flop, latches)
# are barred so that every register can be swapped for SDFH or SDFL later.
# The weakest sizes are barred for routability, as the platform does.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
  SDF*
}

# Cells kept out of placement repairs
# The scan flops come back for the swap, the rest stays barred.
set pnr_dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFASRHQNx1_*
  DHLx*
  DLLx*
}

# Scan swap
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_chain_count 32
set scan_hclk_chain 31

# Floorplan
# The outline is derived in the outline section of the flow guide.
set die_aspect 1.6
set core_utilization 0.62
set core_margin 2.16
set site_width 0.054
set row_height 0.270

# Frozen outline
# Die width and height in um, taken from the die that the floorplan stage
# sizes for the frozen RTL, so that later netlists keep the same outline.
# Refreeze by copying its sized_die_um line here.
set frozen_die {159.840 99.900}

# Macro groups by hierarchical name
set weight_banks {u_weights.* fakeram_256x64}
set survivor_banks {u_survivor.* fakeram7_128x64}
set reorder_banks {u_reorder.* fakeram7_256x32}

# Macro placement
# Places are snapped to 0.432 um in x (sites and M5 tracks) and 2.16 um in
# y (rows and M4 tracks), so that the macro pins meet the M4 tracks.
set macro_grid {0.432 2.16}
set macro_halo 2.0
set reorder_channel 14.0
set survivor_pocket 14.0
set survivor_height_share 0.26

# Routing layers
# M1 holds the cell pins and rails, M8 and M9 the chip's power.
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.70

# Modes and corners from the clock tree on
set mode_sdc_files {func tellurite_det.sdc shift tellurite_det_shift.sdc}
set timing_corners {SS FF}

# Port buffers
set port_buffer BUFx4_ASAP7_75t_R

# Clock tree
# LVT buffers drive the tree. The slew aim at SS keeps the clock pins within
# sign-off's 60 ps at the typical corner, and the skew bound within its 30 ps
# at the port registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 60
set clock_max_skew 30

# Timing repair
set setup_margin 5
set hold_margin 5
set hold_repair_options {}

# Hold delay cells
# The HB delay cells fall under the bar on the weakest sizes, but one of
# them holds as long as several buffers on the same short net, so hold
# repair alone may use them.
set hold_delay_cells {HB*_ASAP7_75t_*}

# Routing
set routing_adjustment 0.25

# Threshold recovery
# Cells step from SLVT to LVT in batches of this size. A cell is tried only
# with this much setup slack over the floor, and the floors stand the
# settling allowance above the repair margins, in ps.
set recovery_steps {SL L}
set recovery_batch 256
set recovery_guard 10
set recovery_settling 1.0

# Filler cells
# Each threshold flavor has its own implant, so every flavor's fillers are
# offered and a gap takes those of its neighbours.
set filler_cells {}
foreach {vt tag} $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
