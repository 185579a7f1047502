// Stored record, DMA and payload constants shared by the lane units
package lane_pkg;
    localparam int MEAN_BITS   = 12;
    localparam int CODE_BITS   = 6;
    localparam int CODE_MAX    = (1 << CODE_BITS) - 1;
    localparam int COMPONENTS  = 3;
    localparam int RECORD_BITS = 72;

    // one component, mean in 8.4
    typedef struct packed {
        logic [MEAN_BITS-1:0] mean;
        logic [CODE_BITS-1:0] variance;
        logic [CODE_BITS-1:0] weight;
    } component_t;

    // component 0 sits in bits 71..48, so the record reads m0 v0 w0 m1 v1 w1 m2 v2 w2
    typedef component_t [0:COMPONENTS-1] record_t;

    // pipeline depths, in lane clocks from a valid input to its valid output
    localparam int MIXTURE_LATENCY = 7;
    localparam int FLAG_LATENCY    = 4;

    // DMA command and completion codes
    localparam logic [1:0] OP_READ     = 2'd1;
    localparam logic [1:0] OP_WRITE    = 2'd2;
    localparam logic [1:0] DONE_WRITE  = 2'd2;
    localparam logic [1:0] DONE_ABORT  = 2'd3;

    // pair line decisions
    localparam logic [1:0] LINE_WRITE = 2'd0;
    localparam logic [1:0] LINE_SKIP  = 2'd1;
    localparam logic [1:0] LINE_PASS  = 2'd2;

    // Line and frame control between the two lanes of a pair. The right lane
    // reports, the left lane decides, and both send their abandons and clears.
    typedef struct packed {
        logic        start_wanted;
        logic        start_ready;
        logic        go_start;
        logic        go_drop;
        logic        up;
        logic        writing;
        logic        clear;
        logic        stop;
        logic [11:0] stop_line;
        logic        line_valid;
        logic [1:0]  line_kind;
        logic [11:0] line;
    } pair_link_t;

    // payload types
    localparam logic [7:0] PAYLOAD_MASK       = 8'd1;
    localparam logic [7:0] PAYLOAD_STATISTICS = 8'd2;
    localparam int         STATISTICS_WORDS   = 11;
    localparam logic [15:0] NO_LINE           = 16'hFFFF;

    // standard deviation of a variance code, in sixteenths of a grey level
    function automatic logic [10:0] sigma(input logic [5:0] code);
        return lane_sigma::lookup(code);
    endfunction

    // record of a line without a valid entry
    function automatic record_t learned_record(input logic [7:0] luma, input logic [5:0] vinit,
                                               input logic [5:0] kbf);
        record_t record;
        for (int i = 0; i < COMPONENTS; i++) begin
            record[i].mean     = {luma, 4'd0};
            record[i].variance = vinit;
            record[i].weight   = (i == 0) ? kbf : 6'd0;
        end
        return record;
    endfunction

    // Whole 512-word rows per slot, ceil(ceil(9 W / 4) / 512). The product is
    // written as a shift and an add to keep it out of the multiplier blocks.
    function automatic logic [3:0] rows_per_slot(input logic [11:0] width);
        return 4'(((17'(width) << 3) + 17'(width) + 17'd2047) >> 11);
    endfunction

    function automatic logic [15:0] mask_words(input logic [11:0] width);
        return 16'((32'(width) + 31) >> 5);
    endfunction

    function automatic logic [31:0] payload_header(input logic [7:0] kind, input logic [1:0] lane,
                                                   input logic [3:0] camera, input logic [15:0] words);
        return {kind, 2'b00, lane, camera, words << 2};
    endfunction
endpackage
