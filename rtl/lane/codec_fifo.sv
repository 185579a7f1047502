// Small synchronous FIFO with a combinational read port
module codec_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             clear,

    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head,
    output logic [$clog2(DEPTH):0] count
);
    localparam int AW = $clog2(DEPTH);

    logic [WIDTH-1:0] mem [DEPTH];
    logic [AW-1:0]    write_at, read_at;

    always_ff @(posedge clk)
        if (push) mem[write_at] <= push_data;

    assign head = mem[read_at];

    always_ff @(posedge clk or posedge rst)
        if (rst) begin
            write_at <= '0;
            read_at  <= '0;
            count    <= '0;
        end else if (clear) begin
            write_at <= '0;
            read_at  <= '0;
            count    <= '0;
        end else begin
            if (push) write_at <= AW'(write_at + 1'b1);
            if (pop)  read_at  <= AW'(read_at + 1'b1);
            count <= count + (AW+1)'(push) - (AW+1)'(pop);
        end
endmodule
