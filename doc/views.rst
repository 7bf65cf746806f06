Hand-off views
==============

The octant concentrator is handed to chip integration as one flat hard block with seven SRAM macros inside.
``make views`` builds the flow to its final stage and then writes the views below to build/handoff.
``make handoff`` writes them from the final results as they stand and never starts the flow. The Liberty and
SPEF views come once for each sign-off corner (ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95), and the
constraints once for each mode. The text views in views/ are release 1.3's, written by ``make views`` from run 18's
final database, the ECO on release 1.2's (commit a12d113; runs/18_history_full_eco.rst). Those of release 1.2 came
from run 17 (commit 6762885, rebuilt from a clean checkout; runs/17_area_recovery.rst), those of release 1.1 came from run 15
(commit b340a81), and those of release 1.0 came from runs 12 and 13 (commit dd98ce7, the same files byte for byte). Sign-off's
rebuilt check of the ECO configuration (signoff/octant_concentrator_eco1.toml) compares them in every whole run. The GDS, the netlist and the SPEF files are not committed.

Views
-----

====================================  =======================================================  ===============================================
File                                  Contents                                                 Made by
====================================  =======================================================  ===============================================
octant_concentrator.gds               final layout, with the SRAM macro layouts merged in      the flow's GDS stage, copied
octant_concentrator.v                 flat gate-level netlist of the final database            the flow's final stage, copied
octant_concentrator.lef               outline, pins, and obstructions on every used layer      write_abstract_lef, in the typical session
octant_concentrator_CORNER.lib        timing model of mode func at that corner                 write_timing_model, one session a corner
octant_concentrator_CORNER.spef       parasitics of every routed net at that corner            extract_parasitics, one session a corner
octant_concentrator_func.sdc          constraints of mode func, port budgets resolved          flow/scripts/resolve_sdc.tcl
octant_concentrator_shift.sdc         constraints of mode shift, port budgets resolved         flow/scripts/resolve_sdc.tcl
hold_buffers.rst                      hold-buffer area by corner, mode and cause               scripts/hold_buffers.py, on the SPEF views
manifest.sha256                       checksum of every file, and the rules of each SPEF       the make recipe
====================================  =======================================================  ===============================================

A view can be checked against its manifest with ``sha256sum -c manifest.sha256`` in the folder. Each generated
text view names its generator in its first line (the Liberty views in the library comment).

Parasitics
----------

Each corner is extracted from the final database by flow/scripts/handoff_spef.tcl with OpenROAD
extract_parasitics and the OpenRCX rules of the PDK (sky130A/libs.tech/openlane).

=============  =====================================  =================================
Corner         Rules                                  scan_in[0] total capacitance
=============  =====================================  =================================
ss_100C_1v60   rules.openrcx.sky130A.max.calibre      90.96 fF
tt_025C_1v80   rules.openrcx.sky130A.nom.calibre      85.13 fF
ff_n40C_1v95   rules.openrcx.sky130A.min.calibre      78.02 fF
=============  =====================================  =================================

The capacitances are those of run 08. Summed over all 62,433 nets they are 761.0 pF at ss, 701.7 pF at tt and
626.4 pF at ff, the same as the sign-off extraction of run 08 at ss and ff. Via resistances are taken from the
technology LEF, whereas the sign-off extraction sets its own, so net resistances differ slightly (1,281 ohm summed
over the segments of scan_in[0] at ss, against 1,288 ohm in sign-off).

Hold-buffer report
------------------

``make views`` writes hold_buffers.rst with scripts/hold_buffers.py from the final database and the SPEF views,
and sign-off's rebuilt check compares it with doc/hold_buffers.rst. The report names a run and the commit of its
database, which the Makefile sets as HOLD_RUN and HOLD_COMMIT, so that an unchanged database gives the committed
report again. Both must be changed together with the committed views. The hand-off stops when the report cannot
be made or when the hold buffers exceed 8% of the standard-cell area.

Constraints
-----------

The constraints of each mode count every port budget from the mean clock arrival at the clock's registers. They
do so through at_mean_arrival, which the sign-off command supplies in /opt/signoff/sdc.tcl and which returns
``-clock CLOCK -reference_pin PIN`` for the register nearest the mean. A hand-off copy must stand alone without
that file, so flow/scripts/resolve_sdc.tcl reads the mode's constraints on the final database with all three
corners loaded, and writes those words in place of each call. With all corners loaded, at_mean_arrival picks the
register whose arrival is nearest the mean at every corner at once. Since the delay counts from that register's
clock pin, the budget follows the tree at each corner as the mode's own constraints do.

=========  ================================================================  ========================================
Clock      Reference pin (run 20, views/)                                    Ports
=========  ================================================================  ========================================
core_clk   ``u_tracks/quad_partial[75]$_DFF_P_/CLK``                         l1_*, l2_*, cmd_valid, cmd_data
ro_clk     ``u_readout/u_reader/delivered[7]$_DFFE_PN0P_/CLK``               ro_ready, ro_valid, ro_data
scan_clk   ``u_tracks/quad_partial[483]$_DFF_P_/CLK``                        scan_in, scan_out
=========  ================================================================  ========================================

The mode's constraints also serve the flow, which reads them before the clock trees exist and, in mode func, with
test_mode and scan_en left free so that their nets get buffered. Two switches select this. Clocks are propagated
only when ``::clock_tree_built`` is 1, and the case analysis of mode func is skipped when FLOW_SCAN_FREE is set.
The copies describe the routed block instead, as an integrator's STA reads it without either switch. They
propagate every clock (a reference pin counts only on a propagated clock), hold each mode's case analysis
unconditionally, and replace the comment on the flow's switch with one on the held pins. Every other command is
copied unchanged. resolve_sdc.tcl stops without writing a copy when a flow switch (``::env``,
``::clock_tree_built`` or ``info exists``) is left in it, and ``make sdc-case`` shows this on
tests/cases/sdc_flow_switch.sdc. Each port is given its -max and -min delay once, against one clock, because
OpenSTA cannot replace an input delay that has a reference pin.

The copies of run 08 were checked against the mode's constraints in OpenROAD on the final database with the
sign-off parasitics, one corner loaded at a time as in sign-off. Every port with a budget on core_clk, ro_clk or
scan_clk was timed for setup and hold at ss and ff, and tt was not compared. A port's slack differs by the
offset between the shared reference register and the one that at_mean_arrival picks for that corner alone.

=====  =============  ===================  ============================  =====================
Mode   Corner         Largest difference   Worst port hold, mode's SDC   Worst port hold, copy
=====  =============  ===================  ============================  =====================
func   ss_100C_1v60   9.5 ps               +0.693 ns                     +0.701 ns
func   ff_n40C_1v95   13.3 ps              +0.094 ns                     +0.105 ns
shift  ss_100C_1v60   34.7 ps              -0.920 ns                     -0.889 ns
shift  ff_n40C_1v95   7.5 ps               -0.390 ns                     -0.397 ns
=====  =============  ===================  ============================  =====================

Timing models
-------------

flow/scripts/handoff.tcl writes the Liberty view of each corner in a session that loads that corner alone,
because with several corners loaded the fast view takes the slow corner's clock-to-output delays. It reads the
func copy without set_driving_cell, since write_timing_model counts the driving cell into every arc and the
integrator's own driver would then be counted twice. A view holds setup and hold arcs of the inputs against
core_clk, ro_clk and each rx_clk, clock-to-output arcs, and the insertion delay of each of the twelve clocks.

scripts/check_liberty_views.py requires every clock-to-output point of the fast view to lie below the typical
one, and that below the slow one. Run 08 passes at 7,362 points on 1,222 tables. For example, l1_data[0] rises
4.885 ns after core_clk at ss, 2.598 ns at tt and 1.718 ns at ff, at a load of 0.5 fF.

Known limits
------------

The Liberty views model mode func only. test_mode and scan_en are held at 0 there and scan_clk is not defined,
so scan_clk, scan_en, test_mode, scan_in and scan_out carry no arcs. Mode shift must be timed at the chip level
on the netlist with the SPEF views and octant_concentrator_shift.sdc.

The SRAM macros have typical models only (1.8 V, 25 C), which serve at every corner. Timing at macro pins in the
ss and ff views, and any figure that depends on it, is an estimate.

The reference pins belong to this layout. A new route needs new copies of the constraints, which
``make views`` writes. At a single corner the shared register is not always the one nearest that corner's mean,
which moves port slacks by the differences in the table above.

The LEF view is written once, from the typical session, and carries no timing.
