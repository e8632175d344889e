source [file join [file dirname [info script]] .. flow settings.tcl]
source $::env(MACRO_TCL)
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $store_lef
read_def $::env(DEF_FILE)

# VIEW
# Supply nets, the upper straps and the taps hide the placement at this size.
set hidden {
    "Nets/Power" "Nets/Ground" "Layers/met5" "Layers/via4" "Layers/met4" "Layers/via3"
    "Instances/Physical/Welltap" "Misc/Instances/Names"
}
set options [list -display_option [list "Misc/Detailed view" true]]
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image {*}$options -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
