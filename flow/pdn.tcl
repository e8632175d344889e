# SUPPLY CONNECTIONS
add_global_connection -net $POWER_NET -inst_pattern {.*} -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $GROUND_NET -inst_pattern {.*} -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# CORE GRID
# The met5 straps run over the whole die and become the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer met4 -width $PDN_MET4_WIDTH -pitch $PDN_MET4_PITCH \
    -offset $PDN_MET4_OFFSET
add_pdn_stripe -grid core -layer met5 -width $PDN_MET5_WIDTH -pitch $PDN_MET5_PITCH \
    -offset $PDN_MET5_OFFSET -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros' own met4 rings meet the met5 straps that cross them.
define_pdn_grid -name store -voltage_domains CORE -macro -cells $STORE_MACRO \
    -halo [lrepeat 4 $MACRO_ROW_GAP] -grid_over_boundary
add_pdn_connect -grid store -layers {met4 met5}

pdngen
