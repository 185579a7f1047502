// State encoder of one lane. It reads the held records of a line from the
// lane's line buffer and sends exactly the descriptor's count of stored
// words. A raw line is packed four records to nine words. A coded line is
// packed a pixel at a time, streams 0 to 4 in one clock and 5 to 8 in the
// next, by five engines that each serve two streams, and every filled word
// goes through a one-EBR reorder buffer, at its number in the order the
// words were taken, so that words leave in that order.
module state_encoder
    import codec_pkg::*;
#(
    parameter int READ_LATENCY = 2
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   line_valid,
    output logic                   line_ready,
    input  logic [PIXEL_BITS-1:0]  line_width,
    input  logic                   line_raw,
    input  logic [COUNT_BITS-1:0]  line_words,
    input  logic                   line_abort,

    output logic                   buf_read,
    output logic [PIXEL_BITS-1:0]  buf_addr,
    input  logic [RECORD_BITS-1:0] buf_data,

    output logic                   wr_valid,
    input  logic                   wr_ready,
    output logic [31:0]            wr_data,

    output logic                   done_valid,
    output logic                   done_error
);
    localparam int IN_DEPTH  = 8;
    localparam int OUT_DEPTH = 4;

    // input FIFO entries: each stream's code number and leading zeros
    localparam int FIRST_BITS  = 2 * 17 + 3 * 10;
    localparam int SECOND_BITS = 17 + 3 * 10;

    typedef enum logic [1:0] {IDLE, LOAD, RUN} state_t;

    state_t                state;
    logic [PIXEL_BITS-1:0] width;
    logic                  raw;
    logic [13:0]           words;
    logic                  start, running, clear;

    assign line_ready = state == IDLE && !line_abort;
    assign start      = state == LOAD;
    assign running    = state == RUN;
    assign clear      = start || line_abort;

    // Record reads. A read is issued only when the input FIFOs have room for
    // it and for every record still on its way. The second FIFO is popped
    // last, so it is the fuller one.
    logic [PIXEL_BITS-1:0]      fetched;
    logic [READ_LATENCY-1:0]    reading;
    logic                       record_valid;
    logic                       number_valid, zeros_valid;
    logic [3:0]                 in_flight;
    logic [$clog2(IN_DEPTH):0]  first_fill, second_fill, raw_fill;
    logic                       first_valid, second_valid;

    always_comb begin
        in_flight = 4'(number_valid) + 4'(zeros_valid);
        for (int i = 0; i < READ_LATENCY; i++) in_flight += 4'(reading[i]);
    end

    assign buf_read = running && fetched != width && (4'(raw ? raw_fill : second_fill) + in_flight) < 4'(IN_DEPTH);
    assign buf_addr = fetched;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            fetched <= '0;
            reading <= '0;
        end else if (clear) begin
            fetched <= '0;
            reading <= '0;
        end else begin
            if (buf_read) fetched <= fetched + 1'b1;
            reading <= READ_LATENCY'({reading, buf_read});
        end

    assign record_valid = reading[READ_LATENCY-1];

    // code numbers against the pixel before, then the leading zeros of each code
    logic [RECORD_BITS-1:0]   previous, values;
    logic [STREAMS-1:0][12:0] number, number_held, zeros_number;
    logic [STREAMS-1:0][3:0]  zeros;

    codec_code_numbers u_numbers (
        .record   (buf_data),
        .previous,
        .values,
        .number
    );

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            number_valid <= 1'b0;
            zeros_valid  <= 1'b0;
        end else if (clear) begin
            number_valid <= 1'b0;
            zeros_valid  <= 1'b0;
        end else begin
            number_valid <= record_valid && !raw;
            zeros_valid  <= number_valid;
        end

    always_ff @(posedge clk) begin
        if (clear)             previous <= '0;
        else if (record_valid) previous <= values;
        number_held  <= number;
        zeros_number <= number_held;
        for (int s = 0; s < STREAMS; s++) begin
            zeros[s] <= '0;
            for (int i = 1; i < 13; i++)
                if (number_held[s][i]) zeros[s] <= 4'(i);
        end
    end

    // Input FIFOs, one per half of a pixel, so that the first half of the
    // next pixel can be looked at while the second half of this one is
    // packed. Raw records have a FIFO of their own.
    logic [FIRST_BITS-1:0]  first_entry, first_head;
    logic [SECOND_BITS-1:0] second_entry, second_head;
    logic                   in_push, first_pop, second_pop;

    function automatic int entry_at(input int stream);
        case (stream)
            0:       return 47;
            1:       return 37;
            2:       return 27;
            3:       return 10;
            4:       return 0;
            5:       return 37;
            6:       return 20;
            7:       return 10;
            default: return 0;
        endcase
    endfunction

    always_comb begin
        first_entry  = '0;
        second_entry = '0;
        for (int s = 0; s < STREAMS; s++)
            if (s < 5) begin
                if (field_bits(s) == 12) first_entry[entry_at(s) +: 17] = {zeros[s], zeros_number[s]};
                else first_entry[entry_at(s) +: 10] = {zeros[s][2:0], zeros_number[s][6:0]};
            end else begin
                if (field_bits(s) == 12) second_entry[entry_at(s) +: 17] = {zeros[s], zeros_number[s]};
                else second_entry[entry_at(s) +: 10] = {zeros[s][2:0], zeros_number[s][6:0]};
            end
    end

    assign in_push = zeros_valid;

    logic [RECORD_BITS-1:0]    raw_head;
    logic                      raw_pop;

    codec_fifo #(.WIDTH(RECORD_BITS), .DEPTH(IN_DEPTH)) u_raw (
        .clk, .rst,
        .clear,
        .push      (raw && record_valid),
        .push_data (buf_data),
        .pop       (raw_pop),
        .head      (raw_head),
        .count     (raw_fill)
    );

    // Each FIFO has its head in a register, which keeps the RAM read off
    // the paths that look at the head.
    logic [FIRST_BITS-1:0]  first_out;
    logic [SECOND_BITS-1:0] second_out;
    logic                   first_move, second_move;

    codec_fifo #(.WIDTH(FIRST_BITS), .DEPTH(IN_DEPTH)) u_first (
        .clk, .rst,
        .clear,
        .push      (in_push),
        .push_data (first_entry),
        .pop       (first_move),
        .head      (first_out),
        .count     (first_fill)
    );

    codec_fifo #(.WIDTH(SECOND_BITS), .DEPTH(IN_DEPTH)) u_second (
        .clk, .rst,
        .clear,
        .push      (in_push),
        .push_data (second_entry),
        .pop       (second_move),
        .head      (second_out),
        .count     (second_fill)
    );

    assign first_move  = first_fill != '0 && (!first_valid || first_pop);
    assign second_move = second_fill != '0 && (!second_valid || second_pop);

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else if (clear) begin
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            if (first_move)     first_valid <= 1'b1;
            else if (first_pop) first_valid <= 1'b0;
            if (second_move)     second_valid <= 1'b1;
            else if (second_pop) second_valid <= 1'b0;
        end

    always_ff @(posedge clk) begin
        if (first_move)  first_head  <= first_out;
        if (second_move) second_head <= second_out;
    end

    // Stream state. `free` and `has_word` move when a code is numbered,
    // `position` and `holding` (and the current word, kept by the engine)
    // when it is placed a clock later.
    logic [4:0]         free     [STREAMS];
    logic [STREAMS-1:0] has_word, holding;
    logic [8:0]         position [STREAMS];

    // Each stream's next code and its leading zeros, from its FIFO head.
    // After the last pixel every stream that has a word closes it, with a
    // zero code.
    logic               closing;
    logic [3:0]         code_zeros [STREAMS];
    logic [12:0]        code       [STREAMS];
    logic [ENGINES-1:0] load_take;

    always_comb
        for (int s = 0; s < STREAMS; s++)
            if (s < 5) begin
                code[s]       = (field_bits(s) == 12) ? first_head[entry_at(s) +: 13] : 13'(first_head[entry_at(s) +: 7]);
                code_zeros[s] = (field_bits(s) == 12) ? first_head[entry_at(s) + 13 +: 4] : 4'(first_head[entry_at(s) + 7 +: 3]);
            end else begin
                code[s]       = (field_bits(s) == 12) ? second_head[entry_at(s) +: 13] : 13'(second_head[entry_at(s) +: 7]);
                code_zeros[s] = (field_bits(s) == 12) ? second_head[entry_at(s) + 13 +: 4] : 4'(second_head[entry_at(s) + 7 +: 3]);
            end

    // Dispatch. `pending` holds the streams of the current half that have
    // not yet coded this pixel, `first_taker` and `second_taker` mark the
    // first two of them that take a word, and `takers` counts those (three
    // meaning three or more). All three are worked out while the engines' inputs are
    // loaded, as a half ends or when `primed` is low. At most two streams
    // number a word per clock, in stream order, and only while the reorder
    // buffer has room. A half that is not done in its first clock drops
    // `primed` for a clock, and the rest of it is loaded again.
    logic [PIXEL_BITS-1:0] pixels_packed;
    logic                  packing, second, primed, room, half_done, last_pixel;
    logic [STREAMS-1:0]    pending, run, takes, first_taker, second_taker;
    logic [1:0]            takers;
    logic [ENGINES-1:0]    engine_take, hold_valid, filling;
    logic [13:0]           next_index, visible;
    logic [1:0]            numbered;
    logic                  ready_now, ready_next;
    logic                  moving, first_go, second_go;

    localparam logic [STREAMS-1:0] FIRST_HALF  = first_half();
    localparam logic [STREAMS-1:0] SECOND_HALF = ~FIRST_HALF;

    always_comb
        for (int s = 0; s < STREAMS; s++)
            takes[s] = engine_take[engine_of(s)];

    // Word credit. The writer empties one hold register per clock, so every
    // taker spends a credit and one comes back each clock, up to two. The
    // first taker always finds one, and the second goes only with two. This
    // replaces a check of the takers' hold registers, so that the clocks of
    // a line depend on its codes alone and coded_length can bound them.
    // credit_check.py shows that no two engines then fill full registers in
    // one clock.
    logic credit_full;

    always_ff @(posedge clk or posedge rst)
        if (rst)        credit_full <= 1'b1;
        else if (clear) credit_full <= 1'b1;
        else            credit_full <= credit_full ? !second_go : !first_go;

    assign moving    = packing && primed;
    assign first_go  = moving && room && takers != '0;
    assign second_go = first_go && takers != 2'd1 && credit_full;
    assign numbered  = closing ? '0 : 2'(first_go) + 2'(second_go);

    always_comb
        for (int s = 0; s < STREAMS; s++)
            run[s] = moving && pending[s]
                  && (!takes[s] || (first_taker[s] && first_go) || (second_taker[s] && second_go));

    assign half_done  = moving && (takers == '0 || (first_go && (takers == 2'd1 || (takers == 2'd2 && second_go))));
    assign last_pixel = second && pixels_packed == width - 1'b1;

    // the takers among the streams loaded next
    logic [STREAMS-1:0] load_mask;

    assign load_mask = primed ? (second ? FIRST_HALF : SECOND_HALF) : pending;

    always_ff @(posedge clk) begin
        logic [1:0] count;
        count = '0;
        for (int s = 0; s < STREAMS; s++) begin
            if (s != 0 && FIRST_HALF[s] != FIRST_HALF[s - 1]) count = '0;
            first_taker[s]  <= load_mask[s] && load_take[engine_of(s)] && count == 2'd0;
            second_taker[s] <= load_mask[s] && load_take[engine_of(s)] && count == 2'd1;
            if (load_mask[s] && load_take[engine_of(s)] && count != 2'd3) count = count + 1'b1;
            if (load_mask[s]) takers <= count;
        end
    end

    // The next half's inputs are loaded as this half ends, and the inputs of
    // a half whose FIFO was empty are loaded again until it is not. The
    // closing pixel is loaded a clock after the last one.
    assign ready_now  = closing || (second ? second_valid : first_valid);
    assign ready_next = second ? first_valid : second_valid;
    assign first_pop  = half_done && !second && !closing;
    assign second_pop = half_done && second && !closing;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            packing       <= 1'b0;
            closing       <= 1'b0;
            second        <= 1'b0;
            primed        <= 1'b0;
            pending       <= '0;
            pixels_packed <= '0;
            next_index    <= '0;
            visible       <= '0;
        end else if (clear) begin
            packing       <= start && !raw && width != '0;
            closing       <= 1'b0;
            second        <= 1'b0;
            primed        <= 1'b0;
            pending       <= FIRST_HALF;
            pixels_packed <= '0;
            next_index    <= '0;
            visible       <= '0;
        end else begin
            next_index <= next_index + 14'(numbered);
            visible    <= next_index;
            if (half_done) begin
                second  <= !second;
                pending <= second ? FIRST_HALF : SECOND_HALF;
                primed  <= ready_next && !last_pixel && !closing;
                if (second) begin
                    pixels_packed <= pixels_packed + 1'b1;
                    if (closing) packing <= 1'b0;
                    if (last_pixel) closing <= 1'b1;
                end
            end else if (primed) begin
                pending <= pending & ~run;
                if (packing) primed <= 1'b0;
            end else if (packing) begin
                primed <= ready_now;
            end
        end

    // Engines. Numbering a code updates the stream's free bits and shifts
    // the code to end `left` bits above bit 0 of a 45-bit value. A code that
    // fits lies wholly in the low word there, ready to be ORed into the
    // stream's current word. A code that takes a word has its head in the
    // upper bits, which fill the current word, and its rest in the low word,
    // which starts the next one. The placement is a clock later, and a
    // filled word waits in the engine's hold register for the reorder buffer.
    logic [31:0]        hold_word  [ENGINES];
    logic [8:0]         hold_index [ENGINES];
    logic [ENGINES-1:0] writing;
    logic [ENGINES-1:0] placing, place_b, place_take;
    logic [4:0]         engine_left  [ENGINES];
    logic [8:0]         engine_index [ENGINES];
    logic [8:0]         index_next;
    logic               place_close;

    assign index_next = 9'(next_index) + 9'd1;

    always_ff @(posedge clk) place_close <= closing;

    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
        localparam int  A     = first_stream(e);
        localparam int  B     = (second_stream(e) < 0) ? A : second_stream(e);
        localparam int  FIELD = field_bits(A);

        // inputs of the stream served next
        logic           load_b, use_b;
        logic           in_take, in_has;
        logic [4:0]     in_left;
        logic [FIELD:0] in_code;

        assign load_b = second_stream(e) >= 0 && (primed ? !second : second);
        assign use_b  = second_stream(e) >= 0 && second;

        // what the loaded stream's code does with its free bits
        logic       load_has;
        logic [5:0] after;

        assign load_has     = load_b ? has_word[B] : has_word[A];
        assign after        = {1'b0, load_b ? free[B] : free[A]} - {1'b0, load_b ? code_zeros[B] : code_zeros[A], 1'b1};
        assign load_take[e] = closing ? load_has : after[5];

        always_ff @(posedge clk)
            if (half_done || !primed) begin
                in_take <= load_take[e];
                in_has  <= load_has;
                in_left <= after[4:0];
                in_code <= closing ? '0 : (FIELD+1)'(load_b ? code[B] : code[A]);
            end

        assign engine_take[e] = in_take;
        assign engine_left[e] = in_left;

        // placement registers
        logic              place_valid, place_second, place_word, place_has;
        logic [FIELD+32:0] place_code;
        logic [8:0]        place_index;

        always_ff @(posedge clk or posedge rst)
            if (rst)        place_valid <= 1'b0;
            else if (clear) place_valid <= 1'b0;
            else            place_valid <= use_b ? run[B] : run[A];

        always_ff @(posedge clk) begin
            place_second <= use_b;
            place_word   <= in_take;
            place_has    <= in_has;
            place_code   <= (FIELD+33)'(in_code) << in_left;
            place_index  <= (use_b ? second_taker[B] : second_taker[A]) ? index_next : 9'(next_index);
        end

        assign placing[e]      = place_valid;
        assign place_b[e]      = place_second;
        assign place_take[e]   = place_word;
        assign engine_index[e] = place_index;

        // current words of the engine's streams, in LUT RAM
        logic [31:0] current [2];
        logic [31:0] word;

        assign word = current[place_second];

        always_ff @(posedge clk)
            if (place_valid) current[place_second] <= (place_word ? '0 : word) | place_code[31:0];

        // the filled word, held until the reorder buffer takes it
        assign filling[e] = place_valid && place_word && place_has;

        always_ff @(posedge clk or posedge rst)
            if (rst)        hold_valid[e] <= 1'b0;
            else if (clear) hold_valid[e] <= 1'b0;
            else            hold_valid[e] <= filling[e] || (hold_valid[e] && !writing[e]);

        always_ff @(posedge clk)
            if (filling[e]) begin
                hold_word[e]  <= word | 32'(place_code[FIELD+32:32]);
                hold_index[e] <= place_second ? position[B] : position[A];
            end
    end

    // stream registers
    logic [STREAMS-1:0] placed;

    always_comb
        for (int s = 0; s < STREAMS; s++)
            placed[s] = placing[engine_of(s)] && place_b[engine_of(s)] == (s != first_stream(engine_of(s)));

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            has_word <= '0;
            holding  <= '0;
        end else if (clear) begin
            has_word <= '0;
            holding  <= '0;
        end else
            for (int s = 0; s < STREAMS; s++) begin
                if (run[s] && takes[s])                    has_word[s] <= !closing;
                if (placed[s] && place_take[engine_of(s)]) holding[s]  <= !place_close;
            end

    always_ff @(posedge clk)
        for (int s = 0; s < STREAMS; s++) begin
            if (clear)
                free[s] <= '0;
            else if (run[s])
                free[s] <= engine_left[engine_of(s)];
            if (placed[s] && place_take[engine_of(s)])
                position[s] <= engine_index[engine_of(s)];
        end

    // Reorder buffer, one held word written per clock. An engine whose hold
    // register is full while it places another filled word is written first.
    // The word credit leaves at most one such engine per clock.
    logic [31:0] reorder [512];
    logic [8:0]  write_at;
    logic [31:0] write_word;
    logic        write_any;

    always_comb begin
        logic pressed;
        pressed = 1'b0;
        writing = '0;
        for (int e = 0; e < ENGINES; e++)
            if (hold_valid[e] && filling[e]) begin
                writing = ENGINES'(1) << e;
                pressed = 1'b1;
            end
        if (!pressed)
            for (int e = ENGINES - 1; e >= 0; e--)
                if (hold_valid[e]) writing = ENGINES'(1) << e;

        write_any  = writing != '0;
        write_at   = '0;
        write_word = '0;
        for (int e = 0; e < ENGINES; e++)
            if (writing[e]) begin
                write_at   = write_at | hold_index[e];
                write_word = write_word | hold_word[e];
            end
    end

    always_ff @(posedge clk)
        if (write_any) reorder[write_at] <= write_word;

    // Reading out. Word `sent` may leave once it is numbered and neither a
    // stream's current word nor in a hold register. The buffer is indexed
    // by the low nine bits, and numbering stops while the span from `sent`
    // to the next number could pass 512.
    logic [13:0] sent;
    logic        open, packing_done, sending, send_zero, reading_word, zero_word;
    logic [31:0] read_word;
    logic [$clog2(OUT_DEPTH):0] out_fill;
    logic        out_credit, out_push, raw_send, unsent;
    logic [31:0] out_data;

    always_comb begin
        open = 1'b0;
        for (int s = 0; s < STREAMS; s++)
            if (holding[s] && position[s] == sent[8:0]) open = 1'b1;
        for (int e = 0; e < ENGINES; e++)
            if (hold_valid[e] && hold_index[e] == sent[8:0]) open = 1'b1;
    end

    assign packing_done = !packing && placing == '0 && !write_any;

    always_ff @(posedge clk)
        room <= !unsent || 10'(next_index - sent) < 10'(512 - 16);

    assign out_credit = (3'(out_fill) + 3'(reading_word)) < 3'(OUT_DEPTH);
    assign send_zero  = sent >= next_index;
    assign sending    = running && !raw && unsent && out_credit
                     && ((sent != visible && !open) || (packing_done && send_zero));

    always_ff @(posedge clk) read_word <= reorder[sent[8:0]];

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            reading_word <= 1'b0;
            zero_word    <= 1'b0;
        end else begin
            reading_word <= sending && !line_abort;
            zero_word    <= send_zero;
        end

    // Raw packing. Record k of a group of four starts in word 9k/4, so a
    // word is either inside the held record or the tail of the held record
    // followed by the head of the next one.
    logic [3:0]             raw_phase;
    logic [RECORD_BITS-1:0] incoming;
    logic [23:0]            tail;
    logic [63:0]            held;
    logic [PIXEL_BITS-1:0]  raw_taken;
    logic                   raw_needs, raw_have, raw_end;
    logic [31:0]            raw_word;

    assign raw_end   = raw_taken == width;
    assign raw_needs = raw_phase[0] == 1'b0 && raw_phase != 4'd8;
    assign raw_have  = raw_fill != '0 || raw_end;
    assign incoming  = raw_head;
    assign raw_send  = running && raw && unsent && out_credit && (!raw_needs || raw_have);
    assign raw_pop   = raw_send && raw_needs && !raw_end;

    // After the last record only the even phases from 2 up read the next
    // one, and read zeros instead.
    assign tail = raw_end ? '0 : incoming[71:48];

    always_comb
        case (raw_phase)
            4'd0:    raw_word = incoming[71:40];
            4'd1:    raw_word = held[39:8];
            4'd2:    raw_word = {held[7:0],  tail};
            4'd3:    raw_word = held[47:16];
            4'd4:    raw_word = {held[15:0], tail[23:8]};
            4'd5:    raw_word = held[55:24];
            4'd6:    raw_word = {held[23:0], tail[23:16]};
            4'd7:    raw_word = held[63:32];
            default: raw_word = held[31:0];
        endcase

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            raw_phase <= '0;
            raw_taken <= '0;
        end else if (clear) begin
            raw_phase <= '0;
            raw_taken <= '0;
        end else if (raw_send) begin
            raw_phase <= (raw_phase == 4'd8) ? 4'd0 : raw_phase + 1'b1;
            if (raw_pop) raw_taken <= raw_taken + 1'b1;
        end

    always_ff @(posedge clk)
        if (raw_send && raw_needs) held <= incoming[63:0];

    // output FIFO toward the write buffer
    assign out_push = raw_send || reading_word;
    assign out_data = raw_send ? raw_word : (zero_word ? '0 : read_word);

    logic out_pop;

    codec_fifo #(.WIDTH(32), .DEPTH(OUT_DEPTH)) u_output (
        .clk, .rst,
        .clear,
        .push      (out_push && !line_abort),
        .push_data (out_data),
        .pop       (out_pop),
        .head      (wr_data),
        .count     (out_fill)
    );

    // No word is handed over in the clock that line_abort is asserted or after.
    assign wr_valid = out_fill != '0 && !line_abort;
    assign out_pop  = wr_valid && wr_ready;

    // line control
    logic raw_short;

    always_ff @(posedge clk)
        if (start) raw_short <= raw_words(width) != COUNT_BITS'(words);

    // words still to send, registered with the send of this clock
    always_ff @(posedge clk)
        if (start)                   unsent <= words != '0;
        else if (raw_send || sending) unsent <= sent + 1'b1 != words;
        else                          unsent <= sent != words;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            state      <= IDLE;
            width      <= '0;
            raw        <= 1'b0;
            words      <= '0;
            sent       <= '0;
            done_valid <= 1'b0;
            done_error <= 1'b0;
        end else begin
            done_valid <= 1'b0;
            if (raw_send || sending) sent <= sent + 1'b1;

            if (line_abort) begin
                state <= IDLE;
            end else
                case (state)
                    IDLE:
                        if (line_valid) begin
                            state <= LOAD;
                            width <= line_width;
                            raw   <= line_raw;
                            words <= 14'(line_words);
                            sent  <= '0;
                        end
                    LOAD:
                        state <= RUN;
                    default:
                        if (sent == words && out_fill == '0 && !reading_word && !out_push
                                && (raw || packing_done)) begin
                            state      <= IDLE;
                            done_valid <= 1'b1;
                            done_error <= raw ? raw_short : next_index != words;
                        end
                endcase
        end
endmodule
