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

# Gates left at their master above (over the load bound), registers, and buffers and inverters of
# signal nets. Run 23's final database held 101,031 um2 of buffers and inverters, 60,576 um2 above
# the smallest master of each family, most of it in buf_6 to buf_16 that repair_design put on nets
# at placement and whose routed load is far below what they can drive. Each such cell with over
# ECO_DOWNSIZE_TRIAL_SLACK ns of setup slack at its output (0.5 by default) takes the smallest
# master of its family whose slew at every load pin of its net, on the extracted wiring at ss, stays
# within ECO_DOWNSIZE_TRIAL_SLEW (0.6 ns by default, against the constraints' 1.0 ns and the 0.8 ns
# at which the round's repair_design steps in). Each trial master is read on the same extraction,
# so a long wire counts with its resistance. Read on run 23's final database and the hand-off's ss
# SPEF (scratch sessions, not committed), this pass gave 39,547 um2 less at 0.5 ns and 1.0 ns of
# slack, 45,086 um2 at 0.6 ns, 47,653 um2 at 0.6 ns and 0.5 ns of slack, and 47,333 um2 at 0.6 ns
# and 1.0 ns with registers. Clock-network cells, dont_touch cells, delay cells, clock gates, tie
# cells and latches keep their masters, and the repair that follows mends what the new masters
# leave short.
set trial_slew [expr {[info exists ::env(ECO_DOWNSIZE_TRIAL_SLEW)] ? $::env(ECO_DOWNSIZE_TRIAL_SLEW) : 0.6}]
set trial_slack [expr {[info exists ::env(ECO_DOWNSIZE_TRIAL_SLACK)] ? $::env(ECO_DOWNSIZE_TRIAL_SLACK) : 0.5}]
set family_masters {}
foreach lib_cell [get_lib_cells -quiet sky130_fd_sc_hd__ss_100C_1v60/sky130_fd_sc_hd__*] {
  set name [get_name $lib_cell]
  if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> family drive]
      || [string match *lpflow* $name] || [string match *probe* $name] || [get_property $lib_cell dont_use]} {
    continue
  }
  set db_master [[ord::get_db] findMaster $name]
  if {$db_master ne "NULL"} {
    dict lappend family_masters $family [list $db_master [expr {[$db_master getWidth] * [$db_master getHeight]}]]
  }
}
set swapped_logic {}
foreach candidate $candidates {
  dict set swapped_logic [[lindex $candidate 0] getName] 1
}
set trial_candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [dict exists $swapped_logic [$inst getName]]} {
    continue
  }
  if {![regexp {^(sky130_fd_sc_hd__(.+))_([0-9]+)$} [$master getName] -> family kind drive]} {
    continue
  }
  if {$kind ni {buf inv} && [lsearch -exact $kept_kinds $kind] >= 0} {
    continue
  }
  if {![dict exists $family_masters $family]} {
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
  set pin "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"
  if {[sta::is_clock [get_pins $pin]]} {
    continue
  }
  set slack [get_property -object_type pin $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e6 || $slack <= $trial_slack} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  lappend trial_candidates [list $inst $family $loads]
}
proc eco_worst_slew {loads} {
  set worst 0.0
  foreach load $loads {
    set slew [get_property $load slew_max]
    if {![string is double -strict $slew]} {
      error "eco: slew of [get_full_name $load] reads '$slew'"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}
set trial_downsized 0
set trial_saved 0
foreach candidate $trial_candidates {
  lassign $candidate inst family loads
  set old [$inst getMaster]
  set old_area [expr {[$old getWidth] * [$old getHeight]}]
  set kept $old
  foreach item [lsort -integer -index 1 [dict get $family_masters $family]] {
    lassign $item master area
    if {$area >= $old_area} {
      break
    }
    $inst swapMaster $master
    if {[eco_worst_slew $loads] <= $trial_slew} {
      set kept $master
      break
    }
  }
  if {$kept ne [$inst getMaster]} {
    $inst swapMaster $kept
  }
  if {$kept ne $old} {
    incr trial_downsized
    set trial_saved [expr {$trial_saved + $old_area - [$kept getWidth] * [$kept getHeight]}]
  }
}
utl::info FLW 772 "eco: $trial_downsized of [llength $trial_candidates] further gates, registers, buffers and inverters with over $trial_slack ns of slack take a smaller master with at most $trial_slew ns of slew at their loads, [format %.0f [expr {double($trial_saved) / $dbu / $dbu}]] um2 less"
