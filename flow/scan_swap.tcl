# SCAN FLOP SWAP
# The scan flop has the plain flop's pins plus SCD and SCE, so the cell is
# rebuilt under its own name and its nets are carried over pin by pin.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set plain_name [[$inst getMaster] getName]
    if {![regexp $SCAN_FLOP_PATTERN $plain_name]} continue
    set scan_name [regsub $SCAN_FLOP_PATTERN $plain_name $SCAN_FLOP_REPLACEMENT]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan flop $scan_name for $plain_name"
    }

    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        set scan_iterm [$scan_inst findITerm $pin]
        if {$scan_iterm eq "NULL"} {
            error "$scan_name has no pin $pin"
        }
        $iterm disconnect
        $scan_iterm connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
}

# Scan enable reaches every scan flop now; scan data waits for the stitch.
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
foreach inst [$block getInsts] {
    set iterm [$inst findITerm $SCAN_ENABLE_PIN]
    if {$iterm eq "NULL" || ![string match $SCAN_FLOP_MATCH [[$inst getMaster] getName]]} continue
    $iterm connect $scan_enable
}
puts "scan: $swapped flops swapped"
