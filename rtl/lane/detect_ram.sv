// Simple dual-port RAM with a registered read. A read of the address written in
// the same clock returns undefined data in hardware, so no bypass is built for it.
module detect_ram #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 1024
) (
    input  logic                     clk,
    input  logic                     write,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic                     read,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
        if (write) memory[write_address] <= write_data;
        if (read)  read_data <= memory[read_address];
`ifndef SYNTHESIS
        // Simulation returns wrong data for such a read, so that a user that
        // does not forward around it fails its tests.
        if (read && write && read_address == write_address) read_data <= ~memory[read_address];
`endif
    end
endmodule
