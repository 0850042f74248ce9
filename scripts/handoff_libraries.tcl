# LIBRARIES OF ONE CORNER
# Both levels use LVT and SLVT cells only. HANDOFF_MACRO_LIBS holds the macros' views, with
# CORNER in place of the corner's name.
proc read_corner_libraries { corner } {
  set platform $::env(PLATFORM_DIR)/lib/NLDM
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {L SL} {
      set found [glob -nocomplain $platform/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]
      if { [llength $found] != 1 } {
        error "expected one $group ${vt}VT library for $corner, found [llength $found]"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }
  foreach view $::env(HANDOFF_MACRO_LIBS) {
    read_liberty -corner $corner [string map [list CORNER $corner] $view]
  }
}
