// Two lanes that share one camera in dual1080, the left lane owning columns 0 to
// W/2 - 1 and the right lane the rest. Each lane keeps its own half line in its
// own SDRAM. The seam link carries the decoded component 0 and luma of each
// lane's edge column to the other, and the right lane matches one line behind.
module lane_pair import lane_pkg::*; #(
    parameter int FIRST_LANE = 0,
    parameter int CAMERA     = 0,
    parameter int MAX_WIDTH  = 960,
    parameter int MAX_HEIGHT = 1080
) (
    input  logic        clk,
    input  logic [1:0]  rst,

    // receiver window ports, 0 left and 1 right
    input  logic [1:0]  s_valid,
    output logic [1:0]  s_ready,
    input  logic [9:0]  s_data [2],
    input  logic [1:0]  stream_in_reset,
    input  logic [1:0]  cam_lost,

    // configuration, width of the whole line
    input  logic [11:0] width,
    input  logic [11:0] height,
    input  logic        frame_size_write,
    input  logic [7:0]  k1,
    input  logic [7:0]  k2,
    input  logic [5:0]  kbf,
    input  logic [5:0]  vinit,
    input  logic [5:0]  winit,
    input  logic [7:0]  q0,
    input  logic [7:0]  q1,
    input  logic [7:0]  q2,
    input  logic [7:0]  a_gain,
    input  logic [7:0]  f_frac,

    // DMA ports
    output logic [1:0]  cmd_valid,
    input  logic [1:0]  cmd_ready,
    output logic [31:0] cmd_data [2],
    output logic [1:0]  wr_valid,
    input  logic [1:0]  wr_ready,
    output logic [31:0] wr_data [2],
    output logic [1:0]  wr_abort,
    input  logic [1:0]  rd_valid,
    output logic [1:0]  rd_ready,
    input  logic [31:0] rd_data [2],
    input  logic [1:0]  done_valid,
    input  logic [1:0]  done_code [2],
    input  logic [1:0]  dma_up,

    // payloads
    output logic [1:0]  pay_valid,
    input  logic [1:0]  pay_ready,
    output logic [31:0] pay_data [2],
    output logic [1:0]  pay_last,
    input  logic [1:0]  pay_fifo_in_reset,
    output logic [1:0]  payload_full_drop,

    // status
    output logic [31:0] frames_done [2],
    output logic [31:0] frames_abandoned [2],
    output logic [31:0] lines_skipped [2],
    output logic [31:0] lines_passed [2],
    output logic [31:0] lines_raw [2],
    output logic [31:0] lines_learned [2],
    output logic [7:0]  threshold_now [2],
    output logic [1:0]  event_done,
    output logic [1:0]  event_abandoned,
    output logic [1:0]  event_skip
);
    // a reset of either lane resets both
    logic pair_reset;

    assign pair_reset = |rst;

    logic [11:0] half_width;

    assign half_width = {1'b0, width[11:1]};

    logic [1:0]  seam_valid, seam_ready, seam_room;
    logic [31:0] seam_data [2];
    logic [1:0]  lane_valid, lane_ready;
    logic [9:0]  lane_data [2];

    // Every link has one register stage each way, since the two lanes are placed
    // apart. The in-step noise scan counts on exactly one stage in both directions.
    logic [1:0]   link_valid, ad_valid, ad_link_valid;
    logic [31:0]  link_data [2];
    logic [7:0]   ad_data [2], ad_link_data [2];
    logic [1:0]   merge_valid, merge_link_valid, decide_valid, decide_link_valid;
    logic [319:0] merge_data [2], merge_link_data [2];
    logic [63:0]  decide_data [2], decide_link_data [2];
    logic [1:0]   scan_ready, scan_start, scan_ready_link, scan_start_link;
    logic [19:0]  scan_bin [2], scan_blocks [2], scan_bin_link [2], scan_blocks_link [2];
    logic [1:0]   counts_valid, counts_link_valid;
    logic [47:0]  counts_data [2], counts_link_data [2];
    pair_link_t   control [2], control_link [2];

    // The seam room is registered in the receiving lane and once more here, so
    // the sender's slot decision starts from a flop near it.
    always_ff @(posedge clk) begin
        seam_room         <= pair_reset ? 2'b00 : seam_ready;
        link_valid        <= pair_reset ? 2'b00 : seam_valid;
        link_data         <= seam_data;
        ad_link_valid     <= pair_reset ? 2'b00 : ad_valid;
        ad_link_data      <= ad_data;
        merge_link_valid  <= pair_reset ? 2'b00 : merge_valid;
        merge_link_data   <= merge_data;
        decide_link_valid <= pair_reset ? 2'b00 : decide_valid;
        decide_link_data  <= decide_data;
        scan_ready_link   <= pair_reset ? 2'b00 : scan_ready;
        scan_start_link   <= pair_reset ? 2'b00 : scan_start;
        scan_bin_link     <= scan_bin;
        scan_blocks_link  <= scan_blocks;
        counts_link_valid <= pair_reset ? 2'b00 : counts_valid;
        counts_link_data  <= counts_data;
        control_link[0]   <= pair_reset ? '0 : control[0];
        control_link[1]   <= pair_reset ? '0 : control[1];
    end

    for (genvar side = 0; side < 2; side++) begin : g_side
        pair_window #(.RIGHT(side == 1)) u_window (
            .clk,
            .rst(pair_reset),
            .half_width,
            .in_valid(s_valid[side]),
            .in_ready(s_ready[side]),
            .in_data(s_data[side]),
            .out_valid(lane_valid[side]),
            .out_ready(lane_ready[side]),
            .out_data(lane_data[side])
        );

        lane #(
            .LANE(FIRST_LANE + side),
            .CAMERA(CAMERA),
            .MAX_WIDTH(MAX_WIDTH),
            .MAX_HEIGHT(MAX_HEIGHT),
            .PAIRED(1'b1),
            .RIGHT(side == 1)
        ) u_lane (
            .clk,
            .rst(pair_reset),
            .s_valid(lane_valid[side]),
            .s_ready(lane_ready[side]),
            .s_data(lane_data[side]),
            .stream_in_reset(stream_in_reset[side]),
            .cam_lost(cam_lost[side]),
            .width(half_width),
            .height,
            .frame_size_write,
            .k1,
            .k2,
            .kbf,
            .vinit,
            .winit,
            .q0,
            .q1,
            .q2,
            .a_gain,
            .f_frac,
            .cmd_valid(cmd_valid[side]),
            .cmd_ready(cmd_ready[side]),
            .cmd_data(cmd_data[side]),
            .wr_valid(wr_valid[side]),
            .wr_ready(wr_ready[side]),
            .wr_data(wr_data[side]),
            .wr_abort(wr_abort[side]),
            .rd_valid(rd_valid[side]),
            .rd_ready(rd_ready[side]),
            .rd_data(rd_data[side]),
            .done_valid(done_valid[side]),
            .done_code(done_code[side]),
            .dma_up(dma_up[side]),
            .pay_valid(pay_valid[side]),
            .pay_ready(pay_ready[side]),
            .pay_data(pay_data[side]),
            .pay_last(pay_last[side]),
            .pay_fifo_in_reset(pay_fifo_in_reset[side]),
            .payload_full_drop(payload_full_drop[side]),
            .frames_done(frames_done[side]),
            .frames_abandoned(frames_abandoned[side]),
            .lines_skipped(lines_skipped[side]),
            .lines_passed(lines_passed[side]),
            .lines_raw(lines_raw[side]),
            .lines_learned(lines_learned[side]),
            .threshold_now(threshold_now[side]),
            .event_done(event_done[side]),
            .event_abandoned(event_abandoned[side]),
            .event_skip(event_skip[side]),
            .seam_out_valid(seam_valid[side]),
            .seam_out_ready(seam_room[1 - side]),
            .seam_out_data(seam_data[side]),
            .seam_in_valid(link_valid[1 - side]),
            .seam_in_ready(seam_ready[side]),
            .seam_in_data(link_data[1 - side]),
            .ad_out_valid(ad_valid[side]),
            .ad_out_data(ad_data[side]),
            .ad_in_valid(ad_link_valid[1 - side]),
            .ad_in_data(ad_link_data[1 - side]),
            .merge_out_valid(merge_valid[side]),
            .merge_out(merge_data[side]),
            .merge_in_valid(merge_link_valid[1 - side]),
            .merge_in(merge_link_data[1 - side]),
            .decide_out_valid(decide_valid[side]),
            .decide_out(decide_data[side]),
            .decide_in_valid(decide_link_valid[1 - side]),
            .decide_in(decide_link_data[1 - side]),
            .scan_ready_out(scan_ready[side]),
            .scan_start_out(scan_start[side]),
            .scan_bin_out(scan_bin[side]),
            .scan_blocks_out(scan_blocks[side]),
            .scan_ready_in(scan_ready_link[1 - side]),
            .scan_start_in(scan_start_link[1 - side]),
            .scan_bin_in(scan_bin_link[1 - side]),
            .scan_blocks_in(scan_blocks_link[1 - side]),
            .counts_out_valid(counts_valid[side]),
            .counts_out(counts_data[side]),
            .counts_in_valid(counts_link_valid[1 - side]),
            .counts_in(counts_link_data[1 - side]),
            .pair_out(control[side]),
            .pair_in(control_link[1 - side])
        );
    end

`ifndef SYNTHESIS
    // Both lanes end every frame the same way, with the same lines passed over,
    // skipped and learned, as the left lane decided them for both.
    typedef struct packed {
        logic        abandoned;
        logic [31:0] skipped, passed, learned;
    } frame_end_t;

    frame_end_t ended [2][$];

    always @(posedge clk)
        if (pair_reset) begin
            ended[0].delete();
            ended[1].delete();
        end else begin
            for (int side = 0; side < 2; side++)
                if (event_done[side] || event_abandoned[side])
                    ended[side].push_back({event_abandoned[side], lines_skipped[side], lines_passed[side],
                                           lines_learned[side]});
            if (ended[0].size() != 0 && ended[1].size() != 0) begin
                if (ended[0][0] != ended[1][0])
                    $error("lane_pair: the lanes ended a frame differently, abandoned %0d and %0d, skipped %0d and %0d, passed %0d and %0d, learned %0d and %0d",
                           ended[0][0].abandoned, ended[1][0].abandoned, ended[0][0].skipped, ended[1][0].skipped,
                           ended[0][0].passed, ended[1][0].passed, ended[0][0].learned, ended[1][0].learned);
                void'(ended[0].pop_front());
                void'(ended[1].pop_front());
            end
        end
`endif
endmodule
