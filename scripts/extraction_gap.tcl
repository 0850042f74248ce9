# Hold slack at every end within 40 ps of the margin, read with one set of parasitics: either the
# flow's own final extraction or the sign-off run's per-corner extraction of the same layout.
# scripts/extraction_gap.py compares two such lists end by end. The top is read from its routed
# database with the flow's SDC, the parasitics before the SDC, so that the port budgets count from
# the register that each session picks.
proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts "extraction_gap: FAIL missing or empty file $path"
    exit 1
  }
  return $path
}
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach {corner flavor} {slow SS fast FF} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {L SL} {
      read_liberty -corner $corner [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${flavor}_nldm_*.lib*] 0]
    }
  }
  read_liberty -corner $corner [need_file $::env(GAP_TILE_VIEWS)/gse_tile_$flavor.lib]
}
read_db [need_file $::env(GAP_ODB)]
read_spef -corner slow [need_file $::env(GAP_SPEF_SS)]
read_spef -corner fast [need_file $::env(GAP_SPEF_FF)]
set ::clock_tree_built 1
source [need_file $::env(GAP_SDC)]
set_propagated_clock [all_clocks]
set channel [open $::env(GAP_OUT) w]
set count 0
foreach corner {fast slow} {
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 50000 \
                      -endpoint_path_count 1 -slack_max 40] {
    puts $channel "$corner [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]"
    incr count
  }
}
close $channel
if { $count == 0 } {
  puts "extraction_gap: FAIL no end read"
  exit 1
}
puts "extraction_gap: $count ends written to $::env(GAP_OUT)"
