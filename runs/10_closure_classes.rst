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
Detailed routing reached 0 violations; its antenna rounds inserted 179, 5 and 1 diodes (the limit of two rounds
in flow/config.mk was written after this run's routing stage had started, so it still ran with the flow's five).

The first sign-off attempt stopped at the structure check: five combinational loops and five nets with two
drivers, at the five scan_out ports that port_buffers.tcl had buffered. The layout was right, but the port's old
net kept the port's name, so the written netlist assigned the port from the buffer while the buffer read the port
(the scan shift simulation stopped at chain 0 for the same reason). port_buffers.tcl is fixed (5bfcc26), and
flow/scripts/eco_port_names.tcl of that commit swapped the five pairs of names on the final database and wrote the
netlist again; the layout is unchanged.

Sign-off of the mended database (``signoff run`` in full with --record, -j 14, build/signoff/run10), as far as
it had reported when this record was written::

    PASS  lock, design, size, structure, crossings, placement, equiv, grid, corners, macros, bench, lvs
    FAIL  antenna      the net itself passes; only run 09's pending row is left over
    FAIL  parasitics   28 of 62,458 nets with partial parasitics at each corner: scan_in[0], the five
                       scan_out[k]_port_driver nets and 22 more, the nets of the new port buffers, which
                       stand on the port pins
    FAIL  electrical   17 of 28 items passed
      slew/func/ss_100C_1v60: 17 pins over; worst scan_out[10] 1.293 ns (at most 1)
      (capacitance at every corner, slew at tt and port_buffers now pass; the rest are run 09's rows)
    FAIL  slack        45 of 52 items passed: every slack item passes, setup at ss included; the seven
                       failing items are run 09's pending rows, which nothing fails under any more

    FAIL  clocks       41 of 44 items passed
      slew/func/tt_025C_1v80: 377.25 ps (at most 150), u_link9/record_stage[86]/CLK; 248 of 12971 pins over
      (port_skew/shift/ss_100C_1v60/scan_clk passes: the scan_clk branches are balanced)

Against run 09: the scan_clk port-register skew (1.953 ns against 1.5), the setup miss at ss (-0.164 ns), every shift hold miss (-0.69 ns at scan_out, -0.43 ns at
scan_in), the dout capacitance misses, the antenna net, the unbuffered scan ports and 1,156 of the 1,173 slew
misses are gone.

Own scripts on the mended database, with sign-off's parasitics:

- scripts/clock_trees.tcl: core_clk 3.627 ns insertion and 0.986 ns skew at ss (a miss), 2.045 / 0.548 at tt and
  1.373 / 0.354 at ff (both pass); the rx trees pass. The latest sink at every corner is under the
  west-north-east-north tap, the earliest (a history write register) hangs on an upper-level buffer of the
  west-north-west-north tap. Clock pins over 150 ps at tt: 260 on 27 drivers, of them SRAM clock pins on the
  memory nets (up to 416 ps) and leaf buffers with 30 registers at about 180 fF (about 200 ps).
- make scan-shift: 16 of 16 chains pass on the written netlist.
- make check-floorplan: 19 of 20, routed utilization 48.21% outside the keep-out (limit 48%).
- scripts/hold_buffers.py: 14,582 um2 in 1,471 cells, 1.64% of 890,447 um2 (cap 8%); needed at most 0.53% in
  func (ff) and 0.16% in shift (ff). doc/hold_buffers.rst is generated from this run.

Next, from these reports: port buffers a few rows inside the core (parasitics) and a buffer at the scan_out
ports' far end (slew); leaf clusters of about 15 registers and equal stage counts below every tap for the
core_clk tree and the clock-pin slew at tt.

ECO stage, tried on run 09's routed database (5_route.odb, four threads, flow/scripts/eco.tcl of e990a88 with four
routing tries): extraction, repair and legalization worked (767 cells new, moved or resized, 2,328 nets routed
again; setup at ss from -0.164 to -0.001 ns on its own extraction, and the shift hold misses repaired), but
detailed routing stopped on DRT-1010 in every try. Each try named fewer nets that it could not read back (82, 76,
40, 25, 17), nearly all of them port nets at the east edge and nets at macro pins, and the fifth stopped the
stage. The script now takes the wiring off every net with a port or macro pin before the first try and allows
six tries; that version has not been run.

Power and ir stopped with an error: the parasitics do not fit the layout (instance port_buffer_scan_in\[0\]:A not
found). The port buffers' instance names, and the nets named after them, carry brackets inside the name
(port_buffer_scan_in[0]), which the SPEF reads as a bus bit; the 28 nets with partial parasitics are the same 28
names. port_buffers.tcl now writes port_buffer_scan_in_0 and the like, and eco_port_names.tcl (commit 1a7a4c3)
renames the 28 on run 10's database (checked on a copy: 28 names mended, no bracketed port-buffer name left in the
netlist). The parasitics, power and ir checks of the mended database have not been run yet.

The whole run ended (build/signoff/run10, 81 minutes)::

    PASS  drc (density not checked, SRAMs as black boxes), goals, and the checks above
    figures: setup_slack_ns=0.11065 hold_slack_ns=0.057363 cell_area_um2=9.0844e+05 wire_length_um=4.2422e+06
    SIGNOFF FAIL: 22 passed; failed: antenna, power, ir, parasitics, slack, clocks, electrical, record

antenna, slack and record fail only on run 09's pending rows, which the run read at its start and which nothing
fails under any more. runs/signoff.csv was written by this run's --record.

The renamed database was judged again (``signoff run ... --only parasitics,power,ir``, -j 4, build/signoff/run10b,
the database and netlist written by eco_port_names.tcl of 1a7a4c3, run 10's GDS)::

    parasitics   ss, tt, ff: 0 of 62,458 loaded nets have no or partial parasitics
    power        163.1 mW on the run test=workload, mode func, corner tt_025C_1v80, 100% of 229,713 pins annotated
    ir           VDD 0.469% (8.44 mV at history bank 3), VSS 0.443% (7.97 mV at history bank 1), limit 2%

Each of the three failed only on its own pending row, which nothing failed under any more; the five rows are
removed.

The ECO stage of de5b64e (every port and macro-pin net routed afresh before the first try, six tries) was run on
run 10's routed database (5_route.odb, four threads, outside the flow's folders). Its own extraction read setup
+0.106 ns and hold +0.049 ns before the repair; repair_design fixed 65 slew misses (46 cells resized, 5 buffers)
and repair_timing two hold endpoints, and 53 cells new, moved or resized put 185 nets up for routing. Detailed
routing then stopped on DRT-1010 (a non-orthogonal wire it cannot read) in each of five tries, naming 52, 16, 8, 3
and 37 nets (116 nets in all, 74 of the 127 messages on met1 and 47 on met2), nearly all nets that the ECO had not
touched, so the list did not converge and the run was stopped. The stage has still not written a database. The
next attempt is the one that the sign-off tool's closing notes describe for this stop: destroy the wiring of every
signal net, keep the global-route guides, and route the block again.
