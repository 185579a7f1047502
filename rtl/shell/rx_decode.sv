// BT.1120 timing-code detector. The camera word is registered once more
// behind the I/O register, and a code is reported on its XY word when the
// three words before it were FF 00 00 on the Y channel. The code is good
// only if the C channel carries the same code and the protection bits
// agree. Every good code toggles activity, which the lane domain times out.
module rx_decode (
    input  logic        clk,
    input  logic        rst,
    input  logic [15:0] cam_data,

    output logic        code,
    output logic        code_good,
    output logic        code_f,
    output logic        code_v,
    output logic        code_h,
    output logic [7:0]  luma_now,
    output logic [7:0]  luma_old,
    output logic        activity
);
    logic [15:0] word;
    logic [7:0]  luma [1:3];
    logic [3:0]  y_ff, c_ff;
    logic [2:0]  y_00, c_00;

    // input register and history
    always_ff @(posedge clk) begin
        word    <= cam_data;
        luma[1] <= word[15:8];
        luma[2] <= luma[1];
        luma[3] <= luma[2];
    end

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            y_ff <= '0;
            y_00 <= '0;
            c_ff <= '0;
            c_00 <= '0;
        end else begin
            y_ff <= {y_ff[2:0], cam_data[15:8] == 8'hFF};
            y_00 <= {y_00[1:0], cam_data[15:8] == 8'h00};
            c_ff <= {c_ff[2:0], cam_data[7:0] == 8'hFF};
            c_00 <= {c_00[1:0], cam_data[7:0] == 8'h00};
        end

    // code on the current word
    logic [7:0] xy;
    logic       protection_ok, c_match;

    assign xy            = word[15:8];
    assign code          = y_ff[3] && y_00[2] && y_00[1];
    assign c_match       = c_ff[3] && c_00[2] && c_00[1] && word[7:0] == xy;
    assign protection_ok = xy[7]
                        && xy[3] == (xy[5] ^ xy[4])
                        && xy[2] == (xy[6] ^ xy[4])
                        && xy[1] == (xy[6] ^ xy[5])
                        && xy[0] == (xy[6] ^ xy[5] ^ xy[4]);
    assign code_good = code && c_match && protection_ok;
    assign code_f    = xy[6];
    assign code_v    = xy[5];
    assign code_h    = xy[4];
    assign luma_now  = xy;
    assign luma_old  = luma[3];

    always_ff @(posedge clk or posedge rst)
        if (rst)            activity <= 1'b0;
        else if (code_good) activity <= !activity;
endmodule
