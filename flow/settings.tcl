# FLOORPLAN
set utilization 0.52          ;# standard cells and macros over the core
set aspect_ratio 1.6          ;# core width over height
set core_size {195.264 122.040} ;# um, fixed at RTL freeze from the two above
set core_margin 2.16          ;# die edge to core edge, 8 rows
set site_name asap7sc7p5t
set halo 2.0
set bank_channel 12.0         ;# between the two capture bank columns
set bank_gap 0.96             ;# between the stacked banks, 20 M4 tracks
set east_band 0.234           ;# back end, share of the core width

# Macros by master and instance patterns: group master patterns count. One
# pattern takes the matches in name order; a list gives the order itself.
set macro_groups {
  bank   fakeram_256x64   {*}                    4
  zoom   fakeram7_128x64  {*zoom*}               2
  table  fakeram7_128x64  {*u_low* *u_high*}     2
}

# PINS
# Each group: ports, edge, layer, span along the edge as fractions of the
# core side (from the south or west end).
set pin_groups {
  clock   {core_clk}                                    north M7 {0.010 0.020}
  reset   {core_rst_n}                                  north M5 {0.040 0.050}
  ring    {ring_clk ring_rst_n ring_in_* ring_out_*}    north M5 {0.350 0.650}
  stream  {s_axis_*}                                    west  M6 {0.050 0.450}
  peaks   {peak_*}                                      west  M4 {0.780 0.960}
  results {cand_*}                                      east  M4 {0.200 0.760}
  retune  {retune_*}                                    east  M4 {0.800 0.960}
  scan    {scan_en test_mode scan_in* scan_out*}        south M5 {0.300 0.560}
}
set signal_layers {M1 M7}

# POWER GRID
set followpin_width 0.018
set m5_strap {0.12 5.4 0.300}      ;# width pitch offset
set m6_strap {0.288 5.4 0.513}
set m7_strap {0.544 21.6 5.0}
set m8_strap {1.6 21.6 5.0}
set m9_strap {1.6 21.6 5.0}
set buffer_m7_strap {0.544 5.4 1.0}  ;# over the 128x64 SRAMs
set channel_strap_margin 0.3     ;# row end to the extra M5 pair in the bank channel
set tap_distance 25               ;# the kit's 30 um rule with margin
set tap_cell TAPCELL_ASAP7_75t_L

# SCAN
set scan_chains 8                 ;# chain 0 on ring_clk, 1 to 7 on core_clk
set async_ports {core_rst_n ring_rst_n}
set scan_band 6.0                  ;# ps at FF, leaves of one band in the order after the tree
set scan_flops {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# PLACEMENT
set place_density 0.60

# CLOCK TREE
# core_clk: a trunk from the pin to the middle of the core, then an H-tree
# to one tap in each of the tap grid's cells. Every tap drives the clock
# gates of its cell and one head buffer for its ungated flops; the tree
# builder makes the leaf trees below them.
set cts_tap_grid {4 2}                       ;# columns rows
set cts_trunk_buffer BUFx12f_ASAP7_75t_SL
set cts_trunk_step 90.0                      ;# um, most between trunk buffers
set cts_tap_buffer BUFx16f_ASAP7_75t_SL
set cts_head_buffer BUFx12f_ASAP7_75t_SL
set cts_gate_cell ICGx1_ASAP7_75t_SL
set cts_sram_buffer BUFx12f_ASAP7_75t_SL
set cts_sram_advance 15.0                    ;# ps at SS, SRAM clocks ahead of the registers' mean
set cts_port_inputs {s_axis_tdata* s_axis_tvalid peak_data* peak_valid cand_ready retune_ready}
set cts_port_outputs {s_axis_tready peak_ready cand_data* cand_valid retune_word* retune_valid}
set cts_port_advance 25.0                    ;# ps at SS, port leaves ahead of the latest leaf
set cts_port_setup_margin 40.0               ;# ps, input paths below advance plus this stay late
# The tree below the heads is LVT, which takes about a seventh less energy a
# clock edge than SLVT. It added 24 ps of insertion at SS at the tree stage.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 40
set cts_cluster_diameter 50
set cts_leaf_reach 35.0                       ;# um, leaf buffer to register
set cts_delay_cell BUFx2_ASAP7_75t_L
set cts_delay_step 24.0                      ;# ps, about one delay cell at SS
set cts_balance_passes 2
set hold_margin 10                           ;# ps, after the tree

# ROUTING
# Global-route hold slack was up to 7 ps better than extracted on 95% of
# the endpoints within 40 ps of failing (route-4); the ECO stage repairs the
# rest on extracted delays.
set route_hold_margin 7                      ;# ps, on global-route parasitics
# Fill of every flavour, since an SLVT or RVT cell needs fill of its own
# flavour beside it.
set fill_cells {}
foreach flavour {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ECO
# Sign-off times each port against a register at the corner's mean clock
# arrival, which came out 7.5 ps later at FF than the flow's own choice
# across SS and FF on scan_in[6] (signoff-1v1-8a). The margin covers that.
set eco_hold_margin 12                       ;# ps, on extracted delays
set eco_rvt_launch_slack 70.0                ;# ps at SS, a flop's paths from QN
set eco_rvt_capture_slack 25.0               ;# ps at SS, its path into D
