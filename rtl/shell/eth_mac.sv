// Ethernet block of the shell: the four lane payload FIFOs, the
// transmitter, the receive counters and the crossings of settings and
// counters to and from the lane clock. arst_mac (global or MAC soft reset)
// resets both sides of every payload FIFO and, through rst_eth and rst_rx
// from the clock and reset unit, the eth and rx logic. arst_lane[k] resets
// FIFO k alone, and the transmitter drops that lane without being reset.
// The lane side of every crossing follows arst_mac through its own bridge.
module eth_mac #(
    parameter int FIFO_DEPTH_LOG2 = 9
) (
    input  logic             arst_mac,
    input  logic [3:0]       arst_lane,
    input  logic             rst_eth,
    input  logic             rst_rx,
    input  logic             rst_regfile,

    // lane clock side
    input  logic             clk_lane,
    input  logic [3:0]       pay_valid,
    output logic [3:0]       pay_ready,
    input  logic [3:0][31:0] pay_data,
    input  logic [3:0]       pay_last,
    output logic [3:0]       pay_fifo_in_reset,

    input  logic [47:0]      mac_dst,
    input  logic [47:0]      mac_src,
    input  logic [31:0]      ip_src,
    input  logic [31:0]      ip_dst,
    input  logic [15:0]      udp_src_port,
    input  logic [15:0]      udp_dst_port,
    input  logic             tx_enable,

    output logic             mac_up,
    output logic [31:0]      tx_frames,
    output logic [15:0]      tx_dropped,
    output logic [15:0]      tx_bad,
    output logic [31:0]      rx_good,
    output logic [31:0]      rx_bad,
    output logic [3:0][15:0] pay_cut,

    // transmit, eth clock
    input  logic             clk_eth,
    output logic [3:0]       tx_data_rise,
    output logic [3:0]       tx_data_fall,
    output logic             tx_ctl_rise,
    output logic             tx_ctl_fall,

    // receive, after the input DDR cells
    input  logic             rx_clk,
    input  logic [3:0]       rx_data_rise,
    input  logic [3:0]       rx_data_fall,
    input  logic             rx_ctl_rise,
    input  logic             rx_ctl_fall
);
    // lane side reset
    logic lane_rst;

    reset_bridge u_lane_reset (.clk(clk_lane), .arst(arst_mac), .rst(lane_rst));

    // payload FIFOs
    logic [3:0]       rd_valid, rd_ready, rd_last, rd_length_ok, rd_packet, rd_in_reset;
    logic [3:0][31:0] rd_data;

    for (genvar k = 0; k < 4; k++) begin : g_lane
        eth_payload_fifo #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) u_fifo (
            .arst         (arst_mac || arst_lane[k]),
            .lane_clk     (clk_lane),
            .pay_valid    (pay_valid[k]),
            .pay_ready    (pay_ready[k]),
            .pay_data     (pay_data[k]),
            .pay_last     (pay_last[k]),
            .pay_in_reset (pay_fifo_in_reset[k]),
            .eth_clk      (clk_eth),
            .rd_valid     (rd_valid[k]),
            .rd_ready     (rd_ready[k]),
            .rd_data      (rd_data[k]),
            .rd_last      (rd_last[k]),
            .rd_length_ok (rd_length_ok[k]),
            .rd_packet    (rd_packet[k]),
            .rd_in_reset  (rd_in_reset[k])
        );
    end

    // payloads cut by a FIFO reset
    // These count on the register file's reset, because a MAC or lane reset
    // is what cuts a payload. The FIFO reset is synchronized before use and
    // only its rising edge counts. pay_ready is low from the first moment
    // of the reset, so the open flag holds until the edge is seen.
    for (genvar k = 0; k < 4; k++) begin : g_cut
        logic in_reset, in_reset_last, writing;

        sync_bit u_in_reset (.clk(clk_lane), .rst(rst_regfile), .d(pay_fifo_in_reset[k]), .q(in_reset));

        always_ff @(posedge clk_lane or posedge rst_regfile)
            if (rst_regfile) begin
                in_reset_last <= 1'b0;
                writing       <= 1'b0;
                pay_cut[k]    <= '0;
            end else begin
                in_reset_last <= in_reset;
                if (in_reset && !in_reset_last) begin
                    writing <= 1'b0;
                    if (writing) pay_cut[k] <= pay_cut[k] + 1'b1;
                end else if (pay_valid[k] && pay_ready[k]) begin
                    writing <= !pay_last[k];
                end
            end
    end

    // settings to the eth clock
    localparam int CFG_WIDTH = 1 + 48 + 48 + 32 + 32 + 16 + 16;

    logic [CFG_WIDTH-1:0] cfg_eth;
    logic [47:0] eth_mac_dst, eth_mac_src;
    logic [31:0] eth_ip_src, eth_ip_dst;
    logic [15:0] eth_src_port, eth_dst_port;
    logic        eth_tx_enable, tx_idle;

    eth_cfg_sync #(.WIDTH(CFG_WIDTH)) u_cfg_sync (
        .lane_clk   (clk_lane),
        .lane_rst   (lane_rst),
        .lane_value ({tx_enable, mac_dst, mac_src, ip_src, ip_dst, udp_src_port, udp_dst_port}),
        .eth_clk    (clk_eth),
        .eth_rst    (rst_eth),
        .eth_accept (tx_idle),
        .eth_value  (cfg_eth)
    );

    assign {eth_tx_enable, eth_mac_dst, eth_mac_src, eth_ip_src, eth_ip_dst,
            eth_src_port, eth_dst_port} = cfg_eth;

    // transmitter
    logic frame_sent, payload_dropped, payload_bad;

    eth_tx u_tx (
        .clk             (clk_eth),
        .rst             (rst_eth),
        .mac_dst         (eth_mac_dst),
        .mac_src         (eth_mac_src),
        .ip_src          (eth_ip_src),
        .ip_dst          (eth_ip_dst),
        .udp_src_port    (eth_src_port),
        .udp_dst_port    (eth_dst_port),
        .tx_enable       (eth_tx_enable),
        .idle            (tx_idle),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .rd_last         (rd_last),
        .rd_length_ok    (rd_length_ok),
        .rd_packet       (rd_packet),
        .rd_in_reset     (rd_in_reset),
        .rd_ready        (rd_ready),
        .txd_rise        (tx_data_rise),
        .txd_fall        (tx_data_fall),
        .tx_ctl_rise     (tx_ctl_rise),
        .tx_ctl_fall     (tx_ctl_fall),
        .frame_sent      (frame_sent),
        .payload_dropped (payload_dropped),
        .payload_bad     (payload_bad)
    );

    // receive checker
    logic frame_good, frame_bad;

    eth_rx u_rx (
        .clk         (rx_clk),
        .rst         (rst_rx),
        .rxd_rise    (rx_data_rise),
        .rxd_fall    (rx_data_fall),
        .rx_ctl_rise (rx_ctl_rise),
        .rx_ctl_fall (rx_ctl_fall),
        .frame_good  (frame_good),
        .frame_bad   (frame_bad)
    );

    // counters to the lane clock
    eth_count_cross #(.WIDTH(32)) u_tx_frames (
        .src_clk(clk_eth), .src_rst(rst_eth), .src_increment(frame_sent),
        .dst_clk(clk_lane), .dst_rst(lane_rst), .dst_count(tx_frames));

    eth_count_cross #(.WIDTH(16)) u_tx_dropped (
        .src_clk(clk_eth), .src_rst(rst_eth), .src_increment(payload_dropped),
        .dst_clk(clk_lane), .dst_rst(lane_rst), .dst_count(tx_dropped));

    eth_count_cross #(.WIDTH(16)) u_tx_bad (
        .src_clk(clk_eth), .src_rst(rst_eth), .src_increment(payload_bad),
        .dst_clk(clk_lane), .dst_rst(lane_rst), .dst_count(tx_bad));

    eth_count_cross #(.WIDTH(32)) u_rx_good (
        .src_clk(rx_clk), .src_rst(rst_rx), .src_increment(frame_good),
        .dst_clk(clk_lane), .dst_rst(lane_rst), .dst_count(rx_good));

    eth_count_cross #(.WIDTH(32)) u_rx_bad (
        .src_clk(rx_clk), .src_rst(rst_rx), .src_increment(frame_bad),
        .dst_clk(clk_lane), .dst_rst(lane_rst), .dst_count(rx_bad));

    // MAC out of reset on every clock
    logic eth_side_up, eth_up;

    always_ff @(posedge clk_eth or posedge rst_eth)
        if (rst_eth) eth_side_up <= 1'b0;
        else         eth_side_up <= !(|rd_in_reset);

    sync_bit u_eth_up (.clk(clk_lane), .rst(lane_rst), .d(eth_side_up), .q(eth_up));

    always_ff @(posedge clk_lane or posedge lane_rst)
        if (lane_rst) mac_up <= 1'b0;
        else          mac_up <= eth_up && !(|pay_fifo_in_reset);
endmodule
