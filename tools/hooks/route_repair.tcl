# Late nets are not moved to faster layers, which would take trunk nets off
# Metal4 and Metal5.
repair_routed_timing -setup_margin 0.0 -hold_margin $::hold_margin -skip_layers \
    -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules]

# Rings of wire left by the repair's reroutes are opened here.
finish_route
