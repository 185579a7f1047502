// RGMII receive checker. It counts frames with a good preamble, FCS and
// length, and frames that fail any of these or carry RX_ER. Nothing
// received is passed on.
module eth_rx
    import eth_pkg::*;
(
    input  logic       clk,
    input  logic       rst,

    input  logic [3:0] rxd_rise,
    input  logic [3:0] rxd_fall,
    input  logic       rx_ctl_rise,
    input  logic       rx_ctl_fall,

    output logic       frame_good,
    output logic       frame_bad
);
    typedef enum logic [2:0] {WAIT, IDLE, PREAMBLE, DATA, DROP} state_t;

    // input register
    logic [7:0] data;
    logic       dv, er;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            data <= '0;
            dv   <= 1'b0;
            er   <= 1'b0;
        end else begin
            data <= {rxd_fall, rxd_rise};
            dv   <= rx_ctl_rise;
            er   <= rx_ctl_rise ^ rx_ctl_fall;
        end

    state_t      state;
    logic [31:0] crc;
    logic [6:0]  length;
    logic        error, frame_ok;

    assign frame_ok = !error && length == 7'd64 && crc == CRC_RESIDUE;

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            state      <= WAIT;
            crc        <= '1;
            length     <= '0;
            error      <= 1'b0;
            frame_good <= 1'b0;
            frame_bad  <= 1'b0;
        end else begin
            frame_good <= 1'b0;
            frame_bad  <= 1'b0;

            case (state)
                // a frame already running at reset release is skipped
                WAIT:
                    if (!dv) state <= IDLE;

                IDLE, PREAMBLE:
                    if (!dv) begin
                        frame_bad <= (state == PREAMBLE);
                        state     <= IDLE;
                    end else if (er || (data != 8'h55 && data != 8'hD5)) begin
                        frame_bad <= 1'b1;
                        state     <= DROP;
                    end else if (data == 8'hD5) begin
                        crc    <= '1;
                        length <= '0;
                        error  <= 1'b0;
                        state  <= DATA;
                    end else begin
                        state <= PREAMBLE;
                    end

                DATA:
                    if (dv) begin
                        crc <= crc_step(crc, data);
                        if (length != 7'd64) length <= length + 1'b1;
                        if (er) error <= 1'b1;
                    end else begin
                        frame_good <= frame_ok;
                        frame_bad  <= !frame_ok;
                        state      <= IDLE;
                    end

                DROP:
                    if (!dv) state <= IDLE;

                default: state <= WAIT;
            endcase
        end
endmodule
