# Timing repair on the routed design

# Repair setup and hold on extracted wires, rerouting each round and undoing those that lose
repair_routed_timing -setup_margin $::repair_setup_margin -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM)/rcx_patterns.rules]
