# Power grid of a partition, with its supply pins on M6
source $::env(CSVP_FLOORPLAN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $csvp_grid $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Register files: their M4 rails meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MX MY R180} \
  -halo [lrepeat 4 $csvp_macro_halo] -default
add_pdn_connect -grid macros -layers {M4 M5}
