// Clause 22 management master. A start sends 32 preamble ones and the
// 32-bit frame word as given (start, op, PHY and register address,
// turnaround, data). For a read (op 2) MDIO is released from the
// turnaround on and the 16 data bits are sampled at rising MDC.
module mdio #(
    parameter int HALF_PERIOD = 20
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [31:0] frame,
    output logic        busy,
    output logic [15:0] read_data,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_oe,
    input  logic        mdio_in
);
    (* keep *) logic mdio_meta;
    logic mdio_sync;

    always_ff @(posedge clk) {mdio_sync, mdio_meta} <= {mdio_meta, mdio_in};

    localparam int PW = $clog2(HALF_PERIOD);

    logic [PW-1:0] phase;
    logic [6:0]  bit_index;
    logic [31:0] shift;
    logic        reading;

    always_ff @(posedge clk)
        if (rst) begin
            busy      <= 1'b0;
            read_data <= '0;
            mdc       <= 1'b0;
            mdio_out  <= 1'b1;
            mdio_oe   <= 1'b0;
            phase     <= '0;
            bit_index <= '0;
            shift     <= '0;
            reading   <= 1'b0;
        end else if (!busy) begin
            mdc     <= 1'b0;
            mdio_oe <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                shift     <= frame;
                reading   <= (frame[29:28] == 2'b10);
                bit_index <= '0;
                phase     <= '0;
                mdio_out  <= 1'b1;
                mdio_oe   <= 1'b1;
            end
        end else begin
            phase <= phase + 1'b1;

            // rising MDC, sample read data
            if (phase == PW'(HALF_PERIOD - 1) && !mdc) begin
                phase <= '0;
                mdc   <= 1'b1;
                if (reading && bit_index >= 7'd48)
                    read_data <= {read_data[14:0], mdio_sync};
            end

            // falling MDC, drive the next bit
            if (phase == PW'(HALF_PERIOD - 1) && mdc) begin
                phase     <= '0;
                mdc       <= 1'b0;
                bit_index <= bit_index + 1'b1;
                if (bit_index == 7'd63) begin
                    busy    <= 1'b0;
                    mdio_oe <= 1'b0;
                end else if (bit_index + 1'b1 < 7'd32) begin
                    mdio_out <= 1'b1;
                end else begin
                    mdio_out <= shift[31];
                    shift    <= {shift[30:0], 1'b0};
                    mdio_oe  <= !(reading && bit_index + 1'b1 >= 7'd46);
                end
            end
        end
endmodule
