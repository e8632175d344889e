set started [clock milliseconds]

# INPUTS
foreach name {DEF_FILE MACRO_TCL OUT_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "area account: $name is not set"
    }
}
source [file join [file dirname [info script]] .. flow settings.tcl]
foreach file [list $::env(MACRO_TCL) $::env(DEF_FILE)] {
    if {![file isfile $file]} {
        error "area account: $file is missing"
    }
}
source $::env(MACRO_TCL)
foreach file [list $TECH_LEF $SC_LEF $store_lef] {
    if {![file isfile $file]} {
        error "area account: $file is missing"
    }
}
set congestion_file ""
if {[info exists ::env(CONGESTION_FILE)] && $::env(CONGESTION_FILE) ne ""} {
    set congestion_file $::env(CONGESTION_FILE)
    if {![file isfile $congestion_file]} {
        error "area account: $congestion_file is missing"
    }
}
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $store_lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set report {}

proc emit {{line ""}} {
    global report
    lappend report $line
    puts $line
}
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}
proc um2 {value} {
    global dbu
    expr {$value / double($dbu) / $dbu}
}
proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
proc inside {box x y} {
    expr {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]}
}
proc box_area {box} {
    expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}
}
proc box_size {box} {
    format "%.2f x %.2f" [um [expr {[lindex $box 2] - [lindex $box 0]}]] [um [expr {[lindex $box 3] - [lindex $box 1]}]]
}
proc percent {part whole} {
    expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

emit "Area account of $::env(DEF_FILE)"
emit ""

# OUTLINE
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# KEEP-OUTS AND MACROS
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepouts] != 2} {
    error "area account: expected two macro keep-outs, found [llength $keepouts]"
}
set keepouts [lsort -integer -index 0 $keepouts]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $store_macro} continue
    set box [$inst getBBox]
    set side [expr {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2 ? "west" : "east"}]
    dict lappend macro_boxes $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach side {west east} {
    if {![dict exists $macro_boxes $side] || [llength [dict get $macro_boxes $side]] != 4} {
        error "area account: expected four $store_macro macros in the $side group"
    }
}

# ZONES
# Each group is cut along its macro edges: the column channel between the two
# columns, the inner channel between the two rows (across the whole group), and
# the halo ring around them. The band mouths, inner mouths and column mouths
# are the global route's congestion zones. The halos towards the bands and
# towards the centre are taken from the layout, since the settings may already
# hold the next outline's.
set band_halo [expr {[lindex [lsort -integer [lmap box [dict get $macro_boxes west] {lindex $box 1}]] 0] - [lindex $keepouts 0 1]}]
set halo [expr {[lindex $keepouts 0 2] - [lindex [lsort -integer [lmap box [dict get $macro_boxes west] {lindex $box 2}]] end]}]
set mouth_depth [expr {$halo + round(60.0 * $dbu)}]
set parts {}
set wire_zones {}
foreach side {west east} keepout $keepouts {
    set boxes [dict get $macro_boxes $side]
    set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    if {[llength $xs] != 4 || [llength $ys] != 4} {
        error "area account: the $side macros do not stand in two aligned columns and rows"
    }
    lassign $xs x0 x1 x2 x3
    lassign $ys y0 y1 y2 y3
    set expected [list [expr {max($x0 - $halo, [$core xMin])}] [expr {$y0 - $band_halo}] \
        [expr {min($x3 + $halo, [$core xMax])}] [expr {$y3 + $band_halo}]]
    if {$keepout ne $expected} {
        error "area account: $side keep-out $keepout is not its macros plus the halo, $expected"
    }
    lassign $keepout kx0 ky0 kx1 ky1
    dict set group_boxes $side $keepout
    dict set parts "$side macros" $boxes
    dict set parts "$side column channel" [list [list $x1 $y0 $x2 $y1] [list $x1 $y2 $x2 $y3]]
    dict set parts "$side inner channel" [list [list $x0 $y1 $x3 $y2]]
    dict set parts "$side halos" [list [list $kx0 $ky0 $kx1 $y0] [list $kx0 $y3 $kx1 $ky1] \
        [list $kx0 $y0 $x0 $y3] [list $x3 $y0 $kx1 $y3]]
    dict set parts "$side south band" [list [list $kx0 [$core yMin] $kx1 $ky0]]
    dict set parts "$side north band" [list [list $kx0 $ky1 $kx1 [$core yMax]]]

    set inner_edge [expr {$side eq "west" ? $kx1 : $kx0}]
    set mouth_x0 [expr {$inner_edge - $mouth_depth}]
    set mouth_x1 [expr {$inner_edge + $mouth_depth}]
    dict set wire_zones "$side south band" [list $kx0 [$core yMin] $kx1 $ky0]
    dict set wire_zones "$side north band" [list $kx0 $ky1 $kx1 [$core yMax]]
    dict set wire_zones "$side south band mouth" [list $mouth_x0 [$core yMin] $mouth_x1 $y0]
    dict set wire_zones "$side north band mouth" [list $mouth_x0 $y3 $mouth_x1 [$core yMax]]
    dict set wire_zones "$side column channel lower" [list $x1 $y0 $x2 $y1]
    dict set wire_zones "$side column channel upper" [list $x1 $y2 $x2 $y3]
    dict set wire_zones "$side column south mouth" [list $x1 [expr {$y0 - $mouth_depth}] $x2 $y0]
    dict set wire_zones "$side column north mouth" [list $x1 $y3 $x2 [expr {$y3 + $mouth_depth}]]
    dict set wire_zones "$side inner channel" [list $x0 $y1 $x3 $y2]
    if {$side eq "west"} {
        dict set wire_zones "$side inner mouth" [list $x3 [expr {$y1 - $halo}] [expr {$x3 + $mouth_depth}] [expr {$y2 + $halo}]]
    } else {
        dict set wire_zones "$side inner mouth" [list [expr {$x0 - $mouth_depth}] [expr {$y1 - $halo}] $x0 [expr {$y2 + $halo}]]
    }
}
set centre_box [list [lindex $keepouts 0 2] [$core yMin] [lindex $keepouts 1 0] [$core yMax]]
dict set parts "centre zone" [list $centre_box]
dict set parts "insets" [list [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
    [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
    [list [$die xMin] [$core yMin] [$core xMin] [$core yMax]] \
    [list [$core xMax] [$core yMin] [$die xMax] [$core yMax]]]
set part_names {}
foreach side {west east} {
    foreach part {macros column\ channel inner\ channel halos south\ band north\ band} {
        lappend part_names "$side $part"
    }
}
lappend part_names "centre zone" insets
proc part_kind {part} {
    regsub {^(west|east) } $part {} kind
    switch -- $kind {
        "south band" - "north band" {return bands}
        "centre zone" {return centre}
        "column channel" {return "column channels"}
        "inner channel" {return "inner channels"}
        default {return $kind}
    }
}
set zone_kinds {centre bands halos "column channels" "inner channels" macros insets}

# Part of the floorplan that holds a point.
proc part_of {x y} {
    global parts centre_box
    if {[inside $centre_box $x $y]} {
        return "centre zone"
    }
    set side [expr {$x < [lindex $centre_box 0] ? "west" : "east"}]
    foreach part {south\ band north\ band halos inner\ channel column\ channel macros} {
        foreach box [dict get $parts "$side $part"] {
            if {[inside $box $x $y]} {
                return "$side $part"
            }
        }
    }
    return insets
}

# AREA
emit "AREA OF THE OUTLINE"
emit [format "%-30s %-32s %12s %7s" part "size um" "area um2" "of die"]
set die_area [box_area $die_box]
emit [format "%-30s %-32s %12.0f %6.1f%%" die [box_size $die_box] [um2 $die_area] 100.0]
emit [format "%-30s %-32s %12.0f %6.1f%%" core [box_size $core_box] [um2 [box_area $core_box]] \
    [percent [box_area $core_box] $die_area]]
set inset_text [format "W %.2f E %.2f S %.2f N %.2f" [um [expr {[$core xMin] - [$die xMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set sum 0.0
foreach part $part_names {
    set area 0.0
    foreach box [dict get $parts $part] {
        set area [expr {$area + [box_area $box]}]
    }
    set sum [expr {$sum + $area}]
    set boxes [dict get $parts $part]
    switch -glob -- $part {
        *macros {set size "4 x [box_size [lindex $boxes 0]]"}
        *column\ channel {set size "[box_size [lindex $boxes 0]] twice"}
        *halos {set size [format "%.2f towards the bands, %.2f towards the centre" [um $band_halo] [um $halo]]}
        insets {set size $inset_text}
        default {set size [box_size [lindex $boxes 0]]}
    }
    emit [format "%-30s %-32s %12.0f %6.1f%%" $part $size [um2 $area] [percent $area $die_area]]
    if {[string match "* halos" $part]} {
        set side [lindex $part 0]
        set group_area [box_area [dict get $group_boxes $side]]
        emit [format "%-30s %-32s %12.0f %6.1f%%" "$side keep-out, the four above" [box_size [dict get $group_boxes $side]] \
            [um2 $group_area] [percent $group_area $die_area]]
    }
}
emit [format "%-30s %-32s %12.0f %6.1f%%" "sum of the parts" "" [um2 $sum] [percent $sum $die_area]]
if {abs($sum - $die_area) > 0.5} {
    error "area account: the parts sum to [um2 $sum] um2, the die is [um2 $die_area] um2"
}
emit ""

# CELL KINDS
# Kinds are tried in order and the first whose name and master patterns both
# match takes the instance. Repair and tree cells are known by the names that
# their stage gives them, the synthesized cells by their masters.
set buffer_masters {__(bufbuf|bufinv|buf|inv|clkbuf|clkinvlp|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$}
set cell_kinds [list \
    fill "fill" {^FILLER_} {__fill_[0-9]+$} \
    fill "decap" {^(FILLER_|DECAP_)} {__(decap|lpflow_decapkapwr)_[0-9]+$} \
    taps "taps" {^TAP_} {__tapvpwrvgnd_1$} \
    spares "spare cells" {^spare_c[0-9]+_} {.} \
    antenna "antenna diodes" {^ANTENNA_} {__diode_[0-9]+$} \
    antenna "antenna loads" {^antload[0-9]+$} {.} \
    "clock tree" "skew repair delay cells" {^clkbuf_} {__clkdlybuf4s[0-9]+_[0-9]+$} \
    "clock tree" "tree buffers and inverters" {^(clkbuf|clkload)_} $buffer_masters \
    "clock tree" "trunk inverters" {^(clk_sample|pclk)_(centre|west|east)} $buffer_masters \
    "clock gates" "clock gates" {.} {__sdlclkp_[0-9]+$} \
    ties "ties" {.} {__conb_1$} \
    flops "lockup latches" {^scan_lockup_} {__dlxtn_[0-9]+$} \
    flops "scan flops" {.} {__s[e]?df[a-z]+_[0-9]+$} \
    "repair buffers" "reset regions" {^reset_region_[0-9]+$} $buffer_masters \
    "repair buffers" "rebuffer" {^rebuffer[0-9]+$} $buffer_masters \
    "repair buffers" "split" {^split[0-9]+$} $buffer_masters \
    "repair buffers" "load_slew" {^load_slew[0-9]+$} $buffer_masters \
    "repair buffers" "max_cap" {^max_cap[0-9]+$} $buffer_masters \
    "repair buffers" "max_length" {^max_length[0-9]+$} $buffer_masters \
    "repair buffers" "fanout" {^fanout[0-9]+$} $buffer_masters \
    "repair buffers" "wire" {^wire[0-9]+$} $buffer_masters \
    "repair buffers" "hold" {^hold[0-9]+$} $buffer_masters \
    "repair buffers" "input ports" {^input[0-9]+$} $buffer_masters \
    "repair buffers" "output ports" {^output[0-9]+$} $buffer_masters \
    "repair buffers" "scan out ports" {^scan_out_buffer_[0-9]+$} $buffer_masters \
    "repair buffers" "antenna repeaters" {^antbuf[0-9]+$} $buffer_masters \
    logic "rebuilt by repair" {^remap[0-9]+$} {.} \
    logic "synthesized" {^_[0-9]+_$|\.} {.} \
]
set kind_names {logic flops "clock gates" "clock tree" "repair buffers" spares ties antenna taps fill}
set entries [expr {[llength $cell_kinds] / 4}]
for {set entry 0} {$entry < $entries} {incr entry} {
    set entry_count($entry) 0
    set entry_area($entry) 0.0
}
foreach kind $kind_names {
    foreach zone $zone_kinds {
        set kind_count($kind,$zone) 0
        set kind_area($kind,$zone) 0.0
    }
}
foreach part $part_names {
    set cells_in($part) 0.0
}
set unknown {}
set repair_insts {}
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {$master_name eq $store_macro} {
        incr macro_count
        continue
    }
    set name [$inst getName]
    set found -1
    for {set entry 0} {$entry < $entries} {incr entry} {
        lassign [lrange $cell_kinds [expr {4 * $entry}] [expr {4 * $entry + 3}]] kind label name_pattern master_pattern
        if {![info exists master_match($entry,$master_name)]} {
            set master_match($entry,$master_name) [regexp -- $master_pattern $master_name]
        }
        if {$master_match($entry,$master_name) && [regexp -- $name_pattern $name]} {
            set found $entry
            break
        }
    }
    if {$found < 0} {
        lappend unknown "$name ($master_name)"
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set box [$inst getBBox]
    set part [part_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set zone [part_kind $part]
    incr entry_count($found)
    set entry_area($found) [expr {$entry_area($found) + $cell_area}]
    incr kind_count($kind,$zone)
    set kind_area($kind,$zone) [expr {$kind_area($kind,$zone) + $cell_area}]
    if {$kind ni {taps fill}} {
        set cells_in($part) [expr {$cells_in($part) + $cell_area}]
    }
    if {$kind eq "repair buffers"} {
        lappend repair_insts $inst
    }
}
if {[llength $unknown]} {
    error "area account: [llength $unknown] instances match no kind, such as [lrange $unknown 0 9]"
}
if {$macro_count != 8} {
    error "area account: expected 8 $store_macro macros, found $macro_count"
}

set total_cells 0.0
foreach kind $kind_names {
    set kind_total($kind) 0.0
    foreach zone $zone_kinds {
        set kind_total($kind) [expr {$kind_total($kind) + $kind_area($kind,$zone)}]
    }
    if {$kind ni {taps fill}} {
        set total_cells [expr {$total_cells + $kind_total($kind)}]
    }
}
emit "CELLS BY KIND AND PATTERN"
emit [format "%-15s %-27s %-26s %-36s %7s %10s" kind pattern "name" master count "area um2"]
for {set entry 0} {$entry < $entries} {incr entry} {
    lassign [lrange $cell_kinds [expr {4 * $entry}] [expr {4 * $entry + 3}]] kind label name_pattern master_pattern
    if {$master_pattern eq $buffer_masters} {
        set master_pattern "buffers and inverters"
    }
    emit [format "%-15s %-27s %-26s %-36s %7d %10.0f" $kind $label $name_pattern $master_pattern $entry_count($entry) [um2 $entry_area($entry)]]
}
emit ""
emit "CELLS BY KIND AND ZONE (um2, instances in parentheses)"
set header [format "%-15s %9s %6s" kind "area um2" share]
foreach zone [lrange $zone_kinds 0 4] {
    append header [format " %20s" $zone]
}
emit $header
foreach kind $kind_names {
    set share [expr {$kind in {taps fill} ? "" : [format "%5.1f%%" [percent $kind_total($kind) $total_cells]]}]
    set line [format "%-15s %9.0f %6s" $kind [um2 $kind_total($kind)] $share]
    foreach zone [lrange $zone_kinds 0 4] {
        append line [format " %20s" [format "%.0f (%d)" [um2 $kind_area($kind,$zone)] $kind_count($kind,$zone)]]
    }
    emit $line
}
emit [format "%-15s %9.0f %6s" "cells" [um2 $total_cells] "100.0%"]
set elsewhere 0
foreach kind $kind_names {
    incr elsewhere [expr {$kind_count($kind,macros) + $kind_count($kind,insets)}]
}
if {$elsewhere} {
    emit "$elsewhere instances lie off the rows, over a macro or in the insets (unplaced in a floorplan)"
}
emit "cells are all kinds but taps and fill, each placed in the zone that holds its centre"
emit ""

# UTILIZATION
# As the floorplan computes it: the cells without taps and fill over the rows,
# less the rows' overlap with the keep-outs.
set free_rows 0.0
set all_rows 0.0
foreach part $part_names {
    set rows_in($part) 0.0
}
foreach row [$block getRows] {
    set rect [$row getBBox]
    set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    set whole [box_area $box]
    set all_rows [expr {$all_rows + $whole}]
    set free [expr {$whole - [overlap $box [lindex $keepouts 0]] - [overlap $box [lindex $keepouts 1]]}]
    set free_rows [expr {$free_rows + $free}]
    foreach part $part_names {
        foreach piece [dict get $parts $part] {
            set rows_in($part) [expr {$rows_in($part) + [overlap $box $piece]}]
        }
    }
}
emit "UTILIZATION OF THE ROWS (cells without taps and fill)"
emit [format "%-26s %12s %12s %8s" zone "rows um2" "cells um2" used]
set in_keepouts 0.0
set rows_keepouts 0.0
foreach part $part_names {
    if {$part eq "insets" || [string match "* macros" $part]} continue
    emit [format "%-26s %12.0f %12.0f %7.1f%%" $part [um2 $rows_in($part)] [um2 $cells_in($part)] \
        [percent $cells_in($part) $rows_in($part)]]
    if {[part_kind $part] in {halos "column channels" "inner channels"}} {
        set in_keepouts [expr {$in_keepouts + $cells_in($part)}]
        set rows_keepouts [expr {$rows_keepouts + $rows_in($part)}]
    }
}
set outside [expr {$total_cells - $in_keepouts}]
emit [format "%-26s %12.0f %12.0f %7.1f%%" "centre zone and bands" [um2 $free_rows] [um2 $outside] [percent $outside $free_rows]]
emit [format "%-26s %12.0f %12.0f %7.1f%%" "keep-outs" [um2 $rows_keepouts] [um2 $in_keepouts] [percent $in_keepouts $rows_keepouts]]
emit [format "cells %.0f um2, rows outside the keep-outs %.0f um2, utilization %.1f%%" \
    [um2 $total_cells] [um2 $free_rows] [percent $total_cells $free_rows]]
set occupied [expr {$total_cells + $kind_total(taps) + $kind_total(fill)}]
emit [format "rows %.0f um2 in all, %.1f%% covered by cells, taps and fill" [um2 $all_rows] [percent $occupied $all_rows]]
if {abs($free_rows + $rows_keepouts - $all_rows) > 0.5} {
    error "area account: the rows by zone do not add up to the rows"
}
emit ""

# NET CLASSES
# A net takes the class of the pins that it serves, in this order of
# precedence. Classes then spread through repair buffers, forward from a
# buffer's input to its output and back from output to input, the latter only
# onto a net whose other loads are repair buffers and scan data pins, so a
# shared functional net keeps its own class.
set classes {clock reset scan write "read control" "read data" apb other}
set macro_pins {din0 write addr0 write wmask0 write csb0 write web0 write addr1 "read control" csb1 "read control" \
    dout1 "read data" clk0 clock clk1 clock}
set repair_set {}
foreach inst $repair_insts {
    dict set repair_set $inst 1
}
proc class_rank {class} {
    global classes
    lsearch -exact $classes $class
}
set net_class {}
set signal_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend signal_nets $net
    set found {}
    if {[$net getSigType] eq "CLOCK"} {
        lappend found clock
    }
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
        if {$port in {clk_sample pclk}} {
            lappend found clock
        } elseif {$port eq "rst_sample_n"} {
            lappend found reset
        } elseif {[regexp {^(scan_en|scan_in|scan_out|test_mode)} $port]} {
            lappend found scan
        } elseif {[string match p* $port]} {
            lappend found apb
        }
    }
    if {[string match u_apb.* [$net getName]]} {
        lappend found apb
    }
    set chain_loads 0
    set other_loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_c* [$inst getName]]} continue
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master getName] eq $store_macro} {
            regsub {\[[0-9]+\]$} $pin {} port
            if {[dict exists $macro_pins $port]} {
                lappend found [dict get $macro_pins $port]
            }
        } elseif {[$iterm isOutputSignal] && [string match u_reset_sample.* [$inst getName]]} {
            lappend found reset
        } elseif {$pin eq "SCE"} {
            lappend found scan
        }
        if {[$iterm isInputSignal]} {
            if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                incr chain_loads
            } else {
                incr other_loads
            }
        }
    }
    if {$chain_loads > 0 && $other_loads == 0} {
        lappend found scan
    }
    if {[llength $found]} {
        dict set net_class $net [lindex [lsort -command {apply {{a b} {expr {[class_rank $a] - [class_rank $b]}}}} $found] 0]
    }
}

set by_pins [dict size $net_class]

# RESET RELEASE
# The release leaves the synchronizer through an inverter and the test-mode
# multiplexer ahead of its buffer tree, so this walk passes buffers, inverters
# and multiplexer data inputs whichever stage added them.
set reset_pass {__(buf|bufbuf|clkbuf|inv|clkinv|mux2|mux2i)_[0-9]+$}
set work [dict keys [dict filter $net_class value reset]]
while {[llength $work]} {
    set work [lassign $work net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A A0 A1}} continue
        set inst [$iterm getInst]
        if {![regexp $reset_pass [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            set next [$out getNet]
            if {[dict exists $net_class $next]} continue
            dict set net_class $next reset
            lappend work $next
        }
    }
}

# Nets reached through one repair buffer, each with the direction of the step.
set steps {}
foreach inst $repair_insts {
    set input NULL
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {$input eq "NULL" || $output eq "NULL"} continue
    dict lappend steps $input [list $output forward]
    dict lappend steps $output [list $input back]
}
proc pure_feed {net} {
    global repair_set
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $repair_set [$iterm getInst]] || [[$iterm getMTerm] getName] eq "SCD"} continue
        return 0
    }
    return 1
}
set by_reset_walk [expr {[dict size $net_class] - $by_pins}]
foreach class $classes {
    set work [dict keys [dict filter $net_class value $class]]
    while {[llength $work]} {
        set work [lassign $work net]
        if {![dict exists $steps $net]} continue
        foreach step [dict get $steps $net] {
            lassign $step next direction
            if {[dict exists $net_class $next]} continue
            if {$direction eq "back" && ![pure_feed $next]} continue
            dict set net_class $next $class
            lappend work $next
        }
    }
}
foreach class $classes {
    set class_total($class) 0
}
foreach net $signal_nets {
    if {![dict exists $net_class $net]} {
        dict set net_class $net other
    }
    incr class_total([dict get $net_class $net])
}
set by_buffers [expr {[llength $signal_nets] - $class_total(other) - $by_pins - $by_reset_walk}]

# WIRES BY ZONE
# A net crosses a zone when one of its routed segments overlaps it. Without
# routing, the box around the net's pins stands in for the segments.
set layers [lmap name {met1 met2 met3 met4} {$tech findLayer $name}]
set wire_names [lsort [dict keys $wire_zones]]
set routed 0
foreach net $signal_nets {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
foreach zone $wire_names {
    foreach class [concat $classes all through] {
        set crossing($zone,$class) 0
    }
    foreach layer $layers {
        set length($zone,[$layer getName]) 0.0
    }
}
set reach_x0 [expr {min([lindex $keepouts 0 2] + $mouth_depth, [lindex $keepouts 1 0])}]
set reach_x1 [expr {max([lindex $keepouts 1 0] - $mouth_depth, [lindex $keepouts 0 2])}]
foreach layer $layers {
    set layer_direction([$layer getName]) [$layer getDirection]
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set unrouted 0
foreach net $signal_nets {
    set crossed {}
    set wire [$net getWire]
    if {$routed && $wire ne "NULL"} {
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} continue
                set sx0 [$shape xMin]
                set sx1 [$shape xMax]
                if {$sx0 >= $reach_x0 && $sx1 <= $reach_x1} continue
                set sy0 [$shape yMin]
                set sy1 [$shape yMax]
                set layer [[$path_shape cget -layer] getName]
                foreach zone $wire_names {
                    lassign [dict get $wire_zones $zone] zx0 zy0 zx1 zy1
                    if {$sx1 <= $zx0 || $sx0 >= $zx1 || $sy1 <= $zy0 || $sy0 >= $zy1} continue
                    dict set crossed $zone 1
                    if {![info exists layer_direction($layer)]} continue
                    if {$layer_direction($layer) eq "HORIZONTAL"} {
                        set piece [expr {min($sx1, $zx1) - max($sx0, $zx0)}]
                    } else {
                        set piece [expr {min($sy1, $zy1) - max($sy0, $zy0)}]
                    }
                    set length($zone,$layer) [expr {$length($zone,$layer) + $piece}]
                }
            }
        }
    } elseif {$routed} {
        incr unrouted
        continue
    } else {
        set box [$net getTermBBox]
        set bx0 [$box xMin]
        set by0 [$box yMin]
        set bx1 [$box xMax]
        set by1 [$box yMax]
        foreach zone $wire_names {
            lassign [dict get $wire_zones $zone] zx0 zy0 zx1 zy1
            if {$bx1 < $zx0 || $bx0 >= $zx1 || $by1 < $zy0 || $by0 >= $zy1} continue
            dict set crossed $zone 1
        }
    }
    if {![dict size $crossed]} continue
    set class [dict get $net_class $net]
    set pins {}
    foreach iterm [$net getITerms] {
        set rect [$iterm getBBox]
        lappend pins [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set rect [$bterm getBBox]
        lappend pins [expr {([$rect xMin] + [$rect xMax]) / 2}] [expr {([$rect yMin] + [$rect yMax]) / 2}]
    }
    foreach zone [dict keys $crossed] {
        incr crossing($zone,$class)
        incr crossing($zone,all)
        set zone_box [dict get $wire_zones $zone]
        set local 0
        foreach {x y} $pins {
            if {[inside $zone_box $x $y]} {
                set local 1
                break
            }
        }
        if {!$local} {
            incr crossing($zone,through)
        }
    }
}

emit "NET CLASSES"
set line "nets"
foreach class $classes {
    append line [format " %s %d," $class $class_total($class)]
}
emit [string trimright $line ,]
emit "classed by their pins, ports or names $by_pins, by the reset walk $by_reset_walk, through repair buffers $by_buffers"
emit ""
if {$routed} {
    emit "NETS THAT CROSS EACH ZONE (routed segments; $unrouted signal nets have no routing)"
} else {
    emit "NETS THAT CROSS EACH ZONE (box around the pins, no routing in this layout)"
}
set header [format "%-26s %-18s" zone "size um"]
foreach class [concat $classes all through] {
    append header [format " %7s" [lindex [split $class] end]]
}
emit $header
foreach zone $wire_names {
    set line [format "%-26s %-18s" $zone [box_size [dict get $wire_zones $zone]]]
    foreach class [concat $classes all through] {
        append line [format " %7d" $crossing($zone,$class)]
    }
    emit $line
}
emit "control is read control (addr1, csb1), data is read data (dout1 onwards), through counts the nets with no pin in the zone"
emit ""

# TRACKS BY ZONE
# Wire along a layer's direction inside a zone, divided by the zone's length in
# that direction, gives the tracks in use on average. Tracks counts the lines
# of the layer's track grid that run through the zone.
if {$routed} {
    emit "TRACKS IN USE BY ZONE (mean over the zone, of the grid's tracks)"
    set header [format "%-26s" zone]
    foreach layer $layers {
        append header [format " %18s" "[$layer getName] [string tolower [string index [$layer getDirection] 0]]"]
    }
    emit $header
    foreach zone $wire_names {
        lassign [dict get $wire_zones $zone] zx0 zy0 zx1 zy1
        set line [format "%-26s" $zone]
        foreach layer $layers {
            set name [$layer getName]
            set grid [$block findTrackGrid $layer]
            set tracks 0
            if {$layer_direction($name) eq "HORIZONTAL"} {
                set span [expr {$zx1 - $zx0}]
                foreach y [$grid getGridY] {
                    incr tracks [expr {$y >= $zy0 && $y < $zy1}]
                }
            } else {
                set span [expr {$zy1 - $zy0}]
                foreach x [$grid getGridX] {
                    incr tracks [expr {$x >= $zx0 && $x < $zx1}]
                }
            }
            set used [expr {$length($zone,$name) / double($span)}]
            append line [format " %18s" [format "%.1f of %d" $used $tracks]]
        }
        emit $line
    }
    emit ""
}

# CONGESTION
# Tracks over the layer margins from the global route's own report, summed by
# zone. Its zones overlap, so only the line for all zones is a total.
if {$congestion_file ne ""} {
    set channel [open $congestion_file]
    set text [read $channel]
    close $channel
    set start [string first "Route with layer margins" $text]
    if {$start < 0} {
        error "area account: no route with layer margins in $congestion_file"
    }
    set overflow {}
    foreach line [split [string range $text $start end] \n] {
        if {![regexp {^(.+?)\s+(met[1-4])\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s+\d+$} $line -> zone layer over]} continue
        dict set overflow [string trim $zone] $layer $over
    }
    emit "TRACKS OVER THE LAYER MARGINS AT GLOBAL ROUTE ([file tail $congestion_file])"
    emit [format "%-26s %6s %6s %6s %6s %6s" zone met1 met2 met3 met4 total]
    set rows {}
    dict for {zone by_layer} $overflow {
        set total 0
        foreach layer {met1 met2 met3 met4} {
            incr total [dict get $by_layer $layer]
        }
        lappend rows [list $zone $total]
    }
    foreach row [lsort -integer -decreasing -index 1 $rows] {
        lassign $row zone total
        if {$total == 0} continue
        set by_layer [dict get $overflow $zone]
        emit [format "%-26s %6d %6d %6d %6d %6d" $zone [dict get $by_layer met1] [dict get $by_layer met2] \
            [dict get $by_layer met3] [dict get $by_layer met4] $total]
    }
    emit ""
}

set channel [open $::env(OUT_FILE) w]
puts $channel [join $report \n]
close $channel
puts [format "area account: %s written in %.1f s" $::env(OUT_FILE) [expr {([clock milliseconds] - $started) / 1000.0}]]
