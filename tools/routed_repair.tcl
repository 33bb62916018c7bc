# Repair on extracted parasitics after detailed routing, sourced by the route stage.
# laypnr's repair_routed_timing extracts, repairs slew, capacitance, setup and hold, and
# routes the changed nets again.
# routed_setup_margin (ps), where a stage sets it, else 0
repair_routed_timing -setup_margin [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 0}] -hold_margin 5 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -design_args {-slew_margin 10 -cap_margin 10}
