# The SRAM inputs carry the gate area added to their run-time LEF, so the
# antenna repair sees them. A margin of 30% covers what the extraction adds.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# antenna diodes and repair buffers join the supplies
global_connect
