# PORT BUFFERS
# Every switching port gets a buffer at its pin, unless the net already meets buffers alone. The
# buffers are added after the strip regions are released and after setup repair, so that global
# placement cannot pull them away from their pins and repair has already buffered the long port
# nets. The clocks and the scan enable, whose net is the root of its own buffer tree, are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {core_clk ring_clk scan_en} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 || [llength [$net getBTerms]] > 1 } {
    continue
  }
  set bare 0
  foreach iterm $iterms {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }

  # The port keeps its net. The cells move to a new one, behind the buffer.
  set buffer_name "port_buffer_$port_buffers"
  set inner [odb::dbNet_create $block ${buffer_name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $port_master $buffer_name]
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$buffer getMaster] getWidth]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - round(0.27 * $dbu)) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "port_buffers: $port_buffers ports buffered at their pins"
