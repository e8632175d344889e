source $flow_dir/eco_procs.tcl

# LOGIC IN THE HALOS
# The keep-outs are soft after placement so that the tree and repair can put
# buffers in the halos, but a soft blockage does not stop the legalizer, which
# also drops ties, gates and flops there. Those cells are legalized out again
# under hard copies of the blockages with every other cell locked. The macro
# clock gates stay where the floorplan fixed them.
proc clear_keepouts {block} {
    global CLOCK_GATE_MATCH
    set strays {}
    foreach name [logic_in_keepouts $block] {
        set inst [$block findInst $name]
        if {[string match $CLOCK_GATE_MATCH [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "FIRM"} continue
        lappend strays $name
    }
    if {![llength $strays]} {
        puts "halos: no logic to move"
        return
    }
    set record [placement_record $block]
    with_hard_keepouts $block {
        with_start_cells_locked $block $record {
            detailed_placement
        } $strays
    }
    set left {}
    foreach name [logic_in_keepouts $block] {
        if {$name in $strays} {
            lappend left $name
        }
    }
    if {[llength $left]} {
        error "[llength $left] cells still in the halos, such as [lrange $left 0 4]"
    }
    puts "halos: [llength $strays] cells moved out, such as [lrange $strays 0 4]"
}
