source [file join [file dirname [info script]] grid.tcl]

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Supply pins are the M6 straps; the top level joins them from M7.
lassign $m5_straps m5_width m5_spacing m5_pitch m5_offset
lassign $m6_straps m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# BANKS
# The banks' supply rails are on M4. Four M5 strap pairs cross each bank and
# meet the M6 straps that pass over it. At the core pitch the fourth pair
# straddled the bank's edge and got no vias, so the pairs are set 0.6 um in
# from the bank's west edge at 5.1 um, which ends the last one 0.3 um inside.
set bank_strap_pitch 5.1
set bank_strap_offset 0.6
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width $m5_width -spacing $m5_spacing -pitch $bank_strap_pitch \
  -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
