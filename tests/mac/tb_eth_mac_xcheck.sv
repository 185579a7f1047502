// Four-state check for Icarus: no unknown output after reset while one
// payload from each lane is sent
`timescale 1ns/1ps

module tb_eth_mac_xcheck;

    reg clk_lane = 1'b0, clk_eth = 1'b0, rx_clk = 1'b0;
    always #5.5556 clk_lane = !clk_lane;
    always #4.0    clk_eth  = !clk_eth;
    always #4.0042 rx_clk   = !rx_clk;

    reg       arst_mac = 1'b1;
    reg       plant = 1'b0;
    wire rst_eth, rst_rx;

    reset_bridge u_eth_bridge (.clk(clk_eth), .arst(arst_mac), .rst(rst_eth));
    reset_bridge u_rx_bridge  (.clk(rx_clk),  .arst(arst_mac), .rst(rst_rx));

    reg  [3:0]       pay_valid = 4'h0, pay_last = 4'h0;
    reg  [3:0][31:0] pay_data = '0;
    wire [3:0]       pay_ready, pay_fifo_in_reset;
    wire             mac_up;
    wire [31:0]      tx_frames, rx_good, rx_bad;
    wire [15:0]      tx_dropped, tx_bad;
    wire [3:0][15:0] pay_cut;
    wire [3:0]       tx_data_rise, tx_data_fall;
    wire             tx_ctl_rise, tx_ctl_fall;

    eth_mac dut (
        .arst_mac(arst_mac), .arst_lane(4'b0), .rst_eth(rst_eth), .rst_rx(rst_rx), .rst_regfile(arst_mac),
        .clk_lane(clk_lane),
        .pay_valid(pay_valid), .pay_ready(pay_ready), .pay_data(pay_data), .pay_last(pay_last),
        .pay_fifo_in_reset(pay_fifo_in_reset),
        .mac_dst(48'h00163EA1B2C3), .mac_src(48'h020000000105), .ip_src(32'h0A000105),
        .ip_dst(32'h0A000001), .udp_src_port(16'h1771), .udp_dst_port(16'h1770), .tx_enable(1'b1),
        .mac_up(mac_up), .tx_frames(tx_frames), .tx_dropped(tx_dropped), .tx_bad(tx_bad),
        .rx_good(rx_good), .rx_bad(rx_bad), .pay_cut(pay_cut),
        .clk_eth(clk_eth),
        .tx_data_rise(tx_data_rise), .tx_data_fall(tx_data_fall),
        .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
        .rx_clk(rx_clk), .rx_data_rise(4'h0), .rx_data_fall(4'h0),
        .rx_ctl_rise(1'b0), .rx_ctl_fall(1'b0));

    wire [260:0] outputs = {pay_cut, pay_ready, pay_fifo_in_reset, mac_up, tx_frames, tx_dropped, tx_bad,
                            rx_good, rx_bad, tx_data_rise, tx_data_fall, tx_ctl_rise, tx_ctl_fall};

    integer errors = 0, enables = 0;
    reg     checking = 1'b0;

    always @(posedge clk_eth) begin
        if (checking && $isunknown(outputs)) begin
            errors = errors + 1;
            $display("ERROR unknown output at %t", $realtime);
        end
        if (tx_ctl_rise === 1'b1) enables = enables + 1;
    end

    integer k, i;

    initial begin
        #100;
        arst_mac = 1'b0;
        #200;
        checking = 1'b1;
        if ($test$plusargs("plant_unknown")) plant = 1'b1;
        for (k = 0; k < 4; k = k + 1) begin
            for (i = 0; i < 5; i = i + 1) begin
                @(negedge clk_lane);
                pay_valid[k] = 1'b1;
                pay_last[k]  = (i == 4);
                pay_data[k]  = (i == 0) ? {8'd1, 2'b00, k[1:0], k[3:0], 16'd20} :
                               (plant && i == 2) ? 32'hxxxx0000 : 32'h01020304 * i;
            end
            @(negedge clk_lane);
            pay_valid[k] = 1'b0;
            pay_last[k]  = 1'b0;
        end
        #10000;
        if (tx_frames !== 32'd4) begin
            errors = errors + 1;
            $display("ERROR %0d frames sent", tx_frames);
        end
        if (errors == 0) begin
            $display("PASS tb_eth_mac_xcheck, %0d bytes sent", enables);
            $finish;
        end else begin
            $display("FAIL tb_eth_mac_xcheck");
            $fatal(1);
        end
    end
endmodule
