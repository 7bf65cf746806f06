if {[catch {

foreach name {ODB SPEF SRAM_VIEWS SDC MODE CORNER RESULT PDK_ROOT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)

set inputs [list database $::env(ODB) parasitics $::env(SPEF) constraints $::env(SDC)]
lappend inputs cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view [lsort [glob -nocomplain -directory $::env(SRAM_VIEWS) *.lib]] {
  lappend inputs sram $view
}
foreach {kind path} $inputs {
  if {$kind in {cells sram}} {
    read_liberty $path
  }
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# SRAMs: every placed BLOCK master needs a view
set macros {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]"] {
      if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        error "no Liberty view of [$master getName] in $::env(SRAM_VIEWS)"
      }
      dict set macros [get_full_name $cell] [$master getName]
    }
  }
}

# the mode as signed off: propagated trees, removal and clock-gate checks, OCV with CRPR
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(SDC)
set_operating_conditions -analysis_type on_chip_variation

set file [open $::env(RESULT) w]
puts $file "session\t$::env(MODE)\t$corner"
puts $file "section\tinputs"
foreach {kind path} $inputs {
  puts $file "input\t$kind\t$path"
}

# Each functional clock port feeds its tree through a clock mux, which scan_clk also reaches in
# shift. The first load of such a port met on a clock path, counted from the register, names the tree.
set tree_roots {}
set block [ord::get_db_block]
foreach port [get_ports {core_clk ro_clk rx_clk[*]}] {
  foreach load [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    dict set tree_roots [[$load getInst] getName] [get_full_name $port]
  }
}
if {[dict size $tree_roots] < 12} {
  error "only [dict size $tree_roots] clock roots found for twelve trees"
}

proc tree {pins} {
  foreach pin $pins {
    set instance [file dirname [get_full_name $pin]]
    if {[dict exists $::tree_roots $instance]} {
      return [dict get $::tree_roots $instance]
    }
  }
  return -
}

proc kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[dict exists $::macros [file dirname [get_full_name $pin]]]} {
    return macro
  }
  return cell
}

proc clock_name {clock} {
  expr {$clock eq "NULL" || $clock eq "" ? "-" : [get_name $clock]}
}

# start, end and clocks of one hold path
proc path_facts {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set end [$path_end pin]
  set end_port [expr {[$end is_top_level_port] ? "-" : [get_property $end lib_pin_name]}]
  list [$path_end check_role] \
    [get_full_name $start] [kind $start] [get_full_name $end] [kind $end] $end_port \
    [clock_name [get_property $path_end startpoint_clock]] [clock_name [$path_end target_clk]] \
    [tree [$path pins]] [tree [[$path_end target_clk_path] pins]]
}

# hold buffers: the resizer's hold instances and any delay cell off the clock trees
puts $file "section\tbuffers"
set candidates [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__dly*"]
foreach cell [get_cells -quiet -hierarchical *hold*] {
  if {[regexp {(^|/)hold[0-9]+$} [get_full_name $cell]]} {
    lappend candidates $cell
  }
}
set holds [dict create]
foreach cell $candidates {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $output] != 1 || [llength $input] != 1} {
    error "hold buffer [get_full_name $cell] is a [get_property $cell ref_name], not a buffer"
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
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set holds [get_full_name $output] [list [get_full_name $cell] [$master getName] $area $delay]
}

# A path through a hold buffer would miss hold without it when its slack, less the delay of
# every hold buffer on it, is negative. Each buffer keeps the facts of its worst such path.
dict for {output entry} $holds {
  lassign $entry name master area delay
  set worst inf
  set least inf
  set worst_end {}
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
        set chain_delay [expr {$chain_delay + [lindex [dict get $holds $pin_name] 3]}]
      }
    }
    set slack [expr {[$path_end slack] * 1e9}]
    set least [expr {min($least, $slack)}]
    if {$slack - $chain_delay < $worst} {
      set worst [expr {$slack - $chain_delay}]
      set worst_end $path_end
    }
  }
  set facts [lrepeat 10 -]
  if {$worst_end ne ""} {
    set facts [path_facts $worst_end]
    set worst [format %.4f $worst]
    set least [format %.4f $least]
  }
  puts $file [join [list buffer $name $master [format %.4f $area] [format %.4f $delay] \
                      $least $worst {*}$facts] \t]
}

# SRAM pins: the worst hold path into each port's inputs and out of its read data
puts $file "section\tmargins"
dict for {macro master} $macros {
  set cell [get_cells $macro]
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  foreach side {in out} pins [list $inputs $outputs] {
    if {$side eq "in"} {
      set ends [find_timing_paths -to $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -through $pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]
    }
    set groups {}
    foreach path_end $ends {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set path [$path_end path]
      set pin [expr {$side eq "in" ? [$path_end pin] : [[$path start_path] pin]}]
      if {![regexp {([0-9])(\[[0-9]+\])?$} [get_full_name $pin] -> port]} {
        error "no port number in SRAM pin [get_full_name $pin]"
      }
      set slack [expr {[$path_end slack] * 1e9}]
      if {![dict exists $groups $port]} {
        dict set groups $port [list 0 0 inf - - - - -]
      }
      lassign [dict get $groups $port] count misses worst worst_pin clock tree check macro_pin
      incr count
      if {$slack < 0} {
        incr misses
      }
      if {$slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name [$path_end pin]]
        set macro_pin [get_full_name $pin]
        if {$side eq "in"} {
          set clock [clock_name [$path_end target_clk]]
          set tree [tree [[$path_end target_clk_path] pins]]
          set check [format %.4f [expr {[$path_end margin] * 1e9}]]
        } else {
          set clock [clock_name [get_property $path_end startpoint_clock]]
          set tree [tree [$path pins]]
        }
      }
      dict set groups $port [list $count $misses $worst $worst_pin $clock $tree $check $macro_pin]
    }

    # An arrival query starts a new search, which frees the paths above, so it waits until here.
    dict for {port group} $groups {
      lassign $group count misses worst worst_pin clock tree check macro_pin
      set macro_delay -
      if {$side eq "out"} {
        set launch [get_property [get_pins $macro/clk$port] arrival_min_fall]
        set arrival [expr {min([get_property [get_pins $macro_pin] arrival_min_rise],
                               [get_property [get_pins $macro_pin] arrival_min_fall])}]
        set macro_delay [format %.4f [expr {$arrival - $launch}]]
      }
      puts $file [join [list margin $macro $master $side $port $count $misses [format %.4f $worst] \
                          $worst_pin $clock $tree $check $macro_delay] \t]
    }
  }
}

puts $file "section\tsummary"
puts $file [format "worst_hold\t%.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# cells by master, with their LEF class
puts $file "section\tcells"
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  set master [[ord::get_db] findMaster $name]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $file [format "cell\t%s\t%s\t%d\t%.4f" $name [$master getType] $count $area]
}

puts $file "end"
close $file

} message]} {
  puts "HOLD BUFFERS ERROR $message"
  exit 1
}
exit 0
