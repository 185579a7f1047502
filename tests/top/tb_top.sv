// Top-level testbench of kbgs_top, whose captures check_top.py compares with the lane model
`timescale 1ns/1ps

module tb_top #(
    parameter string IMAGE = "quad720",
    // The device needs 100 us. The cases run with a fifth of it, except
    // those that time an open row across a board reset.
    parameter int SDRAM_POWERUP_PS = 20_000_000
);
    localparam int LANES = 4;
    localparam int MAX_EVENTS = 16;
`ifdef __ICARUS__
    // Icarus fails on comparing strings of unequal length, and it runs only
    // the quad720 four-state check
    localparam bit DUAL = 1'b0;
`else
    localparam bit DUAL = IMAGE == "dual1080";
`endif

    // options
    string out_dir = ".";
    int    run_frames [LANES];
    int    width [LANES], height [LANES];
    int    timeout_units = 8;
    bit    camera_idle [LANES];
    bit    check_lines = 1'b1;
    bit    xcheck = 1'b0;
    int    xcheck_lines = 4;
    int    errors = 0;

    // camera that feeds lane k
    function automatic int lane_camera(input int k);
        return DUAL ? k & ~1 : k;
    endfunction

    // width of the line that lane k holds
    function automatic int lane_width(input int k);
        return DUAL ? width[lane_camera(k)] / 2 : width[k];
    endfunction

    function automatic void error(input string message);
        errors++;
        $display("%t tb_top: ERROR %s", $realtime, message);
    endfunction

    // reference clock and board reset
    logic ref_clk = 1'b0, rst_n = 1'b0;

    always #20 ref_clk = !ref_clk;
    initial #1000 rst_n = 1'b1;

    // cameras
    wire        cam_clk [LANES];
    wire [15:0] cam_data [LANES];

    bt1120_camera #(.NAME("cam0")) u_cam0 (.clk(cam_clk[0]), .data(cam_data[0]));
    bt1120_camera #(.NAME("cam1")) u_cam1 (.clk(cam_clk[1]), .data(cam_data[1]));
    bt1120_camera #(.NAME("cam2")) u_cam2 (.clk(cam_clk[2]), .data(cam_data[2]));
    bt1120_camera #(.NAME("cam3")) u_cam3 (.clk(cam_clk[3]), .data(cam_data[3]));

    // A camera is stopped after its last frame by holding its clock line low,
    // so that no lane starts a frame the run cannot finish.
    logic [LANES-1:0] cam_stop = '0;
    wire  [LANES-1:0] cam_clk_pin;

    for (genvar k = 0; k < LANES; k++) begin : g_cam_pin
        assign cam_clk_pin[k] = cam_clk[k] && !cam_stop[k];
    end

    // SDRAMs
`ifdef NETLIST
    // the netlist's output pads are tristate drivers, which Verilator
    // resolves only into packed arrays
    wire [LANES-1:0]       sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire [LANES-1:0][1:0]  sd_ba;
    wire [LANES-1:0][12:0] sd_a;
    wire [LANES-1:0][3:0]  sd_dqm;
`else
    wire        sd_clk [LANES], sd_cke [LANES], sd_cs_n [LANES], sd_ras_n [LANES], sd_cas_n [LANES];
    wire        sd_we_n [LANES];
    wire [1:0]  sd_ba [LANES];
    wire [12:0] sd_a [LANES];
    wire [3:0]  sd_dqm [LANES];
`endif
    wire [LANES-1:0][31:0] sd_dq;
    wire        sd_fpga_drives [LANES];

`ifdef NETLIST
    // the synthesized netlist has board_io flattened into escaped names
    assign sd_fpga_drives[0] = !dut.\u_board_io.u_sd0.g_dq[0].tristate_cell ;
    assign sd_fpga_drives[1] = !dut.\u_board_io.u_sd1.g_dq[0].tristate_cell ;
    assign sd_fpga_drives[2] = !dut.\u_board_io.u_sd2.g_dq[0].tristate_cell ;
    assign sd_fpga_drives[3] = !dut.\u_board_io.u_sd3.g_dq[0].tristate_cell ;
`elsif __ICARUS__
    // Icarus runs the netlist that yosys elaborated, where generate scopes
    // are part of escaped signal names
    assign sd_fpga_drives[0] = !dut.u_board_io.u_sd0.\g_dq[0].tristate_cell ;
    assign sd_fpga_drives[1] = !dut.u_board_io.u_sd1.\g_dq[0].tristate_cell ;
    assign sd_fpga_drives[2] = !dut.u_board_io.u_sd2.\g_dq[0].tristate_cell ;
    assign sd_fpga_drives[3] = !dut.u_board_io.u_sd3.\g_dq[0].tristate_cell ;
`else
    assign sd_fpga_drives[0] = !dut.u_board_io.u_sd0.g_dq[0].tristate_cell;
    assign sd_fpga_drives[1] = !dut.u_board_io.u_sd1.g_dq[0].tristate_cell;
    assign sd_fpga_drives[2] = !dut.u_board_io.u_sd2.g_dq[0].tristate_cell;
    assign sd_fpga_drives[3] = !dut.u_board_io.u_sd3.g_dq[0].tristate_cell;
`endif

    for (genvar k = 0; k < LANES; k++) begin : g_sd
        wire [31:0] to_fpga;

        sdram_board #(.T_POWERUP(SDRAM_POWERUP_PS)) u_board (
            .pin_clk(sd_clk[k]), .pin_cke(sd_cke[k]), .pin_cs_n(sd_cs_n[k]), .pin_ras_n(sd_ras_n[k]),
            .pin_cas_n(sd_cas_n[k]), .pin_we_n(sd_we_n[k]), .pin_ba(sd_ba[k]), .pin_a(sd_a[k]),
            .pin_dqm(sd_dqm[k]), .pin_dq_out(sd_dq[k]), .pin_dq_oe(sd_fpga_drives[k]), .pin_dq_in(to_fpga));

        assign sd_dq[k] = sd_fpga_drives[k] ? 32'hzzzz_zzzz : to_fpga;
    end

    // network
    wire       rgmii_txc, rgmii_tx_ctl;
    wire [3:0] rgmii_txd;
    logic      rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
    logic [3:0] rgmii_rxd = '0;
    wire       mdc, mdio, phy_rst_n;

    always #4 rgmii_rxc = !rgmii_rxc;
    pullup (mdio);

    // RGMII receive: the PHY delays RXC by 2 ns, so each nibble is set up
    // 2 ns before the edge that samples it
    task automatic rx_byte(input logic [7:0] data, input logic valid);
        @(negedge rgmii_rxc);
        #2 rgmii_rxd = data[3:0];
        rgmii_rx_ctl = valid;
        @(posedge rgmii_rxc);
        #2 rgmii_rxd = data[7:4];
        rgmii_rx_ctl = valid;
    endtask

    // one minimum-size frame, with its FCS broken when good is clear
    task automatic rx_frame(input bit good);
        logic [7:0]  frame [64];
        logic [31:0] crc = '1;
        for (int i = 0; i < 60; i++) frame[i] = (i < 6) ? 8'hFF : 8'(i * 37);
        for (int i = 0; i < 60; i++) begin
            crc ^= 32'(frame[i]);
            for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        end
        crc = ~crc;
        for (int i = 0; i < 4; i++) frame[60 + i] = crc[8*i +: 8];
        if (!good) frame[20] ^= 8'h01;
        for (int i = 0; i < 7; i++) rx_byte(8'h55, 1'b1);
        rx_byte(8'hD5, 1'b1);
        for (int i = 0; i < 64; i++) rx_byte(frame[i], 1'b1);
        for (int i = 0; i < 12; i++) rx_byte(8'h00, 1'b0);
    endtask

    // the PHY model takes a queue by reference, which Icarus cannot
`ifndef __ICARUS__
    rgmii_phy_model u_phy (.txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd));
`endif

    // host
    wire spi_sck, spi_cs_n, spi_mosi, spi_miso, spi_irq_n;

    pullup (spi_irq_n);
    spi_host u_host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

    // the netlist that Icarus runs was elaborated with these parameters
`ifdef __ICARUS__
    kbgs_top dut (
`elsif NETLIST
    // the synthesized netlist keeps the default SDRAM power-up wait of 100 us
    kbgs_top dut (
`else
    kbgs_top #(.IMAGE(IMAGE), .SDRAM_POWERUP_PS(SDRAM_POWERUP_PS)) dut (
`endif
        .ref_clk, .rst_n,
        .cam0_clk(cam_clk_pin[0]), .cam0_data(cam_data[0]),
        .cam1_clk(cam_clk_pin[1]), .cam1_data(cam_data[1]),
        .cam2_clk(cam_clk_pin[2]), .cam2_data(cam_data[2]),
        .cam3_clk(cam_clk_pin[3]), .cam3_data(cam_data[3]),
        .sd0_clk(sd_clk[0]), .sd0_cke(sd_cke[0]), .sd0_cs_n(sd_cs_n[0]), .sd0_ras_n(sd_ras_n[0]),
        .sd0_cas_n(sd_cas_n[0]), .sd0_we_n(sd_we_n[0]), .sd0_ba(sd_ba[0]), .sd0_a(sd_a[0]),
        .sd0_dqm(sd_dqm[0]), .sd0_dq(sd_dq[0]),
        .sd1_clk(sd_clk[1]), .sd1_cke(sd_cke[1]), .sd1_cs_n(sd_cs_n[1]), .sd1_ras_n(sd_ras_n[1]),
        .sd1_cas_n(sd_cas_n[1]), .sd1_we_n(sd_we_n[1]), .sd1_ba(sd_ba[1]), .sd1_a(sd_a[1]),
        .sd1_dqm(sd_dqm[1]), .sd1_dq(sd_dq[1]),
        .sd2_clk(sd_clk[2]), .sd2_cke(sd_cke[2]), .sd2_cs_n(sd_cs_n[2]), .sd2_ras_n(sd_ras_n[2]),
        .sd2_cas_n(sd_cas_n[2]), .sd2_we_n(sd_we_n[2]), .sd2_ba(sd_ba[2]), .sd2_a(sd_a[2]),
        .sd2_dqm(sd_dqm[2]), .sd2_dq(sd_dq[2]),
        .sd3_clk(sd_clk[3]), .sd3_cke(sd_cke[3]), .sd3_cs_n(sd_cs_n[3]), .sd3_ras_n(sd_ras_n[3]),
        .sd3_cas_n(sd_cas_n[3]), .sd3_we_n(sd_we_n[3]), .sd3_ba(sd_ba[3]), .sd3_a(sd_a[3]),
        .sd3_dqm(sd_dqm[3]), .sd3_dq(sd_dq[3]),
        .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
        .mdc, .mdio, .phy_rst_n,
        .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .spi_irq_n
    );

    // output files
    int payload_file, event_file;

    function automatic void log_event(input string text);
        $fwrite(event_file, "%0d %s\n", longint'($realtime), text);
    endfunction

    // registers
    localparam logic [15:0] A_ID          = 16'h0000;
    localparam logic [15:0] A_SOFT_RESET  = 16'h0002;
    localparam logic [15:0] A_ETH_CONTROL = 16'h000F;
    localparam logic [15:0] A_TX_FRAMES   = 16'h0011;
    localparam logic [15:0] A_TX_DROPPED  = 16'h0012;
    localparam logic [15:0] A_RX_FRAMES   = 16'h0013;
    localparam logic [15:0] A_RX_ERRORS   = 16'h0014;
    localparam logic [15:0] A_MATCH       = 16'h0020;
    localparam logic [15:0] A_THRESHOLD   = 16'h0022;


    function automatic logic [15:0] lane_register(input int k, input int offset);
        return 16'h0100 + 16'(32 * k + offset);
    endfunction

    // status registers of lane k at 0x0102 + 0x20 k on, named as check_top.py reads them
    localparam int STATUS_COUNT = 11;

    function automatic string status_name(input int r);
        case (r)
            0: return "FRAMES";
            1: return "ABANDONED";
            2: return "LINES_SKIPPED";
            3: return "LINES_PASSED";
            4: return "LINES_RAW";
            5: return "RX_ERRORS";
            6: return "THRESHOLD_NOW";
            7: return "DMA_WORDS";
            8: return "DMA_BUSY";
            9: return "DROPPED";
            default: return "FULL_DROPPED";
        endcase
    endfunction

`ifndef __ICARUS__
    // lane-side monitors
    // A lane starts a frame when it takes a frame start word with its DMA
    // port up. The camera's frame counter at that point names the frame,
    // because the line FIFO holds less than one line.
    int started [LANES];
    int line_ends [LANES];
    int frame_count_now [LANES];

    always @(posedge dut.clk_lane)
        for (int k = 0; k < LANES; k++) frame_count_now[k] = camera_frame(lane_camera(k));

    // Lines that lane k has completed. A line of a pair is complete only
    // when both lanes have its line end, and the right lane's comes about
    // half a line after the left lane's, so the pair counts the smaller.
    function automatic int lines_done(input int k);
        int left = lane_camera(k);
        if (!DUAL) return line_ends[k];
        return line_ends[left] < line_ends[left + 1] ? line_ends[left] : line_ends[left + 1];
    endfunction

    for (genvar k = 0; k < LANES; k++) begin : g_monitor
`ifdef NETLIST
        // the packed arrays of kbgs_top are flat vectors in the netlist
        always @(posedge dut.clk_lane)
            if (dut.stream_valid[k] && dut.stream_ready[k]) begin
                if (dut.stream_data[10 * k + 8 +: 2] == 2'd1) begin
                    line_ends[k] = 0;
                    if (dut.dma_up[k]) begin
                        started[k]++;
                        log_event($sformatf("start %0d %0d", k, frame_count_now[k]));
                    end else begin
                        log_event($sformatf("start_down %0d %0d", k, frame_count_now[k]));
                    end
                end else if (dut.stream_data[10 * k + 8 +: 2] == 2'd2) begin
                    if (dut.stream_data[10 * k]) line_ends[k]++;
                    else log_event($sformatf("failed_line %0d %0d", k, line_ends[k]));
                end
            end
`else
        always @(posedge dut.clk_lane)
            if (dut.stream_valid[k] && dut.stream_ready[k]) begin
                if (dut.stream_data[k][9:8] == 2'd1) begin
                    line_ends[k] = 0;
                    if (dut.dma_up[k]) begin
                        started[k]++;
                        log_event($sformatf("start %0d %0d", k, frame_count_now[k]));
                    end else begin
                        log_event($sformatf("start_down %0d %0d", k, frame_count_now[k]));
                    end
                end else if (dut.stream_data[k][9:8] == 2'd2) begin
                    if (dut.stream_data[k][0]) line_ends[k]++;
                    else log_event($sformatf("failed_line %0d %0d", k, line_ends[k]));
                end
            end
`endif

        // A payload with a word accepted and its last word not yet accepted
        // is cut when the lane's payload FIFO goes into reset.
        bit pay_open = 1'b0, pay_in_reset_before = 1'b0;

        always @(posedge dut.clk_lane) begin
            if (dut.pay_fifo_in_reset[k] && !pay_in_reset_before) begin
                if (pay_open) log_event($sformatf("payload_cut %0d", k));
                pay_open = 1'b0;
            end else if (dut.pay_valid[k] && dut.pay_ready[k]) begin
                pay_open = !dut.pay_last[k];
            end
            pay_in_reset_before = dut.pay_fifo_in_reset[k];
        end

        // A channel reset drops CKE at once and the controller initializes
        // the device again, which the SDRAM model must be told before it
        // sees CKE fall.
        bit channel_was_up = 1'b0;

        always @(posedge dut.dma_up[k]) channel_was_up = 1'b1;

        always @(posedge dut.arst_sdram[k])
            if (channel_was_up) begin
                g_sd[k].u_board.u_model.expect_reset();
                log_event($sformatf("sdram reset %0d", k));
            end

        // DMA commands and completions, for reading a failed run
`ifdef NETLIST
        always @(posedge dut.clk_lane) begin
            if (dut.dma_cmd_valid[k] && dut.dma_cmd_ready[k])
                log_event($sformatf("command %0d %08x", k, dut.dma_cmd_data[32 * k +: 32]));
            if (dut.dma_done_valid[k])
                log_event($sformatf("done %0d %0d", k, dut.dma_done_code[2 * k +: 2]));
        end
`else
        always @(posedge dut.clk_lane) begin
            if (dut.dma_cmd_valid[k] && dut.dma_cmd_ready[k])
                log_event($sformatf("command %0d %08x", k, dut.dma_cmd_data[k]));
            if (dut.dma_done_valid[k])
                log_event($sformatf("done %0d %0d", k, dut.dma_done_code[k]));
        end
`endif

        // No port takes a transfer while the logic behind it is in reset.
        always @(posedge dut.clk_lane) begin
            if (dut.rst_lane[k] && ((dut.stream_valid[k] && dut.stream_ready[k])
                                    || (dut.dma_cmd_valid[k] && dut.dma_cmd_ready[k])
                                    || (dut.dma_wr_valid[k] && dut.dma_wr_ready[k])
                                    || (dut.dma_rd_valid[k] && dut.dma_rd_ready[k])
                                    || dut.dma_done_valid[k]
                                    || (dut.pay_valid[k] && dut.pay_ready[k])))
                error($sformatf("lane %0d port transfer while the lane is in reset", k));
            if (dut.stream_in_reset[k] && dut.stream_valid[k])
                error($sformatf("stream %0d valid while its receiver side is in reset", k));
            if (!dut.dma_up[k] && ((dut.dma_cmd_valid[k] && dut.dma_cmd_ready[k])
                                   || (dut.dma_wr_valid[k] && dut.dma_wr_ready[k])
                                   || (dut.dma_rd_valid[k] && dut.dma_rd_ready[k])
                                   || dut.dma_done_valid[k]))
                error($sformatf("DMA port %0d transfer while the channel is down", k));
            if (dut.pay_fifo_in_reset[k] && dut.pay_ready[k])
                error($sformatf("payload port %0d ready while the MAC is in reset", k));
        end

        // a FRAME_SIZE write abandons the frame at the line in progress
        always @(posedge dut.clk_lane)
            if (dut.cfg_frame_size_write[k])
                log_event($sformatf("size_write %0d line_ends %0d", k, lines_done(k)));

        // first lane clock after each reset
        logic lane_was_reset = 1'b1, dma_was_down = 1'b1, stream_was_reset = 1'b1, pay_was_reset = 1'b1;

        always @(posedge dut.clk_lane) begin
            if (lane_was_reset && !dut.rst_lane[k])
                log_event($sformatf("release lane %0d ready %0d", k, dut.stream_ready[k]));
            if (dma_was_down && dut.dma_up[k])
                log_event($sformatf("release dma %0d cmd_valid %0d", k, dut.dma_cmd_valid[k]));
            if (stream_was_reset && !dut.stream_in_reset[k])
                log_event($sformatf("release stream %0d valid %0d ready %0d", k, dut.stream_valid[k],
                                    dut.stream_ready[k]));
            if (pay_was_reset && !dut.pay_fifo_in_reset[k])
                log_event($sformatf("release payload %0d valid %0d ready %0d", k, dut.pay_valid[k],
                                    dut.pay_ready[k]));
            if (!dma_was_down && !dut.dma_up[k])
                log_event($sformatf("down dma %0d line_ends %0d", k, lines_done(k)));
            if (!stream_was_reset && dut.stream_in_reset[k])
                log_event($sformatf("down stream %0d line_ends %0d", k, lines_done(k)));
            lane_was_reset   = dut.rst_lane[k];
            dma_was_down     = !dut.dma_up[k];
            stream_was_reset = dut.stream_in_reset[k];
            pay_was_reset    = dut.pay_fifo_in_reset[k];
        end

        // Runs of lane clocks in which the lane holds its stream ready low
        // outside reset, from 128 clocks up, with the clock the run began in
        // and the number of those clocks with a word offered.
        // tools/input_pause.py reads them.
        int unsigned pause_clocks = 0, pause_offered = 0;
        longint pause_began = 0;

        always @(posedge dut.clk_lane)
            if (!dut.rst_lane[k] && !dut.stream_ready[k]) begin
                if (pause_clocks == 0) pause_began = longint'($realtime);
                pause_clocks++;
                if (dut.stream_valid[k]) pause_offered++;
            end else begin
                if (pause_clocks >= 128)
                    log_event($sformatf("input_pause %0d %0d %0d %0d", k, pause_clocks, pause_offered, pause_began));
                pause_clocks  = 0;
                pause_offered = 0;
            end
    end

    // A stream word forced valid while the receivers are still in reset must
    // be reported, which shows that the reset checks above can fail.
    initial
        if ($test$plusargs("inject_reset_transfer")) begin
            #30_000;
            force dut.stream_valid = 4'b0001;
            #100;
            release dut.stream_valid;
            #100;
            if (errors == 0) $display("tb_top: the injected transfer went unreported");
            $fatal(1, "tb_top: FAIL after the injected transfer, %0d errors", errors);
        end

    // payloads as the PHY decoded them
    logic [31:0] words [$];

    always @(posedge rgmii_txc)
        while (u_phy.pending() > 0) begin
            void'(u_phy.pop_payload(words));
            $fwrite(payload_file, "p %0d", longint'($realtime));
            foreach (words[i]) $fwrite(payload_file, " %08x", words[i]);
            $fwrite(payload_file, "\n");
        end
`endif

    // soft resets placed at camera positions
    string event_kind [MAX_EVENTS];
    int    event_unit [MAX_EVENTS], event_frame [MAX_EVENTS], event_line [MAX_EVENTS], event_column [MAX_EVENTS];
    int    event_count = 0;
    logic [31:0] threshold_value = 32'h0011_0C08;

    function automatic int camera_position(input int k);
        case (k)
            0: return u_cam0.position;
            1: return u_cam1.position;
            2: return u_cam2.position;
            default: return u_cam3.position;
        endcase
    endfunction

    function automatic int camera_frame(input int k);
        case (k)
            0: return u_cam0.frame_count;
            1: return u_cam1.frame_count;
            2: return u_cam2.frame_count;
            default: return u_cam3.frame_count;
        endcase
    endfunction

    function automatic int camera_place(input int k, input int line, input int column);
        case (k)
            0: return u_cam0.place(line, column);
            1: return u_cam1.place(line, column);
            2: return u_cam2.place(line, column);
            default: return u_cam3.place(line, column);
        endcase
    endfunction

    function automatic int soft_reset_bit(input string kind, input int unit);
        case (kind)
            "receiver": return unit;
            "lane":     return 4 + unit;
            "sdram":    return 8 + unit;
            "mac":      return 12;
            // not a reset: a THRESHOLD write, timed like one
            "threshold": return 13;
            // a lane reset in the middle of a payload, without the register file
            "lane_payload": return 14;
            // not a reset: a FRAME_SIZE write
            "frame_size": return 15;
            // rst_n low, not a SOFT_RESET bit
            "board":     return 16;
            default:    return -1;
        endcase
    endfunction

    task automatic read_events();
        string text, kind, piece;
        int    fields [5], count, start;
        for (int e = 0; e < MAX_EVENTS; e++) begin
            if (!$value$plusargs($sformatf("event%0d=%%s", e), text)) continue;
            // kind,unit,frame,line,column
            count = 0;
            start = 0;
            kind  = "";
            for (int i = 0; i <= text.len(); i++)
                if (i == text.len() || text[i] == ",") begin
                    piece = text.substr(start, i - 1);
                    if (count == 0) kind = piece;
                    else if (count <= 4) fields[count - 1] = piece.atoi();
                    count++;
                    start = i + 1;
                end
            if (count != 5 || soft_reset_bit(kind, fields[0]) < 0)
                $fatal(1, "tb_top: bad event%0d '%s'", e, text);
            event_kind[event_count]   = kind;
            event_unit[event_count]   = fields[0];
            event_frame[event_count]  = fields[1];
            event_line[event_count]   = fields[2];
            event_column[event_count] = fields[3];
            event_count++;
        end
    endtask

    // host sequence
    logic [31:0] value;
    bit          host_busy = 1'b0;

    task automatic host_write(input logic [15:0] address, input logic [31:0] data);
        wait (!host_busy);
        host_busy = 1'b1;
        u_host.write(address, data);
        host_busy = 1'b0;
    endtask

    task automatic host_read(input logic [15:0] address, output logic [31:0] data);
        wait (!host_busy);
        host_busy = 1'b1;
        u_host.read(address, data);
        host_busy = 1'b0;
    endtask

    bit   programmed = 1'b0;

`ifndef __ICARUS__
    // Cut frames are allowed during a lane reset, that lane's only. A reset
    // of either lane of a pair resets both, and the PHY model names one lane,
    // so dual1080 allows any lane and check_top.py still wants every payload
    // of the other pair.
    function automatic void allow_lane_cut(input int lane);
        u_phy.abort_allowed = 1'b1;
        u_phy.abort_lane    = DUAL ? -1 : lane;
    endfunction

    function automatic void end_cut_allowance();
        u_phy.abort_allowed = 1'b0;
        u_phy.abort_lane    = -1;
    endfunction

    // a soft reset of a lane allows the cut from the moment its source rises
    logic [LANES-1:0] lane_cut_armed = '0;

    for (genvar k = 0; k < LANES; k++) begin : g_lane_cut
        always @(posedge dut.arst_lane[k])
            if (lane_cut_armed[k]) allow_lane_cut(k);
    end
`endif

    task automatic apply_event(input int e);
        int unit = event_unit[e] % LANES;
        int camera = lane_camera(unit);
        int target = camera_place(camera, event_line[e], event_column[e]);
        int bit_index = soft_reset_bit(event_kind[e], event_unit[e]);
        forever begin
            @(posedge cam_clk[camera]);
            if (camera_position(camera) == target && camera_frame(camera) == event_frame[e]) break;
        end
        if (event_kind[e] == "threshold") begin
            host_write(A_THRESHOLD, threshold_value);
            log_event($sformatf("register_write %04x %08x", A_THRESHOLD, threshold_value));
            return;
        end

        // the camera's own size again, which restarts its lanes all the same
        if (event_kind[e] == "frame_size") begin
            host_write(lane_register(camera, 0), {4'd0, 12'(height[camera]), 4'd0, 12'(width[camera])});
            log_event($sformatf("register_write %04x %08x", lane_register(camera, 0),
                                {4'd0, 12'(height[camera]), 4'd0, 12'(width[camera])}));
            return;
        end
`ifndef __ICARUS__
        // The lane's soft reset source is held as its sequencer would hold it,
        // from the clock after a payload word that is not the last one, which
        // no SOFT_RESET write can time that closely.
        if (event_kind[e] == "lane_payload") begin
`ifdef NETLIST
            // the soft reset sources are merged into other nets by synthesis
            $fatal(1, "tb_top: the lane_payload case runs on the RTL only");
`else
            do @(posedge dut.clk_lane);
            while (!(dut.pay_valid[unit] && dut.pay_ready[unit] && !dut.pay_last[unit]));
            log_event($sformatf("reset_start lane %0d", unit));
            allow_lane_cut(unit);
            case (unit)
                0: force dut.u_clock_reset.soft_active[4] = 1'b1;
                1: force dut.u_clock_reset.soft_active[5] = 1'b1;
                2: force dut.u_clock_reset.soft_active[6] = 1'b1;
                default: force dut.u_clock_reset.soft_active[7] = 1'b1;
            endcase
            repeat (16) @(posedge dut.clk_lane);
            case (unit)
                0: release dut.u_clock_reset.soft_active[4];
                1: release dut.u_clock_reset.soft_active[5];
                2: release dut.u_clock_reset.soft_active[6];
                default: release dut.u_clock_reset.soft_active[7];
            endcase
            log_event($sformatf("reset_done lane %0d", unit));
            end_cut_allowance();
            return;
`endif
        end

        if (event_kind[e] == "board") begin
`ifdef NETLIST
            $fatal(1, "tb_top: the board reset case runs on the RTL only");
`else
            board_reset();
            return;
`endif
        end
`endif
        log_event($sformatf("reset_write %s %0d", event_kind[e], event_unit[e]));
`ifndef __ICARUS__
        // a MAC reset cuts the frame on the wire, as soon as the write lands
        if (event_kind[e] == "mac") u_phy.abort_allowed = 1'b1;

        if (event_kind[e] == "lane") lane_cut_armed[unit] = 1'b1;
`endif
        host_write(A_SOFT_RESET, 32'(1) << bit_index);
        log_event($sformatf("reset_start %s %0d", event_kind[e], event_unit[e]));
`ifndef __ICARUS__
        // the IP identification starts again at 0
        if (event_kind[e] == "mac") u_phy.expect_ident(16'd0);
`endif
        do host_read(A_SOFT_RESET, value); while (value[bit_index]);
        log_event($sformatf("reset_done %s %0d", event_kind[e], event_unit[e]));
`ifndef __ICARUS__
        lane_cut_armed = '0;
        end_cut_allowance();
`endif
    endtask

`ifndef __ICARUS__
`ifndef NETLIST
    // rst_n low for 2 us while channel 0 runs a row burst. The register
    // file comes back with its reset values, so the lanes, receivers and
    // MAC are set up again as at the start.
    task automatic board_reset();
        realtime limit;
        wait (!host_busy);
        host_busy = 1'b1;
        do @(posedge dut.clk_sdram);
        while (!dut.u_shell.g_sdram[0].u_channel.u_ctrl.burst_active);
        repeat (40) @(posedge dut.clk_sdram);
        u_phy.abort_allowed = 1'b1;
        u_phy.abort_lane    = -1;
        log_event("reset_start board 0");
        rst_n = 1'b0;
        #2000;
        rst_n = 1'b1;
        u_phy.expect_ident(16'd0);
        host_busy = 1'b0;

        limit = $realtime + 200_000;
        do host_read(A_ID, value); while (value !== 32'h4B424753 && $realtime < limit);
        if (value !== 32'h4B424753) $fatal(1, "tb_top: ID register reads %h after the board reset", value);
        // A camera frame that starts before its FRAME_SIZE is written again
        // fails its first line, so the sizes go first.
        for (int k = 0; k < LANES; k++)
            if (!camera_idle[k]) host_write(lane_register(k, 0), {4'd0, 12'(height[k]), 4'd0, 12'(width[k])});
        for (int k = 0; k < LANES; k++)
            host_write(lane_register(k, 1), {16'(timeout_units), 14'd0, check_lines, !camera_idle[k]});
        host_write(A_ETH_CONTROL, 32'd1);
        log_event("reset_done board 0");
        end_cut_allowance();
    endtask
`endif
`endif

    task automatic apply_events();
        for (int e = 0; e < event_count; e++) apply_event(e);
    endtask

    // Two good frames and a bad one for the receive counters, sent again
    // after every MAC reset because the reset clears the counters. After a
    // MAC reset the first nibble is set up for the first receive clock edge
    // after the receive side leaves reset.
    initial begin
        wait (programmed);
        forever begin
            rx_frame(1'b1);
            rx_frame(1'b0);
            rx_frame(1'b1);
            log_event("rx_frames_sent");
            @(posedge dut.rst_rx);
            @(negedge dut.rst_rx);
        end
    end

`ifndef __ICARUS__
    logic rx_was_reset = 1'b1;

    always @(posedge dut.rx_clk) begin
        if (rx_was_reset && !dut.rst_rx) log_event($sformatf("release rx 0 valid %0d", rgmii_rx_ctl));
        rx_was_reset = dut.rst_rx;
    end

    // Actions placed at a camera position, like the events above, for the
    // cases that need a held write, MDIO, RX_ER or a MODEL write:
    // +action<n>=kind,camera,frame,line,column[,value in hex]
    localparam int MAX_ACTIONS = 8;
    localparam logic [15:0] A_MDIO  = 16'h0010;
    localparam logic [15:0] A_MODEL = 16'h0021;

    // state encodings of lane.sv (wb_state) and eth_tx.sv (state)
    localparam int WB_DATA     = 3;
    localparam int TX_PREAMBLE = 3;

    string       action_kind [MAX_ACTIONS];
    int          action_camera [MAX_ACTIONS], action_frame [MAX_ACTIONS], action_line [MAX_ACTIONS];
    int          action_column [MAX_ACTIONS];
    logic [31:0] action_value [MAX_ACTIONS];
    int          action_count = 0;

    function automatic bit known_action(input string kind);
        case (kind)
            "frame_size_abort", "model", "mdio", "rx_error", "lane_on_wire": return 1'b1;
            default: return 1'b0;
        endcase
    endfunction

    task automatic read_actions();
        string text;
        string fields [6];
        int    count, start;
        for (int a = 0; a < MAX_ACTIONS; a++) begin
            if (!$value$plusargs($sformatf("action%0d=%%s", a), text)) continue;
            count = 0;
            start = 0;
            for (int i = 0; i <= text.len(); i++)
                if (i == text.len() || text[i] == ",") begin
                    if (count < 6) fields[count] = text.substr(start, i - 1);
                    count++;
                    start = i + 1;
                end
            if (count < 5 || count > 6 || !known_action(fields[0]))
                $fatal(1, "tb_top: bad action%0d '%s'", a, text);
            action_kind[action_count]   = fields[0];
            action_camera[action_count] = fields[1].atoi();
            action_frame[action_count]  = fields[2].atoi();
            action_line[action_count]   = fields[3].atoi();
            action_column[action_count] = fields[4].atoi();
            action_value[action_count]  = (count == 6) ? 32'(fields[5].atohex()) : 32'd0;
            action_count++;
        end
    endtask

    // lane and transmitter state seen by the held writes
    int lane_wb_state [LANES], lane_wb_left [LANES], lane_wb_line [LANES];
    int tx_state, tx_lane;

`ifndef NETLIST
`ifndef DUAL_IMAGE
    for (genvar k = 0; k < LANES; k++) begin : g_wb_probe
        always @(posedge dut.clk_lane) begin
            lane_wb_state[k] = int'(dut.g_quad.g_lane[k].u_lane.wb_state);
            lane_wb_left[k]  = int'(dut.g_quad.g_lane[k].u_lane.wb_left);
            lane_wb_line[k]  = int'(dut.g_quad.g_lane[k].u_lane.wb_line);
        end
    end
`endif

    always @(posedge dut.clk_lane) begin
        tx_state = int'(dut.u_shell.u_mac.u_tx.state);
        tx_lane  = int'(dut.u_shell.u_mac.u_tx.lane);
    end
`endif

`ifndef NETLIST
    // The FRAME_SIZE write as the lane takes it, with the line count and the
    // write-back it meets
    for (genvar k = 0; k < LANES; k++) begin : g_size_write
        always @(posedge dut.clk_lane)
            if (dut.cfg_frame_size_write[k])
                log_event($sformatf("frame_size_write %0d line_ends %0d wb_state %0d wb_left %0d wb_line %0d", k,
                                    line_ends[k], lane_wb_state[k], lane_wb_left[k], lane_wb_line[k]));

        // where the transmitter is when a lane's reset source rises
        always @(posedge dut.arst_lane[k])
            if (programmed)
                log_event($sformatf("lane_reset_tx %0d tx_state %0d tx_lane %0d", k, tx_state, tx_lane));
    end
`endif

    // Condition on which a held write lets its last SCK edge go
    function automatic bit hold_met(input int a);
        int k = action_camera[a];
        if (action_kind[a] == "frame_size_abort")
            return lane_wb_state[k] == WB_DATA && lane_wb_left[k] >= 12 && line_ends[k] >= 2
                   && line_ends[k] + 4 < height[k];
        return tx_state == TX_PREAMBLE && tx_lane == k;
    endfunction

    // A register write whose last SCK edge waits for hold_met. SPI is static,
    // so the port simply waits with CS low, and the write lands about five
    // lane clocks after the edge. Gives up after 200 us.
    task automatic host_write_held(input logic [15:0] address, input logic [31:0] data, input int a);
        logic [55:0] bits = {8'h02, address, data};
        realtime     limit;
        wait (!host_busy);
        host_busy = 1'b1;
        u_host.cs_n = 1'b0;
        for (int i = 0; i < 56; i++) begin
            u_host.mosi = bits[55 - i];
            #(u_host.half_period);
            if (i == 55) begin
                limit = $realtime + 200_000;
`ifdef NETLIST
                $fatal(1, "tb_top: held writes run on the RTL only");
`endif
                do @(posedge dut.clk_lane);
                while (!hold_met(a) && $realtime < limit);
                if (!hold_met(a)) error($sformatf("action %0d: hold condition never met", a));
            end
            u_host.sck = 1'b1;
            #(u_host.half_period);
            u_host.sck = 1'b0;
        end
        #(u_host.half_period);
        u_host.cs_n = 1'b1;
        u_host.mosi = 1'b0;
        #(u_host.half_period);
        host_busy = 1'b0;
    endtask

    // RGMII receive byte with RX_ER on both edges when error is set
    task automatic rx_byte_error(input logic [7:0] data, input logic valid, input logic error);
        @(negedge rgmii_rxc);
        #2 rgmii_rxd = data[3:0];
        rgmii_rx_ctl = valid;
        @(posedge rgmii_rxc);
        #2 rgmii_rxd = data[7:4];
        rgmii_rx_ctl = valid ^ error;
    endtask

    // A minimum-size frame with a good FCS and RX_ER on byte error_at
    // (preamble and SFD count as bytes 0 to 7)
    task automatic rx_frame_error(input int error_at);
        logic [7:0]  frame [72];
        logic [31:0] crc = '1;
        for (int i = 0; i < 7; i++) frame[i] = 8'h55;
        frame[7] = 8'hD5;
        for (int i = 8; i < 68; i++) frame[i] = (i < 14) ? 8'hFF : 8'(i * 29);
        for (int i = 8; i < 68; i++) begin
            crc ^= 32'(frame[i]);
            for (int b = 0; b < 8; b++) crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        end
        crc = ~crc;
        for (int i = 0; i < 4; i++) frame[68 + i] = crc[8*i +: 8];
        for (int i = 0; i < 72; i++) rx_byte_error(frame[i], 1'b1, i == error_at);
        for (int i = 0; i < 12; i++) rx_byte_error(8'h00, 1'b0, 1'b0);
    endtask

    // Two frames with RX_ER, one in the data and one in the preamble, each
    // counted as a bad frame, and a false carrier (RX_ER without RX_DV),
    // which is no frame and counts nothing
    task automatic rx_errors_send();
        rx_frame_error(30);
        rx_frame_error(3);
        for (int i = 0; i < 8; i++) rx_byte_error(8'h0E, 1'b0, 1'b1);
        for (int i = 0; i < 12; i++) rx_byte_error(8'h00, 1'b0, 1'b0);
        log_event("rx_error_frames_sent 2");
    endtask

    // One clause 22 frame through the MDIO register, then its result
    task automatic mdio_access(input logic [1:0] op, input logic [4:0] phy, input logic [4:0] register,
                               input logic [15:0] data);
        logic [31:0] word = {2'b01, op, phy, register, 2'b10, data};
        logic [31:0] reply;
        int          polls = 0;
        host_write(A_MDIO, word);
        host_read(A_MDIO, reply);
        if (!reply[31]) error("MDIO not busy right after the frame was written");
        do begin
            host_read(A_MDIO, reply);
            polls++;
        end while (reply[31] && polls < 100);
        if (reply[31]) error("MDIO still busy after 100 reads");
        log_event($sformatf("mdio_host %0d %0d %0d %04x %04x", op, phy, register, data, reply[15:0]));
    endtask

    // PHY registers read and written over MDIO during traffic: the PHY
    // identifier, a write and its read-back, and a read of an absent PHY
    task automatic mdio_sequence();
        mdio_access(2'b10, 5'd1, 5'd2, 16'h0000);
        mdio_access(2'b01, 5'd1, 5'd4, 16'h0DE1);
        mdio_access(2'b10, 5'd1, 5'd4, 16'h0000);
        mdio_access(2'b10, 5'd7, 5'd3, 16'h0000);
    endtask

    mdio_phy_model u_mdio_phy (.mdc, .mdio);

    task automatic log_mdio_frames();
        while (u_mdio_phy.frame_op.size() > 0)
            log_event($sformatf("mdio_phy %0d %0d %0d %04x", u_mdio_phy.frame_op.pop_front(),
                                u_mdio_phy.frame_phy.pop_front(), u_mdio_phy.frame_register.pop_front(),
                                u_mdio_phy.frame_data.pop_front()));
        log_event($sformatf("mdio_phy_errors %0d", u_mdio_phy.errors));
    endtask

    task automatic apply_action(input int a);
        int camera = action_camera[a];
        int target = camera_place(camera, action_line[a], action_column[a]);
        int bit_index;
        logic [31:0] reply;
        forever begin
            @(posedge cam_clk[camera]);
            if (camera_position(camera) == target && camera_frame(camera) == action_frame[a]) break;
            if (camera_frame(camera) > action_frame[a]) begin
                error($sformatf("action %0d: camera %0d passed frame %0d before the action", a, camera,
                                action_frame[a]));
                return;
            end
        end
        log_event($sformatf("action %0d %s", a, action_kind[a]));
        case (action_kind[a])
            "model": begin
                host_write(A_MODEL, action_value[a]);
                log_event($sformatf("register_write %04x %08x", A_MODEL, action_value[a]));
            end
            "mdio": begin
                mdio_sequence();
                log_mdio_frames();
            end
            "rx_error": rx_errors_send();
            "frame_size_abort":
                host_write_held(lane_register(camera, 0), {4'd0, 12'(height[camera]), 4'd0, 12'(width[camera])}, a);
            default: begin
                // lane reset while a frame of that lane is on the wire
                bit_index = 4 + camera;
                lane_cut_armed[camera] = 1'b1;
                log_event($sformatf("reset_write lane %0d", camera));
                host_write_held(A_SOFT_RESET, 32'(1) << bit_index, a);
                log_event($sformatf("reset_start lane %0d", camera));
                do host_read(A_SOFT_RESET, reply); while (reply[bit_index]);
                log_event($sformatf("reset_done lane %0d", camera));
                lane_cut_armed = '0;
                end_cut_allowance();
            end
        endcase
        log_event($sformatf("action_done %0d %s", a, action_kind[a]));
    endtask

    initial begin
        read_actions();
        wait (programmed);
        for (int a = 0; a < action_count; a++) apply_action(a);
    end
`endif

    // end of run
    task automatic stop_cameras();
        fork
            begin wait (u_cam0.frames_done >= run_frames[0]); cam_stop[0] = 1'b1; log_event("stop 0"); end
            begin wait (u_cam1.frames_done >= run_frames[1]); cam_stop[1] = 1'b1; log_event("stop 1"); end
            begin wait (u_cam2.frames_done >= run_frames[2]); cam_stop[2] = 1'b1; log_event("stop 2"); end
            begin wait (u_cam3.frames_done >= run_frames[3]); cam_stop[3] = 1'b1; log_event("stop 3"); end
        join
    endtask

    task automatic read_status(input string path);
        int file = $fopen(path, "w");
        if (file == 0) $fatal(1, "tb_top: cannot write %s", path);
        for (int k = 0; k < LANES; k++)
            for (int r = 0; r < STATUS_COUNT; r++) begin
                host_read(lane_register(k, 2 + r), value);
                $fwrite(file, "r %0d %s %0d\n", k, status_name(r), value);
            end
        host_read(A_TX_FRAMES, value);
        $fwrite(file, "r - TX_FRAMES %0d\n", value);
        host_read(A_TX_DROPPED, value);
        $fwrite(file, "r - TX_DROPPED %0d\n", value);
        host_read(A_RX_FRAMES, value);
        $fwrite(file, "r - RX_FRAMES %0d\n", value);
        host_read(A_RX_ERRORS, value);
        $fwrite(file, "r - RX_ERRORS %0d\n", value);
`ifndef __ICARUS__
        $fwrite(file, "r - PHY_FRAMES %0d\n", u_phy.frames);
        $fwrite(file, "r - PHY_ABORTED %0d\n", u_phy.aborted);
`endif
        $fclose(file);
    endtask

    // line tables and slots
    event dump_now;
    int   dump_file;
    int   dumped = 0;

`ifdef NETLIST
`include "netlist_probes.svh"
`endif

`ifndef __ICARUS__
    // The simulator looks up these names before it drops the other image's
    // branch, so run.sh defines DUAL_IMAGE along with the parameter.
`ifdef DUAL_IMAGE
`define LINE_TABLE(k) dut.g_dual.g_pair[(k) / 2].u_pair.g_side[(k) % 2].u_lane.u_line_table.memory
    if (!DUAL) begin : g_image_mismatch
        initial $fatal(1, "tb_top: DUAL_IMAGE defined for IMAGE %s", IMAGE);
    end
`else
`define LINE_TABLE(k) dut.g_quad.g_lane[k].u_lane.u_line_table.memory
    if (DUAL) begin : g_image_mismatch
        initial $fatal(1, "tb_top: dual1080 is built with +define+DUAL_IMAGE");
    end
`endif

    for (genvar k = 0; k < LANES; k++) begin : g_dump
        always @(dump_now) begin
            int          rows;
            logic [13:0] entry;
            rows = (9 * lane_width(k) + 2047) / 2048;
            for (int line = 0; line < height[lane_camera(k)]; line++) begin
`ifdef NETLIST
                entry = line_table_entry(k, line);
`else
                entry = `LINE_TABLE(k)[line];
`endif
                $fwrite(dump_file, "t %0d %0d %0d %0d %0d", k, line, entry[13], entry[12], entry[11:0]);
                if (entry[13])
                    for (int word = 0; word < int'(entry[11:0]); word++)
                        $fwrite(dump_file, " %08x", g_sd[k].u_board.u_model.peek(
                            line % 4, (line / 4) * rows + word / 512, word % 512));
                $fwrite(dump_file, "\n");
            end
            dumped++;
        end
    end
`endif

    // four-state check of the control outputs after reset
    task automatic check_outputs_known(input string when);
        logic [5:0] command;
        logic [1:0] transmit;
        logic [3:0] host;
        for (int k = 0; k < LANES; k++) begin
            command = {sd_cke[k], sd_cs_n[k], sd_ras_n[k], sd_cas_n[k], sd_we_n[k], sd_clk[k]};
            if (^command === 1'bx)
                error($sformatf("SDRAM %0d command pins (CKE, CS, RAS, CAS, WE, CLK) %b %s", k, command, when));
        end
        transmit = {rgmii_tx_ctl, rgmii_txc};
        if (^transmit === 1'bx) error($sformatf("RGMII TX_CTL and TXC %b %s", transmit, when));
        host = {spi_miso, spi_irq_n, mdc, phy_rst_n};
        if (^host === 1'bx) error($sformatf("MISO, IRQ, MDC and PHY reset %b %s", host, when));
    endtask

    int x_checks = 0;
    bit checking = 1'b0;

    always @(posedge dut.clk_lane)
        if (checking) begin
            check_outputs_known("after reset");
            x_checks++;
        end

`ifdef __ICARUS__
    // The device sets every flop at configuration, so the global reset is
    // asserted from the start. The netlist declares it 1 before any process
    // waits on it, so the asynchronous resets behind it never see an edge.
    // One short low pulse, before any clock edge, gives them that edge.
    initial begin
        #100;
        force dut.\u_clock_reset.global_rst = 1'b0;
        #1 force dut.\u_clock_reset.global_rst = 1'b1;
        #1 release dut.\u_clock_reset.global_rst ;
    end
`endif

    // The same check from time zero, before any clock runs, must fail: it
    // shows that the check sees unknown outputs at all.
    initial
        if ($test$plusargs("xcheck_early"))
            repeat (200) begin
                #10;
                check_outputs_known("before the clocks run");
                x_checks++;
            end

    initial begin
        string text;
        int    status;

        void'($value$plusargs("out=%s", out_dir));
        if ($value$plusargs("timeout=%s", text)) timeout_units = text.atoi();
        if ($value$plusargs("check_lines=%s", text)) check_lines = text.atoi() != 0;
        xcheck = $test$plusargs("xcheck");
        if ($value$plusargs("xcheck_lines=%s", text)) xcheck_lines = text.atoi();
        for (int k = 0; k < LANES; k++) begin
            run_frames[k] = 2;
            width[k]      = 64;
            height[k]     = 16;
            if ($value$plusargs($sformatf("cam%0d_run=%%s", k), text))    run_frames[k] = text.atoi();
            if ($value$plusargs($sformatf("cam%0d_width=%%s", k), text))  width[k] = text.atoi();
            if ($value$plusargs($sformatf("cam%0d_height=%%s", k), text)) height[k] = text.atoi();
            camera_idle[k] = $test$plusargs($sformatf("cam%0d_idle", k));
            if (camera_idle[k]) begin
                run_frames[k] = 0;
                cam_stop[k]   = 1'b1;
            end
        end
        read_events();
        void'($value$plusargs("threshold_value=%h", threshold_value));

        payload_file = $fopen({out_dir, "/payloads.txt"}, "w");
        event_file   = $fopen({out_dir, "/events.txt"}, "w");
        if (payload_file == 0 || event_file == 0) $fatal(1, "tb_top: cannot write into '%s'", out_dir);
        u_host.start_jitter = 1'b0;

        // the register file answers once the global reset is released
        do host_read(A_ID, value); while (value !== 32'h4B424753 && $realtime < 200_000);
        if (value !== 32'h4B424753) $fatal(1, "tb_top: ID register reads %h", value);
        log_event("registers up");

        // four-state run: every control output known from here on, while
        // camera 0 sends its first lines
        if (xcheck) begin
            checking = 1'b1;
            host_write(lane_register(0, 0), {4'd0, 12'(height[0]), 4'd0, 12'(width[0])});
            host_write(lane_register(0, 1), {16'(timeout_units), 14'd0, check_lines, 1'b1});
            host_write(A_ETH_CONTROL, 32'd1);
            wait (u_cam0.frames_done > 0 || u_cam0.position >= u_cam0.h_total * (u_cam0.v_start + xcheck_lines));
            checking = 1'b0;
            $display("tb_top: %0d output checks after reset, %0d errors", x_checks, errors);
            if (errors != 0 || x_checks == 0) $fatal(1, "tb_top: FAIL");
            $display("tb_top: PASS");
            $finish;
        end
`ifdef __ICARUS__
        $fatal(1, "tb_top: Icarus runs only the four-state check (+xcheck)");
`endif

        // The lanes run on the reset values of the lane parameters, which
        // check_top.py reads back from here and compares with the model's.
        status = $fopen({out_dir, "/reset_values.txt"}, "w");
        for (int r = 0; r < 4; r++) begin
            host_read(A_MATCH + 16'(r), value);
            $fwrite(status, "reset %04x %08x\n", A_MATCH + 16'(r), value);
        end
        for (int k = 0; k < LANES; k++) begin
            host_read(lane_register(k, 1), value);
            $fwrite(status, "reset %04x %08x\n", lane_register(k, 1), value);
        end

        // The camera timeout stays at its long reset value until every camera
        // runs, so that a camera that has not started yet does not count one.
        // An idle receiver (1 and 3 in dual1080) is disabled, so it counts no
        // timeout, and its lane's FRAME_SIZE is the left lane's.
        for (int k = 0; k < LANES; k++) begin
            if (!camera_idle[k]) host_write(lane_register(k, 0), {4'd0, 12'(height[k]), 4'd0, 12'(width[k])});
            host_write(lane_register(k, 1), {16'h0B00, 14'd0, check_lines, !camera_idle[k]});
        end
        host_write(A_ETH_CONTROL, 32'd1);
        log_event("programmed");
        programmed = 1'b1;
        wait ((camera_idle[0] || u_cam0.frames_done + u_cam0.position > 0)
              && (camera_idle[1] || u_cam1.frames_done + u_cam1.position > 0)
              && (camera_idle[2] || u_cam2.frames_done + u_cam2.position > 0)
              && (camera_idle[3] || u_cam3.frames_done + u_cam3.position > 0));
        for (int k = 0; k < LANES; k++)
            host_write(lane_register(k, 1), {16'(timeout_units), 14'd0, check_lines, !camera_idle[k]});
        log_event("timeouts set");

        // receive errors counted so far, from before the cameras ran
        for (int k = 0; k < LANES; k++) begin
            host_read(lane_register(k, 7), value);
            $fwrite(status, "start %0d RX_ERRORS %0d\n", k, value);
        end
        $fclose(status);

        fork
            apply_events();
            stop_cameras();
        join

        // let the lanes finish, the camera timeouts fire and the MAC drain
        #(200_000 + timeout_units * 64 * 11.2);
        read_status({out_dir, "/registers.txt"});
        #(20_000);

        dump_file = $fopen({out_dir, "/dump.txt"}, "w");
        ->dump_now;
        wait (dumped == LANES);
        $fclose(dump_file);
        $fclose(payload_file);
        $fclose(event_file);

        for (int k = 0; k < LANES; k++) begin
            case (k)
                0: errors += g_sd[0].u_board.u_model.error_total;
                1: errors += g_sd[1].u_board.u_model.error_total;
                2: errors += g_sd[2].u_board.u_model.error_total;
                default: errors += g_sd[3].u_board.u_model.error_total;
            endcase
        end
`ifndef __ICARUS__
        errors += u_phy.errors;
        $display("tb_top: frames started %0d %0d %0d %0d, %0d payloads, %0d errors", started[0], started[1],
                 started[2], started[3], u_phy.frames, errors);
`endif
        if (errors != 0) $fatal(1, "tb_top: FAIL");
        $display("tb_top: simulation done");
        $finish;
    end

    // the whole run has a time limit
    initial begin
        real   limit_us;
        string text;
        limit_us = 20_000.0;
        if ($value$plusargs("limit_us=%s", text)) limit_us = text.atoreal();
        #(limit_us * 1000.0);
        $fatal(1, "tb_top: time limit of %0.0f us reached", limit_us);
    end

    // IRQ_ENABLE stays clear, so the interrupt pin is never pulled low
    always @(spi_irq_n)
        if (spi_irq_n === 1'b0) error("interrupt asserted with every enable clear");
endmodule
