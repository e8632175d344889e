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

# CLOCK TREE
# Both clock pins of every bank are sinks of the register tree, each behind its
# own clock gate. The slew limit on clock paths holds the register clock pins
# under 150 ps at typical. Under that limit and without a list, the builder kept
# to the buf_1 family, which added a third to the latency. The clock buffers
# clkbuf_4 and clkbuf_8 load the tree less than buf_4 for the same drive, and
# clkbuf_4 at the leaves took 1.6 mW off the tree of release 1.3's placement in a
# trial, with 0.45 ns less skew.
set CTS_MAX_SLEW 0.18                   ;# at ss
set CTS_BUFFERS {
    sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__bufbuf_8 sky130_fd_sc_hd__bufbuf_16 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12
    sky130_fd_sc_hd__inv_16 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}
set_max_transition $CTS_MAX_SLEW -clock_path [all_clocks]

# CLOCK WIRES
# The builder prices the wires above the leaves by the layers they will take.
# With the table's met4, the branches that run far on met4 came up to 0.37 ns
# later after routing than the estimate showed and the store's banks 0.05 ns,
# which spread the registers from 0.21 to 0.39 ns at ss.
set_layer_rc -layer met4 -capacitance $CLOCK_MET4_CAPACITANCE
estimate_parasitics -placement

# Unbounded, the builder spends skew on data paths that would gain from a later
# tree. With the store's chip selects on scan_en it spread the register arrivals
# over 2.1 ns, so the skew is bounded. Port budgets count from the mean arrival.
set CTS_MAX_SKEW 0.2

# The clock gates stay where placement put them from here on. A legalization that
# pushed one into a halo, and the move back out, shifted the whole branch behind it
# after the tree was balanced (the register file's answer gate by 0.45 ns in a first
# run), so every gate is fixed before the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $CLOCK_GATE_MATCH [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
    }
}
# Every level above the leaves is routed with the builder's wider spacing.
# Coupling to signal wires made a third of the routed tree's capacitance and
# ranged from 0.03 to 0.08 fF/um between nets, which no estimate foresees.
clock_tree_synthesis -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW -sink_clustering_buffer sky130_fd_sc_hd__clkbuf_4 \
    -apply_ndr full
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
