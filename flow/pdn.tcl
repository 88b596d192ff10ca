# Power grid: M1 and M2 rails, M8 and M9 straps, via stacks down to the rails
# and to the macros' M4 supply pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps, joined by via stacks
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M9 pitch is below the narrowest macro (8.36 um), so both supplies cross
# every macro and every pin channel.
add_pdn_stripe -grid core -layer M9 -width 1.2 -spacing 2.04 -pitch 6.48 -offset 1.62 -extend_to_boundary

# The stacks down to the rails are kept to two cut columns, so they leave most
# of the M3 to M7 tracks under the straps free for signals.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# M8 straps in a grid of their own: in the rail grid, pdngen takes the M8
# straps, which run parallel to the rails, for the rails' first strap layer
# and stops on channels it cannot repair (PDN-0179).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer M8 -width 1.2 -spacing 4.2 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 pins join the M9 straps that cross them
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -cells {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2
