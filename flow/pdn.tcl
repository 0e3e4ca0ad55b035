# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, M8 and M9 mesh with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay each M8 strap over an M6 strap of its own net, one pair in two, so that the via stacks between them
# need no M7 strap. Offsets count to the strap's centre line: VDD lies on the M6 VDD strap of one period and
# VSS on the M6 VSS strap of the next.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.416 -pitch 10.8 -offset 0.897 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tags: denser and wider M5 straps. Each tag draws a few milliamperes through a 6 um wide macro, and with the
# straps of the other macros its current crowded into single M5 to M6 vias.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells {fakeregfile_32x46} -halo {1 1 1 1}
add_pdn_stripe -grid tags -layer M5 -width 0.216 -spacing 0.072 -pitch 0.96 -offset 0.24
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

# Macros: M5 straps over each one, joined to its M4 supply pins and to the M6 straps above
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64} -halo {1 1 1 1}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.92 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
