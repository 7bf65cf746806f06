# Area recovery on the routed database (the ECO stage's first round), for the
# routed utilization target of 46% within 2 points.
#
# Run 15's final database missed it at 48.67%: 39,900 um2 of cells over 48%.
# Its cell tally (runs/15) shows 9,160 mux2_4 (137,532 um2), nearly all in the
# compare-exchange units of the sorters: synthesis maps each unit on its own and
# sizes the muxes that drive the unit's outputs for a load it cannot see. On the
# extracted wiring half of them drive under 10.4 fF and three quarters under
# 19.4 fF, and most logic gates of the block have more than 3 ns of setup slack
# at ss. Read from the same extraction, logic gates with more than 1 ns of slack
# and under 35 fF of load hold 48,849 um2 of area above the smallest master of
# their family (44,351 um2 under 25 fF).
#
# This step gives each such gate the smallest master of its family (same
# function and pins; a family is the cell name less its drive suffix). Buffers,
# inverters, delay cells, registers, clock gates, tie cells and every cell of a
# clock network keep their masters. The repair that follows in the same round
# (repair_design with its slew and load margins, then sizing-only setup repair
# and hold repair) takes back the gates that the smaller master leaves short.
# OpenROAD's repair_timing -recover_power was tried first on run 15's database:
# it read no slew, and left 4,948 slew violations behind on gates that drive
# long wires. Tried on run 15's final database before routing, this step with
# 25 fF left 960,318 um2 of cells after the repair (1,868 um2 inside the 48%
# bound) and with 35 fF 955,456 um2, setup +0.161 and hold +0.053 ns (runs/17).
global block
set downsize_load [expr {[info exists ::env(ECO_DOWNSIZE_LOAD)] ? $::env(ECO_DOWNSIZE_LOAD) : 35.0}]
set downsize_slack [expr {[info exists ::env(ECO_DOWNSIZE_SLACK)] ? $::env(ECO_DOWNSIZE_SLACK) : 1.0}]

# the smallest master of each family in the slow library, dont_use cells left out
set family_master {}
set family_area {}
foreach lib_cell [get_lib_cells -quiet sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__*] {
  set name [get_name $lib_cell]
  if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> family drive]} {
    continue
  }
  if {[string match *lpflow* $name] || [string match *probe* $name]} {
    continue
  }
  set db_master [[ord::get_db] findMaster $name]
  if {$db_master eq "NULL"} {
    continue
  }
  set area [expr {[$db_master getWidth] * [$db_master getHeight]}]
  if {![dict exists $family_area $family] || $area < [dict get $family_area $family]} {
    dict set family_area $family $area
    dict set family_master $family $name
  }
}
if {[dict size $family_master] < 100} {
  error "eco: [dict size $family_master] cell families read from the slow library"
}

set kept_kinds {buf clkbuf bufbuf bufinv inv clkinv clkinvlp dlygate dlymetal clkdlybuf clkdlyinv
  diode conb tapvpwrvgnd fill decap dlclkp sdlclkp dlxtp dlxtn dlxbn dlrtp dlrtn dlrbp dlrbn
  ebufn einvp einvn}
set scene [sta::find_scene slow]
set downsized 0
set saved 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__(.+))_([0-9]+)$} $name -> family kind drive]} {
    continue
  }
  if {[lsearch -exact $kept_kinds $kind] >= 0 || [regexp {df|dfx|dfr|dfs|dfb} $kind]} {
    continue
  }
  if {![dict exists $family_master $family] || [dict get $family_master $family] eq $name} {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    continue
  }
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || [$sta_net capacitance $scene max] * 1e15 >= $downsize_load} {
    continue
  }
  set pin "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"
  set slack [get_property -object_type pin $pin slack_max]
  # no finite slack: a clock network cell or an unconstrained one
  if {![string is double -strict $slack] || $slack > 1e6 || $slack <= $downsize_slack} {
    continue
  }
  lappend candidates [list $inst $family]
}
foreach candidate $candidates {
  lassign $candidate inst family
  set old [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster [dict get $family_master $family]]
  set saved [expr {$saved + [$old getWidth] * [$old getHeight] - [dict get $family_area $family]}]
  incr downsized
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
utl::info FLW 735 "eco: $downsized logic gates with over $downsize_slack ns of slack and under $downsize_load fF of load take the smallest master of their family, [format %.0f [expr {double($saved) / $dbu / $dbu}]] um2 less"
