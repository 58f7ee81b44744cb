add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, M5 straps across the rails and the SRAMs, M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 0.54
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 4.032 -pitch 8.64 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' supply stripes run on M4 under the M5 straps
define_pdn_grid -macro -name sram -voltage_domains CORE -cells {fakeram_256x128 fakeram7_64x256} \
  -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
