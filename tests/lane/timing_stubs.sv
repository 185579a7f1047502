// Register-only stand-ins for the codec and detection units, for timing the lane's own logic
module opaque #(parameter int IN = 8, parameter int OUT = 8) (
    input  logic           clk,
    input  logic [IN-1:0]  in,
    output logic [OUT-1:0] out
);
    logic [IN-1:0]  captured;
    logic [OUT-1:0] state;

    // Inputs end at a register and outputs leave from one, as in a unit with
    // registered ports, and every input bit still reaches the outputs.
    always_ff @(posedge clk) begin
        captured <= in;
        state    <= {state[OUT-2:0], state[OUT-1] ^ (^captured)} ^ OUT'(captured);
    end
    assign out = state;
endmodule

module state_decoder import codec_pkg::*; (
    input  logic                   clk, rst, line_valid,
    output logic                   line_ready,
    input  logic [PIXEL_BITS-1:0]  line_width,
    input  logic                   line_raw,
    input  logic [COUNT_BITS-1:0]  line_words,
    input  logic                   rd_valid,
    output logic                   rd_ready,
    input  logic [31:0]            rd_data,
    output logic                   rec_valid,
    input  logic                   rec_ready,
    output logic [RECORD_BITS-1:0] rec_data,
    output logic                   done_valid,
    output logic [2:0]             done_error
);
    localparam int IN  = $bits({rst, line_valid, line_width, line_raw, line_words, rd_valid, rd_data, rec_ready});
    localparam int OUT = $bits({line_ready, rd_ready, rec_valid, rec_data, done_valid, done_error});

    opaque #(.IN(IN), .OUT(OUT)) u_opaque (
        .clk,
        .in({rst, line_valid, line_width, line_raw, line_words, rd_valid, rd_data, rec_ready}),
        .out({line_ready, rd_ready, rec_valid, rec_data, done_valid, done_error})
    );
endmodule

module state_encoder import codec_pkg::*; #(
    parameter int READ_LATENCY = 2
) (
    input  logic                   clk, rst, line_valid,
    output logic                   line_ready,
    input  logic [PIXEL_BITS-1:0]  line_width,
    input  logic                   line_raw,
    input  logic [COUNT_BITS-1:0]  line_words,
    input  logic                   line_abort,
    output logic                   buf_read,
    output logic [PIXEL_BITS-1:0]  buf_addr,
    input  logic [RECORD_BITS-1:0] buf_data,
    output logic                   wr_valid,
    input  logic                   wr_ready,
    output logic [31:0]            wr_data,
    output logic                   done_valid,
    output logic                   done_error
);
    localparam int IN  = $bits({rst, line_valid, line_width, line_raw, line_words, line_abort, buf_data, wr_ready});
    localparam int OUT = $bits({line_ready, buf_read, buf_addr, wr_valid, wr_data, done_valid, done_error});

    opaque #(.IN(IN), .OUT(OUT)) u_opaque (
        .clk,
        .in({rst, line_valid, line_width, line_raw, line_words, line_abort, buf_data, wr_ready}),
        .out({line_ready, buf_read, buf_addr, wr_valid, wr_data, done_valid, done_error})
    );
endmodule

