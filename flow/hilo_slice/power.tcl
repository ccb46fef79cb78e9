# Slice power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps are 2.7 um apart. At 5.4 um the drop of slice_final_5 peaked at 0.398%
# against 0.4%, on M1 and M2 rails between straps beside a macro's pin edge.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
# The M5 straps run on over the macros and drop onto their M4 supply stripes.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid memory -layers {M4 M5}
