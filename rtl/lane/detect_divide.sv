// Restoring divider, one quotient bit per clock, for quotients known to fit
module detect_divide #(
    parameter int DIVIDEND_BITS = 20,
    parameter int DIVISOR_BITS  = 13,
    parameter int QUOTIENT_BITS = 8
) (
    input  logic                     clk,
    input  logic                     rst,
    input  logic                     start,
    input  logic [DIVIDEND_BITS-1:0] dividend,
    input  logic [DIVISOR_BITS-1:0]  divisor,
    output logic                     busy,
    output logic                     done,
    output logic [QUOTIENT_BITS-1:0] quotient
);
    localparam int WIDE = DIVIDEND_BITS > DIVISOR_BITS + QUOTIENT_BITS ? DIVIDEND_BITS
                                                                        : DIVISOR_BITS + QUOTIENT_BITS;
    localparam int STEP_BITS = $clog2(QUOTIENT_BITS + 1);

    logic [WIDE-1:0]      remainder, shifted;
    logic [WIDE:0]        trial;
    logic [STEP_BITS-1:0] steps;

    assign trial = {1'b0, remainder} - {1'b0, shifted};

    always_ff @(posedge clk)
        if (rst) begin
            busy  <= 1'b0;
            done  <= 1'b0;
            steps <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy      <= 1'b1;
                remainder <= WIDE'(dividend);
                shifted   <= WIDE'(divisor) << (QUOTIENT_BITS - 1);
                steps     <= STEP_BITS'(QUOTIENT_BITS);
            end else if (busy) begin
                quotient <= {quotient[QUOTIENT_BITS-2:0], !trial[WIDE]};
                if (!trial[WIDE]) remainder <= trial[WIDE-1:0];
                shifted <= shifted >> 1;
                steps   <= steps - 1'b1;
                if (steps == 1) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end

`ifndef SYNTHESIS
    // the callers bound their quotients; a wider one would be cut silently
    always @(posedge clk)
        if (!rst && start)
            assert ((WIDE + 1)'(dividend) < (WIDE + 1)'(divisor) << QUOTIENT_BITS)
            else $error("detect_divide: quotient of %0d / %0d does not fit in %0d bits", dividend, divisor,
                        QUOTIENT_BITS);
`endif
endmodule
