// Vector access shared by the codec testbenches
package codec_tb_pkg;
    // line flags, as gen_vectors.py writes them
    localparam int RAW           = 1;
    localparam int CHECK_RECORDS = 2;
    localparam int ENCODE        = 4;
    localparam int BUDGET        = 8;

    localparam int MAX_LINES   = 256;
    localparam int MAX_RECORDS = 1 << 17;
    localparam int MAX_WORDS   = 1 << 18;

    typedef struct {
        int width;
        int flags;
        int stored;
        int words;
        int coded;
        int error;
        int mask;
        int limit;
        int record_base;
        int stored_base;
        int word_base;
    } line_t;

    function automatic line_t unpack_line(input logic [95:0] entry);
        line_t line;
        line.width  = int'(entry[95:84]);
        line.flags  = int'(entry[83:80]);
        line.stored = int'(entry[79:64]);
        line.words  = int'(entry[63:48]);
        line.coded  = int'(entry[47:32]);
        line.error  = int'(entry[31:28]);
        line.mask   = int'(entry[27:24]);
        line.limit  = int'(entry[23:8]);
        return line;
    endfunction

    function automatic bit hold(input int percent);
        return ($urandom % 100) < percent;
    endfunction
endpackage
