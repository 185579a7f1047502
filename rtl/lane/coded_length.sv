// Coded word count of a line, counted from the updated records as the line
// is matched. Each stream keeps only the free bits of its current word, as
// the encoder does, and every code that does not fit there takes a word, so
// the line's count is the number of takes and the lane can choose raw or
// coded as soon as the last record is in.
module coded_length
    import codec_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   rec_valid,
    input  logic                   rec_first,
    input  logic                   rec_last,
    input  logic [RECORD_BITS-1:0] rec_data,

    output logic                   len_valid,
    output logic [13:0]            len_coded,
    output logic                   len_raw,
    output logic [COUNT_BITS-1:0]  len_words
);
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
    logic [PIXEL_BITS-1:0] pixels, pixels_next;
    logic [3:0]            taken;
    logic                  total_valid;
    logic [13:0]           total;
    logic [PIXEL_BITS-1:0] total_pixels;

    always_comb begin
        taken = '0;
        for (int s = 0; s < STREAMS; s++) taken = taken + 4'(takes[s]);
    end

    assign count_next  = (takes_first ? 14'd0 : count) + 14'(taken);
    assign pixels_next = (takes_first ? '0 : pixels) + 1'b1;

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

    // the count against the raw size
    logic                  compare_valid;
    logic [13:0]           coded;
    logic [COUNT_BITS-1:0] raw_size;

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

        len_coded <= coded;
        len_raw   <= coded >= 14'(raw_size);
        len_words <= (coded >= 14'(raw_size)) ? raw_size : COUNT_BITS'(coded);
    end
endmodule
