// One stream of a coded line on the encode side. The free count of the
// stream's current word is the one-pixel loop. The code is placed one clock
// later into a 64-bit window of the current and the next word, with the
// number of the word it takes, if any, worked out by then. A word the
// stream has filled waits in `done_word` until the reorder buffer takes it.
module codec_stream_packer
    import codec_pkg::*;
#(
    parameter int FIELD = 12
) (
    input  logic           clk,
    input  logic           rst,

    input  logic           start,
    input  logic [FIELD:0] number,
    input  logic [4:0]     length,
    output logic           take,
    input  logic           commit,
    input  logic [13:0]    place_index,
    input  logic           flush,

    output logic           done_busy,
    output logic [31:0]    done_word,
    output logic [13:0]    done_index,
    input  logic           done_clear,
    output logic           placing_take,
    output logic [13:0]    oldest,
    output logic           closed
);
    // Free bits of the current word, and what is left after this code. A
    // code of length 2M+1 fits when M <= (free - 1) / 2, so `fit[M]` is kept
    // as a thermometer of that half count and the test is one bit select.
    localparam int MW = $clog2(FIELD + 1);

    logic [4:0]     free, left_free;
    logic [5:0]     left;
    logic [FIELD:0] fit, left_fit;

    assign left      = {1'b0, free} - {1'b0, length};
    assign left_free = left[4:0];
    assign take      = !fit[MW'(length[4:1])];

    always_comb
        for (int k = 0; k <= FIELD; k++)
            left_fit[k] = left_free >= 5'(2 * k + 1);

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            free <= '0;
            fit  <= '0;
        end else if (start) begin
            free <= '0;
            fit  <= '0;
        end else if (commit) begin
            free <= left_free;
            fit  <= left_fit;
        end

    // Placement. The code's last bit lands at position 32 + left of the
    // window, which is `left` with its top bit flipped.
    logic           placing;
    logic [FIELD:0] place_number;
    logic [5:0]     place_at;
    logic [63:0]    window;

    always_ff @(posedge clk or posedge rst)
        if (rst)        placing <= 1'b0;
        else if (start) placing <= 1'b0;
        else            placing <= commit;

    always_ff @(posedge clk) begin
        placing_take <= commit && take;
        place_number <= number;
        place_at     <= left ^ 6'h20;
    end

    assign window = 64'(place_number) << place_at;

    // current word, and the word handed over
    logic [31:0] current;
    logic [13:0] current_index;
    logic        has_word;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            has_word  <= 1'b0;
            closed    <= 1'b0;
            done_busy <= 1'b0;
        end else if (start) begin
            has_word  <= 1'b0;
            closed    <= 1'b0;
            done_busy <= 1'b0;
        end else begin
            if (done_clear) done_busy <= 1'b0;
            if (placing && placing_take) begin
                has_word <= 1'b1;
                if (has_word) done_busy <= 1'b1;
            end else if (flush && !closed && !done_busy) begin
                has_word <= 1'b0;
                closed   <= 1'b1;
                if (has_word) done_busy <= 1'b1;
            end
        end

    always_ff @(posedge clk)
        if (placing && placing_take) begin
            done_word     <= current | window[63:32];
            done_index    <= current_index;
            current       <= window[31:0];
            current_index <= place_index;
        end else if (placing) begin
            current <= current | window[63:32];
        end else if (flush && !closed && !done_busy) begin
            done_word  <= current;
            done_index <= current_index;
        end

    // lowest word index this stream can still change or has not handed over
    always_comb
        if (done_busy)     oldest = done_index;
        else if (has_word) oldest = current_index;
        else if (closed)   oldest = '1;
        else               oldest = '0;
endmodule
