source [file join [file dirname [info script]] open.tcl]

read_db $out/taps/$design_name.odb

proc stripe {grid layer values args} {
  lassign $values width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails, M5 and M6 straps, M7 and the M8/M9 mesh that carries the pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
stripe core M5 $strap_m5
stripe core M6 $strap_m6
stripe core M7 $strap_m7
stripe core M8 $mesh_m8
stripe core M9 $mesh_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the stock via arrays break the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros: M5 straps across their M4 supply pins, joined to the M6 straps
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MY} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
stripe macros M5 $macro_strap_m5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/reports/power_grid_$net.txt
}

save_checkpoint power
