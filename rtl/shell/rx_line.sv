// Line engine of the BT.1120 receiver. It follows the timing codes through
// each frame, checks every line against the frame size and line numbers, and
// writes frame start, pixel and line end words into the two line FIFOs.
// Pixels are taken three words late, so an FF 00 00 is known to be a code
// preamble before any of it could be written as a pixel.
module rx_line #(
    parameter int DEPTH_LOG2 = 10,
    parameter int MARGIN = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        enable,
    input  logic        check_lines,
    input  logic        split,
    input  logic [11:0] width,
    input  logic [11:0] height,
    input  logic        settings_changed,

    input  logic        code,
    input  logic        code_good,
    input  logic        code_f,
    input  logic        code_v,
    input  logic        code_h,
    input  logic [7:0]  luma_now,
    input  logic [7:0]  luma_old,

    output logic [1:0]  fifo_valid,
    output logic [9:0]  fifo_data0,
    output logic [9:0]  fifo_data1,
    input  logic [DEPTH_LOG2:0] fifo_level0,
    input  logic [DEPTH_LOG2:0] fifo_level1
);
    localparam logic [1:0] KIND_PIXEL = 2'd0;
    localparam logic [1:0] KIND_START = 2'd1;
    localparam logic [1:0] KIND_END   = 2'd2;

    localparam logic [DEPTH_LOG2:0] ROOM_LIMIT  = (DEPTH_LOG2+1)'((1 << DEPTH_LOG2) - MARGIN);
    localparam logic [DEPTH_LOG2:0] SPACE_LIMIT = (DEPTH_LOG2+1)'((1 << DEPTH_LOG2) - 2);

    typedef enum logic [1:0] {WAIT, ARMED, HBLANK, ACTIVE} state_t;

    state_t      state, next_state;
    logic        after_sav_v1;
    logic [11:0] column;
    logic [11:0] lines_left;
    logic [3:1]  in_line;

    // port windows
    logic [11:0] a_end, b_start;

    always_ff @(posedge clk) begin
        a_end   <= split ? {1'b0, width[11:1]} + 12'd2 : width;
        b_start <= {1'b0, width[11:1]} - 12'd2;
    end

    // line numbers
    logic [1:0]  ln_phase;
    logic        ln_for_active;
    logic [7:0]  ln0;
    logic [10:0] ln_prev, ln_value;
    logic        ln_prev_ok, ln_form_ok, ln_bad;

    assign ln_value   = {luma_now[3:0], ln0[6:0]};
    assign ln_form_ok = ln0[7] == !ln0[6] && luma_now[7:4] == 4'b1000;
    assign ln_bad     = ln_phase == 2'd2 && check_lines && ln_for_active
                     && !(ln_form_ok && ln_prev_ok && ln_value == ln_prev + 11'd1);

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            ln_phase      <= '0;
            ln_for_active <= 1'b0;
            ln0           <= '0;
            ln_prev       <= '0;
            ln_prev_ok    <= 1'b0;
        end else if (code && code_good && code_h) begin
            ln_phase      <= 2'd1;
            ln_for_active <= !code_f && !code_v;
        end else if (ln_phase == 2'd1) begin
            ln0      <= luma_now;
            ln_phase <= 2'd2;
        end else if (ln_phase == 2'd2) begin
            ln_prev    <= ln_value;
            ln_prev_ok <= ln_form_ok;
            ln_phase   <= '0;
        end

    // port state
    // In quad720 port A alternates between both FIFOs word by word, which
    // gives it the depth of both. room (level up to DEPTH - MARGIN) admits
    // frame starts and pixels, and space (up to DEPTH - 2) any word. Both are taken
    // from the level one clock late, when at most one word has gone in since,
    // so a set space bit still means the FIFO is not full and wr_ready of
    // dc_fifo is not needed.
    logic       select;
    logic [1:0] room, space;
    logic       a_hold_v, b_hold_v, a_end_v, b_end_v;
    logic [9:0] a_hold, b_hold, a_end_word, b_end_word;
    logic       a_ready, b_ready, a_free, b_free, a_can, b_can;

    assign a_ready = split ? space[0] : space[select];
    assign b_ready = space[1];
    assign a_free  = !a_hold_v || a_ready;
    assign b_free  = !b_hold_v || b_ready;
    assign a_can   = (split ? room[0] : &room) && a_free && !a_end_v;
    assign b_can   = room[1] && b_free && !b_end_v;

    // line decisions
    logic pixel, want_a, want_b;
    logic start, fail, good_end, write_a, write_b;

    assign pixel  = in_line[3] && !code && state == ACTIVE;
    assign want_a = column < a_end;
    assign want_b = split && column >= b_start;

    always_comb begin
        next_state = state;
        start      = 1'b0;
        fail       = 1'b0;
        good_end   = 1'b0;
        write_a    = 1'b0;
        write_b    = 1'b0;

        if (settings_changed || !enable) begin
            fail       = state == HBLANK || state == ACTIVE;
            next_state = WAIT;
        end else if (code) begin
            unique case (state)
                WAIT:
                    if (code_good && !code_f && !code_v && code_h && after_sav_v1)
                        next_state = ARMED;
                ARMED:
                    if (code_good && !code_f && !code_v && !code_h && a_can && (!split || b_can)) begin
                        start      = 1'b1;
                        next_state = ACTIVE;
                    end else
                        next_state = WAIT;
                HBLANK:
                    if (code_good && !code_f && !code_v && !code_h)
                        next_state = ACTIVE;
                    else begin
                        fail       = 1'b1;
                        next_state = WAIT;
                    end
                ACTIVE:
                    if (code_good && !code_f && code_h && column == width
                        && (code_v ? lines_left == 12'd1 : lines_left > 12'd1)) begin
                        good_end = 1'b1;
                        if (code_v) next_state = WAIT;
                        else        next_state = HBLANK;
                    end else begin
                        fail       = 1'b1;
                        next_state = WAIT;
                    end
            endcase
        end else if (ln_bad) begin
            if (state == ARMED || state == HBLANK) next_state = WAIT;
            fail = state == HBLANK;
        end else if (pixel) begin
            // a line longer than the width fails here, without waiting for its EAV
            if (column == width || (want_a && !a_can) || (want_b && !b_can)) begin
                fail       = 1'b1;
                next_state = WAIT;
            end else begin
                write_a = want_a;
                write_b = want_b;
            end
        end
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            state        <= WAIT;
            after_sav_v1 <= 1'b0;
            column       <= '0;
            lines_left   <= '0;
            in_line      <= '0;
        end else begin
            state <= next_state;

            if (code)
                after_sav_v1 <= code_good && !code_f && code_v && !code_h;

            if (next_state == ACTIVE && state != ACTIVE) column <= '0;
            else if (pixel)                              column <= column + 1'b1;

            if (state == WAIT && next_state == ARMED) lines_left <= height;
            else if (good_end)                        lines_left <= lines_left - 1'b1;

            if (code) in_line <= '0;
            else      in_line <= {in_line[2:1], state == ACTIVE};
        end

    // words
    logic       a_we, b_we, a_le, b_le;
    logic [9:0] word, end_word;

    assign a_we     = start || write_a;
    assign b_we     = (start && split) || write_b;
    assign word     = start ? {KIND_START, 8'h00} : {KIND_PIXEL, luma_old};
    assign a_le     = fail || good_end;
    assign b_le     = split && (fail || good_end);
    assign end_word = {KIND_END, 6'd0, good_end && code_v, good_end};

    // Each port has a holding register in front of its FIFO and one more
    // for a line end. A line end that meets another one still waiting is
    // folded into it, keeping the failure, so nothing is lost even if the
    // lane stops reading altogether.
    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            a_hold_v   <= 1'b0;
            b_hold_v   <= 1'b0;
            a_end_v    <= 1'b0;
            b_end_v    <= 1'b0;
            a_hold     <= '0;
            b_hold     <= '0;
            a_end_word <= '0;
            b_end_word <= '0;
            select     <= 1'b0;
            room       <= '0;
            space      <= '0;
        end else begin
            room[0]  <= fifo_level0 <= ROOM_LIMIT;
            room[1]  <= fifo_level1 <= ROOM_LIMIT;
            space[0] <= fifo_level0 <= SPACE_LIMIT;
            space[1] <= fifo_level1 <= SPACE_LIMIT;

            if (!split && a_hold_v && a_ready) select <= !select;

            if (a_free) begin
                if (a_end_v)   a_hold <= a_end_word;
                else if (a_we) a_hold <= word;
                a_hold_v <= a_end_v || a_we;
            end
            if (a_le) begin
                a_end_v    <= 1'b1;
                a_end_word <= a_end_v && !a_free ? a_end_word & end_word : end_word;
            end else if (a_free)
                a_end_v <= 1'b0;

            if (b_free) begin
                if (b_end_v)   b_hold <= b_end_word;
                else if (b_we) b_hold <= word;
                b_hold_v <= b_end_v || b_we;
            end
            if (b_le) begin
                b_end_v    <= 1'b1;
                b_end_word <= b_end_v && !b_free ? b_end_word & end_word : end_word;
            end else if (b_free)
                b_end_v <= 1'b0;
        end

    assign fifo_valid[0] = a_hold_v && a_ready && !(select && !split);
    assign fifo_valid[1] = split ? b_hold_v && b_ready : a_hold_v && a_ready && select;
    assign fifo_data0    = a_hold;
    assign fifo_data1    = split ? b_hold : a_hold;
endmodule
