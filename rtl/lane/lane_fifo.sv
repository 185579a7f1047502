// Single-clock FIFO whose words become visible to the reader when a word with
// in_commit is written, so a payload leaves only once it is whole
module lane_fifo #(
    parameter int WIDTH = 32,
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  in_valid,
    input  logic                  in_commit,
    input  logic [WIDTH-1:0]      in_data,
    output logic [DEPTH_LOG2:0]   level,
    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [WIDTH-1:0]      out_data
);
    localparam int DEPTH = 1 << DEPTH_LOG2;

    logic [DEPTH_LOG2:0]   write_count, commit_count, read_count;
    logic                  fetch;
    logic [WIDTH-1:0]      memory [DEPTH];

    // level counts every word written and not yet read, the output register too
    assign fetch = (commit_count != read_count) && (!out_valid || out_ready);
    assign level = write_count - read_count + {{DEPTH_LOG2{1'b0}}, out_valid};

    always_ff @(posedge clk) begin
        if (in_valid) memory[write_count[DEPTH_LOG2-1:0]] <= in_data;
        if (fetch)    out_data <= memory[read_count[DEPTH_LOG2-1:0]];
    end

    always_ff @(posedge clk)
        if (rst) begin
            write_count  <= '0;
            commit_count <= '0;
            read_count   <= '0;
            out_valid    <= 1'b0;
        end else begin
            if (in_valid)             write_count <= write_count + 1'b1;
            if (in_valid && in_commit) commit_count <= write_count + 1'b1;
            if (fetch)          read_count <= read_count + 1'b1;
            if (fetch)          out_valid <= 1'b1;
            else if (out_ready) out_valid <= 1'b0;
        end
endmodule
