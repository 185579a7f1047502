// Horizontal three-column window over a raster stream of column values. The
// window of column x leaves when column x + 1 arrives, and the window of the
// last column of a line leaves with the first column of the next line or with
// a drain, its right neighbour replicated. A drain with nothing pending is
// passed on, so a chain of windows is emptied by one drain per window.
module detect_window #(
    parameter int BITS = 10
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            clear,
    input  logic [11:0]     last_column,
    input  logic            in_valid,
    input  logic            in_drain,
    input  logic [11:0]     in_row,
    input  logic [11:0]     in_column,
    input  logic [BITS-1:0] in_value,
    output logic            out_valid,
    output logic            out_drain,
    output logic [11:0]     out_row,
    output logic [11:0]     out_column,
    output logic [BITS-1:0] out_left,
    output logic [BITS-1:0] out_middle,
    output logic [BITS-1:0] out_right
);
    logic [BITS-1:0] older, newer;
    logic            pending, close;
    logic [11:0]     pending_row;

    // the pending line closes on the next line's first column or on a drain
    assign close = pending && (in_drain || (in_valid && in_column == 0));

    always_ff @(posedge clk)
        if (rst || clear) begin
            pending   <= 1'b0;
            out_valid <= 1'b0;
            out_drain <= 1'b0;
        end else begin
            out_valid <= close || (in_valid && !in_drain && in_column != 0);
            out_drain <= in_drain && !pending;
            if (in_drain) pending <= 1'b0;
            else if (in_valid && in_column == 0) pending <= 1'b1;
        end

    // Both kinds of window share their left and middle values. Column 0 replicates
    // its left neighbour and the closing column its right one.
    always_ff @(posedge clk) begin
        out_left   <= older;
        out_middle <= newer;
        out_right  <= close ? newer : in_value;
        out_row    <= close ? pending_row : in_row;
        out_column <= close ? last_column : in_column - 1'b1;
        if (in_valid && !in_drain) begin
            older <= in_column == 0 ? in_value : newer;
            newer <= in_value;
        end
        if (in_valid && !in_drain && in_column == 0) pending_row <= in_row;
    end
endmodule
