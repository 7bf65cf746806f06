# Sourced by flow/scripts/eco.tcl (last round) and flow/scripts/eco_masters.tcl, on the routed
# database with this session's extraction read and the incremental global route started, before any
# other edit: repair_design times the nets that it changes on wire-load estimates (EST-0027), so
# after it a routed net's slew fault may no longer be seen. Sets repeaters to the number of buffers.
#
# Slew at the pins of long routed nets. In run 22 the antenna diodes that the second round's routing put
# around an SRAM address pin (u_history/u_bank4/u_macro/addr0[4]) made its net, a buf_16 700 um away,
# read 1.05 ns at ss against the limit of 1.0 ns; 0.367 ns of the delay lay in the wire, so no
# master for the driver could mend it, and the rounds repair by resizing only. Every signal pin
# over ECO_SLEW_FIX at the slow corner on this session's extraction gets a buffer halfway between
# its net's driver and the pin, which takes over the loads nearer the pin than that point (the
# diodes around it included): each half of the wire then carries about a quarter of the RC delay.
# The margin under the limit allows for this step's own routing.
set slew_fix [expr {[info exists ::env(ECO_SLEW_FIX)] ? $::env(ECO_SLEW_FIX) : 0.9}]
set slew_buffer sky130_fd_sc_hd__buf_8
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set worst_pins {}
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  # the clock network has its own limit and repair (the trees' steps)
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [sta::is_clock $pin]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "eco: slew of [get_full_name $pin] reads '$slew'"
  }
  if {$slew > $slew_fix} {
    set name [$net getName]
    if {![dict exists $worst_pins $name] || $slew > [lindex [dict get $worst_pins $name] 1]} {
      dict set worst_pins $name [list $pin $slew]
    }
  }
}
utl::info FLW 767 "eco: [dict size $worst_pins] nets with a pin over $slew_fix ns of slew"
proc distance {ax ay bx by} {
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set repeaters 0
dict for {name entry} $worst_pins {
  lassign $entry pin slew
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    utl::warn FLW 768 [format "eco: %s reads %.3f ns of slew and its net %s has no cell driver" \
      [get_full_name $pin] $slew $name]
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$iterm getAvgXY] found px py
  set bx [expr {($dx + $px) / 2}]
  set by [expr {($dy + $py) / 2}]
  set reach [distance $bx $by $px $py]
  set loads {}
  foreach load [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
    if {[distance $lx $ly $px $py] <= $reach} {
      lappend loads $load
    }
  }
  set before [llength [$net getITerms]]
  insert_buffer -buffer_cell $slew_buffer -load_pins $loads -buffer_name slew -net_name net_slew \
    -location [list [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}]]
  incr repeaters
  utl::info FLW 769 [format "eco: %s reads %.3f ns of slew; a %s at (%.1f, %.1f) um drives it and %d more of the %d loads of %s (driver %s at %.1f, %.1f um)" \
    [get_full_name $pin] $slew $slew_buffer [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] \
    [expr {[llength $loads] - 1}] [expr {$before - 1}] $name [[$driver getInst] getName] \
    [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
}
utl::info FLW 770 "eco: $repeaters slew buffers"

