// Coded word count of a line, counted from the updated records as the line
// is matched. Each stream keeps only the free bits of its current word, as
// the encoder does, and every code that does not fit there takes a word, so
// the line's count is the number of takes. From the same takes we follow the
// encoder's steps half by half and bound the clocks it will need, and the
// line goes raw when it would code to no fewer words or miss its budget.
module coded_length
    import codec_pkg::*;
#(
    parameter int BUDGET = 4000 - 64
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   rec_valid,
    input  logic                   rec_first,
    input  logic                   rec_last,
    input  logic [RECORD_BITS-1:0] rec_data,

    output logic                   len_valid,
    output logic [13:0]            len_coded,
    output logic                   len_raw,
    output logic [COUNT_BITS-1:0]  len_words,
    output logic signed [15:0]     len_over
);
    localparam int BOUND_BITS = 16;

    // input and prediction
    logic                   in_valid, in_first, in_last;
    logic [RECORD_BITS-1:0] record, previous, values;

    always_ff @(posedge clk or posedge rst)
        if (rst) in_valid <= 1'b0;
        else     in_valid <= rec_valid;

    always_ff @(posedge clk) begin
        if (rec_valid) begin
            record   <= rec_data;
            in_first <= rec_first;
            in_last  <= rec_last;
        end
        if (in_valid) previous <= values;
    end

    // code numbers, then the leading zeros of each code
    logic [STREAMS-1:0][12:0] number, number_held;
    logic [STREAMS-1:0][3:0]  zeros;
    logic                     number_valid, number_first, number_last;
    logic                     zeros_valid, zeros_first, zeros_last;

    codec_code_numbers u_numbers (
        .record,
        .previous (in_first ? '0 : previous),
        .values,
        .number
    );

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            number_valid <= 1'b0;
            zeros_valid  <= 1'b0;
        end else begin
            number_valid <= in_valid;
            zeros_valid  <= number_valid;
        end

    always_ff @(posedge clk) begin
        number_held  <= number;
        number_first <= in_first;
        number_last  <= in_last;
        for (int s = 0; s < STREAMS; s++) begin
            zeros[s] <= '0;
            for (int i = 1; i < 13; i++)
                if (number_held[s][i]) zeros[s] <= 4'(i);
        end
        zeros_first <= number_first;
        zeros_last  <= number_last;
    end

    // free bits per stream, and the words taken by each pixel
    logic [STREAMS-1:0][4:0] free;
    logic [STREAMS-1:0]      takes;
    logic                    takes_valid, takes_first, takes_last;

    always_ff @(posedge clk or posedge rst)
        if (rst) takes_valid <= 1'b0;
        else     takes_valid <= zeros_valid;

    always_ff @(posedge clk)
        if (zeros_valid) begin
            for (int s = 0; s < STREAMS; s++) begin
                logic [5:0] left;
                left     = {1'b0, zeros_first ? 5'd0 : free[s]} - {1'b0, zeros[s], 1'b1};
                free[s]  <= left[4:0];
                takes[s] <= left[5];
            end
            takes_first <= zeros_first;
            takes_last  <= zeros_last;
        end

    // words and pixels over the line
    logic [13:0]           count, count_next;
    logic [PIXEL_BITS-1:0] pixels, pixels_next, pixel;
    logic [3:0]            taken;
    logic                  total_valid;
    logic [13:0]           total;
    logic [PIXEL_BITS-1:0] total_pixels;

    always_comb begin
        taken = '0;
        for (int s = 0; s < STREAMS; s++) taken = taken + 4'(takes[s]);
    end

    assign pixel       = takes_first ? '0 : pixels;
    assign count_next  = (takes_first ? 14'd0 : count) + 14'(taken);
    assign pixels_next = pixel + 1'b1;

    always_ff @(posedge clk or posedge rst)
        if (rst) total_valid <= 1'b0;
        else     total_valid <= takes_valid && takes_last;

    always_ff @(posedge clk)
        if (takes_valid) begin
            count  <= count_next;
            pixels <= pixels_next;
            if (takes_last) begin
                total        <= count_next;
                total_pixels <= pixels_next;
            end
        end

    // Encoder steps. A half with t takers takes one clock, plus two for each
    // further step, and a step numbers two words only with a full credit.
    localparam int STEP_BITS = 16;

    // Clocks of the encoder outside its steps: from the descriptor to the
    // first step and from the last step to the end of the line, with the
    // nine clocks of the closing pixel, which always starts with full credit.
    // The step count of a line starts from these less the budget, so the
    // bound is over the budget exactly when the final sum is positive.
    localparam int SETTLE = 29;
    localparam logic [STEP_BITS-1:0] START = STEP_BITS'(SETTLE - BUDGET);

    // further steps of a half, each of two clocks
    function automatic logic [1:0] half_steps(input logic [2:0] takers, input logic full);
        case ({full, takers})
            {1'b1, 3'd3}, {1'b1, 3'd4}, {1'b0, 3'd2}, {1'b0, 3'd3}: return 2'd1;
            {1'b1, 3'd5}, {1'b0, 3'd4}, {1'b0, 3'd5}:               return 2'd2;
            default:                                                 return 2'd0;
        endcase
    endfunction

    function automatic logic half_full(input logic [2:0] takers, input logic full);
        return full ? (takers[0] || takers == '0) : !takers[0];
    endfunction

    logic [2:0]           first_takers, second_takers;
    logic                 full, full_in, full_mid, full_next;
    logic [2:0]           pixel_pairs;
    logic [STEP_BITS-1:0] steps, steps_next;

    always_comb begin
        first_takers  = '0;
        second_takers = '0;
        for (int s = 0; s < 5; s++)       first_takers  += 3'(takes[s]);
        for (int s = 5; s < STREAMS; s++) second_takers += 3'(takes[s]);
    end

    assign full_in     = takes_first || full;
    assign full_mid    = half_full(first_takers, full_in);
    assign full_next   = half_full(second_takers, full_mid);
    assign pixel_pairs = 3'd1 + 3'(half_steps(first_takers, full_in)) + 3'(half_steps(second_takers, full_mid));
    assign steps_next  = (takes_first ? START : steps) + STEP_BITS'({pixel_pairs, 1'b0});

    // Word counts at the last three 32-pixel block starts. A word numbered in
    // block k leaves the encoder by the end of block k + 2, because its stream
    // fills it within 32 pixels and its engine fills again within 32 more.
    logic [12:0] block_words [3];
    logic        block_end;

    always_ff @(posedge clk)
        if (takes_valid) begin
            full  <= full_next;
            steps <= steps_next;
            if (takes_first) begin
                block_words[0] <= '0;
                block_words[1] <= '0;
                block_words[2] <= '0;
            end else if (pixel[4:0] == '0) begin
                block_words[0] <= 13'(count);
                block_words[1] <= block_words[0];
                block_words[2] <= block_words[1];
            end
        end

    always_ff @(posedge clk or posedge rst)
        if (rst) block_end <= 1'b0;
        else     block_end <= takes_valid && pixel[4:0] == 5'd31;

    // Steps less the words numbered two blocks back, signed, a clock behind
    // the steps: at every block end and at the last pixel. The largest is
    // the lead, and the bound adds the line's words. The first of a line
    // replaces the lead instead of a reset at the line start, so the lead
    // of the line before can still be read in the clock the next one starts.
    logic signed [BOUND_BITS-1:0] lead, ahead;
    logic                         fold, first_fold;

    assign ahead = BOUND_BITS'(steps) - BOUND_BITS'(block_words[2]);
    assign fold  = block_end || total_valid;

    always_ff @(posedge clk)
        if (fold && (first_fold || ahead > lead)) lead <= ahead;

    always_ff @(posedge clk or posedge rst)
        if (rst)                             first_fold <= 1'b1;
        else if (takes_valid && takes_first) first_fold <= 1'b1;
        else if (fold)                       first_fold <= 1'b0;

    // the count against the raw size and the clocks against the budget
    logic                         compare_valid;
    logic [13:0]                  coded;
    logic [COUNT_BITS-1:0]        raw_size;
    logic signed [BOUND_BITS-1:0] over;
    logic                         too_slow;

    assign over     = BOUND_BITS'(coded) + lead;
    assign too_slow = !over[BOUND_BITS-1] && over != '0;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            compare_valid <= 1'b0;
            len_valid     <= 1'b0;
        end else begin
            compare_valid <= total_valid;
            len_valid     <= compare_valid;
        end

    always_ff @(posedge clk) begin
        coded    <= total;
        raw_size <= raw_words(total_pixels);

        len_coded  <= coded;
        len_raw    <= coded >= 14'(raw_size) || too_slow;
        len_words  <= (coded >= 14'(raw_size) || too_slow) ? raw_size : COUNT_BITS'(coded);
        len_over   <= over;
    end
endmodule
