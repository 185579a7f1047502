// One stream of a coded line on the decode side. The free bits of the
// current word sit left-aligned in `bits` with zeros below them, and the
// stream decodes one code per clock from them, running ahead of the other
// streams until its FIFO is full. Shifting {0, bits} left by the code length
// gives the next `bits` and, in the upper part, the code number itself. A
// code that does not fit makes the stream wait with the split worked out.
// The state a grant would give is loaded every clock into a second register
// set, and the grant itself only sets `took`, which selects that set on the
// next clock, so the grant drives a handful of flip-flops.
module codec_stream_decoder
    import codec_pkg::*;
#(
    parameter int FIELD = 12,
    parameter int DEPTH = 4
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  start,
    input  logic [PIXEL_BITS-1:0] width,

    input  logic [31:0]           head_word,
    input  logic [32+FIELD:0]     head_after,
    input  logic [3:0]            head_zeros,
    input  logic                  grant,
    input  logic                  advance,
    output logic                  waiting,
    output logic                  clear,

    output logic [1:0]            code_stock,
    output logic [FIELD:0]        code,
    input  logic                  code_pop,
    output logic                  bad
);
    localparam int SPAN = FIELD + 1;
    localparam int LW   = $clog2(SPAN);
    localparam int OUT  = 32 + FIELD + 1;
    localparam int FW   = $clog2(DEPTH) + 1;

    // Decode state, as left by a code that fitted or by a grant. `half` is
    // (free - 1) / 2 rounded down, -1 for an empty word, and a code of
    // length 2lz+1 fits when lz <= half.
    logic [31:0] step_bits, grant_bits, bits;
    logic [5:0]  step_free, grant_free, free;
    logic [5:0]  step_half, grant_half, half;
    logic        took;

    assign bits = took ? grant_bits : step_bits;
    assign free = took ? grant_free : step_free;
    assign half = took ? grant_half : step_half;

    logic                  running;
    logic [PIXEL_BITS-1:0] emitted;
    logic [3:0]            ahead;

    // split of the waiting code
    logic           split;
    logic [LW-1:0]  amount;
    logic [3:0]     limit;
    logic [5:0]     free_base, half_base;
    logic [FIELD:0] head_part;

    // Leading zeros of the free bits, FIELD when there is no one among them.
    // The fit and the split are told from thermometers of `half` and `free`
    // against the top bits, in parallel with the leading-zero count.
    logic [LW-1:0]   lz, short_by;
    logic [5:0]      over_by;
    logic [SPAN-1:0] top, half_mask, free_mask;
    logic            fits, one_in_free, no_lead;

    // thermometer of a count, bit k set for count >= k + offset, zero when
    // the count is negative
    function automatic logic [SPAN-1:0] at_least(input logic [5:0] count, input int offset);
        logic [SPAN-1:0] mask;
        mask = '0;
        for (int k = 0; k < SPAN; k++)
            if (!count[5] && count[4:0] >= 5'(k + offset)) mask[k] = 1'b1;
        return mask;
    endfunction

    always_comb begin
        lz = LW'(FIELD);
        for (int i = FIELD - 1; i >= 0; i--)
            if (bits[31 - i]) lz = LW'(i);
        for (int k = 0; k < SPAN; k++)
            top[k] = bits[31 - k];
    end

    assign half_mask = at_least(half, 0);
    assign free_mask = at_least(free, 1);

    assign fits        = |(top & half_mask);
    assign one_in_free = |(top & free_mask);
    assign short_by    = LW'({1'b0, lz, 1'b1} - free);
    assign over_by     = free - {1'b0, lz, 1'b1};

    // An invalid code has no one among the first SPAN bits. It decodes as
    // the longest code so the line still ends, and it is flagged.
    assign no_lead = top == '0 && free > 6'(FIELD);

    // code that fits
    logic [OUT-1:0] fast_shift;

    assign fast_shift = {{FIELD{1'b0}}, bits, 1'b0} << {lz, 1'b0};

    // A split code ends in the top `amount` bits of the head word. A code
    // wholly in the head word has its lz zeros and lz+1 bits there after the
    // F free zeros, and `head_after` is that word already shifted by 2c+1, so
    // shifting it by F more leaves the code in the upper bits.
    logic [OUT-1:0] grant_source, grant_shift;
    logic [3:0]     grant_zeros;
    logic           grant_over;
    logic [FIELD:0] grant_code, step_code;

    assign grant_source = split ? OUT'({13'd0, head_word}) : head_after;
    assign grant_shift  = grant_source << amount;
    assign grant_zeros   = split ? 4'd0 : head_zeros;
    assign grant_over   = !split && head_zeros > limit;

    // stepping
    logic [FW-1:0] fill;
    logic          room, step, emit, out_valid, out_granted;

    // codes held once the push in flight lands, for a pop decided ahead
    assign room       = (fill + FW'(out_valid)) < FW'(DEPTH);
    assign code_stock = {(fill + FW'(out_valid)) >= FW'(2), (fill + FW'(out_valid)) != '0};

    assign step = running && !waiting && room && ahead != 4'hF;
    assign emit = grant || (step && fits);

    // How far the stream is ahead of the dispatch pixel, and whether it has
    // cleared it. The count never passes 15 and is at least one when the
    // pixel advances without this stream emitting, so `clear` needs no adder.
    logic [3:0] ahead_step, ahead_hold;

    assign ahead_step = advance ? ahead : ahead + 4'd1;
    assign ahead_hold = advance ? ahead - 4'd1 : ahead;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            step_bits   <= '0;
            step_free   <= '0;
            step_half   <= '1;
            took        <= 1'b0;
            running     <= 1'b0;
            waiting     <= 1'b0;
            emitted     <= '0;
            ahead        <= '0;
            clear       <= 1'b0;
            out_valid   <= 1'b0;
            out_granted <= 1'b0;
            bad         <= 1'b0;
        end else if (start) begin
            step_bits   <= '0;
            step_free   <= '0;
            step_half   <= '1;
            took        <= 1'b0;
            running     <= width != '0;
            waiting     <= 1'b0;
            emitted     <= '0;
            ahead        <= '0;
            clear       <= 1'b0;
            out_valid   <= 1'b0;
            out_granted <= 1'b0;
            bad         <= 1'b0;
        end else begin
            took        <= grant;
            out_valid   <= emit;
            out_granted <= grant;
            ahead        <= emit ? ahead_step : ahead_hold;
            clear       <= emit ? (!advance || clear) : (advance ? ahead > 4'd1 : clear);

            if (emit) begin
                emitted <= emitted + 1'b1;
                if (emitted == width - 1'b1) running <= 1'b0;
            end

            if (grant) waiting <= 1'b0;
            else if (step && !fits) waiting <= 1'b1;

            if (grant && grant_over) bad <= 1'b1;
            if (step && no_lead) bad <= 1'b1;

            // A code that does not fit leaves the stream waiting, and the
            // granted copy replaces this state, so loading it on every step
            // keeps `fits` off these enables.
            if (step) begin
                step_bits <= fast_shift[31:0];
                step_free <= over_by;
                step_half <= 6'(free[5:1]) + ~6'(lz);
            end else begin
                step_bits <= bits;
                step_free <= free;
                step_half <= half;
            end
        end

    // After a split code the free count is 32 - R = 31 + F - 2lz, so half of
    // it less one is 15 + F/2 - lz. After a code wholly in the head word the
    // free count is 31 - F - 2c.
    always_ff @(posedge clk) begin
        grant_bits <= grant_shift[31:0];
        grant_free <= free_base - {1'b0, grant_zeros, 1'b0};
        grant_half <= half_base - 6'(grant_zeros);
        grant_code <= grant_shift[OUT-1 -: FIELD+1] | (split ? head_part : '0);
        step_code  <= fast_shift[OUT-1 -: FIELD+1];

        // only the values of the step that starts the wait are used
        if (step) begin
            split     <= one_in_free;
            amount    <= one_in_free ? short_by : LW'(free);
            limit     <= 4'(FIELD) - free[3:0];
            free_base <= one_in_free ? over_by ^ 6'h20 : 6'd31 - free;
            half_base <= one_in_free ? 6'(free[5:1]) + (6'd15 ^ 6'(lz))
                                     : 6'd15 - 6'(free[5:1]) - 6'(free[0]);
            head_part <= fast_shift[OUT-1 -: FIELD+1];
        end
    end

    codec_fifo #(.WIDTH(FIELD + 1), .DEPTH(DEPTH)) u_codes (
        .clk, .rst,
        .clear     (start),
        .push      (out_valid),
        .push_data (out_granted ? grant_code : step_code),
        .pop       (code_pop),
        .head      (code),
        .count     (fill)
    );
endmodule
