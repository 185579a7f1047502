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

    // Clocks a command stays in the lane's register before cmd_ready takes it, as from
    // a command FIFO that is slow to show room. 0 takes a command in its first clock.
    int command_delay = 0;
    int command_waited;

    // Holds set by the testbench program, each on the slot of one line (the address of
    // its first word, -1 for none). A held write keeps its words in the FIFO, a held
    // write FIFO stops taking words once the lane has queued hold_fifo_words of that
    // write, a held read stops after hold_read_words words, and held commands and
    // completions wait.
    longint hold_write_slot = -1, hold_fifo_slot = -1, hold_read_slot = -1;
    int     hold_fifo_words = 0, hold_read_words = 0;
    bit     hold_done = 0, hold_commands = 0;

    // planted fault: code 2 when the last burst of a write starts, before its words are written
    bit early_done = 0;

    // storage, bank * ROWS * ROW_WORDS + row * ROW_WORDS + column
    logic [31:0] storage [int];
    longint      written_at [int];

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
    int     read_bank, read_row, read_left, read_address, read_count;
    int     write_bank, write_row, write_left, write_address, write_count;
    int     burst_left, credit;
    bit     burst_is_read, done_sent;
    longint write_waited;
    longint now;
    int     errors;
    longint words_read, words_written, writes_done, writes_aborted;

    // the lane's words of the write to the slot under a FIFO hold
    bit     fifo_counting;
    int     fifo_words;

    // covers: clocks a read command waits for a write in its bank, writes whose words
    // waited behind read bursts, and the clocks the writes of line 0 waited so
    longint bank_waits, writes_behind_read, line0_waits;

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
        cmd_ready  <= live && command_queue.size() < COMMAND_DEPTH - 1 && !hold_commands
                      && command_waited >= command_delay;
        wr_ready   <= live && write_queue.size() < WRITE_DEPTH - 1
                      && !(hold_fifo_slot >= 0 && fifo_counting && fifo_words >= hold_fifo_words);
        rd_valid   <= live && read_queue.size() != 0 && !read_queue[0].is_done
                      && read_queue[0].time_visible <= now + 1;
        rd_data    <= read_queue.size() != 0 ? read_queue[0].data : 32'h0;
        done_valid <= live && done_queue.size() != 0 && !hold_done;
        done_code  <= done_queue.size() != 0 ? done_queue[0] : 2'd0;
    endtask

    task automatic fail(string message);
        errors++;
        $display("DMA ERROR at %0d: %s", now, message);
    endtask

    always @(posedge clk) begin
        now <= now + 1;
        command_waited = cmd_valid && !cmd_ready ? command_waited + 1 : 0;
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
            fifo_counting  = 0;
        end else begin
            // lane side
            if (cmd_valid && cmd_ready) begin
                command_queue.push_back(cmd_data);
                if (cmd_data[31:30] == 2'd2) begin
                    fifo_counting = address_of(cmd_data[29:28], cmd_data[27:15]) == hold_fifo_slot;
                    fifo_words    = 0;
                end
            end
            if (wr_valid && wr_ready) begin
                if (wr_abort && !write_open && !write_queue_has_command())
                    fail("abort marker without an open write");
                write_queue.push_back('{data: wr_data, abort: wr_abort});
                if (!wr_abort) fifo_words++;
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
                if (!read_open && write_open && write_bank == bank) bank_waits++;
                if (read_open || (write_open && write_bank == bank)) break;
                read_open = 1;
                read_bank = bank;
                read_row = row;
                read_left = count;
                read_count = count;
                read_address = address_of(bank, row);
            end else if (command[31:30] == 2'd2) begin
                if (write_open || (read_open && read_bank == bank)) break;
                write_open = 1;
                write_bank = bank;
                write_row = row;
                write_left = count;
                write_count = count;
                write_address = address_of(bank, row);
                write_waited = 0;
                done_sent = 0;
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
        automatic bit read_held = read_open && address_of(read_bank, read_row) == hold_read_slot
                                  && read_count - read_left >= hold_read_words;
        automatic bit write_held = write_open && address_of(write_bank, write_row) == hold_write_slot;
        automatic bit write_ready = write_open && write_queue.size() != 0 && !write_queue[0].abort;
        // a hold ends the burst it meets, so the other transfer can go on
        if (burst_left != 0 && (burst_is_read ? read_held : write_held)) begin
            if (burst_is_read) read_in_buffer -= burst_left;
            burst_left = 0;
        end
        if (write_ready && !write_held && (burst_left != 0 ? burst_is_read : read_open && !read_held))
            write_waited++;

        // a new burst: reads first, and only with room for the whole burst
        if (burst_left == 0) begin
            automatic int read_burst = read_left < BURST ? read_left : BURST;
            if (read_open && !read_held && read_in_buffer + read_burst <= READ_DEPTH) begin
                burst_is_read = 1;
                burst_left = read_burst;
                read_in_buffer += read_burst;
            end else if (write_ready && !write_held) begin
                burst_is_read = 0;
                burst_left = write_left < BURST ? write_left : BURST;
                if (early_done && write_left <= BURST && !done_sent) begin
                    done_sent = 1;
                    done_queue.push_back(2'd2);
                end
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
            written_at[write_address] = now;
            void'(write_queue.pop_front());
            write_address++;
            write_left--;
            burst_left--;
            words_written++;
            if (write_left == 0) begin
                write_open = 0;
                burst_left = 0;
                writes_done++;
                if (!done_sent) done_queue.push_back(2'd2);
                if (write_waited != 0) writes_behind_read++;
                if (write_bank == 0 && write_row == 0) line0_waits += write_waited;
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
        command_waited = 0;
        read_in_buffer = 0;
        bank_waits = 0;
        writes_behind_read = 0;
        line0_waits = 0;
        fifo_counting = 0;
    end
endmodule
