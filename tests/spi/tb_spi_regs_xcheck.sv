// Four-state check for Icarus: no unknown output after reset, one write
// and one read through the port
`timescale 1ns/1ps

module tb_spi_regs_xcheck;

    reg clk = 1'b0;
    always #5.5556 clk = !clk;

    reg        arst = 1'b1;
    wire       rst;
    reg [11:0] irq_event = 12'h0;

    wire spi_sck, spi_cs_n, spi_mosi, spi_miso;
    wire irq_pull_low, phy_rst_n, mdc, mdio_out, mdio_oe;

    wire [12:0]       soft_reset_start;
    wire [47:0]       mac_dst, mac_src;
    wire [31:0]       ip_src, ip_dst;
    wire [15:0]       udp_src_port, udp_dst_port;
    wire              tx_enable;
    wire [7:0]        match_k1, match_k2, threshold_q0, threshold_q1, threshold_q2;
    wire [7:0]        adapt_noise_gain, adapt_sudden_fraction;
    wire [5:0]        model_kbf, model_init_variance, model_init_weight;
    wire [3:0][31:0]  frame_size, rx_control;
    wire [3:0]        frame_size_write;

    reset_bridge u_reset (.clk(clk), .arst(arst), .rst(rst));

    spi_regs dut (
        .clk(clk), .rst(rst),
        .spi_sck_in(spi_sck), .spi_cs_n_in(spi_cs_n), .spi_mosi_in(spi_mosi), .spi_miso_out(spi_miso),
        .spi_irq(irq_pull_low), .phy_rst_n_out(phy_rst_n),
        .mdc_out(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(1'b1),
        .split_mode(1'b0),
        .soft_reset_start(soft_reset_start), .soft_reset_done(13'h0), .irq_event(irq_event),
        .mac_dst(mac_dst), .mac_src(mac_src), .ip_src(ip_src), .ip_dst(ip_dst),
        .udp_src_port(udp_src_port), .udp_dst_port(udp_dst_port), .tx_enable(tx_enable),
        .match_k1(match_k1), .match_k2(match_k2), .model_kbf(model_kbf),
        .model_init_variance(model_init_variance), .model_init_weight(model_init_weight),
        .threshold_q0(threshold_q0), .threshold_q1(threshold_q1), .threshold_q2(threshold_q2),
        .adapt_noise_gain(adapt_noise_gain), .adapt_sudden_fraction(adapt_sudden_fraction),
        .frame_size(frame_size), .frame_size_write(frame_size_write), .rx_control(rx_control),
        .lane_frames('0), .lane_abandoned('0), .lane_lines_skipped('0), .lane_lines_passed('0),
        .lane_lines_raw('0), .rx_errors('0), .threshold_now('0), .dma_words('0), .dma_busy('0),
        .payload_cut('0), .frame_start_down(4'h0), .full_drop(4'h0),
        .eth_tx_frames(32'h0), .eth_tx_dropped(16'h0), .eth_tx_bad(16'h0),
        .eth_rx_good(32'h0), .eth_rx_bad(32'h0));

    spi_host host (.sck(spi_sck), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

    wire [523:0] outputs = {mac_dst, mac_src, ip_src, ip_dst, udp_src_port, udp_dst_port, tx_enable,
                            phy_rst_n, match_k1, match_k2, model_kbf, model_init_variance,
                            model_init_weight, threshold_q0, threshold_q1, threshold_q2,
                            adapt_noise_gain, adapt_sudden_fraction, frame_size, rx_control};
    wire [20:0] controls = {spi_miso, irq_pull_low, mdc, mdio_oe, soft_reset_start, frame_size_write};

    integer errors = 0;
    reg [31:0] value;

    // after reset, sampled on every clock
    reg checking = 1'b0;
    always @(posedge clk)
        if (checking && ($isunknown(outputs) || $isunknown(controls))) begin
            errors = errors + 1;
            $display("ERROR unknown output at %t", $realtime);
        end

    initial begin
        #100;
        arst = 1'b0;
        @(negedge dut.rst);
        @(posedge clk);
        checking = 1'b1;
        if ($test$plusargs("plant_unknown")) force dut.write_data = 32'hx;
        host.write(16'h000C, 32'h0A0B0C0D);
        host.read(16'h000C, value);
        if (value !== 32'h0A0B0C0D) begin
            errors = errors + 1;
            $display("ERROR read %h", value);
        end
        if (errors == 0) begin
            $display("PASS tb_spi_regs_xcheck");
            $finish;
        end else begin
            $display("FAIL tb_spi_regs_xcheck");
            $fatal(1);
        end
    end
endmodule
