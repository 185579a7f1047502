// Shell of both images: the four camera receivers, the four SDRAM channels,
// the MAC with its payload FIFOs and receive counters, and the SPI register
// file. It is placed once for both images, so its netlist must not depend on
// the image. The image reaches it only through the split_mode input, and the
// routing of receiver ports to lanes is done in the lane region. Every
// lane-side port is in the lane clock domain.
module kbgs_shell #(
    parameter logic [7:0] VERSION = 8'h01,
    parameter int SDRAM_POWERUP_PS = 100_000_000
) (
    // clocks
    input  logic             clk_lane,
    input  logic             clk_sdram,
    input  logic             clk_eth,
    input  logic             rx_clk,
    input  logic [3:0]       camera_clk,

    // resets
    input  logic             rst_regfile,
    input  logic [3:0]       rst_rx_lane,
    input  logic             rst_eth,
    input  logic             rst_rx,
    input  logic [3:0]       arst_receiver,
    input  logic [3:0]       arst_lane,
    input  logic [3:0]       arst_sdram,
    input  logic             arst_mac,
    output logic [12:0]      soft_reset_start,
    input  logic [12:0]      soft_reset_done,

    // board side, after the I/O cells
    input  logic [15:0]      camera_data [4],

    output logic             sd_cke    [4],
    output logic             sd_cs_n   [4],
    output logic             sd_ras_n  [4],
    output logic             sd_cas_n  [4],
    output logic             sd_we_n   [4],
    output logic [1:0]       sd_ba     [4],
    output logic [12:0]      sd_a      [4],
    output logic [3:0]       sd_dqm    [4],
    output logic [31:0]      sd_dq_out [4],
    output logic             sd_dq_oe  [4],
    input  logic [31:0]      sd_dq_in  [4],

    output logic [3:0]       tx_data_rise,
    output logic [3:0]       tx_data_fall,
    output logic             tx_ctl_rise,
    output logic             tx_ctl_fall,
    input  logic [3:0]       rx_data_rise,
    input  logic [3:0]       rx_data_fall,
    input  logic             rx_ctl_rise,
    input  logic             rx_ctl_fall,

    output logic             mdc_out,
    output logic             mdio_out,
    output logic             mdio_oe,
    input  logic             mdio_in,
    output logic             phy_rst_n_out,
    input  logic             spi_sck_in,
    input  logic             spi_cs_n_in,
    input  logic             spi_mosi_in,
    output logic             spi_miso_out,
    output logic             spi_irq,

    // lane side
    input  logic             split_mode,

    // port A of every receiver, port B of receivers 0 and 2
    output logic [3:0]       port_a_valid,
    input  logic [3:0]       port_a_ready,
    output logic [3:0][9:0]  port_a_data,
    output logic [1:0]       port_b_valid,
    input  logic [1:0]       port_b_ready,
    output logic [1:0][9:0]  port_b_data,
    output logic [3:0]       receiver_in_reset,
    output logic [3:0]       receiver_cam_lost,

    input  logic [3:0]       dma_cmd_valid,
    output logic [3:0]       dma_cmd_ready,
    input  logic [3:0][31:0] dma_cmd_data,
    input  logic [3:0]       dma_wr_valid,
    output logic [3:0]       dma_wr_ready,
    input  logic [3:0][31:0] dma_wr_data,
    input  logic [3:0]       dma_wr_abort,
    output logic [3:0]       dma_rd_valid,
    input  logic [3:0]       dma_rd_ready,
    output logic [3:0][31:0] dma_rd_data,
    output logic [3:0]       dma_done_valid,
    output logic [3:0][1:0]  dma_done_code,
    output logic [3:0]       dma_up,

    input  logic [3:0]       pay_valid,
    output logic [3:0]       pay_ready,
    input  logic [3:0][31:0] pay_data,
    input  logic [3:0]       pay_last,
    output logic [3:0]       pay_fifo_in_reset,
    input  logic [3:0]       payload_full_drop,

    output logic [3:0][11:0] cfg_width,
    output logic [3:0][11:0] cfg_height,
    output logic [3:0]       cfg_frame_size_write,
    output logic [7:0]       cfg_k1,
    output logic [7:0]       cfg_k2,
    output logic [5:0]       cfg_kbf,
    output logic [5:0]       cfg_vinit,
    output logic [5:0]       cfg_winit,
    output logic [7:0]       cfg_q0,
    output logic [7:0]       cfg_q1,
    output logic [7:0]       cfg_q2,
    output logic [7:0]       cfg_a_gain,
    output logic [7:0]       cfg_f_frac,

    input  logic [3:0][31:0] status_frames_done,
    input  logic [3:0][31:0] status_frames_abandoned,
    input  logic [3:0][31:0] status_lines_skipped,
    input  logic [3:0][31:0] status_lines_passed,
    input  logic [3:0][31:0] status_lines_raw,
    input  logic [3:0][7:0]  status_threshold_now,
    input  logic [3:0]       event_done,
    input  logic [3:0]       event_abandoned,
    input  logic [3:0]       event_skip
);
    // register file
    logic [3:0][31:0] frame_size, rx_control, rx_errors, dma_words, dma_busy;
    logic [47:0]      mac_dst, mac_src;
    logic [31:0]      ip_src, ip_dst;
    logic [15:0]      udp_src_port, udp_dst_port;
    logic             tx_enable;
    logic [31:0]      eth_tx_frames, eth_rx_good, eth_rx_bad;
    logic [15:0]      eth_tx_dropped, eth_tx_bad;
    logic [3:0][15:0] payload_cut;
    logic [3:0]       frame_start_down;
    logic [3:0]       full_drop;

    spi_regs #(.VERSION(VERSION)) u_regs (
        .clk                   (clk_lane),
        .rst                   (rst_regfile),
        .spi_sck_in,
        .spi_cs_n_in,
        .spi_mosi_in,
        .spi_miso_out,
        .spi_irq,
        .phy_rst_n_out,
        .mdc_out,
        .mdio_out,
        .mdio_oe,
        .mdio_in,
        .split_mode,
        .soft_reset_start,
        .soft_reset_done,
        .irq_event             ({event_skip, event_abandoned, event_done}),
        .mac_dst,
        .mac_src,
        .ip_src,
        .ip_dst,
        .udp_src_port,
        .udp_dst_port,
        .tx_enable,
        .match_k1              (cfg_k1),
        .match_k2              (cfg_k2),
        .model_kbf             (cfg_kbf),
        .model_init_variance   (cfg_vinit),
        .model_init_weight     (cfg_winit),
        .threshold_q0          (cfg_q0),
        .threshold_q1          (cfg_q1),
        .threshold_q2          (cfg_q2),
        .adapt_noise_gain      (cfg_a_gain),
        .adapt_sudden_fraction (cfg_f_frac),
        .frame_size,
        .frame_size_write      (cfg_frame_size_write),
        .rx_control,
        .lane_frames           (status_frames_done),
        .lane_abandoned        (status_frames_abandoned),
        .lane_lines_skipped    (status_lines_skipped),
        .lane_lines_passed     (status_lines_passed),
        .lane_lines_raw        (status_lines_raw),
        .rx_errors,
        .threshold_now         (status_threshold_now),
        .dma_words,
        .dma_busy,
        .payload_cut,
        .frame_start_down,
        .full_drop,
        .eth_tx_frames,
        .eth_tx_dropped,
        .eth_tx_bad,
        .eth_rx_good,
        .eth_rx_bad
    );

    for (genvar k = 0; k < 4; k++) begin : g_size
        assign cfg_width[k]  = frame_size[k][11:0];
        assign cfg_height[k] = frame_size[k][27:16];
    end

    // receivers
    // Port B of receivers 0 and 2 feeds the right lane of a pair, so its
    // reset source is the next lane's. Receivers 1 and 3 have no port B
    // reader in either image and take their own lane's source there.
    logic [3:0]      rx_a_valid, rx_a_ready, rx_b_ready, rx_lost, rx_in_reset;
    logic [3:0][9:0] rx_a_data;
    // port B of receivers 1 and 3 is never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0]      rx_b_valid;
    logic [3:0][9:0] rx_b_data;
    /* verilator lint_on UNUSEDSIGNAL */

    for (genvar k = 0; k < 4; k++) begin : g_rx
        localparam int PARTNER = (k % 2 == 0) ? k + 1 : k;

        bt1120_rx u_rx (
            .cam_clk     (camera_clk[k]),
            .cam_data    (camera_data[k]),
            .lane_clk    (clk_lane),
            .arst_soft   (arst_receiver[k]),
            .arst_lane_a (arst_lane[k]),
            .arst_lane_b (arst_lane[PARTNER]),
            .split_mode,
            .frame_size  (frame_size[k]),
            .rx_control  (rx_control[k]),
            .a_valid     (rx_a_valid[k]),
            .a_ready     (rx_a_ready[k]),
            .a_data      (rx_a_data[k]),
            .b_valid     (rx_b_valid[k]),
            .b_ready     (rx_b_ready[k]),
            .b_data      (rx_b_data[k]),
            .cam_lost    (rx_lost[k]),
            .rx_reset    (rx_in_reset[k])
        );
    end

    assign receiver_in_reset = rx_in_reset;
    assign receiver_cam_lost = rx_lost;

    // stream ports
    // Every receiver port that either image reads leaves through its own
    // register slice, and the lane region routes them, so both images share
    // this netlist. The slice registers valid, data and ready, because a
    // lane's ready depends on the word it is offered, and the loop from the
    // line FIFO's block RAM through the lane and back to the FIFO's read
    // pointer would otherwise cross the device twice in one lane clock.
    for (genvar k = 0; k < 4; k++) begin : g_port_a
        // emptied with the FIFOs behind it when the receiver is reset
        kbgs_stream_slice u_slice (
            .clk       (clk_lane),
            .rst       (rx_in_reset[k]),
            .in_valid  (rx_a_valid[k]),
            .in_ready  (rx_a_ready[k]),
            .in_data   (rx_a_data[k]),
            .out_valid (port_a_valid[k]),
            .out_ready (port_a_ready[k]),
            .out_data  (port_a_data[k])
        );
    end

    for (genvar pair = 0; pair < 2; pair++) begin : g_port_b
        kbgs_stream_slice u_slice (
            .clk       (clk_lane),
            .rst       (rx_in_reset[2 * pair]),
            .in_valid  (rx_b_valid[2 * pair]),
            .in_ready  (rx_b_ready[2 * pair]),
            .in_data   (rx_b_data[2 * pair]),
            .out_valid (port_b_valid[pair]),
            .out_ready (port_b_ready[pair]),
            .out_data  (port_b_data[pair])
        );

        // Port B of receivers 1 and 3 is drained rather than held, so a
        // camera left on an idle receiver in dual1080 fills no FIFO.
        assign rx_b_ready[2 * pair + 1] = 1'b1;
    end

    // receive error counters
    // Failed line ends are counted as port A hands them to its lane, and
    // camera timeouts at each rising edge of cam_lost. The line end is
    // registered first, because the FIFO's block RAM output is late.
    for (genvar k = 0; k < 4; k++) begin : g_rx_errors
        logic [15:0] failed_lines, timeouts;
        logic        lost_seen, failed_end;

        always_ff @(posedge clk_lane or posedge rst_rx_lane[k])
            if (rst_rx_lane[k]) begin
                failed_lines <= '0;
                timeouts     <= '0;
                lost_seen    <= 1'b0;
                failed_end   <= 1'b0;
            end else begin
                failed_end <= rx_a_valid[k] && rx_a_ready[k] && rx_a_data[k][9:8] == 2'd2 && !rx_a_data[k][0];
                lost_seen  <= rx_lost[k];
                if (failed_end)               failed_lines <= failed_lines + 1'b1;
                if (rx_lost[k] && !lost_seen) timeouts     <= timeouts + 1'b1;
            end

        assign rx_errors[k] = {timeouts, failed_lines};
    end

    // frame starts taken while the SDRAM channel is down
    // Lanes 1 and 3 read port B of the receiver to their left in dual1080,
    // so split_mode picks the port, which keeps one netlist for both images.
    logic [3:0] start_a;
    logic [1:0] start_b;
    logic [3:0] start_taken;

    for (genvar k = 0; k < 4; k++) begin : g_start_a
        assign start_a[k] = port_a_valid[k] && port_a_ready[k] && port_a_data[k][9:8] == 2'd1;
    end
    for (genvar pair = 0; pair < 2; pair++) begin : g_start_b
        assign start_b[pair] = port_b_valid[pair] && port_b_ready[pair] && port_b_data[pair][9:8] == 2'd1;
        assign start_taken[2 * pair]     = start_a[2 * pair];
        assign start_taken[2 * pair + 1] = split_mode ? start_b[pair] : start_a[2 * pair + 1];
    end

    always_ff @(posedge clk_lane or posedge rst_regfile)
        if (rst_regfile) frame_start_down <= '0;
        else             frame_start_down <= start_taken & ~dma_up;

    // payloads dropped at a full lane FIFO, counted in the register file
    always_ff @(posedge clk_lane or posedge rst_regfile)
        if (rst_regfile) full_drop <= '0;
        else             full_drop <= payload_full_drop;

    // SDRAM channels
    for (genvar k = 0; k < 4; k++) begin : g_sdram
        logic [31:0] words_gray, busy_gray;

        sdram_channel #(.POWERUP_PS(SDRAM_POWERUP_PS)) u_channel (
            .arst       (arst_sdram[k]),
            .arst_lane  (arst_lane[k]),
            .clk_lane,
            .cmd_valid  (dma_cmd_valid[k]),
            .cmd_ready  (dma_cmd_ready[k]),
            .cmd_data   (dma_cmd_data[k]),
            .wr_valid   (dma_wr_valid[k]),
            .wr_ready   (dma_wr_ready[k]),
            .wr_data    (dma_wr_data[k]),
            .wr_abort   (dma_wr_abort[k]),
            .rd_valid   (dma_rd_valid[k]),
            .rd_ready   (dma_rd_ready[k]),
            .rd_data    (dma_rd_data[k]),
            .done_valid (dma_done_valid[k]),
            .done_code  (dma_done_code[k]),
            .dma_up     (dma_up[k]),
            .clk        (clk_sdram),
            .words_gray,
            .busy_gray,
            .sd_cke     (sd_cke[k]),
            .sd_cs_n    (sd_cs_n[k]),
            .sd_ras_n   (sd_ras_n[k]),
            .sd_cas_n   (sd_cas_n[k]),
            .sd_we_n    (sd_we_n[k]),
            .sd_ba      (sd_ba[k]),
            .sd_a       (sd_a[k]),
            .sd_dqm     (sd_dqm[k]),
            .sd_dq_out  (sd_dq_out[k]),
            .sd_dq_oe   (sd_dq_oe[k]),
            .sd_dq_in   (sd_dq_in[k])
        );

        kbgs_gray_sync u_words (.clk(clk_lane), .rst(rst_regfile), .gray(words_gray), .count(dma_words[k]));
        kbgs_gray_sync u_busy  (.clk(clk_lane), .rst(rst_regfile), .gray(busy_gray),  .count(dma_busy[k]));
    end

    // MAC
    // A lane reset clears that lane's payload FIFO, both sides.
    /* verilator lint_off PINCONNECTEMPTY */
    eth_mac u_mac (
        .arst_mac,
        .arst_lane,
        .rst_eth,
        .rst_rx,
        .rst_regfile,
        .clk_lane,
        .pay_valid,
        .pay_ready,
        .pay_data,
        .pay_last,
        .pay_fifo_in_reset,
        .mac_dst,
        .mac_src,
        .ip_src,
        .ip_dst,
        .udp_src_port,
        .udp_dst_port,
        .tx_enable,
        .mac_up       (),
        .tx_frames    (eth_tx_frames),
        .tx_dropped   (eth_tx_dropped),
        .tx_bad       (eth_tx_bad),
        .rx_good      (eth_rx_good),
        .rx_bad       (eth_rx_bad),
        .pay_cut      (payload_cut),
        .clk_eth,
        .tx_data_rise,
        .tx_data_fall,
        .tx_ctl_rise,
        .tx_ctl_fall,
        .rx_clk,
        .rx_data_rise,
        .rx_data_fall,
        .rx_ctl_rise,
        .rx_ctl_fall
    );
    /* verilator lint_on PINCONNECTEMPTY */
endmodule


// Two-word register slice of a valid and ready stream. Both directions are
// registered, so out_ready reaches no input path, and it passes one word
// per clock.
module kbgs_stream_slice #(
    parameter int WIDTH = 10
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);
    logic             spare_valid;
    logic [WIDTH-1:0] spare_data;

    assign in_ready = !spare_valid;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            out_valid   <= 1'b0;
            spare_valid <= 1'b0;
        end else if (out_ready || !out_valid) begin
            out_valid   <= spare_valid || in_valid;
            spare_valid <= 1'b0;
        end else if (in_valid && !spare_valid) begin
            spare_valid <= 1'b1;
        end

    always_ff @(posedge clk) begin
        if (out_ready || !out_valid) out_data <= spare_valid ? spare_data : in_data;
        if (!(out_ready || !out_valid) && in_valid && !spare_valid) spare_data <= in_data;
    end
endmodule


// Gray-coded SDRAM counter read on the lane clock. The source register
// changes one bit per SDRAM clock at most, so a sample is either the old or
// the new value as long as the bits arrive within one SDRAM period of each
// other. A channel reset clears the source at once, and the one sample taken
// across that step may be wrong, which a status counter can afford.
module kbgs_gray_sync #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [WIDTH-1:0] gray,
    output logic [WIDTH-1:0] count
);
    (* keep *) logic [WIDTH-1:0] gray_meta;
    logic [WIDTH-1:0] gray_sync;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            gray_meta <= '0;
            gray_sync <= '0;
            count     <= '0;
        end else begin
            gray_meta <= gray;
            gray_sync <= gray_meta;
            for (int i = 0; i < WIDTH; i++) count[i] <= ^(gray_sync >> i);
        end
endmodule
