`verilator_config
// cell models are simulation stand-ins, not design code
lint_off -file "*tests/top_io/ecp5_models.sv"
lint_off -rule ZERODLY -file "*tests/top_io/ecp5_models.sv"
lint_off -rule DECLFILENAME
lint_off -rule PINCONNECTEMPTY
// reset outputs are also sampled on purpose, by the done synchronizers
lint_off -rule SYNCASYNCNET
// the placeholder shell leaves the lane resets and FIFO reset sources unused
lint_off -rule UNUSEDSIGNAL -file "*tests/top_io/io_top.sv"
