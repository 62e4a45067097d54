`verilator_config

// Outputs left open on purpose, such as FIFO counts that one side does not need
lint_off -rule PINCONNECTEMPTY

// Byte address bits 1:0 are ignored, and the scan inputs are connected when the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/sennar_fhp.sv" -match "*reg_addr*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sennar_fhp.sv" -match "*scan_in*"

// The package also holds packet and time constants for the testbench and model
lint_off -rule UNUSEDPARAM -file "*rtl/fhp_pkg.sv"
