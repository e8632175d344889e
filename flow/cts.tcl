set_mode func
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS_DIR)

# CORNERS AND MODES
source [file join [file dirname [info script]] scenes.tcl]
define_scenes $::env(SHIFT_SDC_FILE)

# PLACEMENT PADDING
# Tie cells and and2_0 keep a site free on each side, since their npc layer
# breaks npc.2 when they abut some neighbours (o21ai_0, buf_1).
set PADDED_CELLS [concat $TIE_CELLS sky130_fd_sc_hd__and2_0]
set_placement_padding -masters $PADDED_CELLS -left 1 -right 1

# PORT BUFFERS
# Every port that switches gets a buffer of its own. Clock inputs are left to
# the tree.
buffer_ports -inputs -outputs
detailed_placement
source $flow_dir/keepouts.tcl
clear_keepouts [ord::get_db_block]

# CLOCK WIRES
# The builder prices the wires above the leaves by the layers they will take.
# With the table's met4, the branches that run far on met4 came up to 0.37 ns
# later after routing than the estimate showed and the store's banks 0.05 ns,
# which spread the registers from 0.21 to 0.39 ns at ss.
set_layer_rc -layer met4 -capacitance $CLOCK_MET4_CAPACITANCE
estimate_parasitics -placement

# CLOCK TREE
# Gate copies and places, the trunk and the builder's branches and leaves. Both
# clock pins of every bank are sinks, each behind its own clock gate.
source $flow_dir/clock_tree.tcl
report_cts -out_file $reports/cts.rpt

# MACRO CLOCK PINS
set unclocked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $STORE_MACRO} continue
    foreach pin {clk0 clk1} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] in {clk_sample pclk}} {
            lappend unclocked [$inst getName]/$pin
        }
    }
}
if {[llength $unclocked]} {
    error "macro clock pins off the tree: $unclocked"
}

# PORT BUDGETS
read_constraints_with_tree
estimate_parasitics -placement
set tree $reports/cts_tree.rpt
report_clock_latency -scenes ss_100C_1v60 > $tree
report_clock_latency -scenes ff_n40C_1v95 >> $tree
report_slack_summary

# ELECTRICAL REPAIR
# The placement's fanout bound holds in this session too, so that scan enable
# and the resets stay trees of buffers.
set_max_fanout $MAX_FANOUT [current_design]
repair_design_scan_free

# SCAN ENABLE TREE
# scan_en must reach every scan flop's SCE through buffers and an even number
# of inverters, on nets of at most 32 loads. Other gates on the tree (the test
# enable of the clock gates) are counted only. The spare flops are tied off.
set SCAN_TREE_MAX_LOADS 32
set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match $SCAN_FLOP_MATCH [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set reached 0
set gates 0
set faults {}
set widest 0
set work [list [list [[$block findBTerm $SCAN_ENABLE_PORT] getNet] 0]]
while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net inverted
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set widest [expr {max($widest, [llength $loads])}]
    if {[llength $loads] > $SCAN_TREE_MAX_LOADS} {
        lappend faults "[$net getName] has [llength $loads] loads"
    }
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match $SCAN_FLOP_MATCH $master] && $pin eq $SCAN_ENABLE_PIN} {
            if {$inverted} {
                lappend faults "[$inst getName] gets scan enable inverted"
            }
            incr reached
        } elseif {[regexp {__(?:clk)?(buf|inv|bufbuf|bufinv)_[0-9]+$} $master -> kind]} {
            set flip [expr {$kind in {inv bufinv} ? 1 - $inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend work [list [$out getNet] $flip]
                }
            }
        } else {
            incr gates
        }
    }
}
puts "scan enable tree: $reached of $scan_flops scan flops, $gates other gates, widest net $widest loads"
if {$reached != $scan_flops || [llength $faults]} {
    error "scan enable tree: $reached of $scan_flops SCE pins reached; [lrange $faults 0 9]"
}

# TIMING REPAIR
# Both margins cover what routing takes. Routed and extracted, hold read 50 ps
# worse than at global route, and setup without a margin ended anywhere from
# 0.0 to +0.8 ns over the runs.
set SETUP_MARGIN 0.10
set HOLD_MARGIN 0.15
repair_timing -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
detailed_placement
clear_keepouts [ord::get_db_block]
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_scenes $reports/cts_timing.rpt
report_clock_latency -scenes ss_100C_1v60 >> $tree
report_clock_latency -scenes ff_n40C_1v95 >> $tree
report_slack_summary
report_design_area

# SAVE
write_db $::env(RESULTS_DIR)/3_cts.odb
write_def $::env(RESULTS_DIR)/3_cts.def
