# Late nets are not moved to faster layers, which would take trunk nets off
# Metal4 and Metal5.
set passes [list $::platform/IHP_rcx_patterns.rules]
if {[info exists ::routed_rules]} { set passes $::routed_rules }
foreach rules $passes {
    repair_routed_timing -setup_margin $::setup_margin -hold_margin $::hold_margin -skip_layers \
        -extract_args [list -ext_model_file $rules]
}

# Rings of wire left by the repair's reroutes are opened here.
finish_route
