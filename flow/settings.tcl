# Lugano-CAL flow settings

# Design and platform
set design lugano_cal
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/flow
set threads 8
set rtl_files [lsort [glob rtl/*.sv]]

# Libraries, first flavor for flip-flops, ties and taps
set vt_flavors {L R SL}
set lib_dir $platform_dir/lib/NLDM
set macro_masters {fakeram7_2048x39 fakeregfile_64x64}
set wide_macros {fakeram7_2048x39}
set narrow_macros {fakeregfile_64x64}
foreach corner {SS FF TT} {
  set libs($corner) {}
  foreach flavor $vt_flavors {
    set vt ${flavor}VT
    lappend libs($corner) \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 and DFFLQx4 have no scan twin, so every flip-flop must map to a QN flavor.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}

# Synthesis
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set abc_period_ps 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Constraints
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# Floorplan
# The block is a 2048x39 bank tall plus eight rows of halo above and below. Rows stop one row short
# of the top and bottom edges, because a rail on the edge can take no via to the straps.
set site asap7sc7p5t
set row_height 0.270
set die_rows 633
set edge_rows 1
set target_utilization 0.52
set utilization_tolerance 2.0

# Width from the first routed design: its cells (8,449 um2), taps (239 um2) and macros (17,637 um2)
# fill 52% of a core 170.37 um tall at 297.1 um
set die_width 297.1
set halo_rows 8

# Macro columns, west to east: {instance orientation} or a logic column {logic width}
# Logic columns share what the macros and channels leave, in these proportions.
set columns {
  {logic 60}
  {u_bank_n MY}
  {channel 16}
  {u_bank_e R0}
  {logic 44}
  {u_bank_s MY}
  {channel 16}
  {u_bank_w R0}
  {u_tap_table MY}
  {logic 23}
}

# Register files, each {instance orientation column x-from-column-center y-center}, in um
# The estimate files face each other across the solver's column.
set register_files {
  {u_delay_line MY 0 -10.0 85.5}
  {u_estimate_a MY 4 -16.4 85.5}
  {u_estimate_b R0 4 8.0 85.5}
}

# Keep-out around macros: eight rows above and below, and channels keep 14 um of rows
set macro_halo_x 0.972
set macro_halo_y 2.16
set min_channel 14.0

# Pins, in groups along each edge: west and east from north to south, south from west to east
# Each link clock sits in the middle of its lanes, so that lane wires stay short and alike.
set pin_groups {
  west {
    {rx_rst_n}
    {rx_data[11:6] rx_clk rx_frame rx_data[5:0]}
    {tx_data[5:3] tx_clk tx_data[2:0]}
  }
  east {
    {tap_valid tap_ready tap_addr[10:0] tap_rvalid tap_rdata[38:0]}
    {reg_clk reg_rst_n reg_req reg_we reg_addr[7:0] reg_wdata[31:0] reg_ack reg_rdata[31:0]}
  }
  south {
    {clk_core}
    {core_rst_n test_mode scan_en scan_in[9:0] scan_out[9:0]}
  }
}
set link_clocks {rx_clk tx_clk}
set pin_layers {west M4 east M4 south M5}
set pin_pitch 0.96
set pin_group_gap 4.8
set solver_column 4

# Power grid
# The rails run east-west like M8, whose 0.8 um straps each cover three rails, so the rails stack up to
# north-south M7 straps instead, and M7, M8 and M9 cross in a mesh. M8 and M9 carry no signal.
# Keep a net's core M7 straps 14.4 um apart, with VSS 3.6 um east of VDD. That halves the rail stacks of
# route-2's 7.2 um and kept its static drop at 2.0%, where 19.2 um reached 2.7%. Every 2048x39 bank, whose
# M4 pins span 20.23 um, lies under a strap of each net, and as a multiple of 2.4 um, every core strap
# lies on a register file strap of its own net.
set rail_width 0.018
set m7_width 0.288
set m7_pitch 14.4
set m7_power_to_ground 3.6
set m7_offset 1.8
set m8_width 0.800
set m8_pitch 5.4
set m8_offset 2.7
set m9_width 1.600
set m9_pitch 10.8
set m9_offset 5.4

# Static drop: route-1, with M8 every 10.8 um and M9 every 21.6 um a net and one M7 strap a net over each
# 8.36 um register file, dropped 3.9% (VDD) and 4.1% (VSS) at the register files, against 3%, about half
# of it in their 18 single-cut stacks and the rest along the M7 strap and the M8 to the nearest M9. M8
# and M9 now run at half that pitch, and the register files get M7 straps of their own every 2.4 um a net.
set macro_m7_pitch 2.4

# Via arrays keep the cut pitch that V6 and V8 need, so no cut layer breaks its spacing rule
set stack_cut_pitch {0.078 0.078}
set top_cut_pitch {0.114 0.114}

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Scan
set scan_chains 10
set core_chains 8

# Placement
set place_density 0.70
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set power_layers {M8 M9}
