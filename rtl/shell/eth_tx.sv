// RGMII transmitter for the lane payloads. Lanes with a whole payload
// waiting are served round robin, one payload per frame. Each payload
// gets Ethernet II, IPv4 and UDP headers, padding to the minimum frame
// and the FCS, and leaves one byte per clock as two nibbles and two
// TX_CTL values for the output DDR cells. While transmit is disabled,
// and for a payload whose length word is illegal, the payload is read
// and dropped whole. A lane whose FIFO goes into reset is dropped at once,
// and a frame that still needs its words is cut.
module eth_tx
    import eth_pkg::*;
(
    input  logic             clk,
    input  logic             rst,

    input  logic [47:0]      mac_dst,
    input  logic [47:0]      mac_src,
    input  logic [31:0]      ip_src,
    input  logic [31:0]      ip_dst,
    input  logic [15:0]      udp_src_port,
    input  logic [15:0]      udp_dst_port,
    input  logic             tx_enable,
    output logic             idle,

    input  logic [3:0]       rd_valid,
    input  logic [3:0][31:0] rd_data,
    input  logic [3:0]       rd_last,
    input  logic [3:0]       rd_length_ok,
    input  logic [3:0]       rd_packet,
    // left open where a FIFO stand-in has no reset of its own
    input  logic [3:0]       rd_in_reset = 4'b0,
    output logic [3:0]       rd_ready,

    output logic [3:0]       txd_rise,
    output logic [3:0]       txd_fall,
    output logic             tx_ctl_rise,
    output logic             tx_ctl_fall,

    output logic             frame_sent,
    output logic             payload_dropped,
    output logic             payload_bad
);
    typedef enum logic [2:0] {GAP, IDLE, CHECK, PREAMBLE, HEADER, PAYLOAD, PAD, FCS} state_t;

    state_t      state;
    logic [5:0]  count;
    logic [1:0]  lane, last_lane;
    logic [10:0] length, pay_index;
    logic [4:0]  pad_left;
    logic [15:0] total_length, udp_length, ident;
    logic [19:0] sum;
    logic        ended, flush, discard;

    assign idle = (state == IDLE);

    // Round robin pick from registered requests, so the pick is two clocks
    // old in IDLE. Apart from a FIFO reset a lane's request is withdrawn only
    // by this block, and every payload ends in at least ten clocks of GAP,
    // so the pick is stale only when that lane went into reset, which CHECK
    // catches. The next pick then depends on six flops alone.
    logic [3:0] request;
    logic [1:0] pick, pick_next;
    logic       any_request, any_next;

    function automatic logic [1:0] first_after(input logic [3:0] requests, input logic [1:0] previous);
        for (int i = 1; i <= 4; i++)
            if (requests[2'(previous + 2'(i))]) return 2'(previous + 2'(i));
        return previous;
    endfunction

    assign pick_next = first_after(request, last_lane);
    assign any_next  = |request;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            request     <= '0;
            pick        <= '0;
            any_request <= 1'b0;
        end else begin
            request     <= rd_packet & rd_valid & ~rd_in_reset;
            pick        <= pick_next;
            any_request <= any_next;
        end

    // selected lane
    logic [31:0] word;
    logic [15:0] picked_length;
    logic        word_valid, word_last;

    assign word          = rd_data[lane];
    assign picked_length = 16'(rd_data[pick]);
    assign word_valid    = rd_valid[lane];
    assign word_last     = rd_last[lane];

    // Until its last word is read a frame depends on its lane's FIFO. The
    // FIFO raises rd_in_reset a clock before its outputs drop, so the lane
    // is let go, and the frame cut, before a word can go missing.
    // rd_in_reset arrives late in the clock, so the lane and the states in
    // which the frame depends on it are kept as a one-hot mask (held), and
    // source_lost only reaches the registers that a cut must change.
    logic [3:0] held;
    logic       source_lost;

    assign source_lost = |(rd_in_reset & held);

    // Each FIFO checks the length of its head word, so the pick selects a
    // flag here, and CHECK only reads flops.
    logic [15:0] header_length;
    logic        length_ok, picked_ok;

    assign picked_ok = rd_length_ok[pick];

    // header bytes, destination MAC first
    logic [HEADER_BYTES*8-1:0] header;
    logic [15:0] checksum;

    assign checksum = ~sum[15:0];
    assign header = {mac_dst, mac_src, 16'h0800,
                     8'h45, 8'h00, total_length, ident, 16'h4000, 8'h40, 8'h11, checksum,
                     ip_src, ip_dst,
                     udp_src_port, udp_dst_port, udp_length, 16'h0000};

    // Byte i of the frame sits at bits 8i+7..8i. The 42-way select is
    // registered from header_index, which runs one byte ahead of count.
    logic [HEADER_BYTES*8-1:0] header_bytes;
    logic [5:0] header_index;
    logic [7:0] header_byte, payload_byte;

    for (genvar i = 0; i < HEADER_BYTES; i++) begin : g_header
        assign header_bytes[8*i +: 8] = header[8*(HEADER_BYTES-1-i) +: 8];
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            header_index <= '0;
            header_byte  <= '0;
        end else begin
            if (state == HEADER) header_index <= header_index + 1'b1;
            else                 header_index <= {5'b0, state == PREAMBLE && count == 6'd7};
            header_byte <= (header_index < 6'(HEADER_BYTES)) ? header_bytes[8*header_index +: 8] : 8'h00;
        end

    assign payload_byte = word[8*(3-32'(pay_index[1:0])) +: 8];

    // checksum term for the next preamble byte
    logic [15:0] addend, next_addend;

    always_comb
        case (count[2:0])
            3'd0:    next_addend = ident;
            3'd1:    next_addend = ip_src[31:16];
            3'd2:    next_addend = ip_src[15:0];
            3'd3:    next_addend = ip_dst[31:16];
            3'd4:    next_addend = ip_dst[15:0];
            default: next_addend = 16'h0000;
        endcase

    // generate stage
    logic [7:0] gen_byte;
    logic       gen_en, gen_crc, gen_init, gen_fcs;
    logic [1:0] gen_fcs_index;
    logic       last_byte;

    assign last_byte = (pay_index == length - 11'd1);

    // FIFO pops, registered a clock ahead because rd_ready drives the block
    // RAM enable through the FIFO. A word is popped on its fourth byte, and
    // every clock while a payload is discarded.
    logic pop_next;

    always_comb begin
        pop_next = 1'b0;
        if (state == PAYLOAD && pay_index[1:0] == 2'd2 && !ended)
            pop_next = 1'b1;
        if (state == CHECK && !discard && (!tx_enable || !length_ok))
            pop_next = 1'b1;
        if (state == CHECK && discard && !(word_valid && word_last))
            pop_next = 1'b1;
        if (state == FCS && count == 6'd3 && flush)
            pop_next = 1'b1;
        if (source_lost)
            pop_next = 1'b0;
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) rd_ready <= '0;
        else     rd_ready <= pop_next ? 4'(1 << lane) : 4'b0;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            state           <= GAP;
            count           <= '0;
            lane            <= '0;
            last_lane       <= 2'd3;
            length          <= '0;
            pay_index       <= '0;
            pad_left        <= '0;
            total_length    <= '0;
            header_length   <= '0;
            length_ok       <= 1'b0;
            udp_length      <= '0;
            ident           <= '0;
            sum             <= '0;
            addend          <= '0;
            ended           <= 1'b0;
            flush           <= 1'b0;
            discard         <= 1'b0;
            held            <= '0;
            gen_byte        <= '0;
            gen_en          <= 1'b0;
            gen_crc         <= 1'b0;
            gen_init        <= 1'b0;
            gen_fcs         <= 1'b0;
            gen_fcs_index   <= '0;
            frame_sent      <= 1'b0;
            payload_dropped <= 1'b0;
            payload_bad     <= 1'b0;
        end else begin
            gen_en          <= 1'b0;
            gen_crc         <= 1'b0;
            gen_init        <= 1'b0;
            gen_fcs         <= 1'b0;
            gen_byte        <= 8'h00;
            frame_sent      <= 1'b0;
            payload_dropped <= 1'b0;
            payload_bad     <= 1'b0;

            case (state)
                // IDLE and CHECK add two idle bytes, so the gap is exactly 12
                GAP: begin
                    count <= count + 1'b1;
                    if (count == 6'(GAP_BYTES - 3)) state <= IDLE;
                end

                IDLE: begin
                    count   <= '0;
                    discard <= 1'b0;
                    if (any_request) begin
                        held          <= 4'(1 << pick);
                        lane          <= pick;
                        last_lane     <= pick;
                        header_length <= picked_length;
                        length_ok     <= picked_ok;
                        state         <= CHECK;
                    end
                end

                // decide on the length word of the chosen payload
                CHECK: begin
                    if (discard) begin
                        if (word_valid && word_last) begin
                            held  <= '0;
                            state <= GAP;
                        end
                    end else if (!tx_enable || !length_ok) begin
                        discard         <= 1'b1;
                        payload_dropped <= !tx_enable;
                        payload_bad     <= tx_enable;
                    end else begin
                        length       <= header_length[10:0];
                        total_length <= header_length + 16'd28;
                        addend       <= header_length + 16'd28;
                        sum          <= 20'h0C511;
                        udp_length   <= header_length + 16'd8;
                        pad_left     <= (header_length < 16'(MIN_DATA - HEADER_BYTES)) ?
                                        5'(16'(MIN_DATA - HEADER_BYTES) - header_length) : 5'd0;
                        pay_index    <= '0;
                        ended        <= 1'b0;
                        flush        <= 1'b0;
                        state        <= PREAMBLE;
                    end
                end

                PREAMBLE: begin
                    gen_en   <= 1'b1;
                    gen_init <= 1'b1;
                    gen_byte <= (count == 6'd7) ? 8'hD5 : 8'h55;
                    count    <= count + 1'b1;

                    addend <= next_addend;
                    if (count[2:1] == 2'b11) sum <= 20'(sum[15:0]) + 20'(sum[19:16]);
                    else                     sum <= sum + 20'(addend);

                    if (count == 6'd7) begin
                        count <= '0;
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    gen_en   <= 1'b1;
                    gen_crc  <= 1'b1;
                    gen_byte <= header_byte;
                    count    <= count + 1'b1;
                    if (count == 6'(HEADER_BYTES - 1)) begin
                        count <= '0;
                        state <= PAYLOAD;
                    end
                end

                // A payload whose last word comes early is padded with zeros,
                // and one that runs past its length is flushed after the frame.
                PAYLOAD: begin
                    gen_en    <= 1'b1;
                    gen_crc   <= 1'b1;
                    gen_byte  <= (ended || !word_valid) ? 8'h00 : payload_byte;
                    pay_index <= pay_index + 1'b1;

                    if (pay_index[1:0] == 2'd3 && !ended && word_valid && word_last) begin
                        ended <= 1'b1;
                        held  <= '0;
                        if (!last_byte) payload_bad <= 1'b1;
                    end

                    if (last_byte) begin
                        held <= '0;
                        if (!ended && !(word_valid && word_last)) begin
                            flush       <= 1'b1;
                            payload_bad <= 1'b1;
                        end
                        if (pad_left != 0) state <= PAD;
                        else               state <= FCS;
                    end
                end

                PAD: begin
                    gen_en   <= 1'b1;
                    gen_crc  <= 1'b1;
                    pad_left <= pad_left - 1'b1;
                    if (pad_left == 5'd1) state <= FCS;
                end

                FCS: begin
                    gen_en        <= 1'b1;
                    gen_fcs       <= 1'b1;
                    gen_fcs_index <= count[1:0];
                    count         <= count + 1'b1;
                    if (count == 6'd3) begin
                        count      <= '0;
                        frame_sent <= 1'b1;
                        ident      <= ident + 1'b1;
                        if (flush) begin
                            held    <= 4'(1 << lane);
                            discard <= 1'b1;
                            state   <= CHECK;
                        end else begin
                            state <= GAP;
                        end
                    end
                end

                default: state <= GAP;
            endcase

            // a cut overrides the state's own step
            if (source_lost) begin
                count           <= '0;
                discard         <= 1'b0;
                held            <= '0;
                state           <= GAP;
                gen_en          <= 1'b0;
                payload_dropped <= 1'b0;
                payload_bad     <= 1'b0;
            end
        end

    // output stage and FCS
    logic [31:0] crc;
    logic [7:0]  tx_byte;
    logic        tx_en;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            crc     <= '1;
            tx_byte <= '0;
            tx_en   <= 1'b0;
        end else begin
            tx_en   <= gen_en;
            tx_byte <= gen_fcs ? ~crc[8*gen_fcs_index +: 8] : gen_byte;
            if (gen_init)     crc <= '1;
            else if (gen_crc) crc <= crc_step(crc, gen_byte);
        end

`ifndef SYNTHESIS
    // held must be the lane while the frame depends on its FIFO
    always @(posedge clk)
        if (held != ((state == CHECK || state == PREAMBLE || state == HEADER || (state == PAYLOAD && !ended))
                     ? 4'(1 << lane) : 4'b0))
            $error("eth_tx: held mask differs from the state");

    // rd_ready must equal the pop it was registered for
    always @(posedge clk)
        if (rd_ready != (((state == PAYLOAD && pay_index[1:0] == 2'd3 && !ended) ||
                          (state == CHECK && discard)) ? 4'(1 << lane) : 4'b0))
            $error("eth_tx: registered pop differs from the state");

    // The payload count crosses a few clocks apart from the word pointers,
    // and the 50 bytes before the second payload word cover that skew.
    always @(posedge clk)
        if (state == PAYLOAD && !ended && !word_valid)
            $error("eth_tx: payload underrun on lane %0d", lane);
`endif

    assign txd_rise    = tx_byte[3:0];
    assign txd_fall    = tx_byte[7:4];
    assign tx_ctl_rise = tx_en;
    assign tx_ctl_fall = tx_en;
endmodule
