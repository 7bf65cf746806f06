Frozen RTL, routed
==================

Flow run of the frozen RTL (3bfc859) with the trunk script of c577613, in build/run09, six threads. Its stage
inputs equal those of commit aaabd20 (all six stage stamps match). The clock tree stage was started again at
c577613, and detailed routing was carried to the end from the saved global route.
No ECO or mend was applied: the trunk's net names and supply pins came out right from the flow.

Flow figures: clock tree repair +0.003 ns setup (placement parasitics), 1,400 hold buffers; global route
without overflow (23.33% usage), +0.002 ns after the flow's repair, 32 hold buffers. Detailed routing reached
0 violations; its antenna repair ran five rounds, inserting 151, 2, 1, 1 and 1 diodes.

Sign-off of the routed database (``signoff run`` in full, both modes, every corner, build/signoff/run09)::

    PASS  lock, design, size, structure, crossings, placement, equiv, bench, grid, parasitics, corners, macros,
          routing, coverage, lvs, exceptions, sdc, constrained, mutants, rtl, gatesim, power, ir, drc, goals
    FAIL  antenna      1 net: u_history/u_bank0/net6063 on met1 at u_history/u_bank0/read_data[24]/D
                       (ratio 653.55, at most 400)
    FAIL  electrical   8 of 19 items passed
      slew/func/ss_100C_1v60: 1173 pins over; worst ANTENNA_4480/DIODE 1.462 ns (at most 1)
      slew/func/tt_025C_1v80: 12 pins over; worst 1.016 ns
      capacitance/func/ss_100C_1v60: 7 pins over; worst u_history/u_bank2/u_macro/dout1[15] 32.28 fF (27.56)
      capacitance/func/ff_n40C_1v95: 1 pin, the same dout1[15] 27.93 fF
      port_buffers: 9 scan_in ports meet logic with no buffer
    OPEN  slack        38 of 45 items passed
      setup/func/ss_100C_1v60: -0.16368 ns, u_history/u_bank0/u_macro/dout1[29] to u_history/u_bank0/read_data[29]
      output_hold/shift: -0.688 / -0.430 / -0.292 ns at scan_out[1] (ss / tt / ff)
      hold/shift: -0.425 / -0.280 / -0.192 ns from scan_in[12] to u_history/u_bank0/read_data[21]/SCD
    OPEN  clocks       40 of 43 items passed
      slew/func/tt_025C_1v80: 438.23 ps (at most 150), u_history/u_bank2/read_data[29]/CLK; 158 of 12971 pins
      port_skew/shift/ss_100C_1v60/scan_clk: 1.953 ns (at most 1.5); 20 of 32 port registers
    OPEN  record       no runs/signoff.csv yet
    SIGNOFF FAIL: 25 passed

Figures: 65,534 placed instances, 899,134 um2 of cells, utilisation 47.73% over the whole core, wire length
4,174,806 um, power 162.45 mW on the workload, static drop 0.469%, hold slack in func +0.058 ns at ff.

Own scripts on this database with sign-off's parasitics: scripts/clock_trees.tcl gives core_clk 3.637 ns
insertion and 0.978 ns skew at ss (a miss), 2.055 / 0.549 at tt and 1.392 / 0.367 at ff (both pass); the rx trees
pass (at most 2.115 ns and 0.083 ns at ss). The earliest sink at every corner is the readout SRAM's clk0 on the
east-south memory net, the latest a link 9 register under the west-north-east-north tap, as in run 08. The scan
shift simulation (make scan-shift) passes all 16 chains on the routed netlist.

Against run 08 the frozen RTL passes rtl, gatesim (18 of 18) and the bench, and the trunk needs no mend. The
layout misses are run 08's with other figures, and each has one of three causes. The read registers of the
history banks sit up to 1 mm from their macros behind repeater chains: the setup miss, the dout capacitance
misses, the antenna net at read_data[24] and the clock-pin slew (these registers hang on upper-level clock
buffers) all come from it. scan_clk reaches the twelve clock muxes on repeated long wires, which sets the shift
port skew and hold misses and part of the slew misses. Repair leaves no margin for sign-off's extraction, which
reads more slew than the flow's estimate on long nets. Run 10 takes each of these at its cause.
