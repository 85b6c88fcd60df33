# ----------------------------------------------------------------------
# router_estimates.tcl  :  the router's own estimate models
# ----------------------------------------------------------------------
# Sourced by flow/settings.tcl. The layout scripts call these two
# procedures and never the router's own commands.

# estimates that foretell the router's extraction from its rules file
proc estimates_from_extraction_rules {rules} {
    set_extraction_rules_file $rules
    set_estimate_model forecast
}

# estimates from set_wire_rc and set_layer_rc alone
proc estimates_from_wire_values {} {
    set_estimate_model openroad
}
