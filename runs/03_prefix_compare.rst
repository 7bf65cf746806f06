Prefix-tree compare and the adder map
=====================================

Two placements of the RTL with the prefix-tree compare, one with the platform's adder map and one without it
(ADDER_MAP_FILE empty), judged after global placement and, for the first, after detailed placement.

======================== ================= ================= ================
Unit, worst setup (ns)   first placement   compare, map      compare, no map
                         (run 02)          (placed)          (global place)
======================== ================= ================= ================
u_tracks                 -2.88             -1.07             -3.40
u_clusters               -1.89             -0.90             -3.35
u_voter                  -1.96             -2.48             -5.14
u_link (worst)           met               -0.50             -19.8
TNS                      -4,108            -281              -56,609
======================== ================= ================= ================

The numbers without a map were read before repair_design, with unbuffered fanout, and are worse on every unit
than the mapped run read at the same point (tracks -2.02, clusters -0.95, links -16.1), so the platform's adder
map was kept. The compare now costs about 1.3 ns a level, and a level with its select buffers and muxes about
3.4 ns, so three levels in one cycle still missed by about 1 ns.

The track banks already load four cycles apart and the cluster banks were moved to two cycles apart, so their
paths are timed as multicycle paths of four and two cycles, with an assertion in each unit that record_valid
pulses are at least eight cycles apart. Read with those exceptions on the same database, the track sorter met and
TNS fell to -114 ns. The voter path (-2.48 ns) then led, from u_link7's pointer synchronizer through its fill
arithmetic (9.7 ns inside the link) to u_voter/target_count.

Not run: timing-driven global placement, which stayed off.
