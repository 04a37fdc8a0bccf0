`verilator_config

// Trace the nets of the netlists, not the insides of their cells: each
// cell pin is annotated from its net
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gates.v"
tracing_off -file "*/physical.v"
