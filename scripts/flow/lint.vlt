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
// pair links, unused by a lane outside a pair (quad720)
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'seam_out_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'seam_in_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'seam_in_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'seam_send'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'seam_take'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'seam_slot'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'ad_in_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'ad_in_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'candidate_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'candidate_h'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'candidate_v'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'candidate_row'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect_noise.sv" -match "*'partner_bin'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect_noise.sv" -match "*'partner_blocks'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'pair_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'pair_rows'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'held_pending'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'hold_report'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'feed_done'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'drain_wait'*"
// pair links that only one side of a pair reads, or reads in part
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'merge_in_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'merge_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'decide_in_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'decide_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'scan_ready_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'scan_start_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'scan_bin_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'scan_blocks_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'reference_next'*"
// the counts link is not read by the lane in either image
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'counts_in_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'counts_in'*"
// status outputs of the codec, detection and FIFOs that the lane does not need
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'decisions_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'decoder_done'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'decoder_error'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'encoder_done'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'encoder_error'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'length_coded'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'pixel_level'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect.sv" -match "*'flush_done'*"
// words read in part
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'lines_completed'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'command_line'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'mask_word'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane.sv" -match "*'held_address'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/detect_threshold.sv" -match "*'block_item'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/mixture.sv" -match "*'matched_component'*"
// the pair halves the line width, so bit 0 is dropped
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/lane_pair.sv" -match "*'width'*"
// the latency constants are read by the testbenches
lint_off -rule UNUSEDPARAM -file "*rtl/lane/mixture.sv" -match "*'LATENCY'*"
lint_off -rule UNUSEDPARAM -file "*rtl/lane/lane_flag.sv" -match "*'LATENCY'*"
