// The PHY model must accept a good frame and flag each corrupted one
`timescale 1ns/1ps

module tb_phy_model_check;

    logic       txc = 1'b0, tx_ctl = 1'b0;
    logic [3:0] txd = '0;

    rgmii_phy_model phy (.txc(txc), .tx_ctl(tx_ctl), .txd(txd));

    int failures = 0;

    typedef enum {GOOD, BAD_FCS, BAD_IP_CHECKSUM, BAD_SFD, BAD_DST, BAD_LENGTH, TX_ERROR, SHORT_GAP} fault_t;

    function automatic logic [31:0] fcs_of(input logic [7:0] bytes [$]);
        logic [31:0] c = '1;
        foreach (bytes[i]) c = eth_pkg::crc_step(c, bytes[i]);
        return ~c;
    endfunction

    // Builds a frame the way the MAC should, then applies one fault
    function automatic void build(input fault_t fault, input logic [15:0] ident,
                                  input logic [31:0] words [$], ref logic [7:0] wire_bytes [$]);
        logic [7:0]  data [$];
        logic [31:0] sum, fcs;
        int          length = 4 * words.size();
        logic [15:0] ip_length = 16'(length + 28), udp_length = 16'(length + 8);
        logic [15:0] checksum;

        for (int i = 5; i >= 0; i--) data.push_back(phy.mac_dst[8*i +: 8]);
        for (int i = 5; i >= 0; i--) data.push_back(phy.mac_src[8*i +: 8]);
        data.push_back(8'h08); data.push_back(8'h00);

        sum = 32'h4500 + 32'(ip_length) + 32'(ident) + 32'h4000 + 32'h4011
            + 32'(phy.ip_src[31:16]) + 32'(phy.ip_src[15:0])
            + 32'(phy.ip_dst[31:16]) + 32'(phy.ip_dst[15:0]);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        checksum = ~sum[15:0];
        if (fault == BAD_IP_CHECKSUM) checksum ^= 16'h0010;
        if (fault == BAD_LENGTH) udp_length += 16'd4;

        data.push_back(8'h45); data.push_back(8'h00);
        data.push_back(ip_length[15:8]); data.push_back(ip_length[7:0]);
        data.push_back(ident[15:8]); data.push_back(ident[7:0]);
        data.push_back(8'h40); data.push_back(8'h00);
        data.push_back(8'd64); data.push_back(8'd17);
        data.push_back(checksum[15:8]); data.push_back(checksum[7:0]);
        for (int i = 3; i >= 0; i--) data.push_back(phy.ip_src[8*i +: 8]);
        for (int i = 3; i >= 0; i--) data.push_back(phy.ip_dst[8*i +: 8]);
        data.push_back(phy.src_port[15:8]); data.push_back(phy.src_port[7:0]);
        data.push_back(phy.dst_port[15:8]); data.push_back(phy.dst_port[7:0]);
        data.push_back(udp_length[15:8]); data.push_back(udp_length[7:0]);
        data.push_back(8'h00); data.push_back(8'h00);
        foreach (words[i]) for (int b = 3; b >= 0; b--) data.push_back(words[i][8*b +: 8]);
        while (data.size() < 60) data.push_back(8'h00);
        if (fault == BAD_DST) data[2] ^= 8'h01;

        fcs = fcs_of(data);
        if (fault == BAD_FCS) fcs ^= 32'h0004_0000;

        wire_bytes.delete();
        for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
        wire_bytes.push_back(fault == BAD_SFD ? 8'hD4 : 8'hD5);
        foreach (data[i]) wire_bytes.push_back(data[i]);
        for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8*i +: 8]);
    endfunction

    // TXC edges fall in the middle of each nibble
    task automatic send(input logic [7:0] wire_bytes [$], input int error_at, input int gap);
        foreach (wire_bytes[i]) begin
            txd = wire_bytes[i][3:0];
            tx_ctl = 1'b1;
            #2 txc = 1'b1;
            #2 txd = wire_bytes[i][7:4];
            tx_ctl = (i != error_at);
            #2 txc = 1'b0;
            #2;
        end
        repeat (gap) begin
            txd = 4'h0;
            tx_ctl = 1'b0;
            #2 txc = 1'b1;
            #4 txc = 1'b0;
            #2;
        end
    endtask

    task automatic run_case(input string name, input fault_t fault, input int gap, input int errors_wanted);
        logic [7:0]  wire_bytes [$];
        logic [31:0] words [$];
        logic [31:0] got [$];
        int          errors_before = phy.errors;
        int          frames_before = phy.frames;
        int          length;

        words.push_back({8'd1, 8'h00, 16'd16});
        for (int i = 1; i < 4; i++) words.push_back($urandom());
        build(fault, phy.next_ident, words, wire_bytes);
        send(wire_bytes, fault == TX_ERROR ? 30 : -1, gap);

        if (phy.errors - errors_before != errors_wanted) begin
            failures++;
            $display("ERROR case %s: %0d model errors, expected %0d", name, phy.errors - errors_before, errors_wanted);
        end
        if (errors_wanted == 0) begin
            if (phy.frames != frames_before + 1 || phy.pending() != 1) begin
                failures++;
                $display("ERROR case %s: frame not delivered", name);
            end else begin
                length = phy.pop_payload(got);
                if (length != 16 || got != words) begin
                    failures++;
                    $display("ERROR case %s: payload differs", name);
                end
            end
        end else if (phy.pending() != 0) begin
            failures++;
            $display("ERROR case %s: bad frame delivered", name);
            void'(phy.pop_payload(got));
        end
    endtask

    initial begin
        phy.fatal_on_error = 1'b0;
        phy.expect_ident(16'h1234);
        #100;

        run_case("good",               GOOD,            12, 0);
        run_case("corrupted FCS",      BAD_FCS,         12, 1);
        run_case("good",               GOOD,            12, 0);
        run_case("wrong IP checksum",  BAD_IP_CHECKSUM, 12, 1);
        run_case("wrong SFD",          BAD_SFD,         12, 1);
        run_case("wrong destination",  BAD_DST,         12, 1);
        run_case("wrong UDP length",   BAD_LENGTH,      12, 1);
        run_case("TX_ER in a frame",   TX_ERROR,        11, 1);
        run_case("gap of 11 bytes",    GOOD,            12, 1);
        run_case("good",               GOOD,            12, 0);

        if (failures == 0) begin
            $display("PASS tb_phy_model_check");
            $finish;
        end else begin
            $display("FAIL tb_phy_model_check, %0d errors", failures);
            $fatal(1);
        end
    end
endmodule
