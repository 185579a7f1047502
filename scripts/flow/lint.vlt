`verilator_config
// simulation stand-ins for the ECP5 cells, not design code
lint_off -file "*tests/top_io/ecp5_models.sv"
lint_off -rule ZERODLY -file "*tests/top_io/ecp5_models.sv"
// small modules sit in the file of the module that uses them
lint_off -rule DECLFILENAME
// outputs left open on purpose are listed at each instance
lint_off -rule PINCONNECTEMPTY
// reset outputs are also sampled as levels, by the done and up synchronizers
lint_off -rule SYNCASYNCNET
// a record lists components 0 to 2 from its most significant end
lint_off -rule ASCRANGE -file "*rtl/lane/lane_pkg.sv"
// the quad720 lanes leave the pair's seam and merge ports at their defaults
lint_off -rule PINMISSING -file "*rtl/top/kbgs_top.sv"
// seam and merge inputs are unused outside a pair, and the wide record
// and statistics words are read in part
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect_noise.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect_threshold.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/mixture.sv"
// the latency constants are read by the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/lane/mixture.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/lane/lane_flag.sv"
