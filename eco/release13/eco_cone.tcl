# Fan-in cones of the ECO's registers in the resynthesized netlist, written as a
# Tcl list that flow/scripts/eco_functional.tcl rebuilds in the routed database.
# A cone ends at register and macro outputs, ports and constants. Synthesis
# buffers are read as wires, since the flow removes them at the floorplan.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(SRAM_VIEWS)/*.lef] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master getType] eq "BLOCK"}
}

# where the net that feeds a cone pin comes from
proc source_of {net} {
  global block
  if {$net eq "NULL"} {
    return [list open]
  }
  set name [$net getName]
  if {[$net getSigType] eq "GROUND"} {
    return [list const 0]
  }
  if {[$net getSigType] eq "POWER"} {
    return [list const 1]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      if {[is_boundary $inst]} {
        return [list register [$inst getName] [[$iterm getMTerm] getName]]
      }
      return [list gate [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  utl::error FLW 781 "eco_cone: net $name has no driver"
}

set gates {}
set roots {}
set pending {}
# names keep their escaped brackets, so the variable is split rather than read as a list
foreach name [regexp -all -inline {\S+} $::env(ECO_REGISTERS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 782 "eco_cone: no register $name in $::env(NETLIST)"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}
        || [$mterm getName] eq "CLK"} {
      continue
    }
    set source [source_of [$iterm getNet]]
    lappend pins [$mterm getName] $source
    if {[lindex $source 0] eq "gate"} {
      lappend pending [lindex $source 1]
    }
  }
  lappend roots [list $name [[$inst getMaster] getName] $pins]
}

# the gates behind them, each once
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  if {[dict exists $gates $name]} {
    continue
  }
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend pins [$mterm getName] [list output]
      continue
    }
    set source [source_of [$iterm getNet]]
    lappend pins [$mterm getName] $source
    if {[lindex $source 0] eq "gate"} {
      lappend pending [lindex $source 1]
    }
  }
  dict set gates $name [list [[$inst getMaster] getName] $pins]
}

set out [open $::env(CONE) w]
puts $out "# written by flow/scripts/eco_cone.tcl from $::env(NETLIST)"
puts $out [list set cone_roots $roots]
puts $out [list set cone_gates $gates]
close $out
utl::info FLW 783 "eco_cone: [llength $roots] registers, [dict size $gates] gates"
foreach {name gate} $gates {
  utl::info FLW 784 "eco_cone: $name [lindex $gate 0] [lindex $gate 1]"
}
foreach root $roots {
  utl::info FLW 785 "eco_cone: register $root"
}
