// What the next code of a decode stream needs, from the stream's free bits
module codec_decode_setup #(
    parameter int FIELD = 12
) (
    input  logic [31:0]    bits,
    input  logic [4:0]     free,
    input  logic [FIELD:0] reach,

    output logic           take,
    output logic           blank,
    output logic [3:0]     zeros,
    output logic [4:0]     shift,
    output logic [3:0]     room,
    output logic           bad
);
    localparam int SPAN = FIELD + 1;

    // Leading zeros among the top FIELD + 1 bits. The free bits sit on top
    // with zeros below them, so a one found here is always a free bit.
    logic [3:0] lz;
    logic       found, leading, fits;

    always_comb begin
        lz = 4'(FIELD);
        for (int i = FIELD; i >= 0; i--)
            if (bits[31 - i]) lz = 4'(i);
    end

    assign found = bits[31 -: SPAN] != '0;

    // Bit k of `reach` is set when 2k + 1 bits are free, so a code whose
    // leading one is at position k fits. Without a one in the first
    // FIELD + 1 of more free bits the code is invalid, and it is taken as
    // the longest code so that the line still ends.
    logic [FIELD:0] top;

    always_comb
        for (int k = 0; k <= FIELD; k++)
            top[k] = bits[31 - k];

    assign leading = found || reach[FIELD / 2];
    assign fits    = (top & reach) != '0 || (!found && reach[FIELD]);

    // shift past a code that fits, or past what of it lies in the new word
    assign take  = !fits;
    assign blank = !leading;
    assign zeros = lz;
    assign shift = fits ? {lz, 1'b1} : {lz, 1'b1} - free;
    assign room  = 4'(FIELD) - 4'(free);
    assign bad   = !found && reach[FIELD / 2];
endmodule
