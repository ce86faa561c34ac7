source flow/pnr/settings.tcl

load_stage

# global_connect passes over held instances, which left the reset delay
# cells' supply pins on no net in run AB, so they are released for it
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
set stem [file rootname $::env(FCE_OUT)]

write_def $stem.def

# fill, decap and taps carry no logic
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set supply_only 1
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set supply_only 0 }
        }
        if {$supply_only} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $stem.v

# The macros ship no layout in the kit. Each stays an empty cell of its
# master's name at its place, which integration replaces by name.
set cell_gds [list $platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds]
set lefs [list $tech_lef {*}$cell_lefs]
foreach master $macro_masters { lappend lefs $platform/lef/$master.lef }
exec -ignorestderr klayout -zz -rd design=$design -rd technology=$platform/KLayout/asap7.lyt \
    -rd lefs=[lmap lef $lefs { file normalize $lef }] -rd def_file=[file normalize $stem.def] \
    -rd cell_gds=$cell_gds -rd black_boxes=$macro_masters -rd gds_file=[file normalize $stem.gds] \
    -r flow/pnr/gds.py >@ stdout 2>@ stderr

write_db $::env(FCE_OUT)
