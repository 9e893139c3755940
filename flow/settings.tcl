# KIT
set platform_dir $::env(PLATFORM_DIR)
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap vt $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set cell_gds [lmap vt $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set sram_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_64x64}
set sram_lefs [lmap master $sram_masters { string cat $platform_dir/lef/$master.lef }]
set sram_libs [lmap master $sram_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
# Hold is repaired at FF, with the SRAMs' typical views in both corners.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz OA_${vt}_FF_nldm_211120.lib.gz
                   SEQ_${vt}_FF_nldm_220123.lib SIMPLE_${vt}_FF_nldm_211120.lib.gz} {
        lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
set site asap7sc7p5t
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# SYNTHESIS
# Only scan-ready flops with QN remain, so every register has an SDFH twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set slvt_share_limit 0.35

# FLOORPLAN
set utilization 0.62                    ;# of the core left by macros and halos
set halo 1.5
set core_margin 1.08                    ;# die edge to core, room for pins clear of the grid
set width_step 1.08                     ;# W keeps W/4 on the row grid and 0.6 W on the site grid
set frozen_width 413.64                 ;# um, from the netlist of the RTL freeze at 62%
set notch_width_share 0.4
set notch_height_share 0.5

# SRAM stores by master and instance pattern; the index is the last bracketed number
set stores {
    row_buffer   {fakeram_256x64    {u_row_buffer_access.g_bank*.u_ram.u_macro}}
    source       {fakeram_256x64    {u_source_store.g_bank*.u_ram.u_macro}}
    recon        {fakeram_256x64    {u_recon_store_access.g_bank*.u_ram.u_macro}}
    param_luma   {fakeram7_128x64   {u_sao_decision.u_param_luma.u_macro}}
    param_chroma {fakeram7_128x64   {u_sao_decision.u_param_chroma.u_macro}}
    modes        {fakeregfile_64x64 {u_mode_ram.u_macro}}
}

# Slot map: each band is one deep along an outer edge, halos abutting, slots listed from the
# band's start. The orientation turns the pin edge towards the logic or the next channel.
set macro_bands {
    west       {MY {row_buffer 0} {row_buffer 1} {row_buffer 2}}
    south_west {MY {row_buffer 3} {row_buffer 4} {row_buffer 5} {row_buffer 6} {row_buffer 7}
                   {row_buffer 8} {row_buffer 9} {row_buffer 10} {row_buffer 11}}
    east       {R0 {recon 7} {param_chroma 0}}
    south_east {R0 {recon 5} {recon 4} {recon 3} {recon 2} {recon 1} {recon 0}}
    north      {MY {modes 0} {source 0} {source 1} {source 2} {source 3}
                   {source 4} {source 5} {source 6} {source 7}}
    notch_west {R0 {recon 6} {param_luma 0}}
}
set macro_y_grid 0.048                  ;# M4 pitch, so SRAM pins meet the tracks
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14                    ;# narrower row pieces beside macros get no tap

# Pins by interface: {edge from to layer ports}, from and to as shares of the edge.
# Edges: north (west arm), notch_south, east (south arm), west, south.
set pin_groups {
    modes       {north 0.03 0.22 M5 {mode_valid mode_ready mode_data*}}
    source      {north 0.26 0.95 M5 {src_valid src_ready src_last src_data*}}
    residual    {notch_south 0.08 0.48 M5 {xfm_res_valid xfm_res_tag* xfm_res_data*}}
    returned    {notch_south 0.52 0.97 M5 {xfm_rec_valid xfm_rec_tag* xfm_rec_data*}}
    deblocking  {east 0.05 0.68 M6 {dbk_valid dbk_ready dbk_last dbk_data*}}
    entropy     {east 0.72 0.95 M6 {ent_valid ent_ready ent_data*}}
    test        {west 0.05 0.30 M6 {test_mode scan_en scan_in* scan_out*}}
    ahb         {west 0.35 0.80 M6 {ahb_*}}
    resets      {west 0.84 0.94 M6 {hclk hresetn rst_n}}
}
set pin_length 0.3
set pin_strap_clearance 0.1             ;# from a same-layer strap's edge to a pin track
set pin_notch_clearance 0.1             ;# end-of-line room between a pin and the notch
set corner_keep_out 8.0                 ;# um from the inside corner kept free of cells
set clock_pin_layer M5                  ;# clk enters between the two south bands

# POWER
# {layer width pitch offset}: one VDD and one VSS strap in each pitch, centred offset and
# offset + pitch / 2 from the core's lower left. M1 and M2 follow the rows; M8 and M9 carry the
# chip's grid over the block.
# M8 and M9 are thin for their width, and at a 10.8 um pitch the block's corners drew their
# current over 30 um and more of them to the nearest bump. The chip's grid is drawn at half that
# pitch; 1.6 um straps keep the 1 um spacing that wide M8 and M9 need.
set power_straps {
    M5 0.12  5.4  1.35
    M6 0.288 5.4  1.35
    M7 0.288 10.8 2.7
    M8 1.6   5.4  2.7
    M9 1.6   5.4  2.7
}
set power_pin_layer M9
# Default via arrays between these straps break the cut spacing rules, so their cuts are spread.
set power_cut_pitch {M6 {0.34 0.08} M8 {0.114 0.114}}

# SCAN
set scan_enable_port scan_en
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
# Chains by clock, numbered in this order: clk gets chains 0 to 28 and hclk chain 29. The clk
# domain has about 34,860 flops, so 29 chains hold about 1,200 each; hclk has 168, one chain.
set scan_chains {clk 29 hclk 1}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_target_length 1200
# A chain never ends on a synchroniser's first stage, whose output must feed its second stage alone.
set scan_sync_first_stage {*sync*.stage_0*}
set scan_band_height 5.4                ;# flops are chained along a snake of bands this tall
set scan_gate_band_height 21.6          ;# and the clock gates' groups along one of these bands
set port_buffer_cell BUFx2_ASAP7_75t_R    ;# scan ports get theirs at stitching

# PLACEMENT
set signal_layers M2-M7                 ;# M1 holds the cells' pins
set clock_layers M4-M7
set place_density 0.68

# CLOCK TREE
set clock_wire_layer M5                 ;# the platform's clock estimate, 51 ohm/um, is far above M5's 19
set sram_clock_buffer BUFx12f_ASAP7_75t_SL ;# one for each SRAM, whose clock pin may lie 40 um from free rows
set sram_feed_levels 3                  ;# tree levels that an SRAM's buffer may be fed from
# The tree builder spends skew on timing up to its bound, and the source input's port registers
# then ended 42 ps after the mean at 30 ps (run 51) and 34 ps at 15 (run 52), against 34 allowed.
set clock_max_skew 10                   ;# ps
set port_clock_offset 10                ;# ps from the mean arrival beyond which a port register changes leaf
set port_leaf_reach 60                   ;# um from a port register to the leaf buffers it may move to
set port_leaf_room 2                     ;# port registers that one leaf may take in
set port_leaf_near 30                    ;# um; a leaf with a newcomer further away gets a larger buffer
set port_leaf_drive 12                   ;# drive of that buffer, BUFx12f
set crowded_square 5.0                  ;# um
set crowded_fill 0.75                   ;# cell area share above which a square's cells are padded
set hold_margin 10                      ;# ps; flat timing at the chip reads hold a few ps worse
set setup_margin 5                      ;# ps; routed wires took 5 ps from the tree stage's slack on the worst paths (run 45)
set eco_setup_margin 3                  ;# ps; the ECO aimed at 0 ended 0.1 ps short after its own routing (run 59)

# ROUTING
set route_signal_layers M2-M7           ;# M1 stays the cells': a router wire there widens a pin under its V0; M8 and M9 belong to the chip's grid

# FINISHING
# Each gap takes a filler of its neighbours' threshold implant.
set filler_cells [concat {*}[lmap vt $vt_tags { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
