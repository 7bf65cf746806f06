Runs
====

One row per run that decided something. Timing is setup at ss_100C_1v60 in mode func, read by OpenSTA on the
database of the stage reached, with the flow's estimated parasitics before routing.

=== ================================ ============= ========== ========== ======= ========== ===== ===============
Run Change                           Stage         WNS (ns)   TNS (ns)   Hold    Overflow   DRC   Cells (area)
=== ================================ ============= ========== ========== ======= ========== ===== ===============
01  first synthesis, depth 8 then 6  synthesis     not timed  not timed  -       -          -     51,508 (0.696 mm2)
02  first placement                  placement     -2.88      -4,108     not run -          -     56,333 (0.840 mm2)
03  prefix-tree compare              placement     -2.48      -281       not run -          -     not counted
04  multicycle banks, link fill      placement     -1.75      -5.62      not run -          -     56,874 (0.840 mm2)
04  (continued)                      clock tree    -0.113     -0.4       flow    -          -     not counted
04  (continued)                      global route  -0.049     -0.0       flow    0          -     not counted    
05  scratch route, own scripts       detailed rte  not read   not read   see rec not read   -     903,435 um2
=== ================================ ============= ========== ========== ======= ========== ===== ===============

Records: 01_first_synthesis.rst, 02_first_placement.rst, 03_prefix_compare.rst, 04_placement_closed_sorters.rst,
05_scratch_route_trees.rst.
The layout picture (layout.png) is run 04's placement, drawn by scripts/layout_picture.py from a dump of
flow/scripts/layout_dump.tcl. Run 04's global route has no overflow; its antenna repair did not finish and was stopped, so no run of the
committed flow has reached detailed routing, and hold after routing and DRC have no figures.
