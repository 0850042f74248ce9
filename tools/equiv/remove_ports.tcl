# Usage: tclsh remove_ports.tcl NETLIST COPY TOP PORT...
lassign $argv netlist copy top
set ports [lrange $argv 3 end]

set file [open $netlist r]
set text [read $file]
close $file

# TOP MODULE HEADER
set header_pattern "(^|\n)\\s*module\\s+[string map {\\ \\\\} $top]\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header_pattern $text -> - list_range]} {
  error "remove_ports: no module $top in $netlist"
}
lassign $list_range list_first list_last
set names {}
foreach name [split [string range $text $list_first $list_last] ","] {
  set name [string trim $name]
  if {[lsearch -exact $ports $name] < 0} {
    lappend names $name
  }
}
set removed [expr {[llength [split [string range $text $list_first $list_last] ","]] - [llength $names]}]
if {$removed != [llength $ports]} {
  error "remove_ports: $top lists [expr {$removed}] of the ports $ports"
}
set text [string replace $text $list_first $list_last "\n    [join $names ",\n    "]"]

# DECLARATIONS
# The port stays as a wire, so the cells that drove it keep their load.
foreach port $ports {
  set declaration "(\n\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?)[string map {\\ \\\\ \[ \\\[ \] \\\]} $port](\\s*;)"
  set count [regsub $declaration $text "\\1wire\\2$port\\4" text]
  if {$count != 1} {
    error "remove_ports: $port is declared as an output $count times in $netlist"
  }
}

set file [open $copy.tmp w]
puts -nonewline $file $text
close $file
file rename -force $copy.tmp $copy
puts "remove_ports: $top without [join $ports {, }] written to $copy"
