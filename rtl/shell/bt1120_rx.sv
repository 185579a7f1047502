// BT.1120 receiver for one camera. The camera side finds the timing codes,
// validates each line and writes it into two dual-clock line FIFOs, which the
// lane side reads out as stream ports A and B. In quad720 port A uses both
// FIFOs in turn, and in dual1080 each port has its own window and FIFO. A
// lane-domain timeout on the camera's code activity raises cam_lost and holds
// the camera side and the FIFOs in reset until codes return.
module bt1120_rx (
    input  logic        cam_clk,
    input  logic [15:0] cam_data,

    input  logic        lane_clk,
    input  logic        arst_soft,
    input  logic        arst_lane_a,
    input  logic        arst_lane_b,
    input  logic        split_mode,
    // Whole registers come in, and only their receiver fields are used
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] frame_size,
    input  logic [31:0] rx_control,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic        a_valid,
    input  logic        a_ready,
    output logic [9:0]  a_data,
    output logic        b_valid,
    input  logic        b_ready,
    output logic [9:0]  b_data,

    output logic        cam_lost,
    output logic        rx_reset
);
    localparam int DEPTH_LOG2 = 10;

    // resets
    // Port B's lane only owns this receiver in dual1080. In quad720 its
    // reset belongs to the neighbouring lane and must not reach here.
    logic rx_arst, line_arst;
    logic lane_rst_rx, lane_rst_line, cam_rst_rx, cam_rst_bridge, cam_rst_line;
    logic [1:0] fifo_wr_rst, fifo_rd_rst;

    assign rx_arst   = arst_soft || arst_lane_a || (split_mode && arst_lane_b);
    assign line_arst = rx_arst || cam_lost;

    reset_bridge u_lane_rx   (.clk(lane_clk), .arst(rx_arst),   .rst(lane_rst_rx));
    reset_bridge u_lane_line (.clk(lane_clk), .arst(line_arst), .rst(lane_rst_line));
    reset_bridge u_cam_rx    (.clk(cam_clk),  .arst(rx_arst),   .rst(cam_rst_rx));
    reset_bridge u_cam_line  (.clk(cam_clk),  .arst(line_arst), .rst(cam_rst_bridge));

    assign cam_rst_line = cam_rst_bridge || fifo_wr_rst[0] || fifo_wr_rst[1];
    assign rx_reset     = lane_rst_line || fifo_rd_rst[0] || fifo_rd_rst[1];

    // code detection
    logic       code, code_good, code_f, code_v, code_h, activity;
    logic [7:0] luma_now, luma_old;

    rx_decode u_decode (
        .clk       (cam_clk),
        .rst       (cam_rst_rx),
        .cam_data  (cam_data),
        .code      (code),
        .code_good (code_good),
        .code_f    (code_f),
        .code_v    (code_v),
        .code_h    (code_h),
        .luma_now  (luma_now),
        .luma_old  (luma_old),
        .activity  (activity)
    );

    // settings into the camera domain
    logic        enable, check_lines, split;
    logic [11:0] width, height;
    logic        settings_changed;

    rx_config_sync #(.WIDTH(27)) u_settings (
        .lane_clk    (lane_clk),
        .lane_rst    (lane_rst_line),
        .lane_value  ({split_mode, rx_control[1:0], frame_size[27:16], frame_size[11:0]}),
        .cam_clk     (cam_clk),
        .cam_rst     (cam_rst_line),
        .cam_value   ({split, check_lines, enable, height, width}),
        .cam_changed (settings_changed)
    );

    // line engine
    logic [1:0]            fifo_valid;
    logic [9:0]            fifo_data0, fifo_data1;
    logic [DEPTH_LOG2:0]   fifo_level0, fifo_level1;

    rx_line #(.DEPTH_LOG2(DEPTH_LOG2)) u_line (
        .clk              (cam_clk),
        .rst              (cam_rst_line),
        .enable           (enable),
        .check_lines      (check_lines),
        .split            (split),
        .width            (width),
        .height           (height),
        .settings_changed (settings_changed),
        .code             (code),
        .code_good        (code_good),
        .code_f           (code_f),
        .code_v           (code_v),
        .code_h           (code_h),
        .luma_now         (luma_now),
        .luma_old         (luma_old),
        .fifo_valid       (fifo_valid),
        .fifo_data0       (fifo_data0),
        .fifo_data1       (fifo_data1),
        .fifo_level0      (fifo_level0),
        .fifo_level1      (fifo_level1)
    );

    // line FIFOs
    // The line engine works from the write level alone, and the lane side
    // needs no level, so wr_ready and rd_level are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    logic [1:0] read_valid, read_ready;
    logic [9:0] read_data0, read_data1;

    dc_fifo #(.WIDTH(10), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo0 (
        .arst        (line_arst),
        .wr_clk      (cam_clk),
        .wr_valid    (fifo_valid[0]),
        .wr_ready    (),
        .wr_data     (fifo_data0),
        .wr_level    (fifo_level0),
        .wr_in_reset (fifo_wr_rst[0]),
        .rd_clk      (lane_clk),
        .rd_valid    (read_valid[0]),
        .rd_ready    (read_ready[0]),
        .rd_data     (read_data0),
        .rd_level    (),
        .rd_in_reset (fifo_rd_rst[0])
    );

    dc_fifo #(.WIDTH(10), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo1 (
        .arst        (line_arst),
        .wr_clk      (cam_clk),
        .wr_valid    (fifo_valid[1]),
        .wr_ready    (),
        .wr_data     (fifo_data1),
        .wr_level    (fifo_level1),
        .wr_in_reset (fifo_wr_rst[1]),
        .rd_clk      (lane_clk),
        .rd_valid    (read_valid[1]),
        .rd_ready    (read_ready[1]),
        .rd_data     (read_data1),
        .rd_level    (),
        .rd_in_reset (fifo_rd_rst[1])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // stream ports
    // split_mode is fixed per image, so it is used directly on this side
    logic read_select;

    always_ff @(posedge lane_clk or posedge rx_reset)
        if (rx_reset)                                  read_select <= 1'b0;
        else if (!split_mode && a_valid && a_ready)    read_select <= !read_select;

    assign a_valid       = split_mode ? read_valid[0] : read_valid[read_select];
    assign a_data        = split_mode || !read_select ? read_data0 : read_data1;
    assign b_valid       = split_mode && read_valid[1];
    assign b_data        = read_data1;
    assign read_ready[0] = split_mode ? a_ready : a_ready && !read_select;
    assign read_ready[1] = split_mode ? b_ready : a_ready && read_select;

    // camera loss
    rx_loss u_loss (
        .clk      (lane_clk),
        .rst      (lane_rst_rx),
        .activity (activity),
        .enable   (rx_control[0]),
        .timeout  (rx_control[31:16]),
        .cam_lost (cam_lost)
    );
endmodule
