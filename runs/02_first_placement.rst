First placement
===============

Flow run of the full design at depth 6 through detailed placement, scan flops swapped and sixteen chains
stitched, both corners in repair, ideal clocks, timed at ss_100C_1v60 with 5% derates and setup uncertainty.

=================== =============== ==================
Unit                Cells           Area (um2)
=================== =============== ==================
u_link (ten)        16,021          299,482
u_tracks            20,503          270,583
u_clusters          10,244          138,635
u_history           3,835           55,523
u_readout           1,726           24,250
u_l1                1,455           21,372
u_voter             858             8,223
u_config            510             9,783
top level, wrappers 1,181           12,253
all, no taps        56,333          840,103
taps                52,813          66,080
=================== =============== ==================

The die is 2,928.36 by 2,091.68 um (aspect 1.400), sized from 840,000 um2 of cells at 46% outside the keep-out.

Setup at ss_100C_1v60 missed by 2.88 ns (TNS -4,108 ns), all of it in the track sorter, the cluster merger and the
voter::

    u_tracks/octet_best[19] -> u_tracks/octet_partial[283]   14.17 ns arrival, 11.29 required, -2.88
    per compare level: ha_1 0.79, a21o 0.40, a21oi 0.25, nor2b 0.11, or4_1 1.28, buf_6/buf_12 0.69, mux2_4 0.63

    unit u_tracks   worst -2.88  failing endpoints 1668
    unit u_voter    worst -1.96  failing endpoints 30
    unit u_clusters worst -1.89  failing endpoints 726
    unit u_config   worst -0.15  failing endpoints 1

Each compare-exchange level took 4.3 ns, of which 2.8 ns was the rank compare. Synthesis had built ``b < a`` as a
subtraction from half-adder cells ending in a slow or4. The voter's worst path started at a link's pointer
synchronizer and crossed a four-step fill computation before the voter's target logic. The command parser missed
by 0.15 ns because u_config was placed far from the south command pins.

Fixes that followed: the rank compare became a prefix tree (rank_below), the bank paths of both sorters are timed
over their load spacing, and the link's fill logic was shortened (see the next records).
