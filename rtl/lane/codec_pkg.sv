// Stored-state record layout and line coding constants
package codec_pkg;
    localparam int STREAMS     = 9;
    localparam int RECORD_BITS = 72;
    localparam int PIXEL_BITS  = 11;
    localparam int COUNT_BITS  = 12;

    // Streams 0 to 4 are coded in the first clock of a pixel and 5 to 8 in
    // the second. Engine e serves first_stream(e) and then second_stream(e).
    localparam int ENGINES = 5;

    function automatic logic [STREAMS-1:0] first_half();
        return STREAMS'(5'b11111);
    endfunction

    function automatic int first_stream(input int engine);
        case (engine)
            0:       return 0;
            1:       return 3;
            2:       return 1;
            3:       return 2;
            default: return 4;
        endcase
    endfunction

    // -1 when the engine idles in the second clock
    function automatic int second_stream(input int engine);
        case (engine)
            0:       return 6;
            1:       return -1;
            2:       return 5;
            3:       return 7;
            default: return 8;
        endcase
    endfunction

    function automatic int engine_of(input int stream);
        for (int e = 0; e < ENGINES; e++)
            if (first_stream(e) == stream || second_stream(e) == stream) return e;
        return 0;
    endfunction

    // streams run m0 v0 w0 m1 v1 w1 m2 v2 w2, as the record does
    function automatic int field_bits(input int stream);
        return (stream % 3 == 0) ? 12 : 6;
    endfunction

    function automatic int field_lsb(input int stream);
        case (stream % 3)
            0:       return 60 - 24 * (stream / 3);
            1:       return 54 - 24 * (stream / 3);
            default: return 48 - 24 * (stream / 3);
        endcase
    endfunction

    // Encoder budget: the line period (4,000 lane clocks in quad720, 2,666 in
    // dual1080) less 64 clocks for the write command and its completion, an
    // assumed figure
    function automatic int encode_budget(input bit paired);
        return paired ? 2666 - 64 : 4000 - 64;
    endfunction

    // ceil(72 * width / 32) = (9 * width + 3) / 4, written with a shift so
    // that synthesis uses no multiplier
    function automatic logic [COUNT_BITS-1:0] raw_words(input logic [PIXEL_BITS-1:0] width);
        logic [PIXEL_BITS+3:0] nine;
        nine = {width, 3'b000} + (PIXEL_BITS+4)'(width) + (PIXEL_BITS+4)'(3);
        return COUNT_BITS'(nine >> 2);
    endfunction
endpackage
