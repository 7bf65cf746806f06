# Read data leaves an SRAM after the falling edge of its clock, so the
# register that takes it has half a period. Placement put some of these
# registers next to their loads, a millimetre from the macro, behind a chain
# of repeaters. Each register that a dout pin drives alone, through buffers
# only, is placed beside the pin, and the repeaters are removed.
global read_register_names
set read_register_names {}
set block [ord::get_db_block]
set read_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set read_halo [expr {$::env(MACRO_ROW_HALO) * $read_row_height}]
set moved_registers 0
set removed_repeaters 0

proc read_loads {net} {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isFixed]} {
      lassign [read_loads [[$inst findITerm X] getNet]] more_loads more_repeaters
      lappend loads {*}$more_loads
      lappend repeaters $inst {*}$more_repeaters
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $repeaters]
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match dout* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    lassign [read_loads $net] loads repeaters
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set register [$load getInst]
    if {[$register findITerm CLK] eq "NULL" || [[$load getMTerm] getName] ne "D"} {
      continue
    }

    foreach repeater $repeaters {
      set output [[$repeater findITerm X] getNet]
      odb::dbInst_destroy $repeater
      if {$output ne $net} {
        odb::dbNet_destroy $output
      }
      incr removed_repeaters
    }
    if {[$load getNet] eq "NULL"} {
      $load connect $net
    }

    # beside the pin, outside the macro's halo, on the edge that holds the pin
    lassign [$pin getAvgXY] found x y
    set x [expr {$x - [[$register getMaster] getWidth] / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $read_halo - 2 * $read_row_height}]
    } else {
      set y [expr {[$box yMax] + $read_halo + $read_row_height}]
    }
    $register setLocation $x $y
    lappend read_register_names [$register getName]
    incr moved_registers
  }
}
utl::info FLW 721 "read_registers: $moved_registers read registers placed beside their macros, $removed_repeaters repeaters removed"
detailed_placement
