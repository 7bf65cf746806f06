# names of the buffered scan_out ports, mended on a routed database
# port_buffers.tcl as run in run 10 left the port's old net, which carries the
# port's name, on the buffer's input, and put the port on a new net. The
# written netlist then assigns the port from the buffer while the buffer reads
# the port: a loop and two drivers. The stage swaps the two names, as the
# fixed script gives them, and writes the database and netlist again. The
# layout does not change.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set renamed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {![string match scan_out* $name] || [$net getName] eq $name} {
    continue
  }
  set old [$block findNet $name]
  if {$old ne "NULL"} {
    $old rename "${name}_port_driver"
  }
  $net rename $name
  incr renamed
}
puts "ECO: $renamed scan_out nets renamed"

# the netlist leaves out taps, fill, decaps and antenna diodes, as the flow's
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v -remove_cells $physical
