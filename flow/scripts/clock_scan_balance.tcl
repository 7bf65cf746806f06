# Each rx and ro branch of the scan_clk tree gets the number of delay cells
# that brings its tree's mean arrival nearest the core tree's, at both
# corners of the flow, so that the scan ports and the hops between trees see
# one clock in shift.
global block scan_leaves
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
# the cell's delay at a light load, from its Liberty tables
set delay_per_cell {slow 0.80e-9 fast 0.35e-9}

proc clock_mux_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *clock_mux*/u_mux [$inst getName]]} {
      return [$inst getName]
    }
    set iterm ""
    foreach pin {A CLK} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set iterm [$inst findITerm $pin]
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $latencies scan_clk]} {
  error "scan_clk reaches no register"
}
set sums {}
dict for {pin corners} [dict get $latencies scan_clk] {
  set mux [clock_mux_of [sta::sta_to_db_pin $pin]]
  if {$mux eq ""} {
    continue
  }
  dict for {corner time} $corners {
    dict lappend sums [list $mux $corner] $time
  }
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
set core_mux u_core_clock_mux/u_mux
if {![dict exists $sums [list $core_mux slow]]} {
  error "no register traces back to $core_mux"
}
set inserted 0
dict for {mux leaf} $scan_leaves {
  if {![dict exists $sums [list $mux slow]]} {
    error "no register traces back to $mux"
  }
  set best {}
  for {set cells 0} {$cells <= 6} {incr cells} {
    set worst 0.0
    foreach corner {slow fast} {
      set gap [expr {[mean [dict get $sums [list $core_mux $corner]]] - [mean [dict get $sums [list $mux $corner]]]}]
      set worst [expr {max($worst, abs($gap - $cells * [dict get $delay_per_cell $corner]))}]
    }
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $cells $worst]
    }
  }
  set cells [lindex $best 0]
  set gaps [lmap corner {slow fast} {format %.3f [expr {1e9 * ([mean [dict get $sums [list $core_mux $corner]]] - [mean [dict get $sums [list $mux $corner]]])}]}]
  utl::info FLW 723 "clock_scan_balance: $mux trails the core tree by $gaps ns (slow, fast), $cells delay cells"

  if {$cells == 0} {
    continue
  }
  lassign [$leaf getLocation] x y
  set input [$leaf findITerm A]
  set net [$input getNet]
  for {set cell 0} {$cell < $cells} {incr cell} {
    set net [scan_clock_cell [string range [$leaf getName] 10 end]_delay$cell $net $x $y $delay_master]
    incr inserted
  }
  $leaf setDoNotTouch 0
  $input disconnect
  $input connect $net
  $leaf setDoNotTouch 1
}
utl::info FLW 724 "clock_scan_balance: $inserted delay cells"
