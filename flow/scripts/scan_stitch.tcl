set block [ord::get_db_block]

proc scan_fail {message} {
  utl::error FLW 711 "scan_stitch: $message"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock tree of a flop is the clock mux that its clock pin traces back to through buffers
# and clock gates. An inverter on the way stops the script, since the edge would change.
proc scan_tree {net} {
  global scan_tree_of_net
  set name [$net getName]
  if {[info exists scan_tree_of_net($name)]} {
    return $scan_tree_of_net($name)
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    scan_fail "clock net $name has no driving cell before a clock mux"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^u_(core|ro|rx)_clock_mux([0-9]*)([./]|$)} [$inst getName] -> kind link]} {
    set tree $kind$link
  } elseif {[regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} $master]} {
    set tree [scan_tree [[$inst findITerm A] getNet]]
  } elseif {[regexp {__s?dlclkp_} $master]} {
    set tree [scan_tree [[$inst findITerm CLK] getNet]]
  } else {
    scan_fail "clock net $name is driven by [$inst getName] ($master), not by a buffer, clock gate or clock mux"
  }
  set scan_tree_of_net($name) $tree
  return $tree
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    scan_fail "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__q"]
    $q connect $net
  }
  return $net
}

# units: a flop, or a synchronizer's first stage with its second stage right behind it, so that
# the first stage drives nothing but its own second stage
set flops {}
set second_stage_of [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__s(e?)df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  if {![regexp {first_stage} [$inst getName]]} {
    continue
  }
  set loads {}
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[$load getInst] ne $inst} {
      lappend loads $load
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    scan_fail "first stage [$inst getName] does not drive exactly one second stage and nothing else"
  }
  dict set second_stage_of [$inst getName] [[lindex $loads 0] getInst]
}
set second_stages {}
dict for {name second} $second_stage_of {
  lappend second_stages [$second getName]
}

set units_of_tree [dict create]
foreach inst $flops {
  if {[$inst getName] in $second_stages} {
    continue
  }
  set unit [list $inst]
  set tree [scan_tree [[$inst findITerm CLK] getNet]]
  if {[dict exists $second_stage_of [$inst getName]]} {
    set second [dict get $second_stage_of [$inst getName]]
    if {[scan_tree [[$second findITerm CLK] getNet]] ne $tree} {
      scan_fail "first stage [$inst getName] and its second stage are on different clock trees"
    }
    lappend unit $second
  }
  set falling [regexp {__s(e?)df[a-z]*n_} [[$inst getMaster] getName]]
  dict lappend units_of_tree $tree [list $unit {*}[scan_centre $inst] $falling]
}

set trees {rx0 rx1 rx2 rx3 rx4 rx5 rx6 rx7 rx8 rx9 ro core}
foreach tree [dict keys $units_of_tree] {
  if {$tree ni $trees} {
    scan_fail "flops on an unknown clock tree $tree"
  }
}
foreach tree $trees {
  if {![dict exists $units_of_tree $tree]} {
    scan_fail "no flop found on the $tree clock tree"
  }
}

# Chains 0 to 9 are on the link trees, 10 on the readout tree, and 11 to 15 on the core tree in
# strips from west to east. execute_dft_plan is not used, because it mixes clock trees in a chain
# without a lockup latch, takes a falling-edge flop built with an inverter for a rising one, and
# can end a chain on a synchronizer's first stage.
set groups {}
for {set link 0} {$link < 10} {incr link} {
  lappend groups [dict get $units_of_tree rx$link]
}
lappend groups [dict get $units_of_tree ro]

set core_units [lsort -integer -index 1 [dict get $units_of_tree core]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 0]]
}
set strip {}
set filled 0
set strips 0
foreach unit $core_units {
  lappend strip $unit
  incr filled [llength [lindex $unit 0]]
  if {$strips < 4 && $filled >= ($strips + 1) * $core_flops / 5.0} {
    lappend groups $strip
    set strip {}
    incr strips
  }
}
lappend groups $strip

# order each chain by nearest neighbour from its scan_in pin, falling-edge flops first so that no
# hop needs a lockup latch
proc scan_order {units start} {
  set ordered {}
  lassign $start x y
  foreach falling {1 0} {
    set left {}
    foreach unit $units {
      if {[lindex $unit 3] == $falling} {
        lappend left $unit
      }
    }
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach unit $left {
        set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend ordered {*}[lindex $unit 0]
      set x [lindex $unit 1]
      set y [lindex $unit 2]
    }
  }
  return $ordered
}

# scan_in: the port's net, or the net behind the input buffer that buffer_ports placed on it
proc scan_input_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__(buf|clkbuf)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set out [[[lindex $loads 0] getInst] findITerm X]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $block "${name}__buffered"]
    }
    return [$out getNet]
  }
  return $net
}

# scan_out: the tie cell that held the port low is replaced by the chain's last flop
proc scan_output_connect {name q_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set pin $bterm
  if {$net ne "NULL"} {
    set driver [scan_driver $net]
    if {$driver ne "NULL" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]
        && [llength [$net getITerms]] == 1} {
      set pin [[$driver getInst] findITerm A]
      set net [$pin getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [scan_driver $net]}]
    }
    if {$driver ne "NULL" && ![regexp {__conb_} [[[$driver getInst] getMaster] getName]]} {
      scan_fail "$name is driven by [[$driver getInst] getName], not by a tie cell"
    }
    if {$net ne "NULL"} {
      $pin disconnect
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        if {$driver ne "NULL"} {
          set tie [$driver getInst]
          $driver disconnect
          set used 0
          foreach iterm [$tie getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $net
      }
    }
  }
  $pin connect $q_net
}

set report {}
set stitched 0
set chain 0
foreach group $groups {
  set order [scan_order $group [scan_port_centre "scan_in\[$chain\]"]]
  if {[regexp {first_stage} [[lindex $order end] getName]]} {
    scan_fail "chain $chain ends on a first stage"
  }
  set previous [scan_input_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [scan_q_net $inst]
  }
  scan_output_connect "scan_out\[$chain\]" $previous
  lappend report [format "chain %2d %-5s %5d %s %s" $chain [lindex $trees [expr {min($chain, 11)}]] \
    [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr stitched [llength $order]
  incr chain
}

if {$stitched != [llength $flops]} {
  scan_fail "$stitched of [llength $flops] scan flops are on a chain"
}
utl::info FLW 712 "scan_stitch: [llength $flops] flops, [dict size $second_stage_of] synchronizer pairs, 16 chains"
foreach line $report {
  puts $line
}
if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $file [join $report "\n"]
  close $file
}
