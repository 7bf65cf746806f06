# Setup and hold at the slow corner on a placed database, with ideal clocks
# and placement parasitics.
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 3
