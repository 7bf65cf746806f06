set_thread_count $::env(ECO_THREADS)
set work [file normalize $::env(ECO_REPORTS)]
file mkdir $work
set report {}

proc note {line} {
  global report
  puts $line
  lappend report $line
}

proc fail {messages} {
  foreach message $messages {
    puts "ECO ROUTE ERROR: $message"
  }
  exit 1
}

# Every shape of a regular wire as a sorted list of names and coordinates,
# so that wires in different databases compare. The path iterator leaves out
# the router's patches, which the decoder gives only as raw offsets from the
# previous point; those are read from the wire's data at the patch's index.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}
proc wire_shapes {wire} {
  global path_iterator path path_shape decoder opcodes
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      if {![$shape isVia]} {
        lappend shapes [list segment [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {[$shape getTechVia] ne "NULL"} {
        lappend shapes [list tech_via [[$shape getTechVia] getName] [$point getX] [$point getY]]
      } else {
        lappend shapes [list block_via [[$shape getVia] getName] [$point getX] [$point getY]]
      }
    }
  }
  $decoder begin $wire
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    if {$opcode in {POINT POINT_EXT}} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode eq "RECT"} {
      set index [$decoder getJunctionId]
      if {([$wire getOpcode $index] & 31) != 14} {
        fail [list "patch at index $index of net [[$wire getNet] getName] not decoded"]
      }
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
      lappend shapes [list patch [[$decoder getLayer] getName] [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return [lsort $shapes]
}

# ECO nets
set eco {}
set list_file [open $::env(ECO_NETS)]
foreach line [split [read $list_file] \n] {
  if {[string trim $line] ne ""} {
    dict set eco [string trim $line] 1
  }
}
close $list_file
if {[dict size $eco] == 0} {
  fail [list "$::env(ECO_NETS) lists no net"]
}

# patched database
set original [odb::dbDatabase_create]
odb::read_db $original $::env(ECO_IN)
set block [[$original getChip] getBlock]
set tech [$original getTech]

set missing {}
foreach name [dict keys $eco] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing "net $name is listed but not in $::env(ECO_IN)"
  } elseif {[$net isSpecial]} {
    lappend missing "net $name is listed but is a special net"
  } elseif {[$net getWire] ne "NULL"} {
    utl::warn FLW 740 "ECO net $name still has wiring; it is routed again"
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength $missing] > 0} {
  fail $missing
}

# Held nets and their shapes. A net without wiring that connects two pins or
# more must be listed, since the scratch session below routes listed nets only.
set held {}
set unlisted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $eco $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    dict set held $name [wire_shapes [$net getWire]]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unlisted "net $name has no wiring and is not listed"
  } else {
    dict set held $name {}
  }
}
if {[llength $unlisted] > 0} {
  fail $unlisted
}

# The scratch block is read from DEF into a session holding the database's
# own tech and libraries. Its masters still carry the pin access points of the
# block that they were read with, and detailed routing crashed on them once that
# block was gone (signal 11 in dbMPin::getPinAccess), so they are cleared first.
# The DEF path is absolute, or signal vias can be lost.
odb::write_def $block $work/held_route.def
read_db $::env(ECO_IN)
set indices {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set indices [$inst getPinAccessIdx] 1
}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach index [dict keys $indices] {
      $master clearPinAccess $index
    }
  }
}
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $work/held_route.def
set scratch [ord::get_db_block]
set scratch_tech [ord::get_db_tech]

# Every held wire becomes a special wire of its net, which both routers see as
# an obstruction. The special wires are ROUTED, because FIXED wiring stalls the
# router. Detailed routing extends a special rectangle by half its width at
# both ends (a held met1 end read 70 nm long in a spacing marker, and the
# router could not clear it), so each one is shortened by that much first.
foreach net [$scratch getNets] {
  if {[$net isSpecial] || [dict exists $eco [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind name
      switch $kind {
        segment - patch {
          lassign $shape kind name x1 y1 x2 y2
          set half_width [expr {min($x2 - $x1, $y2 - $y1) / 2}]
          if {$x2 - $x1 > $y2 - $y1} {
            incr x1 $half_width
            incr x2 -$half_width
          } elseif {$y2 - $y1 > $x2 - $x1} {
            incr y1 $half_width
            incr y2 -$half_width
          }
          odb::dbSBox_create $special [$scratch_tech findLayer $name] $x1 $y1 $x2 $y2 NONE
        }
        tech_via {
          odb::dbSBox_create $special [$scratch_tech findVia $name] {*}[lrange $shape 2 3] NONE
        }
        block_via {
          odb::dbSBox_create $special [$scratch findVia $name] {*}[lrange $shape 2 3] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# route the ECO nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $work/held_route_drc.rpt -droute_end_iter 64 -verbose 1
set markers [$scratch findMarkerCategory DRC]
if {$markers eq "NULL"} {
  fail [list "detailed routing left no DRC marker category"]
}
set violations [$markers getMarkerCount]

set unrouted {}
set routed_shapes {}
foreach name [dict keys $eco] {
  set net [$scratch findNet $name]
  if {[$net getWire] ne "NULL"} {
    dict set routed_shapes $name [wire_shapes [$net getWire]]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted "net $name is unrouted"
  }
}
if {[llength $unrouted] > 0} {
  fail $unrouted
}

# Splice. Each new wire is decoded in the scratch block and encoded again on
# the net of the patched database, with layers, vias, rules and terminals
# found by name there.
set encoder [odb::dbWireEncoder]
set routed 0
foreach name [dict keys $eco] {
  set wire [[$scratch findNet $name] getWire]
  if {$wire eq "NULL"} {
    note "ECO net $name has fewer than two pins and is not routed"
    continue
  }
  set net [$block findNet $name]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  $decoder begin $wire
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    if {$opcode in {PATH JUNCTION SHORT VWIRE}} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      set rule {}
      if {[dict get $opcodes [$decoder peek]] eq "RULE"} {
        $decoder next
        set scratch_rule [[$decoder getRule] getNonDefaultRule]
        if {[$scratch_rule isBlockRule]} {
          set target_rule [$block findNonDefaultRule [$scratch_rule getName]]
        } else {
          set target_rule [$tech findNonDefaultRule [$scratch_rule getName]]
        }
        set rule [list [$target_rule getLayerRule $layer]]
      }
    }
    switch $opcode {
      PATH {
        $encoder newPath $layer $type {*}$rule
      }
      JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] $type {*}$rule
      }
      SHORT {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
      }
      VWIRE {
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer $type {*}$rule
      }
      POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      }
      POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      TECH_VIA {
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      VIA {
        set via [$decoder getVia]
        set target_via [$block findVia [$via getName]]
        if {$target_via eq "NULL"} {
          set target_via [odb::dbVia_create $block [$via getName]]
          if {[$via hasParams]} {
            set params [$via getViaParams]
            $params setBottomLayer [$tech findLayer [[$params getBottomLayer] getName]]
            $params setCutLayer [$tech findLayer [[$params getCutLayer] getName]]
            $params setTopLayer [$tech findLayer [[$params getTopLayer] getName]]
            $target_via setViaParams $params
          } else {
            foreach box [$via getBoxes] {
              odb::dbBox_create $target_via [$tech findLayer [[$box getTechLayer] getName]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
          }
          if {[$via getViaGenerateRule] ne "NULL"} {
            $target_via setViaGenerateRule [$tech findViaGenerateRule [[$via getViaGenerateRule] getName]]
          }
          utl::info FLW 741 "block via [$via getName] created for the ECO wiring"
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $target_via]
      }
      RECT {
        set index [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
      ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
    }
  }
  $encoder end
  incr routed
}

odb::write_db $original $::env(ECO_OUT)

# Check on the written database. Every held net must keep its shapes, and
# every ECO net must carry the routed shapes and join its pins in one piece.
proc pieces {net} {
  set tech [[$net getBlock] getTech]
  set boxes {}
  set node 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    incr node
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    incr node
  }
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape kind name
      if {$kind in {segment patch}} {
        lappend boxes [list $node {*}[lrange $shape 1 5]]
      } else {
        lassign $shape kind name x y
        set via [expr {$kind eq "tech_via" ? [$tech findVia $name] : [[$net getBlock] findVia $name]}]
        foreach box [$via getBoxes] {
          lappend boxes [list $node [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      incr node
    }
  }
  for {set index 0} {$index < $node} {incr index} {
    set parent($index) $index
  }
  set by_layer {}
  foreach box $boxes {
    dict lappend by_layer [lindex $box 1] $box
  }
  dict for {layer layer_boxes} $by_layer {
    set count [llength $layer_boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $layer_boxes $i] a - ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $layer_boxes $j] b - bx1 by1 bx2 by2
        if {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
          while {$parent($a) != $a} { set a $parent($a) }
          while {$parent($b) != $b} { set b $parent($b) }
          set parent($b) $a
        }
      }
    }
  }
  set roots 0
  for {set index 0} {$index < $node} {incr index} {
    incr roots [expr {$parent($index) == $index}]
  }
  return $roots
}

set result [odb::dbDatabase_create]
odb::read_db $result $::env(ECO_OUT)
set result_block [[$result getChip] getBlock]
set errors {}
set open 0
foreach name [dict keys $eco] {
  set net [$result_block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne [dict get $routed_shapes $name]} {
    lappend errors "net $name does not carry the wiring routed for it"
  }
  set count [pieces $net]
  if {$count != 1} {
    lappend errors "net $name is open ($count separate pieces of pins and wiring)"
    incr open
  }
}
set held_count {}
set unchanged_count {}
dict for {name shapes} $held {
  set net [$result_block findNet $name]
  if {$net eq "NULL"} {
    lappend errors "held net $name is missing"
    continue
  }
  set type [$net getSigType]
  dict incr held_count $type
  set wire [$net getWire]
  set result_shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  if {$result_shapes eq $shapes && ![$net isSpecial]} {
    dict incr unchanged_count $type
  } else {
    lappend errors "held net $name changed ([llength $shapes] shapes before, [llength $result_shapes] after)"
  }
}

# Held wiring is an obstruction to the router but no object of its checks,
# so a held wire across a new or moved cell shows only in a check of the
# written block, which names the held nets to be listed and routed again. The
# check runs in a session of its own because the router of this session keeps
# the scratch design.
set check_file [open $work/held_route_check.tcl w]
puts $check_file "read_db $::env(ECO_OUT)"
puts $check_file "drt::check_drc -output_file $work/held_route_block_drc.rpt -marker_name HELD_ROUTE"
puts $check_file {puts "held route block check: [[[ord::get_db_block] findMarkerCategory HELD_ROUTE] getMarkerCount]"}
close $check_file
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(ECO_THREADS) $work/held_route_check.tcl 2>@1} check_log]} {
  fail [list "block check of $::env(ECO_OUT) failed: $check_log"]
}
if {![regexp {held route block check: ([0-9]+)} $check_log - block_violations]} {
  fail [list "block check of $::env(ECO_OUT) gave no count"]
}
set conflicts {}
set drc_file [open $work/held_route_block_drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $drc_file]] {
  if {[dict exists $held $name]} {
    dict incr conflicts $name
  }
}
close $drc_file

note "ECO nets routed: $routed of [dict size $eco]"
note "ECO nets open: $open"
note "DRC violations left by detailed routing: $violations"
note "DRC violations in the written block: $block_violations"
dict for {name count} $conflicts {
  note "held net $name is in $count of them"
}
dict for {type count} $held_count {
  set unchanged [expr {[dict exists $unchanged_count $type] ? [dict get $unchanged_count $type] : 0}]
  note "held [string tolower $type] nets: $count, unchanged $unchanged"
}
set report_file [open $work/held_route.rpt w]
puts $report_file [join $report \n]
close $report_file

if {[llength $errors] > 0} {
  file rename -force $::env(ECO_OUT) $::env(ECO_OUT).failed
  fail $errors
}
