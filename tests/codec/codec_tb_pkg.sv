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
        int clocks;
        int budget;
        int record_base;
        int stored_base;
        int word_base;
    } line_t;

    function automatic line_t unpack_line(input logic [127:0] entry);
        line_t line;
        line.width  = int'(entry[127:116]);
        line.flags  = int'(entry[115:112]);
        line.stored = int'(entry[111:96]);
        line.words  = int'(entry[95:80]);
        line.coded  = int'(entry[79:64]);
        line.error  = int'(entry[63:60]);
        line.mask   = int'(entry[59:56]);
        line.limit  = int'(entry[55:40]);
        line.clocks = int'(entry[39:24]);
        line.budget = int'(entry[23:12]);
        return line;
    endfunction

    function automatic bit hold(input int percent);
        return ($urandom % 100) < percent;
    endfunction
endpackage
