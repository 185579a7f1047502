// RGMII receive model for the MAC's transmit side
`timescale 1ns/1ps

module rgmii_phy_model (
    input logic       txc,
    input logic       tx_ctl,
    input logic [3:0] txd
);
    // expected header fields, set by the testbench
    logic [47:0] mac_dst  = 48'hFFFF_FFFFFFFF;
    logic [47:0] mac_src  = 48'h0200_00000001;
    logic [31:0] ip_src   = 32'hC0A80102;
    logic [31:0] ip_dst   = 32'hFFFFFFFF;
    logic [15:0] src_port = 16'h1770;
    logic [15:0] dst_port = 16'h1770;

    bit          fatal_on_error = 1'b1;
    bit          abort_allowed  = 1'b0;
    // A lane reset may cut only its own lane's frame. The lane shows in
    // payload byte 1, so a frame cut before that byte is taken as any lane's.
    int          abort_lane     = -1;
    bit          ident_known    = 1'b0;
    logic [15:0] next_ident;

    int          errors;
    int          frames;
    int          aborted;
    int          min_gap = 1 << 30;

    // received payloads, lengths in one queue and bytes in the other
    int unsigned payload_length [$];
    logic [7:0]  payload_bytes  [$];

    logic [7:0] frame [$];
    logic [3:0] low_nibble;
    logic       en_rise, in_frame;
    int         gap;
    string      fault;

    function automatic void fail(input string message);
        errors++;
        $display("%t rgmii_phy_model: ERROR %s", $realtime, message);
        if (fatal_on_error) $fatal(1, "rgmii_phy_model: stopping on error");
    endfunction

    function automatic logic [31:0] crc32(input int first, input int count);
        logic [31:0] c = '1;
        for (int i = first; i < first + count; i++) begin
            c ^= 32'(frame[i]);
            for (int b = 0; b < 8; b++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
        end
        return ~c;
    endfunction

    function automatic logic [15:0] field16(input int at);
        return {frame[at], frame[at+1]};
    endfunction

    function automatic logic [31:0] field32(input int at);
        return {frame[at], frame[at+1], frame[at+2], frame[at+3]};
    endfunction

    // Checks one frame as received, preamble included. Returns an empty
    // string when it is good.
    function automatic string check_frame();
        int          size, data_end, udp_length, ip_length, padded;
        logic [31:0] sum, fcs;

        size = frame.size();
        if (size < 8) return $sformatf("frame of %0d bytes", size);
        for (int i = 0; i < 7; i++)
            if (frame[i] != 8'h55) return $sformatf("preamble byte %0d is %02x", i, frame[i]);
        if (frame[7] != 8'hD5) return $sformatf("SFD is %02x", frame[7]);
        if (size - 8 < 64) return $sformatf("frame of %0d bytes after SFD", size - 8);

        data_end = size - 4;
        fcs = {frame[size-1], frame[size-2], frame[size-3], frame[size-4]};
        if (crc32(8, data_end - 8) != fcs)
            return $sformatf("FCS %08x, expected %08x", fcs, crc32(8, data_end - 8));

        if ({frame[8], frame[9], frame[10], frame[11], frame[12], frame[13]} != mac_dst)
            return "destination MAC";
        if ({frame[14], frame[15], frame[16], frame[17], frame[18], frame[19]} != mac_src)
            return "source MAC";
        if (field16(20) != 16'h0800) return $sformatf("ethertype %04x", field16(20));

        // IPv4 at 22
        if (frame[22] != 8'h45) return $sformatf("version and IHL %02x", frame[22]);
        if (frame[23] != 8'h00) return "DSCP and ECN";
        if (field16(28) != 16'h4000) return $sformatf("flags and fragment %04x", field16(28));
        if (frame[30] != 8'd64) return $sformatf("TTL %0d", frame[30]);
        if (frame[31] != 8'd17) return $sformatf("protocol %0d", frame[31]);
        if (field32(34) != ip_src) return "source IP";
        if (field32(38) != ip_dst) return "destination IP";
        sum = 0;
        for (int i = 22; i < 42; i += 2) sum += 32'(field16(i));
        sum = (sum & 32'hFFFF) + (sum >> 16);
        sum = (sum & 32'hFFFF) + (sum >> 16);
        if (sum != 32'hFFFF) return $sformatf("IP header checksum %04x", field16(32));
        if (ident_known && field16(26) != next_ident)
            return $sformatf("identification %04x, expected %04x", field16(26), next_ident);

        // UDP at 42
        ip_length  = int'(field16(24));
        udp_length = int'(field16(46));
        if (field16(42) != src_port) return "source port";
        if (field16(44) != dst_port) return "destination port";
        if (field16(48) != 16'h0000) return "UDP checksum not zero";
        if (ip_length != udp_length + 20) return $sformatf("IP length %0d, UDP length %0d", ip_length, udp_length);
        if (udp_length < 12 || udp_length % 4 != 0) return $sformatf("UDP length %0d", udp_length);

        padded = (42 + udp_length - 8 < 60) ? 60 : 42 + udp_length - 8;
        if (data_end - 8 != padded)
            return $sformatf("%0d data bytes for UDP length %0d", data_end - 8, udp_length);
        for (int i = 8 + 42 + udp_length - 8; i < data_end; i++)
            if (frame[i] != 8'h00) return "padding not zero";
        if (int'(field16(52)) != udp_length - 8)
            return $sformatf("payload header length %0d, UDP length %0d", field16(52), udp_length);
        return "";
    endfunction

    function automatic void end_of_frame();
        string problem = (fault != "") ? fault : check_frame();
        int    udp_length;

        if (problem != "") begin
            if (abort_allowed && abort_lane >= 0 && frame.size() > 51 && int'(frame[51][5:4]) != abort_lane) begin
                fail($sformatf("cut frame of lane %0d while only lane %0d may be cut (%s)",
                               frame[51][5:4], abort_lane, problem));
            end else if (abort_allowed) begin
                aborted++;
                abort_allowed = 1'b0;
                $display("%t rgmii_phy_model: cut frame (%s)", $realtime, problem);
            end else begin
                fail(problem);
            end
            return;
        end

        frames++;
        next_ident  = field16(26) + 16'd1;
        ident_known = 1'b1;
        udp_length  = int'(field16(46));
        payload_length.push_back(udp_length - 8);
        for (int i = 50; i < 50 + udp_length - 8; i++) payload_bytes.push_back(frame[i]);
    endfunction

    // sampling, data on both TXC edges
    initial begin
        in_frame = 1'b0;
        gap      = 0;
        fault    = "";
        errors   = 0;
        frames   = 0;
        aborted  = 0;
    end

    always @(posedge txc) begin
        low_nibble = txd;
        en_rise    = tx_ctl;
    end

    always @(negedge txc) begin
        if (en_rise !== 1'b0 && en_rise !== 1'b1) begin
            if (in_frame && fault == "") fault = "TX_CTL unknown during a frame";
        end else if (en_rise) begin
            if (!in_frame) begin
                in_frame = 1'b1;
                fault    = "";
                frame.delete();
                if (frames + aborted + errors > 0) begin
                    if (gap < min_gap) min_gap = gap;
                    if (gap < 12) fault = $sformatf("inter-frame gap of %0d bytes", gap);
                end
            end
            if (tx_ctl !== 1'b1 && fault == "") fault = "TX_ER during a frame";
            if ($isunknown({txd, low_nibble}) && fault == "") fault = "TXD unknown during a frame";
            frame.push_back({txd, low_nibble});
        end else begin
            if (tx_ctl !== 1'b0 && !abort_allowed) fail("TX_ER outside a frame");
            if (in_frame) begin
                in_frame = 1'b0;
                gap      = 0;
                end_of_frame();
            end
            gap++;
        end
    end

    // testbench access
    function automatic void expect_ident(input logic [15:0] value);
        next_ident  = value;
        ident_known = 1'b1;
    endfunction

    function automatic int pending();
        return payload_length.size();
    endfunction

    // Pops the oldest payload as 32-bit words, returns its length in bytes.
    function automatic int pop_payload(ref logic [31:0] words [$]);
        int length = int'(payload_length.pop_front());
        words.delete();
        for (int i = 0; i < length / 4; i++) begin
            logic [31:0] w;
            for (int b = 0; b < 4; b++) w = {w[23:0], payload_bytes.pop_front()};
            words.push_back(w);
        end
        return length;
    endfunction
endmodule

// Clause 22 management target of the PHY, on its MDC and MDIO pins
module mdio_phy_model #(
    parameter logic [4:0] ADDRESS = 5'd1
) (
    input logic mdc,
    inout wire  mdio
);
    // the PHY drives MDIO this long after rising MDC (at most 300 ns in clause 22)
    realtime     output_delay = 100.0;
    realtime     min_period   = 400.0;

    logic [15:0] registers [32];
    logic        drive = 1'b0, drive_value = 1'b1;

    assign mdio = drive ? drive_value : 1'bz;

    int          errors = 0;
    // every frame seen, for the testbench log: op, PHY, register, data
    logic [1:0]  frame_op [$];
    logic [4:0]  frame_phy [$], frame_register [$];
    logic [15:0] frame_data [$];

    initial begin
        foreach (registers[i]) registers[i] = '0;
        registers[0] = 16'h1140;
        registers[1] = 16'h796D;
        registers[2] = 16'h0141;
        registers[3] = 16'h0DD1;
        registers[4] = 16'h01E1;
    end

    function automatic void fail(input string message);
        errors++;
        $display("%t mdio_phy_model: ERROR %s", $realtime, message);
    endfunction

    typedef enum {PREAMBLE, START, FIELDS, WRITE_TURN, WRITE_DATA, READ_TURN, READ_DATA} state_t;

    state_t      state = PREAMBLE;
    int          ones = 0, count = 0;
    logic [11:0] fields;
    logic [15:0] data;
    realtime     last_rise = -1.0e9;

    task automatic drive_after(input logic value, input logic enable);
        #(output_delay);
        drive_value = value;
        drive       = enable;
    endtask

    always @(posedge mdc) begin
        logic sample;

        sample = mdio;
        if ($realtime - last_rise < min_period)
            fail($sformatf("MDC period of %0.1f ns", $realtime - last_rise));
        last_rise = $realtime;
        if (sample !== 1'b0 && sample !== 1'b1) begin
            fail($sformatf("MDIO is %b at rising MDC", sample));
            state = PREAMBLE;
            ones  = 0;
        end else case (state)
            PREAMBLE:
                if (sample) ones++;
                else if (ones >= 32) state = START;
                else ones = 0;

            START: begin
                if (!sample) fail("second start bit is 0");
                state = sample ? FIELDS : PREAMBLE;
                ones  = 0;
                count = 0;
            end

            // op, PHY address and register address
            FIELDS: begin
                fields = {fields[10:0], sample};
                count++;
                if (count == 12) begin
                    count = 0;
                    if (fields[11:10] == 2'b10 && fields[9:5] == ADDRESS) begin
                        data  = registers[fields[4:0]];
                        state = READ_TURN;
                    end else if (fields[11:10] == 2'b01 || fields[11:10] == 2'b10) begin
                        state = (fields[11:10] == 2'b01) ? WRITE_TURN : PREAMBLE;
                        if (fields[11:10] == 2'b10) begin
                            frame_op.push_back(2'b10);
                            frame_phy.push_back(fields[9:5]);
                            frame_register.push_back(fields[4:0]);
                            frame_data.push_back(16'hFFFF);
                        end
                    end else begin
                        fail($sformatf("op code %b", fields[11:10]));
                        state = PREAMBLE;
                    end
                end
            end

            WRITE_TURN: begin
                if (sample != (count == 0)) fail($sformatf("write turnaround bit %0d is %b", count, sample));
                count++;
                if (count == 2) begin
                    count = 0;
                    state = WRITE_DATA;
                end
            end

            WRITE_DATA: begin
                data = {data[14:0], sample};
                count++;
                if (count == 16) begin
                    if (fields[9:5] == ADDRESS) registers[fields[4:0]] = data;
                    frame_op.push_back(2'b01);
                    frame_phy.push_back(fields[9:5]);
                    frame_register.push_back(fields[4:0]);
                    frame_data.push_back(data);
                    state = PREAMBLE;
                end
            end

            // The host releases MDIO for the first turnaround bit, which the
            // pull-up then holds high, and the PHY drives 0 for the second.
            READ_TURN: begin
                if (count == 0) begin
                    if (sample !== 1'b1) fail("MDIO not released in the first read turnaround bit");
                    fork drive_after(1'b0, 1'b1); join_none
                end else begin
                    if (sample !== 1'b0) fail("second read turnaround bit is not 0");
                    fork drive_after(data[15], 1'b1); join_none
                end
                count++;
                if (count == 2) begin
                    count = 0;
                    state = READ_DATA;
                end
            end

            READ_DATA: begin
                if (sample !== data[15 - count]) fail($sformatf("read data bit %0d is %b on the wire", 15 - count, sample));
                count++;
                if (count == 16) begin
                    fork drive_after(1'b1, 1'b0); join_none
                    frame_op.push_back(2'b10);
                    frame_phy.push_back(fields[9:5]);
                    frame_register.push_back(fields[4:0]);
                    frame_data.push_back(data);
                    state = PREAMBLE;
                end else begin
                    fork drive_after(data[15 - count], 1'b1); join_none
                end
            end
        endcase
    end
endmodule
