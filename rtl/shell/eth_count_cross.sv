// Event counter kept in one clock and read in another through Gray code
module eth_count_cross #(
    parameter int WIDTH = 32
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic             src_increment,

    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic [WIDTH-1:0] dst_count
);
    logic [WIDTH-1:0] count, gray;

    always_ff @(posedge src_clk or posedge src_rst)
        if (src_rst) begin
            count <= '0;
            gray  <= '0;
        end else if (src_increment) begin
            count <= count + 1'b1;
            gray  <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
        end

    // Only gray crosses, and it changes one bit per increment.
    (* keep *) logic [WIDTH-1:0] gray_meta;
    logic [WIDTH-1:0] gray_sync;

    always_ff @(posedge dst_clk or posedge dst_rst)
        if (dst_rst) begin
            gray_meta <= '0;
            gray_sync <= '0;
            dst_count <= '0;
        end else begin
            gray_meta <= gray;
            gray_sync <= gray_meta;
            for (int i = 0; i < WIDTH; i++) dst_count[i] <= ^(gray_sync >> i);
        end
endmodule
