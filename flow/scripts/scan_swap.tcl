set block [ord::get_db_block]
set db [ord::get_db]

set scan_masters {
  dfxtp sdfxtp
  dfrtp sdfrtp
  dfstp sdfstp
  dfxbp sdfxbp
  dfrbp sdfrbp
  dfsbp sdfsbp
  dfbbp sdfbbp
  dfbbn sdfbbn
  dfrtn sdfrtn
  edfxtp sedfxtp
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 701 "scan_swap: no net scan_en in the design"
}

# every plain flip-flop becomes the scan flip-flop of the same drive, under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master_name -> kind drive]} {
    continue
  }
  if {![dict exists $scan_masters $kind]} {
    if {[[$inst getMaster] isSequential] && ![string match "sdf*" $kind] && ![string match "sedf*" $kind]
        && ![string match "*lclkp" $kind]} {
      utl::error FLW 702 "scan_swap: [$inst getName] is a $master_name, which has no scan equivalent here"
    }
    continue
  }

  set scan_name "sky130_fd_sc_hd__[dict get $scan_masters $kind]_$drive"
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 703 "scan_swap: no master $scan_name for [$inst getName]"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]

  $inst rename "${name}__plain"
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst

  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }

  # until stitching, SCD reads the flop's own output, so no input floats
  [$scan_inst findITerm SCE] connect $scan_enable
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}__q"]
    $q connect $q_net
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 704 "scan_swap: no flip-flop found to swap"
}
utl::info FLW 705 "scan_swap: $swapped flip-flops now have scan inputs"
