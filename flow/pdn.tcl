# Power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 stays free for signals apart from the via landings between M5 and M8,
# and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
# They run over the macros too, since the macros block only M1 to M4, and
# they are the macros' only feed. At a 5.4 um pitch, sign-off read 2.8% of
# drop at the miss table's pins against 1.1% in the cells beside it, since
# a narrow register file meets only one pair. The kit's own 2.16 um pitch
# crosses each macro two and a half times as often.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh
# Each M8 strap lies in the gap between two M6 pairs, so the via stacks
# down to M5 land their M6 pads clear of the M6 straps. At a 10.8 um pitch
# the worst static drop at SS, with the specification's macro power, was
# 1.4% on either rail; at 21.6 um it was 2.4%, next to the TLB ways.
# The stack from M5 to M8 leaves an M6 pad as tall as the M8 strap, and
# M6 may be at most 640 nm wide (M6.W.2), so M8 is 0.544 um wide about the
# same centre lines.
add_pdn_stripe -grid core -layer M8 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 3.277
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Vias
# pdngen spaces V6 cuts 34 nm apart and the deck wants 45, and V8 cuts
# break the GDS check at their default pitch, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro supply pins
# The macros' M4 supply stripes run east to west, so the core's M5 straps
# cross them. The halo keeps the rails clear of the pin edge.
define_pdn_grid -name macros -macro -voltage_domains CORE \
    -orient {R0 MY MX R180} -halo "$macro_halo $macro_halo $macro_halo $macro_halo" -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Mesh resistance
# The kit gives M8 and M9 no resistance, which stops any power grid
# analysis (PSM-0021). These are the extraction rules' values, and they
# stay in the database for the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
