Octant concentrator specification
=================================

The octant concentrator is the part of the level-1 track trigger that gathers the ten link records of one
detector octant for every bunch crossing and passes on their sums and sorted lists. It is one flat block,
``octant_concentrator``, in the sky130 high-density cells with seven SRAM macros from the kit. A crossing of 1,280
bits enters every 8 cycles of core_clk (82.4 MHz, 12.1359 ns), so a crossing lasts 97.09 ns. For every crossing
the block produces the L1 sums and the two L2 lists on the east edge. On every accepted crossing it copies an
earlier crossing from its history into the readout buffer, which drains on ro_clk through the south edge.

Everything seen at the ports is specified in the interface chapter. This chapter gives the structure, the
clocking, the floorplan and the sizes and margins behind them.

.. toctree::
   :maxdepth: 1

   interface
   spec_framing
   spec_datapath
   spec_readout
   models
   model
   design_review

Units
-----

========================== ================= ============================================================== ======
Unit                       Clocks            Function                                                        Cells
========================== ================= ============================================================== ======
link_front_end, ten        rx_clk[i], core   input register, storage, Gray write pointer, head queue,        1,750
                                             tag tracker, link checks                                        each
framing_voter              core              participating set, start, phase, crossing counter, framing      400
l1_summer                  core              80-field adder tree, L1 output register                         1,800
track_sorter               core              merge of ten 4-track lists to the top 16                        8,000
cluster_merger             core              merge of ten 2-cluster lists, delay line in the 256x32 SRAM     3,500
history                    core              five 512x32 SRAMs, accept queue, copy engine                    1,200
readout                    core, ro_clk      readout buffer, pointers, flush handshake, ro port             800
config_unit                core              command parser, registers, status records                      1,200
clocks, resets, test       all               clock muxes, reset synchronizers, clock gates                  600
========================== ================= ============================================================== ======

The cell figures are the plan's estimates after scan insertion. Measured counts per unit are recorded in runs/.
LINK_FIFO_DEPTH (6 to 12) is the one parameter, set to bring the placed cell count nearest 35,000, because the
ten storages move the size most.

Pipeline
--------

The framing side reads word k of every aligned link's record at phase 2k of the crossing phase, one word every
second core cycle, which is the links' rate. The records are qualified at phase 7 and leave on the record bus
in cycle 8, counted from the first aligned word. From there the L1 summer needs four cycles (l1_valid in cycle
12), and the track sorter and the cluster merger end in cycle 32. The history writes the 40 words of each framed
crossing in the eight cycles after the record bus carries it.

Clocks, resets and modes
------------------------

=========== ========== ============== ============================================================
Clock       Source     Period (ns)    Use
=========== ========== ============== ============================================================
core_clk    south pin  12.1359        main clock, reference
rx_clk0..9  west pins  24.2718        write side of link i, asynchronous to every other clock
ro_clk      south pin  16.0           read side of the readout buffer, asynchronous
scan_clk    south pin  50.0           every flop, in mode shift only
=========== ========== ============== ============================================================

Each of the twelve functional trees has a clock mux at its root (``clock_mux``, a kit mux2_4), selected by
test_mode, so that scan_clk drives every flop in mode shift. Mode func holds test_mode and scan_en at 0, and mode
shift holds both at 1. The mode changes only while every reset is asserted.

Each domain has its own active-low reset, asserted asynchronously and released through a two-flop synchronizer
(``reset_sync``) clocked by the domain's muxed clock. In test_mode the wrapper passes its pin through in place of
the synchronizer output, and the reset pins stay deasserted during shift, so shifting never resets a domain.

Every crossing between domains goes through a ``sync_bits`` wrapper (two flops) or through an SRAM. Gray
pointers and handshake flags are synchronized. Storage words and SRAM words are read only under a synchronized
pointer. The constraints bound every crossing by set_max_delay of 12.0 ns with the clock latency ignored and
hold cut.

Timing budgets
--------------

Setup is signed off at ss_100C_1v60 and hold at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in both modes, with
5% derates on cells and nets and 10% on the SRAMs. The setup uncertainty is 3% of each period (0.3641, 0.7282,
0.48 and 1.5 ns) and the hold uncertainty 50 ps.

A core_clk stage has 12.1359 ns. Less the uncertainty (0.36 ns), about 0.5 ns of clock-to-output and setup of a
slow-corner flop, and 5% of derate on the data path and on the clock paths of a 3.5 ns tree (about 0.35 ns), about
9.5 ns remains for logic and wire. The RTL is pipelined to that. A stage launched by an SRAM read starts after the
falling edge, 6.07 ns into the cycle, and the macro's own clock-to-output (typical view, derated 10%) leaves
about 3.5 ns, so every read port is registered in the wrapper beside the macro before any select, long route or
port.

The link inputs are budgeted against the rx_clk edge at the pin (0.8 to 9.7 ns) because the link clock is
forwarded with its data. Each rx_clk tree must therefore stay shallow (at most 3.0 ns of insertion and 0.5 ns of
skew) and the input registers sit by the pins. The east outputs (6.5 ns, neighbor hold 0.3 ns), the command
inputs (6.1 ns), ro_ready (7.2 ns) and the readout outputs (6.4 ns) count from the mean clock arrival at their
registers. The scan ports get 30% of the 50 ns shift period.

Timing exceptions
-----------------

Every exception stands beside its written reason in the constraints, and each one inside a single clock has a
proof or an assertion.

============================================ ============== =====================================================
Exception                                    Mode           Proof
============================================ ============== =====================================================
track sorter banks, multicycle 4 (hold 3)    func           banks load at cycles 8, 12, 16, 20, 24 from one shift
                                                            register, and track_sorter asserts that record_valid
                                                            pulses are eight or more cycles apart (every bench run)
cluster merger banks, multicycle 2 (hold 1)  func           banks load at cycles 8, 10, 12, 14, 16, and
                                                            cluster_merger asserts the same spacing
hold cut to D, DE and GATE of scan flops     shift          with scan_en high every scan flop takes SCD and every
and clock gates                                             clock gate is open; the scan shift simulation passes
                                                            through all sixteen chains (make scan-shift)
set_max_delay 12.0 with hold cut between     func           asynchronous clocks; every crossing is a synchronizer,
core_clk and each rx_clk and ro_clk                         a Gray pointer or a word read under one (signoff's
                                                            crossings check)
set_max_delay 12.0 with hold cut on resets,  func, shift    asynchronous inputs: resets through reset_sync, scan
scan pins in func, functional pins in shift                 pins idle in func, functional pins held in shift
============================================ ============== =====================================================

The flow alone reads two more files once the clock trees exist, so that its hold repair sees the shift paths:
constraints/flow_scan.sdc defines scan_clk beside the functional clocks, physically exclusive with them because
the tester drives one or the other, and constraints/flow_scan_ports.sdc times the scan ports against scan_clk and
cuts hold to D, DE and GATE under scan_clk, as shift.sdc does. Sign-off reads func.sdc and shift.sdc only.

Link storage depth and skew
---------------------------

The storage of LINK_FIFO_DEPTH words and the head queue of two words absorb a skew of LINK_FIFO_DEPTH - 2 words
between the earliest and the latest link, with the synchronizer delay included. At that skew at least one core
cycle is left for the crossing paths and phase drift on the early side, and one word on the late side. The sum
is derived in the framing chapter (Storage depth and skew). A head register of a single word would leave no
margin on the early side when a synchronizer goes metastable, which is why the queue holds two.

History depth and copy time
---------------------------

The history holds 64 crossings. A copy writes 41 words at one per core cycle, 5.1 crossings. The accept queue
holds four requests, the copy in progress among them, each freed when its copy ends. A request that joins the
queue just after a copy has started waits for at most three copies, 3 x 41 = 123 cycles or 15.4 crossings, so its
target is at most depth + 16 crossings old when its copy starts. The copy must start while the target is at most
56 crossings old, so that it ends (6 crossings later) before the target's addresses are written again. That gives
the legal depth of 0 to 40. The CTOC Firmware Specification's power-on default of 37 (section 2.5.1) lies within
it. The bound holds while the readout buffer has room when each copy is due. A buffer kept full by a slow reader
delays the copies, and the requests that grow too old are dropped and counted.

Readout buffer
--------------

The readout buffer holds 512 words, which is 12 copy records of 41 words (492 words) and 4 status records of 5
words. Records become visible to the readout side only when complete, and a record is started only when it fits.
Drained at one word per ro_clk cycle (62.5 Mwords/s), a copy record takes 656 ns to leave, so the buffer can take a
copy every 6.8 crossings on average.
Faster accepts fill the buffer and then the queue, and the overflow is counted as dropped accepts.

Floorplan
---------

The core is a landscape rectangle, width 1.4 times height. Utilization is the area of standard cells, taps and
macros over the core area outside the keep-out, 46%, because no cell can be placed in the keep-out. The outline
was fixed at RTL freeze from the measured area of cells and taps, 0.84 mm2 (OUTLINE_CELL_AREA in flow/config.mk; run 08
placed 833,842 um2 of cells without taps), and 1.898 mm2 of macros (six 683.1 x 416.54 um and one 479.78 x 397.5 um):

   core outside the keep-out = (0.84 + 1.898) / 0.46 = 5.952 mm2, whole core = 5.992 mm2.

Rounded to whole rows and sites this gives a core of 2,898.0 by 2,069.92 um (761 rows). Four rows of margin on
each side give a die of 2,928.36 by 2,091.68 um, 6.125 mm2. The first estimate of 0.45 mm2 of cells, which assumed
about 35,000 cells, was replaced by the measurement, because the merge networks came out at about twice their
estimates (about 55,000 placed cells). A netlist change after the freeze moves the utilization and not the
outline.

Data flows west to east through a central band. The ten link front ends sit in a column along the west edge,
each in a slice of about 192 um beside its own pins, link 0 to the south. The voter and the L1 summer follow east
of the column, then the track sorter and the cluster merger, with the output registers along the east edge.
Three history SRAMs stand in a row along the north edge and two along the south edge with the readout buffer,
which is placed by the south readout pins. The cluster delay SRAM stands in the south-east part of the band beside
the L2 output registers. Macros keep channels of 60 um to each other and to any die edge that their pins face,
because their pins face several ways. A 200 um square in the north-east corner carries a placement blockage and a
routing blockage on met1 to met3 for the chip's temperature and process monitor, and no pin is placed on its edges.

================ ========================================= ==============================
Edge             Pins                                      Pitch
================ ========================================= ==============================
west             340 (32 data, clock and reset per link)   about 5.6 um in 192 um slices
east             562 (L1 and L2 outputs and valids)        about 3.0 um over 1,717 um
south            82 (command, readout, clocks, test)       grouped by interface
================ ========================================= ==============================

Signals route on met1 to met4. The power grid uses met4 stripes and met5 straps, with met5 straps across the
macros joined to their met4 supply pins. The supply is fed at the ends of the met5 straps on the west and east
edges, where the chip grid joins them. The static drop limit is 2% on each rail, charging every SRAM 8 mW (the
readout SRAM's 5 mW is raised to 8 mW, because it is the same macro as the history banks).

Scan
----

Every flop is a scan flop and every clock gate has its test enable on scan_en. There are sixteen chains. Each
rx_clk tree and the ro_clk tree has a chain of its own, and five chains cover the core_clk tree, so no chain
crosses between trees. A chain that must cross gets a lockup latch. No chain ends on a synchronizer's first stage.
In shift mode the scan flops take their scan input, so the functional data inputs are not constrained there.

RTL freeze
----------

The RTL is frozen at commit 3bfc859. The changes that the first routed runs called for are in: the framing start
of finding T1 (the bench's link_errors run), the tag tracker after a header timeout (the same run), and the copy
engine's header register (signoff's rtl check on run 06). A later change to rtl/ needs a reason from a report, a
review or a failing test, named in its commit.
