# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BAND AND CHANNEL CELLS
# The tiles block M1 to M6, so the rails and the M5 and M6 straps of the top exist only in the bands and channels.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# BLOCK GRID
# M7 joins the M8 straps to the tiles' M6 straps and to the top's own M6.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 5.4 -offset 1.2 -extend_to_boundary

# SUPPLY MESH UNDER THE BUMPS
# Interleaved VDD and VSS straps cover 60% of M8 and of M9, so every bump footprint holds straps of both nets. At 45%
# the drop reached 1.9%. The straps stay just under 1.805 um, from which the kit asks two cuts in every via.
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 1.0 -extend_to_boundary

# VIAS
# V6 and V8 arrays at the default pitch break the cut spacing of the kit, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
define_pdn_grid -name tiles -macro -cells vxu_tile -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
