# Power grid of the top, up to M9
source $::env(CSVP_FLOORPLAN)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6} {
  lassign [dict get $csvp_grid $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
}

# M7 straps on the top's own tracks, VDD first, off the chip's tracks
lassign [dict get $csvp_grid M7] width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch \
  -offset $offset -nets {VDD VSS}

# pdngen centres the first strap on its offset and starts with VSS, while the
# floorplan gives the VDD strap's lower edge. The bumps sit where a rail's M8
# and M9 straps cross, so the order and the centre are set here.
foreach layer {M8 M9} {
  lassign [dict get $csvp_grid $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [expr {$offset + $width / 2}] -nets {VDD VSS}
}

# Cut pitches above M6 keep the via arrays inside the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {csvp_tokenizer csvp_bank}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

