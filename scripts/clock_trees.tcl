proc stop {message} {
  puts "CLOCK TREES ERROR $message"
  exit 1
}

if {[catch {

set root [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) \
  : "$root/build/flow/results/sky130hd/octant_concentrator/base/6_final.odb"}]
set spef_dir [expr {[info exists ::env(SPEF_DIR)] ? $::env(SPEF_DIR) \
  : "$root/build/signoff/octant_concentrator/parasitics"}]
if {![info exists ::env(PDK_ROOT)]} {
  stop "PDK_ROOT is not set"
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set memories $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
foreach file [concat $odb [lmap corner $corners {file join $spef_dir $corner.spef}]] {
  if {![file exists $file]} {
    stop "no $file"
  }
}

# every corner in one session, SRAMs by their typical view
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $cells/sky130_fd_sc_hd__$corner.lib
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty -corner $corner $memories/${macro}_TT_1p8V_25C.lib
  }
}
read_db $odb
foreach corner $corners {
  read_spef -corner $corner [file join $spef_dir $corner.spef]
}

# The functional clocks as signed off, with propagated trees. The trees are measured without
# the derates, which would add 10% of the insertion delay to every skew.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
unset_timing_derate

# sinks: register clock pins and SRAM clock pins, clock gates left out
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match "*dlclkp*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks $pin
  }
}
set sram_count 0
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
  lappend sinks $pin
  incr sram_count
}
if {$sram_count != 14} {
  stop "$sram_count SRAM clock pins found, where seven SRAMs have 14"
}

# late rising arrival of each sink, by clock and corner
sta::worst_slack_cmd max
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      continue
    }
    lappend arrivals($clock,$corner) [expr {[$path arrival] * 1e9}]
  }
  $paths finish
}

set trees {core_clk 0.6 3.5 ro_clk {} {}}
for {set link 0} {$link < 10} {incr link} {
  lappend trees rx_clk$link 0.5 3.0
}

set missed 0
puts [format "%-9s %-13s %6s %9s %9s %9s  %s" tree corner sinks "min ns" "max ns" "skew ns" verdict]
foreach {clock skew_limit insertion_limit} $trees {
  foreach corner $corners {
    if {![info exists arrivals($clock,$corner)]} {
      stop "no sink of $clock has a propagated arrival at $corner"
    }
    set times $arrivals($clock,$corner)
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    if {$skew_limit eq ""} {
      set verdict "no target"
    } elseif {$skew > $skew_limit || $latest > $insertion_limit} {
      set verdict "MISS (limits $skew_limit skew, $insertion_limit insertion)"
      incr missed
    } else {
      set verdict pass
    }
    puts [format "%-9s %-13s %6d %9.3f %9.3f %9.3f  %s" $clock $corner [llength $times] $earliest $latest $skew $verdict]
  }
}

if {$missed} {
  puts "CLOCK TREES FAIL $missed tree corners miss their target"
  exit 1
}
puts "CLOCK TREES PASS"

} message]} {
  puts "CLOCK TREES ERROR $message"
  exit 1
}
exit 0
