// Code number z = u + 1 of one field against its prediction
module codec_code_number #(
    parameter int FIELD = 12
) (
    input  logic [FIELD-1:0] value,
    input  logic [FIELD-1:0] prediction,
    output logic [FIELD:0]   number
);
    logic [FIELD-1:0] residual, negated;

    assign residual = value - prediction;
    assign negated  = prediction - value;

    // positive residuals give even numbers, zero and negative ones odd
    always_comb
        if (residual != '0 && !residual[FIELD-1]) number = {residual, 1'b0};
        else                                      number = {negated, 1'b1};
endmodule
