source [file join $::env(PROJECT_ROOT) flow scripts tie_padding.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts port_buffers.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts read_registers.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts clock_trunk.tcl]
source [file join $::env(PROJECT_ROOT) flow scripts clock_scan.tcl]

# The other trees start at their clock mux and are built whole, with any
# clock gate below the mux.
set clock_nets $core_clock_nets
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} {
      continue
    }
    set input [[$block findBTerm $name] getNet]
    foreach iterm [$input getITerms] {
      set net [[[$iterm getInst] findITerm X] getNet]
      lappend clock_nets $net

      # A listed net keeps its SRAM clock pins on a tree of their own, which
      # is not balanced against the registers and came out 1.1 ns early on
      # ro_clk. A buffer beside each pin makes it a register sink instead.
      foreach load [$net getITerms] {
        set macro [$load getInst]
        if {[[$macro getMaster] isBlock]} {
          set buffer [odb::dbInst_create $block $buffer_master [$macro getName]_[[$load getMTerm] getName]_buffer]
          set buffered [odb::dbNet_create $block [$macro getName]_[[$load getMTerm] getName]_clock]
          $buffered setSigType CLOCK
          $load disconnect
          $load connect $buffered
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $buffered
          lassign [$load getAvgXY] found x y
          $buffer setLocation $x $y
          $buffer setPlacementStatus PLACED
        }
      }

      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[string match *dlclkp* [[$gate getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          lappend clock_nets [[$gate findITerm GCLK] getNet]
        }
      }
    }
  }
}

# The flow builds the trees below the trunk from this list. A net left out
# would get no tree, and without the list the trunk would be buffered again.
set cts_flags [expr {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne "" ? $::env(CTS_ARGS) : "-sink_clustering_enable"}]
set ::env(CTS_ARGS) [concat $cts_flags [list -clk_nets [join [lmap net $clock_nets {$net getName}]]]]
