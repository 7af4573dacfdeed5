source flow/prach_lane/setup.tcl
load_stage floorplan

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# Rails on M1 and M2 follow the rows, and M6 straps at 5.4 um are the lane's
# supply pins. M5 straps stand at 2.7 um: at 5.4 um a row that ends at a macro
# channel kept up to 5.3 um of bare rail beyond its last strap, and the hold
# buffers there dropped 9.8 mV on VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory grid
# Each 8.36 um macro gets M5 straps at 4.18 um pitch over its M4 rails,
# joined to the M6 straps above.
define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 4.18 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
