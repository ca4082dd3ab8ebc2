`verilator_config
// The QSPI select clears the shift logic asynchronously and also qualifies the hand-over
// edge, which is intended.
lint_off -rule SYNCASYNCNET -file "*/host_if.sv"
