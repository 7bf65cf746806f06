Scratch route: clock trees, hold buffers and scan ports
=======================================================

A detailed route of the full design made in a scratch build (build/constraints, earlier RTL of this session, the
flow's settings with the stock clock tree) to try the project's own scripts before the flow's own route exists.
Parasitics were extracted with signoff's rules. The figures show what to fix and are not the block's results.

scripts/clock_trees.tcl, SRAM clock pins included:

============= ================= ============= =========================================
Tree          Insertion at ss   Skew at ss    Against the targets
============= ================= ============= =========================================
core_clk      6.813 ns          1.802 ns      misses 3.5 and 0.6 ns at ss, tt and ff
rx_clk0..9    at most 2.000 ns  at most 0.145 passes 3.0 and 0.5 ns
============= ================= ============= =========================================

scripts/hold_buffers.py: 14,862 um2 of hold buffers, 1.65% of the 903,435 um2 of standard cells, against the 8%
cap. By cause: ports 10,928 um2 (the rx_data inputs), macro pins 1,952, scan hops 1,562, other 420, crossings 0.
Needed per mode and corner: 1.01 to 1.13% in func, 0.17 to 0.27% in shift.

Shift mode: scan_out missed hold by 0.77 ns at ff and 2.27 ns at ss, and scan_in by 0.46 and 1.19 ns. scan_clk
reached the twelve clock mux outputs between 1.2 and 3.5 ns at ss, while its mean arrival at the registers was
5.87 ns, so the port registers also lie outside signoff's port-skew window of 1.5 ns.

Causes and next fixes: the stock tree builder gives core_clk a deep tree across 2.9 mm from one south pin, so the
hand-planned trunk of the plan is needed. The scan_clk branches reach the muxes at very different times, so each
mux's scan side needs delay to bring the twelve trees together, and a separate hold repair under shift.sdc after
the tree.
