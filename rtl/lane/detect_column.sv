// Vertical three-line window over a raster stream, the two lines above held in
// block RAM. An item on line r gives the window centred on line r - 1. Line 0
// stands in for the line above it, and an item below the last line stands in
// for the line below the frame by repeating the last line.
module detect_column #(
    parameter int MAX_WIDTH = 1280
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [11:0] last_row,
    input  logic        in_valid,
    input  logic        in_drain,
    input  logic [11:0] in_row,
    input  logic [11:0] in_column,
    input  logic [7:0]  in_value,
    output logic        out_valid,
    output logic        out_drain,
    output logic [11:0] out_row,
    output logic [11:0] out_column,
    output logic [7:0]  out_top,
    output logic [7:0]  out_middle,
    output logic [7:0]  out_bottom
);
    localparam int ADDRESS_BITS = $clog2(MAX_WIDTH);

    logic        held_valid, held_drain;
    logic [11:0] held_row, held_column;
    logic [7:0]  held_value;
    logic [15:0] above;
    logic        below_frame;

    assign below_frame = held_row > last_row;

    // lines r - 1 (high byte) and r - 2 (low byte) at each column
    detect_ram #(.WIDTH(16), .DEPTH(MAX_WIDTH)) u_lines (
        .clk,
        .write(held_valid && !below_frame),
        .write_address(ADDRESS_BITS'(held_column)),
        .write_data({held_value, above[15:8]}),
        .read(in_valid),
        .read_address(ADDRESS_BITS'(in_column)),
        .read_data(above)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
            held_drain <= 1'b0;
            out_valid  <= 1'b0;
            out_drain  <= 1'b0;
        end else begin
            held_valid <= in_valid;
            held_drain <= in_drain;
            out_valid  <= held_valid && held_row != 0;
            out_drain  <= held_drain;
        end
        held_row    <= in_row;
        held_column <= in_column;
        held_value  <= in_value;

        out_row    <= held_row - 1'b1;
        out_column <= held_column;
        out_top    <= held_row == 1 ? above[15:8] : above[7:0];
        out_middle <= above[15:8];
        out_bottom <= below_frame ? above[15:8] : held_value;
    end
endmodule
