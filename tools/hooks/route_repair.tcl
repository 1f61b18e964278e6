repair_routed_timing -setup_margin 0.0 -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules]

# Rings of wire left by the repair's reroutes are opened here.
finish_route
