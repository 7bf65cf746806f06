# The scan ports get their nets when the chains are stitched, after the flow
# has buffered the ports, so each is buffered here: a scan_in port drives one
# buffer, and a scan_out port is driven by one.
global block port_buffer_master port_buffer_count
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set port_buffer_count 0

proc is_buffer {iterm} {
  regexp {__(buf|clkbuf)_[0-9]+$} [[[$iterm getInst] getMaster] getName]
}

proc port_buffer {bterm} {
  global block port_buffer_master port_buffer_count
  set net [$bterm getNet]
  set name [$bterm getName]
  # Brackets inside a name read as a bus bit in the netlist and the SPEF, so
  # the new names use the bit's number alone.
  set plain [string map {[ _ ] {}} $name]
  set inst [odb::dbInst_create $block $port_buffer_master "port_buffer_$plain"]

  # The net on the port keeps the port's name. Otherwise the written netlist
  # would give the buffer's input net the name of an output port.
  if {[$bterm getIoType] eq "INPUT"} {
    set buffered [odb::dbNet_create $block "${plain}_port_buffered"]
  } else {
    $net rename "${plain}_port_driver"
    set buffered [odb::dbNet_create $block $name]
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $buffered
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $buffered
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffer_count
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "scan port [$bterm getName] has no net"
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
      continue
    }
  } else {
    set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $iterms] == 1 && [llength $drivers] == 1 && [is_buffer [lindex $drivers 0]]} {
      continue
    }
  }
  port_buffer $bterm
}
utl::info FLW 720 "port_buffers: $port_buffer_count scan ports buffered"
