// Receiver settings from the lane clock to the camera clock. The lane side
// copies a changed value into hold and toggles req, then leaves hold alone
// until ack comes back. The camera side loads hold when it sees req move
// and pulses changed, so the line engine can drop the frame it is in.
module rx_config_sync #(
    parameter int WIDTH = 8
) (
    input  logic             lane_clk,
    input  logic             lane_rst,
    input  logic [WIDTH-1:0] lane_value,

    input  logic             cam_clk,
    input  logic             cam_rst,
    output logic [WIDTH-1:0] cam_value,
    output logic             cam_changed
);
    logic [WIDTH-1:0] hold;
    logic             req, ack, ack_sync, req_sync;

    // lane side
    sync_bit u_ack_sync (.clk(lane_clk), .rst(lane_rst), .d(ack), .q(ack_sync));

    always_ff @(posedge lane_clk or posedge lane_rst)
        if (lane_rst) begin
            hold <= '0;
            req  <= 1'b0;
        end else if (req == ack_sync && lane_value != hold) begin
            hold <= lane_value;
            req  <= !req;
        end

    // camera side
    // hold has been stable for at least two camera clocks when req_sync
    // moves, so the hold to cam_value path needs no timing of its own.
    sync_bit u_req_sync (.clk(cam_clk), .rst(cam_rst), .d(req), .q(req_sync));

    always_ff @(posedge cam_clk or posedge cam_rst)
        if (cam_rst) begin
            ack         <= 1'b0;
            cam_value   <= '0;
            cam_changed <= 1'b0;
        end else begin
            cam_changed <= req_sync != ack;
            if (req_sync != ack) begin
                cam_value <= hold;
                ack       <= req_sync;
            end
        end
endmodule
