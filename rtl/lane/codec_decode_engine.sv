// One decode step of a stream: the next code from its free bits, or from
// them and a new word. A shift of {0, source} gives the new free bits in the
// low word and the code number in the upper bits. When the code starts in
// the old word and ends in the new one, its head comes from a narrow shift
// of the old bits.
module codec_decode_engine #(
    parameter int FIELD = 12
) (
    input  logic [31:0]    bits,
    input  logic [4:0]     free,
    input  logic [4:0]     fill,
    input  logic           take,
    input  logic           blank,
    input  logic [3:0]     zeros,
    input  logic [4:0]     shift,
    input  logic [3:0]     room,
    input  logic           bad_code,

    input  logic [31:0]    word,
    input  logic [3:0]     word_zeros,

    output logic [31:0]    next_bits,
    output logic [4:0]     next_free,
    output logic [FIELD:0] next_reach,
    output logic [FIELD:0] code,
    output logic           bad
);
    localparam int SPAN  = FIELD + 1;
    localparam int WIDTH = 32 + SPAN;
    localparam int AW    = $clog2(2 * FIELD + 2);

    // A code whose free bits are all zeros runs on into the new word, past
    // the free bits, the word's own leading zeros, the leading one and as
    // many bits again. `fill` is the free count plus one.
    logic [4:0]       amount;
    logic [WIDTH-1:0] shifted;

    assign amount = blank ? fill + {word_zeros, 1'b0} : shift;

    assign shifted   = {{SPAN{1'b0}}, take ? word : bits} << amount[AW-1:0];
    assign next_bits = shifted[31:0];
    assign next_free = (take ? 5'd0 : free) - amount;

    // Bit k is set when a code with k leading zeros fits in the new free
    // bits. Each bit is a constant looked up by the count, which maps to a
    // few LUTs where a comparison would take a carry chain.
    always_comb
        for (int k = 0; k <= FIELD; k++) begin
            logic [31:0] enough;
            enough        = 32'hFFFF_FFFF << (2 * k + 1);
            next_reach[k] = enough[next_free];
        end

    // head of a code split across the words, already at its place in the number
    logic [SPAN-1:0] head;

    assign head = SPAN'((WIDTH'(bits) << {zeros, 1'b1}) >> 32);
    assign code = shifted[WIDTH-1 -: SPAN] | ((take && !blank) ? head : '0);

    // more than FIELD leading zeros in all
    assign bad = bad_code || (blank && word_zeros > room);
endmodule
