source [file join [file dirname [info script]] .. .. tools keep_logic.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }

  # The scan flop keeps the instance name, so that equivalence and sign-off
  # still pair it with its RTL register.
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  $scan_flop setDoNotTouch $dont_touch
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match "DFF*" [[$inst getMaster] getName]]} {
    puts "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    incr plain
  }
}
if {$plain > 0} {
  error "scan_swap: $plain flops left without scan"
}
puts "scan_swap: $swapped flops swapped to SDFH"
