// Stream of one lane of a pair, cut to its own half of the receiver's window
module pair_window #(
    parameter bit RIGHT = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [11:0] half_width,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [9:0]  in_data,
    output logic        out_valid,
    input  logic        out_ready,
    output logic [9:0]  out_data
);
    // The receiver adds two columns beyond the seam on each side, which the
    // lane takes from the seam link instead.
    logic [11:0] pixels;
    logic        pixel, drop;

    assign pixel     = in_data[9:8] == 2'd0;
    assign drop      = pixel && (RIGHT ? pixels < 12'd2 : pixels >= half_width);
    assign out_valid = in_valid && !drop;
    assign out_data  = in_data;
    assign in_ready  = drop ? !rst : out_ready;

    always_ff @(posedge clk)
        if (rst) pixels <= '0;
        else if (in_valid && in_ready) pixels <= pixel ? (pixels == 12'hFFF ? pixels : pixels + 1'b1) : '0;
endmodule
