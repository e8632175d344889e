source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# FILLER CELLS
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires already there.
set FILL_CELLS {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1}
filler_placement $FILL_CELLS
check_placement -verbose

# METAL FILL
density_fill -rules $PLATFORM_DIR/fill.json

# SUPPLIES
global_connect
set grid_check_options {}
source $flow_dir/check_supplies.tcl

# SUPPLY PINS
# The block is joined from above, so every supply pin must be on met5.
set block [ord::get_db_block]
set misplaced {}
foreach net [list $POWER_NET $GROUND_NET] {
    set count 0
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                if {[[$box getTechLayer] getName] ne "met5"} {
                    lappend misplaced "$net on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    if {$count == 0} {
        lappend misplaced "$net has no pin"
    }
}
if {[llength $misplaced]} {
    error "supply pins off met5: [lsort -unique $misplaced]"
}

# ROUTING CHECK
# Fill and fillers are checked together with the wires.
set drc_report $reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antenna_count [check_antennas -report_file $reports/antenna_final.rpt]
puts "design rule violations: $violations, antenna violations: $antenna_count"
if {$violations > 0 || $antenna_count > 0} {
    error "finished layout has $violations design rule violations and $antenna_count antenna violations"
}

# SAVE
# Written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
