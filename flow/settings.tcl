# DESIGN
set DESIGN_NAME ppu
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd
set TECH_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
set SC_LEF $PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
set SLOW_LIB $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set DONT_USE_CELLS {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# FLOORPLAN
set PLACE_SITE unithd
set DIE_AREA {0 0 3115.12 1123.36}
set CORE_AREA {20.24 10.88 3094.88 1112.48}
set MACRO_PLACE_HALO 25.0               ;# towards the centre zone
set MACRO_BAND_HALO 40.0                ;# towards the bands, for the write ports' wires
set MACRO_CHANNEL 70.0                  ;# between columns of one group
set MACRO_ROW_BAND 76.8                 ;# rows kept between a group's halo and the long core edge
set MACRO_GCELL_GRID 6.9                 ;# global routing cell
set MACRO_GCELL_OFFSET 0.8              ;# top edge above a grid line; 2.5 and 3.6 overflowed in global route
set MACRO_GROUP_ORIENT {
    west {lower R0 upper MX}
    east {lower MY upper R180}
}
set MACRO_BANK_PLACE {
    0 {west_outer lower} 1 {west_inner lower} 2 {west_outer upper} 3 {west_inner upper}
    4 {east_inner lower} 5 {east_outer lower} 6 {east_inner upper} 7 {east_outer upper}
}
set MACRO_ROW_GAP 5.0                   ;# rows and core straps stop this far from a macro edge
set TAP_CELL_NAME sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE 14

# PINS
set PIN_RECORD [file join [file dirname [info script]] .. eco layout_3_0.txt]
set PIN_MIN_TRACKS 2                    ;# between neighbouring pins on one edge

# POWER GRID
set POWER_NET VDD
set GROUND_NET VSS
set PDN_RAIL_WIDTH 0.48
set PDN_MET4_WIDTH 1.6
set PDN_MET4_PITCH 108.56                ;# target; pdn.tcl fits it to the macro column channels
set PDN_MET5_WIDTH 3.2
set PDN_MET5_PITCH 27.2
set PDN_MET5_OFFSET 13.6

# SCAN
set SCAN_CHAINS 8
set SCAN_FLOP_PATTERN {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$}
set SCAN_FLOP_REPLACEMENT {sky130_fd_sc_hd__s\1}
set SCAN_FLOP_MATCH {sky130_fd_sc_hd__s*df*}
set CLOCK_GATE_MATCH {sky130_fd_sc_hd__sdlclkp_*}
set SCAN_ENABLE_PORT scan_en
set SCAN_ENABLE_PIN SCE
set SCAN_DATA_PIN SCD
set SCAN_IN_PORT scan_in
set SCAN_OUT_PORT scan_out
set SCAN_SYNC_FIRST_STAGE {(^|[./])stage1(\$|$)}
set SCAN_ROW_BAND 30.0                   ;# height of the bands that a chain sweeps
set SCAN_LOCKUP_CELL sky130_fd_sc_hd__dlxtn_1
set SCAN_PORT_BUFFER sky130_fd_sc_hd__buf_2

# PLACEMENT
set PLACE_DENSITY 0.65
set PLACE_SEED 1
set TIE_CELLS sky130_fd_sc_hd__conb_1      ;# padded, since it breaks npc.2 beside some cells
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLK_ROUTING_LAYER met3
set MAX_FANOUT 24

# RESET RELEASE
set RESET_TREE_ROOT {u_reset_sample.u_sync.stage2*}
set RESET_TREE_PASS {^sky130_fd_sc_hd__(buf|bufbuf|inv|clkbuf|clkinv|clkinvlp|mux2)_[0-9]+$}
set RESET_TREE_SELECT test_mode         ;# the select that the walk passes, or its inverted or buffered copy
set RESET_TREE_SPLIT 600                ;# nets with more loads are cut into regions
set RESET_REGION_LOADS 400
set RESET_REGION_BUFFER sky130_fd_sc_hd__buf_8

# CLOCK TREE
# The tree is built with met4 priced above the platform's 0.148 fF/um. Routed
# with the builder's spaced rule, its met4 wires extract at about 0.17 fF/um at
# ss, over wires a tenth longer than the estimate's.
set CLOCK_MET4_CAPACITANCE 1.90E-04       ;# pF/um

# REPORTS
set REPORT_PATHS 20
set DENSITY_BIN 100.0
set DENSITY_BIN_LIMIT 0.70

# SPARE CELLS
set SPARE_TIE_CELL sky130_fd_sc_hd__conb_1
set SPARE_PADDED_CELLS sky130_fd_sc_hd__and2_0 ;# npc.2 beside o21ai_0 and buf_1, as in placement
set SPARE_PITCH 135.0                   ;# diamond lattice over the centre zone
set SPARE_BAND_PITCH 180.0              ;# along the middle of each band
set SPARE_PIN_ZONE 30.0                 ;# around every signal pin
set SPARE_STRAP_MARGIN 1.0              ;# either side of a met4 strap
set SPARE_EDGE 20.0                     ;# lattice points kept this far inside the centre zone
set SPARE_SEARCH 50.0                   ;# from a cluster's place to its cells
set SPARE_ROOM {28.0 10.88}             ;# held free at each place through detailed placement
set SPARE_UNITS {
    bridge {^u_apb\.} 6
    registers {^u_regs\.} 2
    pages {^u_page_mgr\.} 2
    readout {^u_readout\.} 1
}
for {set channel 0} {$channel < 8} {incr channel} {
    lappend SPARE_UNITS trigger$channel \
        "^g_channel\\\\?\\\[$channel\\\\?\\\]\\.u_channel\\.(?!u_capture|u_energy|u_cfd|raw_line)" 1
    lappend SPARE_UNITS timing$channel "^g_channel\\\\?\\\[$channel\\\\?\\\]\\.u_channel\\.u_cfd\\." 1
}
