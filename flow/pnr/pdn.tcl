source flow/pnr/settings.tcl

load_stage

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, block supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the kit's cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# regfile supply pins on M4, strapped on M5 up to the core's M6
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells $regfile_masters \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width [dict get $regfile_m5_strap width] \
    -spacing [dict get $regfile_m5_strap spacing] -pitch [dict get $regfile_m5_strap pitch] \
    -offset [dict get $regfile_m5_strap offset]
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

# other macro supply pins run on M4 under the core's M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [lmap master $macro_masters { if {$master in $regfile_masters} continue; set master }] \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FCE_OUT)
