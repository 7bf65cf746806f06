Integration notes
=================

The octant concentrator is one flat hard block, ``octant_concentrator``, in the sky130 high-density cells with
seven SRAM macros from the kit. Its outline is 2,928.36 by 2,091.68 um and its core spans 15.18 to 2,913.18 um in
x and 10.88 to 2,080.8 um in y. Every coordinate in this chapter counts from the south-west corner of the
outline. Signals enter and leave on the west, east and south edges, the supplies on the west and east edges, and
the north edge has no pin.

views/ holds the views of run 24 (runs/24_three_targets.rst), laid out from the RTL of commit 55e3868 with the flow
of ac516ec. That layout is signed off (SIGNOFF PASS), and no release has been made of it. The last release is 1.2 (run 17, doc/release_notes.rst). The scan chain table and
the reference registers named in the port budgets are run 24's.
Floorplan, pins, keep-out and power grid are set by scripts that have not changed since run 08, so the tables that
give them keep their run 10 figures and name it, and ``make check-floorplan`` checks them again on every final
database. The clock, budget and power tables give run 15's figures, since they were not measured again; run 24's
clock-tree and sign-off figures are in its record and in the README. Each table names its run and is meant to be replaced as a whole.

Pins
----

Every signal pin is a rectangle on the outline, 0.3 um along the edge by 0.8 um deep on met3 on the west and east
edges, and 0.14 um along the edge by 0.49 um deep on met2 on the south edge. Positions below are pin centres
along the edge, y on the west and east edges and x on the south edge. Within every bus bit 0 is the southmost or
westmost pin.

Each link owns a slice of about 207 um of the west edge, link 0 southmost. From south to north a slice holds
rx_rst_n[i], rx_data bits 32i to 32i+15, rx_clk[i] and rx_data bits 32i+16 to 32i+31, at a pitch of about
6.1 um.

.. table:: West edge, met3, link slices (run 10 final database)

   ====  ====  =========  ================  =======
   Link  Pins  From (um)  rx_clk[i] (um)    To (um)
   ====  ====  =========  ================  =======
   0     34    13.94      117.30            214.54
   1     34    220.66     324.70            421.94
   2     34    428.06     531.42            628.66
   3     34    634.78     738.14            836.06
   4     34    842.18     945.54            1,042.78
   5     34    1,048.90   1,152.26          1,249.50
   6     34    1,255.62   1,359.66          1,456.90
   7     34    1,463.02   1,566.38          1,663.62
   8     34    1,669.74   1,773.10          1,871.02
   9     34    1,877.14   1,980.50          2,077.74
   ====  ====  =========  ================  =======

The east pins form one row that stops below the keep-out. The south pins are in three groups: the test pins west
of the southern SRAM row, the core clock, core reset and command pins in the 60 um channel between history
banks 0 and 1 (x 1,166.10 to 1,226.36), and the readout pins under the readout buffer's read data pins.

.. table:: East and south edges (run 10 final database)

   =====  =====  =================  ====  =========  ========  ==========
   Edge   Layer  Group              Pins  From (um)  To (um)   Pitch (um)
   =====  =====  =================  ====  =========  ========  ==========
   east   met3   l2_cluster[239:0]  240   22.78      809.54    3.29
   east   met3   l2_valid           1     812.26
   east   met3   l2_track[255:0]    256   815.66     1,655.46  3.29
   east   met3   l1_valid           1     1,658.18
   east   met3   l1_data[63:0]      64    1,661.58   1,868.98  3.29
   south  met2   scan_in[15:0]      16    31.51      223.33    12.79
   south  met2   scan_out[15:0]     16    236.21     428.03    12.79
   south  met2   scan_clk           1     440.91
   south  met2   scan_en            1     453.79
   south  met2   test_mode          1     466.67
   south  met2   cmd_valid          1     1,173.23
   south  met2   core_clk           1     1,177.83
   south  met2   core_rst_n         1     1,182.43
   south  met2   cmd_data[7:0]      8     1,187.03   1,218.77  4.53
   south  met2   ro_clk             1     2,118.53
   south  met2   ro_ready           1     2,129.11
   south  met2   ro_rst_n           1     2,140.15
   south  met2   ro_valid           1     2,150.73
   south  met2   ro_data[31:0]      32    2,161.77   2,495.27  10.76
   =====  =====  =================  ====  =========  ========  ==========

That gives 340 pins on the west edge, 562 on the east edge and 82 on the south edge. The supply pins are given
under Supplies.

Keep-out
--------

The north-east corner is kept free for the chip's temperature and process monitor. flow/scripts/floorplan.tcl
builds it from KEEPOUT_SIZE (200 um, set in flow/config.mk) as two kinds of blockage. A placement blockage
covers the 200 by 200 um square at the north-east corner of the core (x 2,713.18 to 2,913.18, y 1,880.8 to
2,080.8). Routing obstructions on met1, met2 and met3 start at the same south-west corner and run to the corner
of the outline (x 2,713.18 to 2,928.36, y 1,880.8 to 2,091.68), so the strip between core and outline is free as
well. No pin is placed on the edges of the keep-out.

In run 10 the square holds no cell and no row, and no signal wire on any layer and no supply shape on met1 to
met3 enters the obstructed area (final database, read through OpenROAD's odb). The power grid is not cut there.
Fifteen met4 stripes (7 VDD, 8 VSS) run north through the square, and fifteen met5 straps (8 VDD, 7 VSS) cross
it to their feed points on the east edge.

The top level may place the monitor in this area and wire it on met1 to met3. Its wires must leave through the
north and east edges of the outline, because the block routes met1 to met4 up to the west and south sides of the
square. met4 and met5 over the square carry the block's grid and must stay clear of top-level shapes. No block
pin lies in the corner, so nothing of the block can be connected there.

Clocks
------

Each functional tree starts at a clock mux at its root (sky130_fd_sc_hd__mux2_4; the core_clk mux is mux2_8
since run 14). The mux's other input is
scan_clk and its select is test_mode, so in mode shift scan_clk drives all twelve trees through their own muxes.
scan_clk reaches the muxes through a small tree of its own (flow/scripts/clock_scan.tcl) that ends in a buffer
beside each mux. Each rx branch of that tree carries clock delay cells (19 in all in run 10, placed by
flow/scripts/clock_scan_balance.tcl), which bring the mean arrival of its link tree near the core tree's in
mode shift.

.. table:: Clock ports (constraints, and sinks of run 15)

   ===================  ===========  =====  ===========  =====  ================================
   Clock                Port         Edge   Period (ns)  Mode   Sinks in run 15
   ===================  ===========  =====  ===========  =====  ================================
   core_clk             core_clk     south  12.1359      func   10,255 flops, 13 SRAM clock pins
   rx_clk0 to rx_clk9   rx_clk[9:0]  west   24.2718      func   244 flops each
   ro_clk               ro_clk       south  16.0         func   276 flops, 1 SRAM clock pin
   scan_clk             scan_clk     south  50.0         shift  12,971 flops
   ===================  ===========  =====  ===========  =====  ================================

The insertion delays below run from the rising edge at the block pin to the clock pins. Min and max are the
least and greatest late arrival over the tree's flop and SRAM clock pins (clock gates left out), as
scripts/clock_trees.tcl measures them without derates on the sign-off parasitics. Mean is the sign-off's mean
arrival over the flops (SRAM clock pins left out, each flop taken midway between its early and late arrival with
the 5% derates). It is the reference of the port budgets. The scan_clk row is taken from the sign-off's flop
arrivals in mode shift; only its mean was read, because the script measures the functional trees only.

.. table:: Insertion delay in ns, run 15 (scripts/clock_trees.tcl and sign-off)

   ========  =====  =====  =====  =====  =====  =====  =====  =====  =====
   Corner    ss                   tt                   ff
   --------  -------------------  -------------------  -------------------
   Tree      min    mean   max    min    mean   max    min    mean   max
   ========  =====  =====  =====  =====  =====  =====  =====  =====  =====
   core_clk  2.922  3.113  3.437  1.637  1.755  1.951  1.093  1.174  1.302
   ro_clk    2.403  3.265  3.336  1.282  1.780  1.822  0.814  1.147  1.174
   rx_clk0   2.003  2.051  2.094  1.082  1.114  1.141  0.706  0.730  0.749
   rx_clk1   1.795  1.836  1.855  0.965  0.992  1.005  0.632  0.651  0.659
   rx_clk2   1.593  1.616  1.635  0.867  0.883  0.896  0.574  0.586  0.594
   rx_clk3   1.446  1.482  1.493  0.786  0.810  0.817  0.524  0.541  0.546
   rx_clk4   1.436  1.500  1.518  0.778  0.821  0.832  0.519  0.549  0.556
   rx_clk5   1.442  1.459  1.471  0.793  0.804  0.813  0.528  0.537  0.544
   rx_clk6   1.425  1.464  1.479  0.781  0.808  0.819  0.522  0.540  0.549
   rx_clk7   1.503  1.534  1.555  0.813  0.835  0.848  0.542  0.558  0.568
   rx_clk8   1.718  1.796  1.826  0.920  0.971  0.990  0.604  0.639  0.651
   rx_clk9   1.823  1.868  1.893  0.977  1.008  1.025  0.638  0.661  0.671
   scan_clk  -      4.362  -      -      2.460  -      -      1.648  -
   ========  =====  =====  =====  =====  =====  =====  =====  =====  =====

Min and max are scripts/clock_trees.tcl's on run 15's sign-off parasitics (build/signoff/p15); mean is the
sign-off's mean arrival of run 15 (build/signoff/run16, its clock_arrival figures).

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. To balance a top-level register against the block,
the top takes the mean as the insertion delay behind the block's core_clk, ro_clk or scan_clk pin. The link
trees need no balancing at the top, because rx_data is timed from the rx_clk edge at the pin. The earliest ro_clk
sink is the readout buffer's clk1 (2.403 ns at ss in run 15).

The port registers of each tree stay close to its mean, which the sign-off checks. In run 15 at ss they lie
within 0.191 ns of the core_clk mean (604 registers) and 0.111 ns of the ro_clk mean (163 registers), both
against 0.5 ns, and within 0.066 ns of each rx_clk mean (32 registers a link, worst rx_clk4) against 0.728 ns.
The 32 scan_clk port registers lie within 0.422 ns of the scan_clk mean against 1.5 ns. Every tree passes at
tt and ff as well.

Port budgets
------------

A budget is the top level's share of a path at the block's pins. An input delay is the time that the top takes
from its launching clock edge to the block pin, and an output delay is the time that the top needs from the block
pin to its capturing edge, setup or hold included. Every input is taken as driven by sky130_fd_sc_hd__buf_4 and
every output as loaded by 20 fF, with 1.0 ns as the largest transition. The percentages are of the period of the
clock named.

.. table:: Port budgets by mode (constraints/func.sdc and shift.sdc, as run 15's sign-off read them)

   =====  ==========================  ======  =========  ============  ========  =====  ========  =====
   Mode   Ports                       Delay   Clock      Counted from  Max (ns)  Max %  Min (ns)  Min %
   =====  ==========================  ======  =========  ============  ========  =====  ========  =====
   func   rx_data[32i+31:32i]         input   rx_clk[i]  pin edge      9.7       40.0   0.8       3.3
   func   l1_valid, l1_data,          output  core_clk   mean arrival  6.5       53.6   -0.3      -2.5
          l2_valid, l2_track,
          l2_cluster
   func   cmd_valid, cmd_data         input   core_clk   mean arrival  6.1       50.3   0         0
   func   ro_ready                    input   ro_clk     mean arrival  7.2       45.0   0         0
   func   ro_valid, ro_data           output  ro_clk     mean arrival  6.4       40.0   0         0
   shift  scan_in                     input   scan_clk   mean arrival  15.0      30.0   0         0
   shift  scan_out                    output  scan_clk   mean arrival  15.0      30.0   0         0
   =====  ==========================  ======  =========  ============  ========  =====  ========  =====

The link budget counts from the rising edge of rx_clk[i] at the block pin, since each link clock is forwarded
with its data. The top must keep rx_clk[i] and the 32 data bits of link i matched from the deserializer to the
pins, so that the data settle 0.8 to 9.7 ns after the clock edge there.

A delay counted from the mean arrival starts at the clock edge as it reaches one block register, the one whose
arrival is nearest the tree's mean at the corner being timed. The constraints call at_mean_arrival from the
sign-off's SDC library (/opt/signoff/sdc.tcl), which adds that register's clock pin to set_input_delay and
set_output_delay as -reference_pin once the tree is built. In run 10 at ss this was ``u_clusters/quad_lists[224]``
at 3.223 ns for core_clk, against a mean of 3.224 ns; in run 15 it is ``u_link0/link_up`` at 3.113 ns, the mean at
ss. The hand-off constraints of run 24 (views/) name ``u_history/write_address[0]`` for core_clk, ``u_readout/u_reader/skid_data[2][1]`` for ro_clk and ``u_link3/record_words[23]`` for scan_clk, the registers
nearest each tree's mean over the three corners. The register differs by corner and run, so the top should
work from the mean figure. For the top, the block's port registers then behave as if clocked at the pin edge plus
the mean insertion delay of the Clocks table. A top register that captures l2_track, for example, has the 6.5 ns
budget when its clock arrives at the core_clk pin edge plus 3.113 ns at ss in run 15. Clocked earlier, it loses the
difference from its setup budget, and clocked later, from the 0.3 ns hold that the east outputs keep after that
edge.

The remaining pins carry no budget. The resets are asynchronous in both modes and are bounded inside the block by
set_max_delay 12.0 ns without a hold check. test_mode and scan_en are held by case analysis (0 in func, 1 in
shift) and must be static in each mode. In func scan_in is ignored, and scan_out follows the last flop of each
chain, so it toggles and must not be used. In shift the functional inputs must be held and the functional outputs
are not meant to be strobed. Each of these gets the same 12.0 ns bound without a hold check.

Supplies
--------

The block has two supply nets, VDD (power) and VSS (ground), and one port for each, with pins on met5 only. VDD
joins the cells' VPWR and VPB pins and the SRAMs' vccd1 pins, and VSS joins VGND, VNB and vssd1.

The grid (flow/scripts/pdn.tcl) has met1 rails of 0.48 um along the cell rows, vertical met4 stripes of 1.6 um at
a pitch of 27.14 um (offset 13.57 um), and horizontal met5 straps of 1.6 um at a pitch of 27.2 um (offset
13.6 um), which run to the west and east edges of the outline. Across the SRAMs the met5 straps join the macros'
met4 supply pins. In run 10 there are 76 met5 straps of each net, VDD at y 38.08 to 2,078.08 um and VSS at y 24.48
to 2,064.48 um, every 27.2 um. Each strap is a pin along its whole length and has a further pin of 1.6 by 1.6 um
at each end.

The chip grid must feed the block at the ends of the met5 straps on both the west and the east edge. These are
the 152 points of each net that signoff/power_sources.toml lists (x 0.8 and 2,927.56 um, written by
flow/scripts/post_pdn.tcl), and the sign-off's drop analysis takes them as ideal supplies.

The sign-off of run 15 puts its power at 165.7 mW on the workload (the testbench run test=workload, mode func,
tt_025C_1v80), with every pin annotated. Run 10's split of 163.1 mW was 86.04 mW for the SRAMs, 34.36 mW for
flops, 21.47 mW for the clock trees and 21.27 mW for other logic; the split of runs 13 and 15 was not read. The activity comes from a simulation without cell delays, so glitch power is left out. The
SRAM share rests only on their typical Liberty view and on the 8 mW per SRAM of the sign-off configuration, so it
is an estimate.

The static IR drop of run 15 is 0.471% (8.48 mV) on VDD, worst at history bank 3 (1,567.91, 1,820.33 um), and
0.447% (8.04 mV) on VSS, worst at history bank 1 (1,567.91, 274.73 um), against 2% on each rail.
The chip grid's own drop up to the strap ends adds to these figures, so the 2% must be split between the chip grid
and the block.

Scan
----

There are sixteen chains, and chain k runs from scan_in[k] to scan_out[k]. Every flop is a scan flop, and every
clock gate takes scan_en as its test enable. flow/scripts/scan_stitch.tcl stitches the chains after global
placement, each within one clock tree, ordered by nearest neighbour from its scan_in pin with any falling-edge
flop first. The five core chains are strips of the core_clk flops from west to east with equal counts.

.. table:: Scan chains (run 24, final database, make scan-shift)

   =============  =========  ===========
   Chain          Tree       Flops
   =============  =========  ===========
   0 to 9         rx_clk[k]  244 each
   10             ro_clk     276
   11 to 14       core_clk   2,127 each
   15             core_clk   2,126
   =============  =========  ===========

The chains hold 13,350 flops. No flop is clocked on a falling edge and no chain crosses between trees, so no chain needs
a lockup latch and the final database contains no latch. Tracing every chain from scan_in[k] to scan_out[k] on run
24's final netlist (``make scan-shift``) gave the lengths above; that script does not read the clocks, and the
stitch script is what keeps each chain within one tree. No chain ends on a synchronizer's first stage,
because the two stages of a synchronizer are stitched as one unit. Every scan port meets a buffer at the pin, 14 of
them added by flow/scripts/port_buffers.tcl once the chains exist and named after the port without brackets
(port_buffer_scan_in_0). The scan shift simulation (``make scan-shift``) passes through all sixteen chains of the final netlist.

Shift is the only test mode that is timed. The tester:

1. holds every reset low and sets test_mode and scan_en to 1,
2. releases every reset while scan_clk is low and keeps it released for the whole shift, because in test_mode
   each reset pin drives its domain past the synchronizer and a low pin would clear the flops being shifted,
3. shifts on the rising edge of scan_clk, at a period of at least 50 ns, within the scan budgets above, which
   takes 2,127 cycles to load the longest chains,
4. asserts every reset before it returns test_mode and scan_en to 0.

While scan_en is 1 every clock gate is open. Neither mode times a capture cycle (test_mode at 1 and scan_en at
0), so no capture timing is signed off.

Resets
------

Each domain has its own active-low reset, listed below. A low pin resets its domain at once, without a clock. A
two-flop synchronizer of the domain's own clock (``reset_sync``) releases the domain at the second rising edge of
that clock after the pin rises. In test_mode the synchronizer passes its pin through instead. What each reset
does alone, and what a port accepts after it, is given in the interface chapter (Interface, Resets).

.. table:: Resets (frozen RTL, run 10)

   ===========  ============  =============================
   Pin          Clock         Synchronizer
   ===========  ============  =============================
   core_rst_n   core_clk      u_core_reset
   ro_rst_n     ro_clk        u_ro_reset
   rx_rst_n[i]  rx_clk[i]     u_rx_reset0 to u_rx_reset9
   ===========  ============  =============================

At power-up the top holds every reset low with test_mode and scan_en at 0 and starts the clocks. A release
needs the domain's own clock. The link handshake (Framing side, Link reset handshake) and the readout handshake
(History and readout, Flush handshake) that follow need both clocks of their crossing, so core_clk, ro_clk and
each rx_clk in use must run when the resets rise. The releases need no order, since the far side of every crossing
ignores a pointer until its handshake has completed. A link whose rx_clk does not run can be held in reset, and it
then takes no part in framing. The mode may change only while every reset is asserted.

SRAM estimates
--------------

The SRAMs have a typical Liberty view only (TT, 1.8 V, 25 C). It is used at every corner, with the macros' cell
delays derated by 0.90 on early paths and 1.10 on late paths. Every figure that rests on it is an estimate. These
are the macro-pin hold figures at ff_n40C_1v95 (in run 15 the least hold slack at any SRAM input is 0.147 ns,
at the readout buffer's core_clk-side inputs; run 13: 0.119 ns in history's inputs), every figure of the readout buffer, which is clocked by core_clk on port 0 and by
ro_clk on port 1 and has no timing between its ports, every other path that starts or ends at an SRAM pin, and
the SRAM share of power and IR drop. The figures per SRAM and the reasoning are in Hold buffers, SRAM estimates.
The 0.147 ns is how far the real hold requirement at ff may exceed the typical view's before a path fails.

Known misses of run 15
----------------------

Run 15's sign-off passes every check of the sign-off command in both modes at every corner (SIGNOFF PASS, 30
checks passed in the run with --record): setup (+0.129 ns at ss), hold (+0.053 ns at ff), clock-pin slew (142.4
ps at most at tt), the port-register skew, slew, capacitance, antennas, the port buffers, routing, DRC, LVS,
parasitics, power, IR drop, the testbench, coverage, mutants, the gate-level simulation and equivalence. The
core_clk tree meets 3.5 ns and 0.6 ns at every corner (scripts/clock_trees.tcl; 3.437 and 0.515 ns at ss). The
project's own targets that it misses stand in signoff/pending:

- routed utilization outside the keep-out is 48.67% against 46% within 2 points (scripts/check_floorplan.py),
- the placed WNS with ideal clocks is -0.96 ns against -0.6 ns (run 08, placement unchanged since), which the
  flow's repair closes after the tree.
