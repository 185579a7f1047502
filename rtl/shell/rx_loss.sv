// Camera loss timer in the lane domain. Any move of the camera-side activity
// toggle restarts it, and cam_lost is set after timeout units of 64 lane
// clocks without one. A timeout of zero, or a disabled receiver, keeps
// cam_lost low.
module rx_loss (
    input  logic        clk,
    input  logic        rst,
    input  logic        activity,
    input  logic        enable,
    input  logic [15:0] timeout,
    output logic        cam_lost
);
    logic activity_sync, activity_last, seen;

    sync_bit u_sync (.clk(clk), .rst(rst), .d(activity), .q(activity_sync));

    always_ff @(posedge clk or posedge rst)
        if (rst) activity_last <= 1'b0;
        else     activity_last <= activity_sync;

    assign seen = activity_sync != activity_last;

    logic [5:0]  prescale;
    logic [15:0] units;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            prescale <= '0;
            units    <= '0;
            cam_lost <= 1'b0;
        end else if (seen || !enable || timeout == '0) begin
            prescale <= '0;
            units    <= '0;
            cam_lost <= 1'b0;
        end else begin
            prescale <= prescale + 1'b1;
            if (prescale == '1 && units < timeout)
                units <= units + 1'b1;
            if (units >= timeout)
                cam_lost <= 1'b1;
        end
endmodule
