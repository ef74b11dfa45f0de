# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 straps are the macro's supply pins, which the chip's grid reaches
# from above. Without them the grid is fed only where the M8 straps meet the
# die's east and west edges, and the band's centre dropped 12%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
# M7 over the whole die reaches the tiles' M6 pins, with M8 and M9 above.
# With the tiles at their own power and 1.6 um straps on M8 and M9 at twice
# this pitch, the band's SRAMs dropped 2.5%. M8 and M9 carry no signals, so
# their straps are now at the kit's widest (2 um). M7's widest is 0.544 um,
# so its straps come twice as often, on a layer that signals use for 4%.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Wider cut pitches between M6 and M7 and between M8 and M9: the default
# via arrays break the kit's cut spacing there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles, from the M7 straps down to their M6 pins
define_pdn_grid -name tiles -macro -cells rawenc_lane -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs, from the M5 straps down to their M4 pins
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_128x64} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}
