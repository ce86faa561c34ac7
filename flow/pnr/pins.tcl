source flow/pnr/settings.tcl

load_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the base revision's final database, beside this one
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(FCE_PINS)
set base_block [[$base_db getChip] getBlock]

# same outline
foreach area {getDieArea getCoreArea} {
    set ours [$block $area]
    set theirs [$base_block $area]
    foreach edge {xMin yMin xMax yMax} {
        if {[$ours $edge] != [$theirs $edge]} {
            utl::error FLW 70 "$area differs from $::env(FCE_PINS) at $edge: [$ours $edge] against [$theirs $edge] dbu"
        }
    }
}

# same ports
proc signal_ports {block} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
    }
    return [lsort $names]
}
set ports [signal_ports $block]
set base_ports [signal_ports $base_block]
set missing [lmap name $base_ports { if {$name in $ports} continue; set name }]
set added [lmap name $ports { if {$name in $base_ports} continue; set name }]
if {[llength $missing] || [llength $added]} {
    utl::error FLW 71 "ports differ from $::env(FCE_PINS): [llength $missing] missing ([lrange $missing 0 4]),\
        [llength $added] added ([lrange $added 0 4])"
}

# Every pin takes the base revision's shapes and is fixed there, so the
# placement stage moves none of them.
foreach name $base_ports {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach base_bpin [[$base_block findBTerm $name] getBPins] {
        set bpin [odb::dbBPin_create $bterm]
        foreach box [$base_bpin getBoxes] {
            set layer [$tech findLayer [[$box getTechLayer] getName]]
            odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $bpin setPlacementStatus FIRM
    }
}
utl::info FLW 72 "[llength $base_ports] pins placed and fixed as in $::env(FCE_PINS)"

write_db $::env(FCE_OUT)
