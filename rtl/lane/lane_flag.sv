// Background flag of a stored pixel: its component 0 is near at level 1.
module lane_flag import lane_pkg::*; #(
    parameter int TAG_BITS = 1
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                in_valid,
    input  component_t          in_component,
    input  logic [7:0]          in_luma,
    input  logic [TAG_BITS-1:0] in_tag,
    input  logic [7:0]          k1,
    output logic                out_valid,
    output logic                out_flag,
    output logic [TAG_BITS-1:0] out_tag
);
    localparam int LATENCY = FLAG_LATENCY;

    logic                a_valid, b_valid, c_valid;
    logic [TAG_BITS-1:0] a_tag, b_tag, c_tag;
    component_t          a_component;
    logic [11:0]         a_x, b_distance, c_distance;
    logic [10:0]         b_sigma;
    logic [18:0]         c_limit;
    logic                b_present, c_present;

    always_ff @(posedge clk)
        if (rst) {a_valid, b_valid, c_valid, out_valid} <= '0;
        else     {a_valid, b_valid, c_valid, out_valid} <= {in_valid, a_valid, b_valid, c_valid};

    always_ff @(posedge clk) begin
        a_tag       <= in_tag;
        a_component <= in_component;
        a_x         <= {in_luma, 4'd0};

        b_tag      <= a_tag;
        b_present  <= a_component.weight != 0;
        b_distance <= (a_x > a_component.mean) ? a_x - a_component.mean : a_component.mean - a_x;
        b_sigma    <= sigma(a_component.variance);

        c_tag      <= b_tag;
        c_present  <= b_present;
        c_distance <= b_distance;
        c_limit    <= k1 * b_sigma;

        out_tag   <= c_tag;
        out_flag  <= c_present && {4'd0, c_distance, 3'd0} <= c_limit;
    end
endmodule
