// Threshold statistics of one frame over 64 by 64 blocks of the filtered
// difference D. The 32-bin histograms of the blocks in one block row sit in
// block RAM, each bin tagged with the block row that wrote it, so a new block
// row starts from empty bins without a clear. Section peaks are tracked as the
// counts grow, so a finished block needs no scan: its four peaks and its mean
// (one short division) go straight into the frame totals.
module detect_threshold #(
    parameter int MAX_WIDTH  = 1280,
    parameter int MAX_HEIGHT = 1080,
    localparam int BLOCK_COLUMNS = (MAX_WIDTH + 63) / 64,
    localparam int BLOCK_ROWS    = (MAX_HEIGHT + 63) / 64,
    localparam int BLOCK_BITS    = $clog2(BLOCK_COLUMNS * BLOCK_ROWS + 1),
    localparam int TOTAL_BITS    = $clog2(BLOCK_COLUMNS * BLOCK_ROWS * (76 + 255) + 1)
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  start,
    input  logic [11:0]           last_row,
    input  logic [11:0]           last_column,
    input  logic                  in_valid,
    input  logic [11:0]           in_row,
    input  logic [11:0]           in_column,
    input  logic [7:0]            in_value,
    input  logic                  clear,
    output logic                  clearing,
    output logic                  idle,
    output logic [TOTAL_BITS-1:0] total,
    output logic [BLOCK_BITS-1:0] blocks
);
    localparam int DEPTH        = BLOCK_COLUMNS * 32;
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int COLUMN_BITS  = ADDRESS_BITS - 5;
    localparam int TAG_BITS     = $clog2(BLOCK_ROWS + 1);
    localparam int COUNT_BITS   = 13;

    if (MAX_WIDTH <= 64) begin : g_width
        $error("detect_threshold: MAX_WIDTH must be above one block");
    end

    typedef struct packed {
        logic [3:0][2:0]            peak;
        logic [3:0][COUNT_BITS-1:0] count;
        logic [19:0]                sum;
    } block_t;

    typedef struct packed {
        logic [TAG_BITS-1:0]   tag;
        logic [COUNT_BITS-1:0] count;
    } bin_t;

    // incoming item
    logic [4:0]              in_bin;
    logic [ADDRESS_BITS-1:0] in_address;

    assign in_bin     = in_value > 8'd31 ? 5'd31 : in_value[4:0];
    assign in_address = {COLUMN_BITS'(in_column[11:6]), in_bin};

    // The item waits two clocks for its bin, then counts it, then updates its block.
    typedef struct packed {
        logic                    valid;
        logic [ADDRESS_BITS-1:0] address;
        logic [7:0]              value;
        logic [TAG_BITS-1:0]     tag;
        logic                    first_column;
        logic                    first_row;
        logic                    last_column;
        logic                    last_row;
        logic [6:0]              width;
        logic [6:0]              height;
    } item_t;

    item_t read_item, count_item, block_item;

    always_ff @(posedge clk) begin
        read_item.valid        <= !rst && in_valid;
        read_item.address      <= in_address;
        read_item.value        <= in_value;
        read_item.tag          <= TAG_BITS'(in_row[11:6]);
        read_item.first_column <= in_column[5:0] == 0;
        read_item.first_row    <= in_row[5:0] == 0;
        read_item.last_column  <= in_column[5:0] == 6'd63 || in_column == last_column;
        read_item.last_row     <= in_row[5:0] == 6'd63 || in_row == last_row;
        read_item.width        <= 7'(in_column[5:0]) + 1'b1;
        read_item.height       <= 7'(in_row[5:0]) + 1'b1;
        count_item <= read_item;
        block_item <= count_item;
        if (rst) begin
            count_item.valid <= 1'b0;
            block_item.valid <= 1'b0;
        end
    end

    // bins
    bin_t                    read_bin, stored_bin, last_bin, older_bin, entry, write_bin;
    logic [COUNT_BITS-1:0]   count, block_count;
    logic                    bin_write, match_last, match_older;
    logic [ADDRESS_BITS-1:0] bin_address, clear_address, clear_last, older_address;
    logic                    older_valid;

    detect_ram #(.WIDTH(TAG_BITS + COUNT_BITS), .DEPTH(DEPTH)) u_bins (
        .clk,
        .write(bin_write),
        .write_address(bin_address),
        .write_data(write_bin),
        .read(in_valid),
        .read_address(in_address),
        .read_data(read_bin)
    );

    // A bin read up to two clocks before the last write to it is stale, so the
    // count is taken from the newer of the two writes instead.
    always_ff @(posedge clk) begin
        stored_bin  <= read_bin;
        match_last  <= count_item.valid && count_item.address == read_item.address;
        match_older <= older_valid && older_address == read_item.address;
        if (count_item.valid) last_bin <= write_bin;
        older_valid   <= count_item.valid;
        older_address <= count_item.address;
        if (older_valid) older_bin <= last_bin;
    end

    always_comb begin
        if (match_last) entry = last_bin;
        else if (match_older) entry = older_bin;
        else entry = stored_bin;
        count = (entry.tag == count_item.tag ? entry.count : '0) + 1'b1;
    end

    assign bin_write   = clearing || count_item.valid;
    assign bin_address = clearing ? clear_address : count_item.address;
    assign write_bin   = clearing ? '0 : {count_item.tag, count};

    always_ff @(posedge clk) block_count <= count;

    // clear after the frame, or the whole RAM after a reset
    always_ff @(posedge clk)
        if (rst) begin
            clearing      <= 1'b1;
            clear_address <= '0;
            clear_last    <= ADDRESS_BITS'(DEPTH - 1);
        end else if (clear) begin
            clearing      <= 1'b1;
            clear_address <= '0;
            clear_last    <= {COLUMN_BITS'(last_column[11:6]), 5'h1f};
        end else if (clearing) begin
            clear_address <= clear_address + 1'b1;
            if (clear_address == clear_last) clearing <= 1'b0;
        end

    // Running block of the current block column, parked per column at its last
    // column. The parked record is fetched a stage early, straight from the stage
    // that parks it when both are the same column.
    block_t records [BLOCK_COLUMNS];
    block_t current, loaded, base, updated;
    logic [1:0] section;
    logic [2:0] offset;
    logic [COLUMN_BITS-1:0] block_column, count_column;

    assign count_column = COLUMN_BITS'(count_item.address >> 5);
    assign block_column = COLUMN_BITS'(block_item.address >> 5);
    assign section      = block_item.address[4:3];
    assign offset       = block_item.address[2:0];

    always_ff @(posedge clk)
        if (count_item.first_row) loaded <= '0;
        else loaded <= block_item.valid && block_item.last_column && block_column == count_column ? updated
                                                                                                    : records[count_column];

    // A bin takes over its section when {count, ~offset} beats the peak's, which
    // gives the lowest bin on a tie.
    logic [3:0] take;

    assign base = block_item.first_column ? loaded : current;

    for (genvar k = 0; k < 4; k++) begin : g_section
        assign take[k] = section == 2'(k) && {block_count, ~offset} > {base.count[k], ~base.peak[k]};
    end

    always_comb begin
        updated = base;
        updated.sum = base.sum + 20'(block_item.value);
        if (take[0]) {updated.count[0], updated.peak[0]} = {block_count, offset};
        if (take[1]) {updated.count[1], updated.peak[1]} = {block_count, offset};
        if (take[2]) {updated.count[2], updated.peak[2]} = {block_count, offset};
        if (take[3]) {updated.count[3], updated.peak[3]} = {block_count, offset};
    end

    always_ff @(posedge clk)
        if (block_item.valid) begin
            current <= updated;
            if (block_item.last_column) records[block_column] <= updated;
        end

    // Finished blocks: the peaks go into the totals at once, the means through a
    // two-entry queue and the divider. The block's record is read from current in
    // the clock after its last item.
    logic        finished;
    logic [12:0] finished_pixels;
    logic [6:0]  peaks;
    logic [1:0]  queued;
    logic [19:0] queue_sum [2];
    logic [12:0] queue_pixels [2];
    logic        pop, divide_busy, divide_done;
    logic [7:0]  mean;
    logic [TOTAL_BITS-1:0] peak_total, mean_total;

    always_ff @(posedge clk) begin
        finished        <= !rst && block_item.valid && block_item.last_column && block_item.last_row;
        finished_pixels <= 13'(block_item.width * block_item.height);
    end

    assign peaks = 7'd48 + 7'(current.peak[0]) + 7'(current.peak[1]) + 7'(current.peak[2]) + 7'(current.peak[3]);
    assign pop   = queued != 0 && !divide_busy;

    always_ff @(posedge clk)
        if (rst || start) begin
            queued     <= '0;
            peak_total <= '0;
            mean_total <= '0;
            blocks     <= '0;
        end else begin
            if (pop) begin
                queue_sum[0]    <= queue_sum[1];
                queue_pixels[0] <= queue_pixels[1];
            end
            if (finished) begin
                queue_sum[1'(queued - 2'(pop))]    <= current.sum;
                queue_pixels[1'(queued - 2'(pop))] <= finished_pixels;
                peak_total <= peak_total + TOTAL_BITS'(peaks);
                blocks     <= blocks + 1'b1;
            end
            queued <= queued + 2'(finished) - 2'(pop);
            if (divide_done) mean_total <= mean_total + TOTAL_BITS'(mean);
        end

    // block mean rounded half up, (2 sum + count) / 2 count
    detect_divide #(.DIVIDEND_BITS(21), .DIVISOR_BITS(14), .QUOTIENT_BITS(8)) u_mean (
        .clk,
        .rst(rst || start),
        .start(pop),
        .dividend({queue_sum[0], 1'b0} + 21'(queue_pixels[0])),
        .divisor({queue_pixels[0], 1'b0}),
        .busy(divide_busy),
        .done(divide_done),
        .quotient(mean)
    );

    assign total = peak_total + mean_total;
    assign idle  = !read_item.valid && !count_item.valid && !block_item.valid && !finished && queued == 0
                   && !divide_busy && !divide_done;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && finished && queued == 2 && !pop) $error("detect_threshold: block queue overflow");
`endif
endmodule
