# The layout tool's wire estimates follow an extraction rules file, loaded here for
# flow/wires.tcl
proc load_extraction_rules {rules} {
  set_extraction_rules_file $rules
}
