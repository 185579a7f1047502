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
    logic [11:0] pixels, pixels_next;
    logic        pixel, drop, outside;

    assign pixel     = in_data[9:8] == 2'd0;
    assign drop      = pixel && outside;
    assign out_valid = in_valid && !drop;
    assign out_data  = in_data;
    assign in_ready  = drop ? !rst : out_ready;

    assign pixels_next = !(in_valid && in_ready) ? pixels
                         : pixel ? (pixels == 12'hFFF ? pixels : pixels + 1'b1) : '0;

    // The column test is registered, since it sat in front of the lane's slot
    // decision. It is redone every clock, so a new width counts a clock later.
    always_ff @(posedge clk)
        if (rst) begin
            pixels  <= '0;
            outside <= RIGHT;
        end else begin
            pixels  <= pixels_next;
            outside <= RIGHT ? pixels_next < 12'd2 : pixels_next >= half_width;
        end
endmodule
