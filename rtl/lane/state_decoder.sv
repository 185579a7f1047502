// State decoder of one lane. A raw line is unpacked nine words to four
// records. A coded line is decoded a pixel at a time, streams 0 to 4 in one
// clock and 5 to 8 in the next, by five engines that each serve two streams,
// and a stream whose code runs past its free bits takes the next word, at
// most two per clock and in stream order. Exactly the line's word count is
// read, and errors are reported with the line end.
module state_decoder
    import codec_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   line_valid,
    output logic                   line_ready,
    input  logic [PIXEL_BITS-1:0]  line_width,
    input  logic                   line_raw,
    input  logic [COUNT_BITS-1:0]  line_words,

    input  logic                   rd_valid,
    output logic                   rd_ready,
    input  logic [31:0]            rd_data,

    output logic                   rec_valid,
    input  logic                   rec_ready,
    output logic [RECORD_BITS-1:0] rec_data,

    output logic                   done_valid,
    output logic [2:0]             done_error
);
    localparam int OUT_DEPTH = 8;

    typedef enum logic [2:0] {IDLE, LOAD, CODED, RAW, DRAIN} state_t;

    state_t                 state;
    logic [PIXEL_BITS-1:0]  width;
    logic                   raw;
    logic [COUNT_BITS-1:0]  words, fetched;
    logic                   ran_out, left_over, bad_code;

    assign line_ready = state == IDLE;

    logic start, decoding;
    assign start    = state == LOAD;
    assign decoding = state == CODED || state == RAW;

    // Word prefetch, never past the line's count. Each word carries its
    // leading zeros, counted as it arrives.
    logic        more, in_fire;
    logic        prefetch_valid, prefetch_pop;
    logic [35:0] prefetch_entry;
    logic [1:0]  prefetch_fill;
    logic [3:0]  word_zeros;

    assign more     = fetched != words;
    assign rd_ready = (decoding || state == DRAIN) && more && prefetch_fill != 2'd2;
    assign in_fire  = rd_valid && rd_ready;

    always_comb begin
        word_zeros = 4'd13;
        for (int i = 12; i >= 0; i--)
            if (rd_data[31 - i]) word_zeros = 4'(i);
    end

    codec_fifo #(.WIDTH(36), .DEPTH(2)) u_prefetch (
        .clk, .rst,
        .clear     (start),
        .push      (in_fire),
        .push_data ({word_zeros, rd_data}),
        .pop       (prefetch_pop),
        .head      (prefetch_entry),
        .count     (prefetch_fill)
    );

    assign prefetch_valid = prefetch_fill != '0;

    // Two head words, the older in slot 0. Up to two are taken per clock and
    // one is loaded. Once the line's words are used up a slot is loaded with
    // a zero word marked virtual, and taking it flags the line.
    logic [1:0]  head_count, kept, pops;
    logic [31:0] head_word    [2];
    logic [3:0]  head_zeros   [2];
    logic        head_virtual [2];
    logic        refill, raw_take;

    assign kept         = head_count - pops;
    assign refill       = (prefetch_valid || (decoding && !more)) && kept != 2'd2;
    assign prefetch_pop = refill && prefetch_valid;

    always_ff @(posedge clk or posedge rst)
        if (rst)        head_count <= '0;
        else if (start) head_count <= '0;
        else            head_count <= kept + 2'(refill);

    always_ff @(posedge clk) begin
        if (pops == 2'd1) begin
            head_word[0]    <= head_word[1];
            head_zeros[0]   <= head_zeros[1];
            head_virtual[0] <= head_virtual[1];
        end
        for (int i = 0; i < 2; i++)
            if (refill && kept == 2'(i)) begin
                head_word[i]    <= prefetch_valid ? prefetch_entry[31:0] : '0;
                head_zeros[i]   <= prefetch_valid ? prefetch_entry[35:32] : 4'd13;
                head_virtual[i] <= !prefetch_valid;
            end
    end

    // stream state and what each stream's next code needs
    logic [31:0] bits  [STREAMS];
    logic [4:0]  free  [STREAMS];
    logic [12:0] reach [STREAMS];

    logic [STREAMS-1:0] take, blank, setup_bad;
    logic [3:0]         zeros [STREAMS];
    logic [4:0]         shift [STREAMS];
    logic [3:0]         room  [STREAMS];

    for (genvar s = 0; s < STREAMS; s++) begin : g_setup
        codec_decode_setup #(.FIELD(field_bits(s))) u_setup (
            .bits  (bits[s]),
            .free  (free[s]),
            .reach (reach[s][field_bits(s):0]),
            .take  (take[s]),
            .blank (blank[s]),
            .zeros (zeros[s]),
            .shift (shift[s]),
            .room  (room[s]),
            .bad   (setup_bad[s])
        );
    end

    // Dispatch. `pending` holds the streams of the current half that have
    // not yet decoded this pixel, and `ahead` counts the pending takers
    // before each stream, so a taker runs when there are enough head words
    // and uses the one its count names. Both are worked out a clock early.
    logic [PIXEL_BITS-1:0] pixel;
    logic                  dispatching, waiting, second, started, credit, moving;
    logic [STREAMS-1:0]    pending, pending_next, run, takes;
    logic [1:0]            ahead      [STREAMS];
    logic [1:0]            ahead_next [STREAMS];
    logic                  half_done, pixel_done, second_next;

    localparam logic [STREAMS-1:0] FIRST_HALF  = first_half();
    localparam logic [STREAMS-1:0] SECOND_HALF = ~FIRST_HALF;

    assign moving = dispatching && !waiting && (second || started || credit);

    always_comb
        for (int s = 0; s < STREAMS; s++)
            run[s] = moving && pending[s] && (!takes[s] || ahead[s] < head_count);

    // the pending takers, two meaning two or more, worked out with `ahead`
    logic [1:0] takers, takers_next;

    always_comb
        if (state == RAW)        pops = 2'(raw_take);
        else if (state == DRAIN) pops = head_count;
        else if (!moving)        pops = '0;
        else                     pops = (takers < head_count) ? takers : head_count;

    assign half_done    = moving && (pending & ~run) == '0;
    assign pixel_done   = half_done && second;
    assign second_next  = half_done ? !second : second;
    assign pending_next = half_done ? (second ? FIRST_HALF : SECOND_HALF) : pending & ~run;

    // The streams pending next clock have not moved since before this one,
    // so their look-ahead is already up to date. The counts go up to two and
    // are written as ORs, not as a chain of adds, to keep this path short.
    // `take` comes late from the stream registers, so both possible next
    // sets are counted and half_done picks one of them last.
    logic [1:0] ahead_stay [STREAMS], ahead_half [STREAMS];
    logic [1:0] takers_stay, takers_half;

    always_comb
        for (int c = 0; c < 2; c++) begin
            logic [STREAMS-1:0] taking;
            logic               one, two, any, many;
            logic [1:0]         count [STREAMS];
            taking = (c == 0) ? pending & ~run & take : (second ? FIRST_HALF : SECOND_HALF) & take;
            any    = 1'b0;
            many   = 1'b0;
            for (int s = 0; s < STREAMS; s++) begin
                one = 1'b0;
                two = 1'b0;
                for (int t = 0; t < s; t++)
                    if (FIRST_HALF[t] == FIRST_HALF[s]) begin
                        if (taking[t]) one = 1'b1;
                        for (int u = 0; u < t; u++)
                            if (FIRST_HALF[u] == FIRST_HALF[s] && taking[t] && taking[u]) two = 1'b1;
                    end
                count[s] = two ? 2'd2 : one ? 2'd1 : 2'd0;
                if (taking[s]) any = 1'b1;
                for (int t = 0; t < s; t++)
                    if (taking[s] && taking[t]) many = 1'b1;
            end
            if (c == 0) begin
                ahead_stay  = count;
                takers_stay = many ? 2'd2 : any ? 2'd1 : 2'd0;
            end else begin
                ahead_half  = count;
                takers_half = many ? 2'd2 : any ? 2'd1 : 2'd0;
            end
        end

    always_comb begin
        takers_next = half_done ? takers_half : takers_stay;
        for (int s = 0; s < STREAMS; s++)
            ahead_next[s] = half_done ? ahead_half[s] : ahead_stay[s];
    end

    always_ff @(posedge clk) begin
        ahead  <= ahead_next;
        takers <= takers_next;
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            dispatching <= 1'b0;
            waiting     <= 1'b0;
            second      <= 1'b0;
            started     <= 1'b0;
            pending     <= '0;
            pixel       <= '0;
        end else if (start) begin
            dispatching <= !raw && width != '0;
            waiting     <= 1'b1;
            second      <= 1'b0;
            started     <= 1'b0;
            pending     <= FIRST_HALF;
            pixel       <= '0;
        end else begin
            // the engines see the cleared streams a clock after the start
            waiting <= 1'b0;
            pending <= pending_next;
            second  <= second_next;
            if (half_done) begin
                started <= 1'b0;
                if (second) begin
                    pixel <= pixel + 1'b1;
                    if (pixel == width - 1'b1) dispatching <= 1'b0;
                end
            end else if (run != '0) begin
                started <= 1'b1;
            end
        end

    // Engines. An engine's inputs are loaded with the state of the stream it
    // serves when that stream's half starts, so the decode step starts from
    // registers. The stream does not move between the load and its step.
    logic [31:0]        engine_bits  [ENGINES];
    logic [4:0]         engine_free  [ENGINES];
    logic [12:0]        engine_reach [ENGINES];
    logic [12:0]        engine_code  [ENGINES];
    logic [ENGINES-1:0] engine_bad, engine_take;

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
        localparam int A     = first_stream(e);
        localparam int B     = (second_stream(e) < 0) ? A : second_stream(e);
        localparam int FIELD = field_bits(A);

        logic           load_b, next_b;
        logic [31:0]    in_bits;
        logic [4:0]     in_free, in_fill, in_shift;
        logic [3:0]     in_zeros, in_room;
        logic           in_take, in_blank, in_bad, in_second;
        logic [FIELD:0] code, next_reach;

        assign load_b = !waiting && !second && second_stream(e) >= 0;
        assign next_b = second_next && second_stream(e) >= 0;

        always_ff @(posedge clk)
            if (half_done || waiting) begin
                in_bits  <= load_b ? bits[B] : bits[A];
                in_free  <= load_b ? free[B] : free[A];
                in_fill  <= (load_b ? free[B] : free[A]) + 5'd1;
                in_take  <= load_b ? take[B] : take[A];
                in_blank <= load_b ? blank[B] : blank[A];
                in_zeros <= load_b ? zeros[B] : zeros[A];
                in_shift <= load_b ? shift[B] : shift[A];
                in_room  <= load_b ? room[B] : room[A];
                in_bad   <= load_b ? setup_bad[B] : setup_bad[A];
            end

        always_ff @(posedge clk)
            in_second <= (next_b ? ahead_next[B] : ahead_next[A]) == 2'd1;

        codec_decode_engine #(.FIELD(FIELD)) u_engine (
            .bits       (in_bits),
            .free       (in_free),
            .fill       (in_fill),
            .take       (in_take),
            .blank      (in_blank),
            .zeros      (in_zeros),
            .shift      (in_shift),
            .room       (in_room),
            .bad_code   (in_bad),
            .word       (in_second ? head_word[1] : head_word[0]),
            .word_zeros (in_second ? head_zeros[1] : head_zeros[0]),
            .next_bits  (engine_bits[e]),
            .next_free  (engine_free[e]),
            .next_reach,
            .code,
            .bad        (engine_bad[e])
        );

        assign engine_code[e]  = 13'(code);
        assign engine_reach[e] = 13'(next_reach);
        assign engine_take[e]  = in_take;
    end

    // a pending stream is always its engine's current one
    always_comb
        for (int s = 0; s < STREAMS; s++)
            takes[s] = engine_take[engine_of(s)];

    // stream registers, each loaded from its own engine
    logic [12:0]        code [STREAMS];
    logic [STREAMS-1:0] stream_bad;

    always_ff @(posedge clk)
        for (int s = 0; s < STREAMS; s++)
            if (start) begin
                bits[s]  <= '0;
                free[s]  <= '0;
                reach[s] <= '0;
            end else if (run[s]) begin
                bits[s]  <= engine_bits[engine_of(s)];
                free[s]  <= engine_free[engine_of(s)];
                reach[s] <= engine_reach[engine_of(s)];
                code[s]  <= engine_code[engine_of(s)];
            end

    always_ff @(posedge clk or posedge rst)
        if (rst)        stream_bad <= '0;
        else if (start) stream_bad <= '0;
        else
            for (int s = 0; s < STREAMS; s++)
                if (run[s] && engine_bad[engine_of(s)]) stream_bad[s] <= 1'b1;

    // Raw unpacking. Record k of a group of four ends in word 2k+2, so a
    // record is the tail of the word before last, the last word and the head
    // of the current one.
    logic [3:0]             raw_phase;
    logic [31:0]            older, previous;
    logic                   raw_emit;
    logic [RECORD_BITS-1:0] raw_record;

    always_comb
        case (raw_phase)
            4'd2:    raw_record = {older,        previous, head_word[0][31:24]};
            4'd4:    raw_record = {older[23:0],  previous, head_word[0][31:16]};
            4'd6:    raw_record = {older[15:0],  previous, head_word[0][31:8]};
            default: raw_record = {older[7:0],   previous, head_word[0]};
        endcase

    // record output and credits
    logic                       out_push, out_pop;
    logic [RECORD_BITS-1:0]     out_data;
    logic [$clog2(OUT_DEPTH):0] out_fill;
    logic [PIXEL_BITS-1:0]      pushed;
    logic [2:0]                 reserved;

    // A pixel reserves its place in the record FIFO when its first half
    // starts. The credit is registered, counting a start in this clock
    // whether or not one comes.
    always_ff @(posedge clk)
        credit <= (4'(out_fill) + 4'(reserved) + 4'd1) < 4'(OUT_DEPTH);

    assign raw_emit = raw_phase != 4'd0 && !raw_phase[0];
    assign raw_take = state == RAW && head_count != '0 && pushed != width
                   && (!raw_emit || out_fill != 4'(OUT_DEPTH));

    always_ff @(posedge clk or posedge rst)
        if (rst)            raw_phase <= '0;
        else if (start)     raw_phase <= '0;
        else if (raw_take)  raw_phase <= (raw_phase == 4'd8) ? 4'd0 : raw_phase + 1'b1;

    always_ff @(posedge clk)
        if (raw_take) begin
            older    <= previous;
            previous <= head_word[0];
        end

    // Coded records. The codes of a pixel are all in `code` in the clock
    // after its second half, and the next pixel overwrites the first half no
    // sooner than the end of that clock. The accumulators add the signed
    // residuals, with m1 - m0 and m2 - m1 kept as running offsets, and the
    // later components are added in the two stages after.
    logic        gather, combine, finish;
    logic [11:0] mean0, offset1, offset2, mean1;
    logic [5:0]  var0, var1, var1_step, var2_step;
    logic [5:0]  weight0, weight1, weight2;
    logic        number_bad;

    function automatic logic [11:0] undo12(input logic [11:0] base, input logic [12:0] z);
        return z[0] ? base - z[12:1] : base + z[12:1];
    endfunction

    function automatic logic [5:0] undo6(input logic [5:0] base, input logic [6:0] z);
        return z[0] ? base - z[6:1] : base + z[6:1];
    endfunction

    // the largest code number is 2^n + 1, for a residual of -2^(n-1)
    always_comb begin
        number_bad = 1'b0;
        for (int s = 0; s < STREAMS; s++)
            if (code[s] == '0 || code[s] > ((s % 3 == 0) ? 13'd4097 : 13'd65))
                number_bad = 1'b1;
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            gather   <= 1'b0;
            combine  <= 1'b0;
            finish   <= 1'b0;
            reserved <= '0;
        end else if (start) begin
            gather   <= 1'b0;
            combine  <= 1'b0;
            finish   <= 1'b0;
            reserved <= '0;
        end else begin
            gather   <= pixel_done;
            combine  <= gather;
            finish   <= combine;
            reserved <= reserved + 3'(run != '0 && !second && !started) - 3'(finish);
        end

    always_ff @(posedge clk)
        if (start) begin
            mean0   <= '0;
            offset1 <= '0;
            offset2 <= '0;
            var0    <= '0;
            weight0 <= '0;
            weight1 <= '0;
            weight2 <= '0;
        end else begin
            if (gather) begin
                mean0     <= undo12(mean0, code[0]);
                var0      <= undo6(var0, code[1][6:0]);
                weight0   <= undo6(weight0, code[2][6:0]);
                offset1   <= undo12(offset1, code[3]);
                var1_step <= undo6(6'd0, code[4][6:0]);
                weight1   <= undo6(weight1, code[5][6:0]);
                offset2   <= undo12(offset2, code[6]);
                var2_step <= undo6(6'd0, code[7][6:0]);
                weight2   <= undo6(weight2, code[8][6:0]);
            end
            if (combine) begin
                mean1 <= mean0 + offset1;
                var1  <= var0 + var1_step;
            end
        end

    always_comb
        if (state == RAW)
            out_data = raw_record;
        else
            out_data = {mean0, var0, weight0, mean1, var1, weight1,
                        mean1 + offset2, var1 + var2_step, weight2};

    assign out_push = (state == RAW) ? raw_take && raw_emit : finish;

    codec_fifo #(.WIDTH(RECORD_BITS), .DEPTH(OUT_DEPTH)) u_records (
        .clk, .rst,
        .clear     (1'b0),
        .push      (out_push),
        .push_data (out_data),
        .pop       (out_pop),
        .head      (rec_data),
        .count     (out_fill)
    );

    assign rec_valid = out_fill != '0;
    assign out_pop   = rec_valid && rec_ready;

    // line control
    logic drained, popped_real;

    assign drained     = !more && !prefetch_valid && head_count == '0;
    assign popped_real = (pops != '0 && !head_virtual[0]) || (pops == 2'd2 && !head_virtual[1]);

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            state      <= IDLE;
            width      <= '0;
            raw        <= 1'b0;
            words      <= '0;
            fetched    <= '0;
            pushed     <= '0;
            ran_out    <= 1'b0;
            left_over  <= 1'b0;
            bad_code   <= 1'b0;
            done_valid <= 1'b0;
            done_error <= '0;
        end else begin
            done_valid <= 1'b0;
            if (in_fire) fetched <= fetched + 1'b1;
            if (out_push) pushed <= pushed + 1'b1;
            if (decoding && ((pops != '0 && head_virtual[0]) || (pops == 2'd2 && head_virtual[1])))
                ran_out <= 1'b1;
            if (gather && number_bad) bad_code <= 1'b1;
            if (state == DRAIN && popped_real) left_over <= 1'b1;

            case (state)
                IDLE:
                    if (line_valid) begin
                        state     <= LOAD;
                        width     <= line_width;
                        raw       <= line_raw;
                        words     <= line_words;
                        fetched   <= '0;
                        pushed    <= '0;
                        ran_out   <= 1'b0;
                        left_over <= 1'b0;
                        bad_code  <= 1'b0;
                    end
                LOAD:
                    state <= raw ? RAW : CODED;
                CODED, RAW:
                    if (pushed == width || (out_push && pushed == width - 1'b1))
                        state <= DRAIN;
                default:
                    if (drained) begin
                        state      <= IDLE;
                        done_valid <= 1'b1;
                        done_error <= {bad_code || |stream_bad, ran_out, left_over};
                    end
            endcase
        end
endmodule
