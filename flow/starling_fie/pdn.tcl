# Top power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the column, with M8 and M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Space the M8 and M9 straps by 1.0 um, the spacing that the technology LEF
# asks between wires over 1 um wide; 0.4 um left 32 spacing markers
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 21.6 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach M6 from M9 with via stacks alone, so that M7 stays free for signals
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}

# Pipes: their M6 power pins from the M9 straps above, through M7 and M8 by vias only.
# Stop the column's straps at the rows' halo around a pipe. Ended 0.19 um short of a pipe's
# edge, an M6 strap left no room for the wires into the pipe's M6 pins (five spacing markers).
define_pdn_grid -name pipes -voltage_domains CORE -macro -cells $::env(FIE_PIPE) -grid_over_boundary \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid pipes -layers {M6 M9} -cut_pitch {0.114 0.114}

# SRAMs: their M4 rails from the M5 straps above
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::env(FIE_SRAM) \
  -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}
