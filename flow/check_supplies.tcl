# SUPPLY PINS
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins unconnected, such as [lrange $unconnected 0 4]"
}

# GRID
foreach net [list $POWER_NET $GROUND_NET] {
    check_power_grid -net $net {*}$grid_check_options
}
