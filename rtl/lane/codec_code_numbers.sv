// Code numbers of the nine streams of one pixel. The secondary means are
// coded as the offsets m1 - m0 and m2 - m1 against the previous pixel's
// offsets, so `values` gives the record with those offsets in place of m1
// and m2, and `previous` is the previous pixel's `values` (zero at the start
// of a line).
module codec_code_numbers
    import codec_pkg::*;
(
    input  logic [RECORD_BITS-1:0] record,
    input  logic [RECORD_BITS-1:0] previous,
    output logic [RECORD_BITS-1:0] values,
    output logic [STREAMS-1:0][12:0] number
);
    always_comb begin
        values = record;
        values[field_lsb(3) +: 12] = record[field_lsb(3) +: 12] - record[field_lsb(0) +: 12];
        values[field_lsb(6) +: 12] = record[field_lsb(6) +: 12] - record[field_lsb(3) +: 12];
    end

    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        localparam int FIELD = field_bits(s);
        localparam int LSB   = field_lsb(s);

        // v1 and v2 are predicted from the component before in the same pixel
        localparam bit SAME_PIXEL = s == 4 || s == 7;
        localparam int SOURCE     = SAME_PIXEL ? field_lsb(s - 3) : LSB;

        logic [FIELD:0] stream_number;

        codec_code_number #(.FIELD(FIELD)) u_number (
            .value      (values[LSB +: FIELD]),
            .prediction (SAME_PIXEL ? record[SOURCE +: FIELD] : previous[LSB +: FIELD]),
            .number     (stream_number)
        );

        assign number[s] = 13'(stream_number);
    end
endmodule
