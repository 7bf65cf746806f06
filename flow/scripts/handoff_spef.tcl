foreach name {ODB RCX_RULES CORNER SPEF} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

read_db $::env(ODB)

# the PDK's OpenRCX rules of this corner
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
