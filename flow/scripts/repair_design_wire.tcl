# The flow's repair_design with a bound on wire length. In run 10 two scan_out
# ports hung 1.6 and 1.9 mm from their last repeater (a buf_16): the flow's
# estimate kept them under its slew margin, and sign-off's extraction read
# 1.29 and 1.08 ns at ss against the 1 ns limit. A repeater at most every
# 1,000 um keeps such a wire's slew from resting on the estimate alone.
if {[info procs ::stock_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::stock_repair_design_helper
}
proc ::repair_design_helper {} {
  set args [list -verbose -max_wire_length 1000]
  append_env_var args CAP_MARGIN -cap_margin 1
  append_env_var args SLEW_MARGIN -slew_margin 1
  append_env_var args MATCH_CELL_FOOTPRINT -match_cell_footprint 0
  log_cmd repair_design {*}$args
}
