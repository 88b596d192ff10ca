# Power grid: M1 and M2 rails, M8 and M9 straps, via stacks down to the rails,
# and M5 stripes over the macros that join their M4 supply pins to the M8 straps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Every via array in the grid is drawn at a cut pitch of 0.114 um. pdngen's
# default arrays put V6 cuts 34 nm and V8 cuts 40 nm apart, against the 45 nm
# and 57 nm that the design rules ask (V6.S.1-2-3 and V8.S.1-2).
set cut_pitch 0.114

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
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch $cut_pitch

# M8 straps in a grid of their own: in the rail grid, pdngen takes the M8
# straps, which run parallel to the rails, for the rails' first strap layer
# and stops on channels it cannot repair (PDN-0179). In a grid of its own it
# does not see the rail grid's via stacks, so each strap is drawn narrow and
# centred on a rail of its own net: VDD rails lie at 1.35 + 0.54 k um and VSS
# rails at 1.08 + 0.54 k um, and a 0.32 um strap clears the M8 pads of the
# other net's stacks, 0.27 um away, by 62 nm (M8 spacing 40 nm). Wide straps
# ran through those pads and shorted VDD to VSS.
#
# M8 carries no signals, so the straps stand every 2.16 um a net. They carry
# the current sideways from the bump straps to the M9 straps between them,
# and at 5.4 um the ingest buffer's register file (5.7 mW, 13 um from the
# nearest VDD bump column) dropped 20.6 mV in run second-pass.
#
# Where a strap crosses an M9 strap it lies on a rail of its own net, whose
# stack already has two V8 cuts there (0.057 um either side of the M9 strap's
# centre). The strap's own array is kept to ten columns, so its cuts fall on
# the same spots: with eleven, centred, the two arrays stood half a pitch
# apart and broke the V8 spacing rule (1,719 markers in run second-pass).
#
# No strap may straddle a macro's lower or upper edge, or pdngen stretches the
# macro's M5 stripes off the macro to reach it. At an offset of 2.43 um the VSS
# straps were centred on four such edges (y = 51.84, 79.84, 84.24 and
# 133.92 um) and 46 stripe ends stood 0.16 to 0.24 um off their macros in run
# closure-pass. Two rail pitches further up, every strap clears every edge.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer M8 -width 0.32 -spacing 0.49 -pitch 2.16 -offset 2.97 -extend_to_boundary
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch $cut_pitch -max_columns 10

# Macros: M5 stripes across their M4 supply pins, joined to the M8 straps above.
# A macro grid that joined the M4 pins straight to M9 cut every M8 strap at the
# macros (its stacks cross M8), which left the macro rows and the macro column
# at the west edge fed along M9 alone: 198 mV of static drop at the ingest
# buffer's register file. With M8 as the macro grid's top layer the M8 straps
# run the full width of the die. The stripes stay on the macros (no halo).
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {0 0 0 0} \
    -cells {fakeram_256x64 fakeram7_256x34 fakeregfile_64x64}
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 1.944 -pitch 4.32 -offset 0.96
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch $cut_pitch
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch
