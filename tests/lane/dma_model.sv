// Behavioural SDRAM channel for the lane testbench: the four DMA FIFOs and
// the slot storage, all in the lane clock. Reads and writes move one word
// every read_period or write_period clocks (words_per_clock times over),
// reads first at every burst boundary, and read words show up latency clocks
// after they are moved. The
// model also checks the lane's side of the line-slot protocol.
module dma_model (
    input  logic        clk,
    input  logic        rst,
    input  logic        up,
    output logic        dma_up,

    input  logic        cmd_valid,
    output logic        cmd_ready,
    input  logic [31:0] cmd_data,
    input  logic        wr_valid,
    output logic        wr_ready,
    input  logic [31:0] wr_data,
    input  logic        wr_abort,
    output logic        rd_valid,
    input  logic        rd_ready,
    output logic [31:0] rd_data,
    output logic        done_valid,
    output logic [1:0]  done_code
);
    localparam int COMMAND_DEPTH = 4;
    localparam int WRITE_DEPTH   = 512;
    localparam int READ_DEPTH    = 2048;
    localparam int DONE_DEPTH    = 8;
    localparam int BURST         = 8;
    localparam int ROW_WORDS     = 512;
    localparam int ROWS          = 8192;

    int read_period = 1, write_period = 1, latency = 4, words_per_clock = 1;

    // storage, bank * ROWS * ROW_WORDS + row * ROW_WORDS + column
    logic [31:0] storage [int];

    typedef struct {
        logic [31:0] data;
        logic        abort;
    } write_entry_t;

    typedef struct {
        logic [31:0] data;
        longint      time_visible;
        bit          is_done;
        logic [1:0]  code;
    } read_entry_t;

    logic [31:0]  command_queue [$];
    write_entry_t write_queue [$];
    read_entry_t  read_queue [$];
    logic [1:0]   done_queue [$];
    int           read_in_buffer;

    // open transfers
    bit     read_open, write_open;
    int     read_bank, read_row, read_left, read_address;
    int     write_bank, write_row, write_left, write_address, write_count;
    int     burst_left, credit;
    bit     burst_is_read;
    longint now;
    int     errors;
    longint words_read, words_written, writes_done, writes_aborted;

    function automatic int address_of(int bank, int row);
        return (bank * ROWS + row) * ROW_WORDS;
    endfunction

    function automatic bit line_busy_for_read(int bank, int row);
        return write_open && write_bank == bank && write_row == row;
    endfunction

    assign dma_up = up && !rst;

    // every output comes from a register, as from the dual-clock FIFOs
    task automatic update_outputs();
        automatic bit live = up && !rst;
        cmd_ready  <= live && command_queue.size() < COMMAND_DEPTH - 1;
        wr_ready   <= live && write_queue.size() < WRITE_DEPTH - 1;
        rd_valid   <= live && read_queue.size() != 0 && !read_queue[0].is_done
                      && read_queue[0].time_visible <= now + 1;
        rd_data    <= read_queue.size() != 0 ? read_queue[0].data : 32'h0;
        done_valid <= live && done_queue.size() != 0;
        done_code  <= done_queue.size() != 0 ? done_queue[0] : 2'd0;
    endtask

    task automatic fail(string message);
        errors++;
        $display("DMA ERROR at %0d: %s", now, message);
    endtask

    always @(posedge clk) begin
        now <= now + 1;
        if (rst || !up) begin
            command_queue.delete();
            write_queue.delete();
            read_queue.delete();
            done_queue.delete();
            read_in_buffer = 0;
            read_open      = 0;
            write_open     = 0;
            burst_left     = 0;
            credit         = 0;
        end else begin
            // lane side
            if (cmd_valid && cmd_ready) command_queue.push_back(cmd_data);
            if (wr_valid && wr_ready) begin
                if (wr_abort && !write_open && !write_queue_has_command())
                    fail("abort marker without an open write");
                write_queue.push_back('{data: wr_data, abort: wr_abort});
            end
            if (rd_valid && rd_ready) begin
                void'(read_queue.pop_front());
                read_in_buffer--;
            end
            if (done_valid) void'(done_queue.pop_front());

            // completions queued behind their last read word
            while (read_queue.size() != 0 && read_queue[0].is_done && read_queue[0].time_visible <= now) begin
                done_queue.push_back(read_queue[0].code);
                void'(read_queue.pop_front());
            end

            open_commands();
            drop_aborted_write();
            repeat (words_per_clock) move_word();
        end
        update_outputs();
    end

    function automatic bit write_queue_has_command();
        foreach (command_queue[i])
            if (command_queue[i][31:30] == 2'd2) return 1;
        return 0;
    endfunction

    task automatic open_commands();
        while (command_queue.size() != 0) begin
            automatic logic [31:0] command = command_queue[0];
            automatic int bank  = command[29:28];
            automatic int row   = command[27:15];
            automatic int count = command[11:0];
            if (command[14:12] != 0 || count == 0 || row + (count + ROW_WORDS - 1) / ROW_WORDS > ROWS)
                fail($sformatf("bad command %h", command));
            if (command[31:30] == 2'd1) begin
                if (line_busy_for_read(bank, row))
                    fail($sformatf("read of bank %0d row %0d while its write-back is open", bank, row));
                // a read waits for a write open in its bank, and holds the commands behind it
                if (read_open || (write_open && write_bank == bank)) break;
                read_open = 1;
                read_bank = bank;
                read_row = row;
                read_left = count;
                read_address = address_of(bank, row);
            end else if (command[31:30] == 2'd2) begin
                if (write_open || (read_open && read_bank == bank)) break;
                write_open = 1;
                write_bank = bank;
                write_row = row;
                write_left = count;
                write_count = count;
                write_address = address_of(bank, row);
            end else
                fail($sformatf("bad command op %h", command));
            void'(command_queue.pop_front());
        end
    endtask

    // an abort marker anywhere in the queue ends the open write at once
    task automatic drop_aborted_write();
        int marker = -1;
        if (!write_open) return;
        foreach (write_queue[i])
            if (write_queue[i].abort) begin
                marker = i;
                break;
            end
        if (marker < 0) return;
        repeat (marker + 1) void'(write_queue.pop_front());
        write_open = 0;
        if (burst_left != 0 && !burst_is_read) burst_left = 0;
        writes_aborted++;
        done_queue.push_back(2'd3);
    endtask

    task automatic move_word();
        automatic int period;
        // a new burst: reads first, and only with room for the whole burst
        if (burst_left == 0) begin
            automatic int read_burst = read_left < BURST ? read_left : BURST;
            if (read_open && read_in_buffer + read_burst <= READ_DEPTH) begin
                burst_is_read = 1;
                burst_left = read_burst;
                read_in_buffer += read_burst;
            end else if (write_open && write_queue.size() != 0 && !write_queue[0].abort) begin
                burst_is_read = 0;
                burst_left = write_left < BURST ? write_left : BURST;
            end else
                return;
        end

        period = burst_is_read ? read_period : write_period;
        credit++;
        if (credit < period) return;

        if (burst_is_read) begin
            credit = 0;
            read_queue.push_back('{data: storage.exists(read_address) ? storage[read_address] : 32'hDEAD_BEEF,
                                   time_visible: now + latency, is_done: 0, code: 0});
            read_address++;
            read_left--;
            burst_left--;
            words_read++;
            if (read_left == 0) begin
                read_open = 0;
                burst_left = 0;
                read_queue.push_back('{data: 0, time_visible: now + latency, is_done: 1, code: 2'd1});
            end
        end else if (write_queue.size() != 0 && !write_queue[0].abort) begin
            credit = 0;
            storage[write_address] = write_queue[0].data;
            void'(write_queue.pop_front());
            write_address++;
            write_left--;
            burst_left--;
            words_written++;
            if (write_left == 0) begin
                write_open = 0;
                burst_left = 0;
                writes_done++;
                done_queue.push_back(2'd2);
            end
        end
    endtask

    initial begin
        cmd_ready = 0;
        wr_ready = 0;
        rd_valid = 0;
        done_valid = 0;
        now = 0;
        errors = 0;
        read_in_buffer = 0;
    end
endmodule
