Placement with the sorter and link fixes
========================================

Flow run of the RTL at commit with the prefix-tree compare, the two-cycle cluster banks, the multicycle
exceptions of both sorters and the shorter link fill logic, through detailed placement (3_place.odb), timed at
ss_100C_1v60 with the estimated placement parasitics, ideal clocks, 5% derates and the setup uncertainty, in mode
func.

=================== ============ ============
Figure              Run 02       Run 04
=================== ============ ============
WNS (ns)            -2.88        -1.75
TNS (ns)            -4,108       -5.62
failing endpoints   2,425        6
cells, no taps      56,333       56,874
cell area (um2)     840,103      840,417
=================== ============ ============

The six failing endpoints are all in the voter's state register::

    u_voter/state[2] -> frame signals (fanout 22) -> u_link7 holding logic -> u_voter holder count
    -> fa_1 1.11, fa_1 1.10, ha_1 0.49, fa_1 0.90 -> compare -> u_voter/state[0]
    12.82 ns arrival, 11.07 required, -1.75

The path goes from the voter to the ten links and back in one cycle, and then through a ten-bit count built from
full-adder cells. It is the next fix: count the holders from registered link outputs, or keep the count off the
state transition, with the alignment model rerun, since either changes when the voter sees a holder.

The floorplan check passes 20 of 20 items: utilization 46.13% outside the keep-out, keep-out free of cells and of
met1 to met3, ten link pin slices of 207 um on the west edge, the north and south macro rows with 60 um channels,
and 16 scan chains with 12,971 flops. The link front ends are placed west of the sorter, but not in their pin
slices (picture in runs/layout.png), so their input registers are not yet beside their pins.
