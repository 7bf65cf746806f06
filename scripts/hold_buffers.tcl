if {[catch {

foreach name {ODB SPEF MODE CORNER RESULT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(CORNER)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $root/constraints/$::env(MODE).sdc

# standard-cell area: logic, buffers and flops, without taps, fill, decap and diodes
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![regexp {__(decap|fill|diode|tapvpwrvgnd)} [$master getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

# hold buffers: the resizer's hold* instances and any delay cell off the clock trees
set candidates [get_cells -quiet -hierarchical hold*]
foreach pattern {sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*} {
  lappend candidates {*}[get_cells -quiet -hierarchical -filter "ref_name =~ $pattern"]
}
set holds [dict create]
foreach cell $candidates {
  set name [get_full_name $cell]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^hold[0-9]+$} $name] && ![regexp {__(dlygate|dlymetal)} [get_property $cell ref_name]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $output] != 1 || [llength $input] != 1} {
    error "hold buffer $name is a [get_property $cell ref_name], not a buffer"
  }
  if {[get_property $output is_clock] || [dict exists $holds [get_full_name $output]]} {
    continue
  }
  set delays {}
  foreach edge {rise fall} {
    set before [get_property $input arrival_min_$edge]
    set after [get_property $output arrival_min_$edge]
    if {[string is double -strict $before] && [string is double -strict $after]
        && abs($before) < 1e6 && abs($after) < 1e6} {
      lappend delays [expr {$after - $before}]
    }
  }
  set delay [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : 0.0}]
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set holds [get_full_name $output] [list $name $area $delay]
}

proc hold_cause {path_end} {
  set path [$path_end path]
  set end [$path pin]
  set start [[$path start_path] pin]
  if {[$start is_top_level_port] || [$end is_top_level_port]} {
    return ports
  }
  foreach pin [list $start $end] {
    if {[string match "sky130_sram_*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      return macro_pins
    }
  }
  if {[get_property $end lib_pin_name] eq "SCD"} {
    return scan_hops
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) } [[$path start_path] tag] -> launch]} {
    error "no launching clock in the tag of [get_full_name $end]"
  }
  if {$launch ne [sta::get_name [$path_end target_clk]]} {
    return crossings
  }
  return other
}

# A hold buffer is needed in this mode and corner when a path through it would miss hold
# without the delay of the hold buffers on that path. It is charged to the cause of the worst
# such path.
set file [open $::env(RESULT) w]
puts $file "cell_area\t$cell_area"
dict for {output entry} $holds {
  lassign $entry name area delay
  set worst inf
  set cause none
  foreach path_end [find_timing_paths -through [get_pins $output] -path_delay min \
                      -group_path_count 100000 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} {
      continue
    }
    set chain {}
    set chain_delay 0.0
    foreach pin [[$path_end path] pins] {
      set pin_name [get_full_name $pin]
      if {[dict exists $holds $pin_name] && $pin_name ni $chain} {
        lappend chain $pin_name
        set chain_delay [expr {$chain_delay + [lindex [dict get $holds $pin_name] 2]}]
      }
    }
    set slack [expr {[$path_end slack] * 1e9 - $chain_delay}]
    if {$slack < $worst} {
      set worst $slack
      set cause [hold_cause $path_end]
    }
  }
  puts $file [format "%s\t%.3f\t%s\t%s" $name $area $cause [expr {$worst eq "inf" ? "inf" : [format %.4f $worst]}]]
}
close $file

} message]} {
  puts "HOLD BUFFERS ERROR $message"
  exit 1
}
exit 0
