// Simple dual-port RAM with a registered read, one write port and one read port
module lane_ram #(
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
    // No lane reads an address in the clock it writes it, so the block RAM
    // needs no bypass for that case. The check below stops a simulation
    // that does.
    (* no_rw_check *)
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk) begin
        if (write) memory[write_address] <= write_data;
        if (read)  read_data <= memory[read_address];
    end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (write && read && write_address == read_address)
            $fatal(1, "lane_ram %m: read and write of address %0d in one clock", write_address);
`endif
endmodule
