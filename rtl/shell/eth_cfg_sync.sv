// Carries the network settings from the lane clock to the eth clock as one
// word. The lane side copies a changed value into hold and toggles req,
// and leaves hold alone until ack returns. The eth side takes hold only
// while the transmitter is idle, so a frame never mixes old and new
// settings.
module eth_cfg_sync #(
    parameter int WIDTH = 8
) (
    input  logic             lane_clk,
    input  logic             lane_rst,
    input  logic [WIDTH-1:0] lane_value,

    input  logic             eth_clk,
    input  logic             eth_rst,
    input  logic             eth_accept,
    output logic [WIDTH-1:0] eth_value
);
    logic [WIDTH-1:0] hold;
    logic             req, ack;
    (* keep *) logic  ack_meta, req_meta;
    logic             ack_sync, req_sync;

    // lane side
    always_ff @(posedge lane_clk or posedge lane_rst)
        if (lane_rst) begin
            hold     <= '0;
            req      <= 1'b0;
            ack_meta <= 1'b0;
            ack_sync <= 1'b0;
        end else begin
            ack_meta <= ack;
            ack_sync <= ack_meta;
            if (req == ack_sync && lane_value != hold) begin
                hold <= lane_value;
                req  <= !req;
            end
        end

    // eth side
    // hold is read here two or more eth clocks after it was loaded, which
    // bounds the hold to eth_value delay at two eth periods.
    always_ff @(posedge eth_clk or posedge eth_rst)
        if (eth_rst) begin
            req_meta  <= 1'b0;
            req_sync  <= 1'b0;
            ack       <= 1'b0;
            eth_value <= '0;
        end else begin
            req_meta <= req;
            req_sync <= req_meta;
            if (req_sync != ack && eth_accept) begin
                eth_value <= hold;
                ack       <= req_sync;
            end
        end
endmodule
