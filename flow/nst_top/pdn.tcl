source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# the M7 straps cross the slices and are fed where the chip's M8 straps
# cross them every 20 um
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays stand 34 nm apart where the rule asks for 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# slices, fed on their M6 pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells [list $slice_master] -grid_over_pg_pins
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [list $buffer_master $predictor_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
