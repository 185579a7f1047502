// Asynchronous assert, synchronous release
module reset_bridge #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic arst,
    output logic rst
);
    logic [STAGES-1:0] chain;

    // keep stops synthesis from merging bridges that share a clock and a
    // source, which left one flop driving every FIFO of a channel.
    (* keep *) always_ff @(posedge clk or posedge arst)
        if (arst) chain <= '1;
        else      chain <= {chain[STAGES-2:0], 1'b0};

    assign rst = chain[STAGES-1];
endmodule
