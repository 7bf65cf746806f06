# names of the scan port buffers and their nets, mended on a routed database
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
    $old rename "[string map {[ _ ] {}} $name]_port_driver"
  }
  $net rename $name
  incr renamed
}

# Brackets inside an instance or net name read as a bus bit in the SPEF, so
# sign-off's power and parasitics sessions could not find the port buffers.
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    $inst rename [string map {[ _ ] {}} [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {^scan_(in|out)\[[0-9]+\]_port_} [$net getName]]} {
    $net rename [string map {[ _ ] {}} [$net getName]]
    incr renamed
  }
}
puts "ECO: $renamed scan port names mended"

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
