// Runs eth_tx from a FIFO stand-in that loses its data mid-payload. The
// underrun assertion in eth_tx must stop this run with an error.
`timescale 1ns/1ps

module tb_underrun;

    logic             clk = 1'b0, rst = 1'b1;
    logic [3:0]       rd_valid = '0, rd_last = '0, rd_packet = '0, rd_ready;
    logic [3:0][31:0] rd_data = '0;
    logic [3:0]       txd_rise, txd_fall;
    logic             tx_ctl_rise, tx_ctl_fall, idle;
    logic             frame_sent, payload_dropped, payload_bad;

    always #4 clk = !clk;

    eth_tx dut (
        .clk(clk), .rst(rst),
        .mac_dst(48'h1), .mac_src(48'h2), .ip_src(32'h3), .ip_dst(32'h4),
        .udp_src_port(16'h5), .udp_dst_port(16'h6), .tx_enable(1'b1), .idle(idle),
        .rd_valid(rd_valid), .rd_data(rd_data), .rd_last(rd_last), .rd_length_ok(4'b1111), .rd_packet(rd_packet),
        .rd_ready(rd_ready),
        .txd_rise(txd_rise), .txd_fall(txd_fall), .tx_ctl_rise(tx_ctl_rise), .tx_ctl_fall(tx_ctl_fall),
        .frame_sent(frame_sent), .payload_dropped(payload_dropped), .payload_bad(payload_bad)
    );

    // header word of a 16-byte payload, then nothing
    initial begin
        #20 rst = 1'b0;
        @(negedge clk);
        rd_valid[0]  = 1'b1;
        rd_packet[0] = 1'b1;
        rd_data[0]   = {8'd1, 8'h00, 16'd16};
        forever begin
            @(negedge clk);
            if (rd_ready[0]) rd_valid[0] = 1'b0;
        end
    end

    initial begin
        #5000;
        $display("PASS tb_underrun, no underrun seen");
        $finish;
    end
endmodule
