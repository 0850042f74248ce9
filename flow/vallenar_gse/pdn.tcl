# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5/M6 straps reach only the strips and the row channels, because the tiles block
# M1 to M6. The west strip draws the most current of the die, and at the tile's own strap
# pitches (5.4 and 10.8 um) its static drop read 3.3 % at placement with the flow's default
# feed. Half those pitches brought it to 1.5 %, for 12 % of M5 and M6 in the strips. The M5
# straps take the tile's width of 0.216 um, since most of the remaining drop in the west strip
# lay between the rails and the M6 straps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7

# Sparse M7 straps carry the mesh down to the tiles' M6 pins and leave about nine tenths of M7
# over the tiles to the top's signals.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# The strips get a second set of M7 straps midway between those, which halves the path from the
# mesh down to their M6 straps. The tile array's edges set how many fit in each strip.
set block [ord::get_db_block]
set array_west [[$block getCoreArea] xMax]
set array_east [[$block getCoreArea] xMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set array_west [expr { min($array_west, [[$inst getBBox] xMin]) }]
    set array_east [expr { max($array_east, [[$inst getBBox] xMax]) }]
  }
}
set core_west [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_east [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set array_west [ord::dbu_to_microns $array_west]
set array_east [ord::dbu_to_microns $array_east]
set strip_pitch 10.8
set strip_pair [expr { 2 * 0.544 + 0.544 }]
set west_straps [expr { int(floor(($array_west - $core_west - 7.4 - $strip_pair) / $strip_pitch)) + 1 }]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $strip_pitch -offset 7.4 \
  -number_of_straps $west_straps
set east_offset [expr { $strip_pitch * ceil(($array_east - $core_west - 7.4) / $strip_pitch) + 7.4 }]
set east_straps [expr { int(floor(($core_east - $core_west - $east_offset - $strip_pair) / $strip_pitch)) + 1 }]
if { $east_straps > 0 } {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $strip_pitch -offset $east_offset \
    -number_of_straps $east_straps
}
puts "pdn: $west_straps extra M7 strap pairs over the west strip, $east_straps over the east strip"
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Fixed cut pitches keep the V6 and V8 arrays at the deck's spacing; the default arrays fail it.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE SUPPLY PINS
# The halo clears the column channels of top straps, so the tiles' M4 and M6 pins join their
# neighbours' in straight lines. The row channels keep theirs 1 um from the tile edges.
define_pdn_grid -macro -cells gse_tile -name tiles -voltage_domains CORE -halo {3.1 1.0 3.1 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
