set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
set keepout $::env(KEEPOUT_SIZE)

proc microns_to_dbu {value} {
  return [ord::microns_to_dbu $value]
}

# north-east keep-out for the chip's temperature and process monitor, with no
# cells and no met1 to met3 routing up to the die edge
set keepout_left [expr {$core_right - $keepout}]
set keepout_bottom [expr {$core_top - $keepout}]
odb::dbBlockage_create $block [microns_to_dbu $keepout_left] [microns_to_dbu $keepout_bottom] \
  [microns_to_dbu $core_right] [microns_to_dbu $core_top]
foreach layer_name {met1 met2 met3} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [microns_to_dbu $keepout_left] [microns_to_dbu $keepout_bottom] \
    [microns_to_dbu $die_right] [microns_to_dbu $die_top]
}

# macros by master and hierarchical name
set history_banks {}
set readout_buffer ""
set cluster_delay ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master_name == "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {[regexp {u_history[./]u_bank([0-9]+)[./]} $name -> bank]} {
      dict set history_banks $bank $inst
    } elseif {[regexp {u_readout[./]u_buffer[./]} $name]} {
      set readout_buffer $inst
    }
  } elseif {$master_name == "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    if {[regexp {u_clusters[./]u_delay[./]u_ram[./]} $name]} {
      set cluster_delay $inst
    }
  }
}
if {[dict size $history_banks] != 5 || $readout_buffer == "" || $cluster_delay == ""} {
  utl::error FLW 1 "expected five history banks, the readout buffer and the cluster delay SRAM"
}

# A macro edge that has pins keeps a channel to its neighbours and to the die
# edge. Top edges lie on the global router's 6.9 um tile grid: with the edge
# 0.8 um above a grid line, the tile row over the flipped south row lost its
# vertical capacity at the din0 pins and overflowed 78 times, on the line none.
proc snap_top_down {top} {
  return [expr {floor($top / 6.9) * 6.9}]
}
proc snap_top_up {top} {
  return [expr {ceil($top / 6.9) * 6.9}]
}
proc place_sram {inst left bottom orient} {
  $inst setOrient $orient
  $inst setLocation [microns_to_dbu $left] [microns_to_dbu $bottom]
  $inst setPlacementStatus FIRM
}

set wide_master [[dict get $history_banks 0] getMaster]
set macro_width [ord::dbu_to_microns [$wide_master getWidth]]
set macro_height [ord::dbu_to_microns [$wide_master getHeight]]

# Both rows end a channel west of the keep-out. What is left to the west is
# the link column beside the links' pins. Macros stand on the site grid.
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set pitch [expr {ceil(($macro_width + $channel) / $site_width) * $site_width}]
set row_width [expr {2 * $pitch + $macro_width}]
set row_left [expr {floor(($keepout_left - $channel - $row_width) / $site_width) * $site_width}]
set row_right [expr {$row_left + $row_width}]

# Bank k holds links 2k and 2k+1, so the banks of the northern links stand in
# the north row. R0 turns the write port (din0 south, address and clk0 west)
# to the band and the link column; the read port faces the north channel.
set north_top [snap_top_down [expr {$die_top - $channel}]]
set north_bottom [expr {$north_top - $macro_height}]
foreach bank {4 3 2} column {0 1 2} {
  place_sram [dict get $history_banks $bank] [expr {$row_left + $column * $pitch}] $north_bottom R0
}

# MX turns the write port of the southern banks up to the band, and their read
# port (dout1 south, addr1 east) down to the south channel that leads east to
# the readout buffer. The buffer is flipped alike, so its ro_clk read port
# faces the readout pins and its write port faces the copy engine.
set south_top [snap_top_up [expr {$die_bottom + $channel + $macro_height}]]
set south_bottom [expr {$south_top - $macro_height}]
foreach inst [list [dict get $history_banks 0] [dict get $history_banks 1] $readout_buffer] column {0 1 2} {
  place_sram $inst [expr {$row_left + $column * $pitch}] $south_bottom MX
}

# The cluster delay stands in the south-east of the band above the readout
# buffer. MX turns its write port up to the cluster merger, its read data down
# into the channel that leads east to the L2 output registers.
set delay_master [$cluster_delay getMaster]
set delay_width [ord::dbu_to_microns [$delay_master getWidth]]
set delay_height [ord::dbu_to_microns [$delay_master getHeight]]
set delay_top [snap_top_up [expr {$south_top + $channel + $delay_height}]]
set delay_left [expr {floor(($row_right - $delay_width) / $site_width) * $site_width}]
place_sram $cluster_delay $delay_left [expr {$delay_top - $delay_height}] MX

# soft blockages keep global placement out of the channels between SRAMs,
# whose mouths the placer crowds; legalization and buffering may still use them
if {$::env(MACRO_CHANNEL_BLOCKAGES)} {
  foreach column {1 2} {
    set left [expr {$row_left + ($column - 1) * $pitch + $macro_width}]
    set right [expr {$row_left + $column * $pitch}]
    foreach bottom [list $north_bottom $south_bottom] {
      set blockage [odb::dbBlockage_create $block [microns_to_dbu $left] [microns_to_dbu $bottom] \
        [microns_to_dbu $right] [microns_to_dbu [expr {$bottom + $macro_height}]]]
      $blockage setSoft
    }
  }
}

# pins by interface, spread evenly along a stretch of one edge
proc place_pin_row {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set position [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set layer met3; set location [list [ord::dbu_to_microns [$die xMin]] $position] }
      east  { set layer met3; set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      south { set layer met2; set location [list $position [ord::dbu_to_microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
proc bus_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

# west: one slice of the edge a link, link 0 southmost, its clock in the middle
set links 10
set slice [expr {($core_top - $core_bottom) / $links}]
set rx_data [bus_ports {rx_data[*]}]
for {set i 0} {$i < $links} {incr i} {
  set data [lrange $rx_data [expr {32 * $i}] [expr {32 * $i + 31}]]
  set names [concat [list "rx_rst_n\[$i\]"] [lrange $data 0 15] [list "rx_clk\[$i\]"] [lrange $data 16 31]]
  set bottom [expr {$core_bottom + $i * $slice}]
  place_pin_row $names west $bottom [expr {$bottom + $slice}]
}

# east: L2 clusters by the cluster delay, L1 under the keep-out
set names [concat [bus_ports {l2_cluster[*]}] [bus_ports l2_valid] [bus_ports {l2_track[*]}] \
  [bus_ports l1_valid] [bus_ports {l1_data[*]}]]
place_pin_row $names east [expr {$core_bottom + 10}] [expr {$keepout_bottom - 10}]

# south: test pins west of the south row, core clock, reset and commands in the
# channel between the first two banks, readout pins under the buffer's dout1
set names [concat [bus_ports {scan_in[*]}] [bus_ports {scan_out[*]}] [bus_ports {scan_clk scan_en test_mode}]]
place_pin_row $names south [expr {$core_left + 10}] [expr {$row_left - 10}]

set names [concat [bus_ports {core_rst_n core_clk cmd_valid}] [bus_ports {cmd_data[*]}]]
set channel_left [expr {$row_left + $macro_width}]
place_pin_row $names south [expr {$channel_left + 5}] [expr {$channel_left + $channel - 5}]

set dout_left {}
set dout_right {}
foreach mterm [[$readout_buffer getMaster] getMTerms] {
  if {[string match "dout1*" [$mterm getName]]} {
    lappend dout_left [[$mterm getBBox] xMin]
    lappend dout_right [[$mterm getBBox] xMax]
  }
}
set buffer_left [ord::dbu_to_microns [[$readout_buffer getBBox] xMin]]
set names [concat [bus_ports {ro_rst_n ro_clk ro_ready ro_valid}] [bus_ports {ro_data[*]}]]
place_pin_row $names south [expr {$buffer_left + [ord::dbu_to_microns [tcl::mathfunc::min {*}$dout_left]]}] \
  [expr {$buffer_left + [ord::dbu_to_microns [tcl::mathfunc::max {*}$dout_right]]}]

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    utl::warn FLW 2 "port [$bterm getName] has no place on the edges"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 3 "$unplaced ports left unplaced"
}
