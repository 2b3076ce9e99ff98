# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs [lmap name $macro_masters { string cat $platform_dir/lef/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $platform_dir/lib/NLDM/$name.lib }]
set rc_script $platform_dir/setRC.tcl
set track_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t

# libraries by corner, LVT ahead of SLVT so that flops and clock buffers come out LVT
proc corner_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files {*}[glob $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set typical_libs [corner_libs TT]

# synthesis
set threads 8
# flops without a scan twin are barred, because the scan swap must find one for every register.
# DFFHQx4 has Q where the scan flops have only QN, and the low-edge and reset flops have no twin
# at all. The fractional-drive cells are left out for pin access, as in the kit's own flow.
set place_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDFL*
  ICGx*DC_*
}
set synth_dont_use [concat $place_dont_use SDF*]

# floorplan
# The outline was frozen with the RTL: the core of the 2:1 die held the synthesized cells and
# macros at 48%. Release 1.7's repairs start at 49.0% of the same core and release 1.8's at 49.4%,
# which the plan allows up to 49.5% so that the pins and the die stay those of the releases before it.
set die_area {0 0 248.292 125.28}
set core_area {1.08 1.08 247.212 124.2}
set utilization 0.48
set utilization_tolerance 0.015
set aspect_ratio 2.0
set west_strip_min 12.0
set east_strip_min 14.0
set pin_channel 10.0
set back_gap 1.08
set macro_halo 1.0
set macro_pin_access_layer M5
set centre_gap 8.0
# soft blockage under the signal table, reaching this far west and east of it
set table_keepout {2.0 1.0}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pin channels: placement ends this far north of each channel's mouth, so that every register
# in a channel lies within reach of the spare group south of the mouth
set channel_depth 16

# spare cells for metal-only ECOs: the rows of one group, each a list of master and count. The
# tie cell of each row holds every signal input of that row, at most spare_tie_loads_max of them.
set spare_rows {
  {SDFHx1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 1}
  {NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 AND2x2_ASAP7_75t_L 1
   AND3x1_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1}
  {AO21x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 TIELOx1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1
   INVx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 1 HB3xp67_ASAP7_75t_L 1}
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_tie_loads_max 16
# every register within spare_reach (um, Manhattan, centre to centre) of a complete group. The
# lattice leaves no point further than spare_pitch from a lattice point, and the floorplan proves
# spare_reach less spare_margin on a 1 um grid over the area that placement may use.
set spare_reach 25
set spare_pitch 18
set spare_margin 1.5
# how far a group may move from its lattice point, and what it keeps clear of
set spare_search 12
set spare_halo_clear 0.5
set spare_tap_clear 0.3
set spare_edge_clear 1.0
set spare_group_gap 1.0
set spare_added_max 40

# reserved tracks: counting the tracks of each layer from the die origin as 1, 2, 3 and so on,
# tracks 5, 10, 15 and every fifth after them are left to the chip's routing
set reserved_layers {M6 M7}
set reserved_every 5

# pins
set pin_layers_side {M4 M6}
set pin_layer_north M5
set pin_layer_clock M7
set pin_step_north 0.192

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.76
set mesh_width 1.6
set mesh_spacing 1.0
set m8_strap_pitch 5.12
set m8_strap_width 1.52
set m9_strap_pitch 20.48
set memory_strap_width 0.216
set memory_strap_pitch 1.28
set memory_strap_clear 1.0
set memory_stack_every 2
# the router's gcells are squares of this size from the die origin, as its congestion report
# gives them. Each M5 strap moves by up to this many periods of the reserved M7 tracks to keep
# its stacks this far inside one column of gcells.
set route_gcell 0.57
set strap_shift_max 2
set strap_gcell_clearance 0.01
# stacks from M5 to M8: M7 wires under 1 um long, cuts 78 nm apart along them
set stack_length 0.96
set stack_cut_pitch 0.078

# placement
set placed_utilization_max 0.62
set port_buffer BUFx3_ASAP7_75t_L
set input_port_buffer HB2xp67_ASAP7_75t_L
set input_port_slow_buffer HB4xp67_ASAP7_75t_L
set input_port_slow_slack 200
set padded_sites 1
set padded_min_inputs 4
set place_density 0.58
set signal_layers M2-M7
set clock_trunk_layers M6-M7

# scan
set scan_chains 16
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en

# clock tree
set clock_port clk_core
set clock_gate_pattern ICG*
set clock_trunk_cells {BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_rib_cell BUFx16f_ASAP7_75t_L
set clock_ribs 8
# a gate's registers spread wider than this (width plus height, um) take copies of the gate. At 100
# um a branch across three ribs kept a dive below M6 at a stack column through every detour round
# of the ECO (runs/24), so no branch spans more than two ribs.
set clock_gate_span 60
set clock_tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 20
set clock_max_slew 60
set clock_cluster_size 40
set clock_cluster_diameter 60
set clock_delay_cell BUFx2_ASAP7_75t_L
# the branches end within a window on the mean of the slow corner's late arrival and the fast
# corner's early one, since hold is checked at both, and the delay cells that balance the slow
# corner leave the fast corner's branches apart
set clock_balance_edge both
set clock_delay_estimate 15
set clock_balance_window 5
set clock_balance_rounds 3
# every memory clock pin has a clock gate of its own, resized to drive the pin's 25 fF alone
set memory_clock_gate_cell ICGx4_ASAP7_75t_L
# The memory pins are clocked at the registers' mean arrival, as the routed balance keeps them.
# Their read and write paths have the slack without a lead (specification, 'Memory clock gates').
set memory_clock_lead 0

# repair
# setup repair aims above zero, since sign-off has read the block a few ps either side of the flow
set setup_margin 10
set hold_delay_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_barred_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_*}
# scan shift gives every input a least delay of 0, against 20 ps in the functional mode
set shift_input_min 0
set input_hold_margin 5
# the clock uncertainty for hold in the constraints, and the flow's margin on top of it at the
# memories' clock pins
set hold_uncertainty 8
set memory_hold_margin 5
set constant_ports {test_mode scan_en}

# routing
set rcx_rules $platform_dir/rcx_patterns.rules
set route_layer_adjustment {M2-M3 0.2 M4-M5 0.05 M6-M7 0}
set antenna_margin 10
set signal_table_macro fakeram_256x128
set rotator_first_gate *u_payload.u_gate_p2*
set rotator_last_gate *u_payload.u_gate_p3*

# eco
# sign-off read the enables of the W data clock gates, which the late axi_wready selects, 4 ps below
# the flow, so the routed repair aims 8 ps above zero
set eco_setup_margin 8
# hold repair pads only the ends that miss this margin. Sign-off read hold up to 3 ps below the
# flow on ends padded to 1 ps (runs/16, trial K3), so the margin covers that and a little more.
set eco_hold_margin 4
# percent of the slew and capacitance limits kept in hand on the routed wires
set eco_slew_margin 5
set eco_detour_rounds 3
set eco_detour_block 0.5
set eco_detour_layers {M3 M4 M5}
# each detailed route of the ECO ends after this many iterations. The rounds of repair close in
# under ten, while one round of detours could leave the router cycling on three M2 markers beside
# its blockages, and ending it sends those nets to the route without blockages.
set eco_route_iterations 20
set eco_balance_rounds 2
set eco_clock_window 15

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# checks of the routed layout: clock budgets in ps, each with the corners at which it holds
set clock_insertion_max {300 slow}
set clock_skew_max {50 {slow typical fast}}
set port_register_spread_max {30 {slow typical fast}}
set clock_pin_slew_max {60 typical}
# write clock less read clock of each two-port memory, so that a read on the edge of a write to
# its row returns the old word; and how many such memories there are
set memory_port_gap {-2 10 {slow typical fast}}
set memory_clock_pairs 5
# metal below M6 on a clock net above the leaf level counts as a way into a pin within this
# many microns of the pin
set clock_pin_access 1.0
set slvt_share_max 0.35
