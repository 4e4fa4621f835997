# Pipe power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps; the M6 straps are the pipe's power pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 rails: upright ones from M5, turned ones from M6
define_pdn_grid -name sram_upright -voltage_domains CORE -macro -cells $::env(FIE_SRAM) \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram_upright -layers {M4 M5}
define_pdn_grid -name sram_turned -voltage_domains CORE -macro -cells $::env(FIE_SRAM) \
  -orient {R90 R270 MXR90 MYR90} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram_turned -layers {M4 M6}
