# names and supplies of the core_clk trunk, mended on a routed database
# Trunks built before the trunk script named its nets apart share each net's
# name with its driver, and its inverters, which the flow may not touch, were
# left off the supply nets by global_connect. Neither changes the layout: the
# cells sit on the rails already. The stage renames the nets, joins the
# supply pins and writes the database and netlist again.
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_clock"
    incr renamed
  }
}

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER {set power_net $net}
    GROUND {set ground_net $net}
  }
}
set joined 0
foreach inst [$block getInsts] {
  foreach {pins net} [list {VPWR VPB} $power_net {VGND VNB} $ground_net] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect $net
        $inst setDoNotTouch $kept
        incr joined
      }
    }
  }
}
puts "ECO: $renamed nets renamed, $joined supply pins joined"
if {$renamed == 0 && $joined == 0} {
  puts "ECO: nothing to mend"
}

write_db $::env(ECO_OUT)
write_verilog [file rootname $::env(ECO_OUT)].v
