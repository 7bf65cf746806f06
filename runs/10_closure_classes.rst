Closure of the layout misses at their causes
============================================

Flow run of commit f371394 and later (frozen RTL 3bfc859), in build/flow, six threads. Synthesis, floorplan and
placement are run 09's (their stage stamps are equal); every change is at the clock tree stage or later.

Changes, each from run 08's and run 09's reports:

========================================= ==================================================================
Cause                                     Change
========================================= ==================================================================
read registers 1 mm from their SRAMs,     flow/scripts/read_registers.tcl places each register that a dout
behind repeaters (setup -0.164 ns, dout    pin drives alone beside the pin and removes its repeaters (222
capacitance, antenna at read_data[24],    registers, 564 repeaters); clock_trunk.tcl hangs them on the
clock-pin slew 438 ps)                    memory net of their node with the macro clock pins
core_clk taps at their node, up to 800 um  each tap buffer stands at the centroid of its registers
from their tree's root
scan_clk on repeated long wires (1.9 ns   flow/scripts/clock_scan.tcl builds a scan_clk tree with a buffer
slew at the ro mux, trees about 2 ns      beside each mux; clock_scan_balance.tcl then gives each rx and ro
apart in shift)                           branch the clock delay cells that bring its tree's mean nearest
                                          the core tree's at both flow corners
shift paths unseen by the flow's hold     constraints/flow_scan.sdc and flow_scan_ports.sdc give the flow
repair                                    scan_clk, physically exclusive with the functional clocks
scan ports unbuffered                     flow/scripts/port_buffers.tcl buffers them before the tree
slew past 1 ns after extraction           repair after the tree and after global routing keeps a 30% slew
                                          and 25% load margin
antenna rounds after detailed routing     two rounds in place of five (rounds three to five of run 09
(25 minutes each)                         inserted one diode each)
========================================= ==================================================================

Clock tree stage. The balance found the ro tree's mean within 0.14 ns of the core tree's and the rx trees 1.12
to 1.46 ns early at slow (0.48 to 0.62 ns at fast)::

    [INFO FLW-0723] clock_scan_balance: u_ro_clock_mux/u_mux trails the core tree by -0.136 0.025 ns (slow, fast), 0 delay cells
    [INFO FLW-0723] clock_scan_balance: u_rx_clock_mux5/u_mux trails the core tree by 1.464 0.617 ns (slow, fast), 2 delay cells
    [INFO FLW-0723] clock_scan_balance: u_rx_clock_mux0/u_mux trails the core tree by 1.120 0.479 ns (slow, fast), 1 delay cells
    [INFO FLW-0724] clock_scan_balance: 19 delay cells

Repair after the tree: 1,002 cells resized and 521 buffers for slew and load with the margin, setup +0.004 ns
from 98 failing endpoints, 1,390 hold buffers (shift paths included). Global route: no overflow (23.66% usage),
1,012 slew and 5 load repairs, setup +0.002 ns, 81 hold buffers; antenna repair at global routing 7,000 diodes
in five rounds (run 09: about 7,200). Detailed routing reached 0 violations and its first antenna round
inserted 179 diodes.
