-- Lane pipeline around the line table, one lane clock per step

const
  LINES: 4;
  PIXELS: 2;
  WORDS: 2;
  DEPTH: 2;
  WRITE_DEPTH: 1;
  AHEAD: 2;

  -- 1 makes the last line of a frame wait for an open write-back
  LAST_LINE_WAITS: 0;

  -- Seeded faults, 0 for none:
  --   1 ping-pong buffer chosen by line parity
  --   2 open write-back checked one clock after the table lookup
  --   3 frame given up at once on a failed line
  FAULT: 0;

type
  Line: 0..LINES-1;
  LinePos: 0..LINES;
  Pixel: 0..PIXELS-1;
  PixelCount: 0..PIXELS;
  WordCount: 0..WORDS;
  Buffer: 0..1;
  ReadSlot: 0..AHEAD-1;
  ReadFill: 0..AHEAD;
  Position: 0..DEPTH-1;
  Fill: 0..DEPTH;

  Op: enum { ReadCommand, WriteCommand };
  Command: record op: Op; line: Line; end;
  CommandFifo: record fill: Fill; items: array [Position] of Command; end;

  WriteItem: enum { WriteWord, AbortMarker };
  WritePosition: 0..WRITE_DEPTH-1;
  WriteFill: 0..WRITE_DEPTH;
  WriteFifo: record fill: WriteFill; items: array [WritePosition] of WriteItem; end;

  Code: enum { ReadDone, WriteDone, WriteAborted };
  Completion: record code: Code; line: Line; end;
  DoneFifo: record fill: Fill; items: array [Position] of Completion; end;

  BufferState: enum { Free, Filling, Held };
  Owner: record state: BufferState; line: Line; end;

  Outcome: enum { Undecided, Passed, Skipped, Written };

  ReadState: enum { ReadOpen, ReadDrain };
  Read: record
    state: ReadState;
    line: Line;
    taken: PixelCount;
    done: boolean;
  end;
  WriteState: enum { WriteIdle, WriteCommandPending, WriteWords, WriteMarker,
                     WriteWait };

  LaneState: record
    running: boolean;
    match_line: Line;
    match_pixel: Pixel;
    fill_buffer: Buffer;

    ahead: LinePos;
    lookup_full: boolean;
    lookup_line: Line;
    lookup_valid: boolean;
    stored: array [Line] of boolean;
    decode_line: LinePos;
    decode_pixel: Pixel;

    reads: ReadFill;
    read: array [ReadSlot] of Read;

    write_state: WriteState;
    write_line: Line;
    write_buffer: Buffer;
    write_taken: WordCount;
    write_aborted: boolean;
    write_cancelled: boolean;

    table: array [Line] of boolean;
    owner: array [Buffer] of Owner;

    skipping: boolean;
    first_skip: LinePos;
    resume: Line;

    -- checker state, not hardware
    pending: array [Line] of boolean;
    outcome: array [Line] of Outcome;
  end;

  CameraState: enum { CameraIdle, CameraActive, CameraFailed };

var
  lane: LaneState;

  camera: CameraState;
  input_line: LinePos;
  input_pixel: Pixel;
  fail_line: Line;

  command_fifo: CommandFifo;
  write_fifo: WriteFifo;
  done_fifo: DoneFifo;
  read_buffer: PixelCount;

  dma_read_open: boolean;
  dma_read_line: Line;
  dma_read_sent: PixelCount;
  dma_write_open: boolean;
  dma_write_line: Line;
  dma_write_taken: WordCount;

  quiet: boolean;

-- FIFOs, one set of procedures per item type

procedure command_clear(var f: CommandFifo);
begin
  f.fill := 0;
  undefine f.items;
end;

procedure command_push(var f: CommandFifo; op: Op; line: Line);
begin
  assert f.fill < DEPTH "command FIFO overflow";
  f.items[f.fill].op := op;
  f.items[f.fill].line := line;
  f.fill := f.fill + 1;
end;

procedure command_pop(var f: CommandFifo);
begin
  for p: Position do
    if p + 1 < f.fill then f.items[p] := f.items[p + 1]; end;
  end;
  f.fill := f.fill - 1;
  undefine f.items[f.fill];
end;

procedure write_clear(var f: WriteFifo);
begin
  f.fill := 0;
  undefine f.items;
end;

procedure write_push(var f: WriteFifo; item: WriteItem);
begin
  assert f.fill < WRITE_DEPTH "write FIFO overflow";
  f.items[f.fill] := item;
  f.fill := f.fill + 1;
end;

procedure write_pop(var f: WriteFifo);
begin
  for p: WritePosition do
    if p + 1 < f.fill then f.items[p] := f.items[p + 1]; end;
  end;
  f.fill := f.fill - 1;
  undefine f.items[f.fill];
end;

procedure done_clear(var f: DoneFifo);
begin
  f.fill := 0;
  undefine f.items;
end;

procedure done_push(var f: DoneFifo; code: Code; line: Line);
begin
  assert f.fill < DEPTH "completion FIFO overflow";
  f.items[f.fill].code := code;
  f.items[f.fill].line := line;
  f.fill := f.fill + 1;
end;

procedure done_pop(var f: DoneFifo);
begin
  for p: Position do
    if p + 1 < f.fill then f.items[p] := f.items[p + 1]; end;
  end;
  f.fill := f.fill - 1;
  undefine f.items[f.fill];
end;

-- Lane helpers

function received(line: Line; pixel: Pixel): boolean;
begin
  return input_line > line | (input_line = line & input_pixel > pixel);
end;

function min_pixel(a: PixelCount; b: PixelCount): PixelCount;
begin
  if a < b then return a; else return b; end;
end;

function decoded(now: LaneState; line: Line; pixel: Pixel): boolean;
begin
  return now.decode_line > line
         | (now.decode_line = line & now.decode_pixel > pixel);
end;

-- The match of a pixel needs the input and the stored record of its
-- lower-right neighbour, because the surrounding check looks one line down.
function can_match(now: LaneState): boolean;
var below: Line; right: Pixel;
begin
  right := min_pixel(now.match_pixel + 1, PIXELS - 1);
  if now.match_line + 1 < LINES then
    below := now.match_line + 1;
  else
    below := now.match_line;
  end;
  return received(below, right) & received(now.match_line, now.match_pixel)
         & decoded(now, below, right)
         & decoded(now, now.match_line, now.match_pixel);
end;

function last_line_waits(now: LaneState): boolean;
begin
  return LAST_LINE_WAITS = 1
         & now.match_line = LINES - 1 & now.match_pixel = PIXELS - 1
         & !now.skipping & now.match_line >= now.resume
         & now.write_state != WriteIdle;
end;

procedure table_write(line: Line; value: boolean);
begin
  assert !lane.pending[line] "entry changed after its read-ahead";
  lane.table[line] := value;
end;

procedure free_buffer(b: Buffer);
begin
  undefine lane.owner[b];
  lane.owner[b].state := Free;
end;

procedure write_idle();
begin
  lane.write_state := WriteIdle;
  undefine lane.write_line;
  undefine lane.write_buffer;
  undefine lane.write_taken;
  undefine lane.write_aborted;
  undefine lane.write_cancelled;
end;

procedure reads_clear();
begin
  lane.reads := 0;
  undefine lane.read;
end;

-- Read words arrive in command order, so the oldest read still short of
-- words owns the word at the head of the read buffer.
function filling_read(now: LaneState): ReadFill;
var i: ReadFill;
begin
  i := 0;
  while i < now.reads & now.read[i].taken = PIXELS do i := i + 1; end;
  return i;
end;

function oldest_undone(now: LaneState): ReadFill;
var i: ReadFill;
begin
  i := 0;
  while i < now.reads & now.read[i].done do i := i + 1; end;
  return i;
end;

-- The next frame's read-ahead starts only from here, once every line of
-- the frame before has been decided or given up.
procedure frame_stop();
begin
  lane.running := false;
  lane.match_line := 0;
  lane.match_pixel := 0;
  if !isundefined(lane.fill_buffer) then
    if lane.owner[lane.fill_buffer].state = Filling then
      free_buffer(lane.fill_buffer);
    end;
  end;
  undefine lane.fill_buffer;
  lane.ahead := 0;
  lane.lookup_full := false;
  undefine lane.lookup_line;
  undefine lane.lookup_valid;
  undefine lane.stored;
  lane.decode_line := 0;
  lane.decode_pixel := 0;
  lane.skipping := false;
  lane.first_skip := LINES;
  for n: Line do
    lane.pending[n] := false;
    lane.outcome[n] := Undecided;
  end;
  for i: ReadSlot do
    if i < lane.reads then lane.read[i].state := ReadDrain; end;
  end;
  if camera != CameraFailed then camera := CameraIdle; end;
end;

procedure table_clear();
begin
  for n: Line do
    lane.table[n] := false;
    lane.pending[n] := false;
  end;
  lane.resume := 0;
end;

procedure dma_reset();
begin
  command_clear(command_fifo);
  write_clear(write_fifo);
  done_clear(done_fifo);
  read_buffer := 0;
  dma_read_open := false;
  undefine dma_read_line;
  undefine dma_read_sent;
  dma_write_open := false;
  undefine dma_write_line;
  undefine dma_write_taken;
end;

-- Frame outcome

procedure check_complete_frame();
begin
  for n: Line do
    assert (lane.outcome[n] = Passed) = (n < lane.resume)
      "passed-over lines differ from the lines below the resume line";
    assert (lane.outcome[n] = Skipped) = (n >= lane.first_skip)
      "skipped lines are not the tail of the frame";
    assert lane.outcome[n] != Undecided "complete frame with a line undecided";
  end;
  assert lane.first_skip >= lane.resume "skip before the resume line";
end;

procedure abandon_frame(y: Line);
begin
  for n: Line do
    if n + 1 < y then
      assert lane.outcome[n] != Undecided
        "abandoned frame left a line below y - 1 undecided";
    end;
  end;
  if lane.skipping then
    lane.resume := lane.first_skip;
  elsif y > 0 & y - 1 > lane.resume then
    lane.resume := y - 1;
  end;
  frame_stop();
end;

startstate
begin
  undefine lane;
  for n: Line do lane.table[n] := false; end;
  for b: Buffer do free_buffer(b); end;
  lane.resume := 0;
  reads_clear();
  write_idle();
  camera := CameraIdle;
  frame_stop();
  input_line := 0;
  input_pixel := 0;
  undefine fail_line;
  dma_reset();
  quiet := false;
end;

-- Lane clock

-- Every stage reads the registers as they were at the clock edge (now)
-- and writes their next values into lane, as the RTL would.
rule "lane clock"
  true
==>
var
  now: LaneState;
  command_taken: boolean;
  head: Completion;
  line: Line;
  buffer: Buffer;
  chosen: boolean;
  slot: ReadFill;
begin
  now := lane;
  command_taken := false;

  -- table lookup, checked against the open write-back in the same clock
  if !now.lookup_full & now.ahead < LINES & now.ahead <= now.match_line + AHEAD
     & now.reads < AHEAD
     & (FAULT = 2 | !(now.write_state != WriteIdle & now.write_line = now.ahead))
  then
    lane.lookup_full := true;
    lane.lookup_line := now.ahead;
    lane.lookup_valid := now.table[now.ahead];
    lane.pending[now.ahead] := true;
  end;

  -- read issue
  if now.lookup_full
     & !(FAULT = 2 & now.write_state != WriteIdle
         & now.write_line = now.lookup_line)
  then
    line := now.lookup_line;
    if now.lookup_valid then
      if command_fifo.fill < DEPTH then
        assert !(now.write_state != WriteIdle & now.write_line = line)
          "read issued for a line whose write-back is open";
        command_push(command_fifo, ReadCommand, line);
        command_taken := true;
        lane.read[now.reads].state := ReadOpen;
        lane.read[now.reads].line := line;
        lane.read[now.reads].taken := 0;
        lane.read[now.reads].done := false;
        lane.reads := now.reads + 1;
        lane.stored[line] := true;
        lane.ahead := now.ahead + 1;
        lane.lookup_full := false;
        undefine lane.lookup_line;
        undefine lane.lookup_valid;
      end;
    else
      lane.stored[line] := false;
      lane.ahead := now.ahead + 1;
      lane.lookup_full := false;
      undefine lane.lookup_line;
      undefine lane.lookup_valid;
    end;
  end;

  -- decoder
  slot := filling_read(now);
  if now.decode_line < LINES & now.decode_line <= now.match_line + 1
     & now.decode_line < now.ahead
  then
    line := now.decode_line;
    chosen := false;
    if now.stored[line] then
      if read_buffer > 0 & slot < now.reads then
        if now.read[slot].state = ReadOpen & now.read[slot].line = line then
          read_buffer := read_buffer - 1;
          lane.read[slot].taken := now.read[slot].taken + 1;
          chosen := true;
        end;
      end;
    elsif now.running & received(line, now.decode_pixel) then
      chosen := true;
    end;
    if chosen then
      if now.decode_pixel = PIXELS - 1 then
        lane.decode_line := line + 1;
        lane.decode_pixel := 0;
      else
        lane.decode_pixel := now.decode_pixel + 1;
      end;
    end;
  end;

  if read_buffer > 0 & slot < now.reads then
    if now.read[slot].state = ReadDrain then
      read_buffer := read_buffer - 1;
      lane.read[slot].taken := now.read[slot].taken + 1;
    end;
  end;

  -- completions
  if done_fifo.fill > 0 then
    head := done_fifo.items[0];
    done_pop(done_fifo);
    switch head.code
    case ReadDone:
      slot := oldest_undone(now);
      assert slot < now.reads "read completion with no read open";
      assert head.line = now.read[slot].line "read completion out of order";
      lane.read[slot].done := true;
    case WriteDone:
      assert now.write_state = WriteWait & !now.write_aborted
             & head.line = now.write_line
        "unexpected write completion";
      if !now.write_cancelled then table_write(head.line, true); end;
      write_idle();
    case WriteAborted:
      assert now.write_state = WriteWait & now.write_aborted
             & head.line = now.write_line
        "unexpected abort completion";
      write_idle();
    end;
  end;

  if lane.reads > 0 then
    if lane.read[0].done & lane.read[0].taken = PIXELS then
      for i: ReadSlot do
        if i + 1 < lane.reads then lane.read[i] := lane.read[i + 1]; end;
      end;
      lane.reads := lane.reads - 1;
      undefine lane.read[lane.reads];
    end;
  end;

  -- write-back
  switch now.write_state
  case WriteCommandPending:
    if !command_taken & command_fifo.fill < DEPTH then
      command_push(command_fifo, WriteCommand, now.write_line);
      lane.write_state := WriteWords;
    end;
  case WriteWords:
    if write_fifo.fill < WRITE_DEPTH then
      assert now.owner[now.write_buffer].state = Held
             & now.owner[now.write_buffer].line = now.write_line
        "write-back reads a buffer it does not hold";
      write_push(write_fifo, WriteWord);
      lane.write_taken := now.write_taken + 1;
      if now.write_taken + 1 = WORDS then
        free_buffer(now.write_buffer);
        lane.write_state := WriteWait;
      end;
    end;
  case WriteMarker:
    if write_fifo.fill < WRITE_DEPTH then
      write_push(write_fifo, AbortMarker);
      lane.write_state := WriteWait;
      lane.write_aborted := true;
    end;
  else
  end;

  -- match and line decision
  if now.running & can_match(now) & !last_line_waits(now) then
    line := now.match_line;

    if now.match_pixel = 0 then
      if FAULT = 1 then
        buffer := line % 2;
      else
        assert now.owner[0].state = Free | now.owner[1].state = Free
          "no free ping-pong buffer";
        buffer := (now.owner[0].state = Free ? 0 : 1);
      end;
      assert now.owner[buffer].state != Held
        "ping-pong buffer overwritten before its write-back took every word";
      lane.owner[buffer].state := Filling;
      lane.owner[buffer].line := line;
      lane.fill_buffer := buffer;
    else
      buffer := now.fill_buffer;
      assert now.owner[buffer].state = Filling & now.owner[buffer].line = line
        "ping-pong buffer taken away during its line";
    end;

    if now.match_pixel < PIXELS - 1 then
      lane.match_pixel := now.match_pixel + 1;
    else
      lane.pending[line] := false;
      if line < now.resume then
        lane.outcome[line] := Passed;
        free_buffer(buffer);
      elsif now.skipping | now.write_state != WriteIdle then
        assert line = 0 | line != now.resume "resume line skipped";
        lane.outcome[line] := Skipped;
        if !now.skipping then lane.first_skip := line; end;
        lane.skipping := true;
        free_buffer(buffer);
      else
        lane.outcome[line] := Written;
        table_write(line, false);
        lane.owner[buffer].state := Held;
        lane.write_state := WriteCommandPending;
        lane.write_line := line;
        lane.write_buffer := buffer;
        lane.write_taken := 0;
        lane.write_aborted := false;
        lane.write_cancelled := false;
      end;
      undefine lane.fill_buffer;

      if line = LINES - 1 then
        check_complete_frame();
        if lane.skipping then
          lane.resume := lane.first_skip;
        else
          lane.resume := 0;
        end;
        frame_stop();
      else
        lane.match_line := line + 1;
        lane.match_pixel := 0;
      end;
    end;
  end;

  -- give up a failed frame once every line it can finish is decided
  if lane.running & camera = CameraFailed then
    if FAULT = 3 | fail_line <= 1 | lane.match_line + 1 >= fail_line then
      abandon_frame(fail_line);
    end;
  end;
end;

-- Camera

rule "frame start"
  !lane.running & (camera = CameraIdle | camera = CameraFailed)
==>
begin
  camera := CameraActive;
  undefine fail_line;
  input_line := 0;
  input_pixel := 0;
  lane.running := true;
end;

-- The line FIFO holds the input two lines ahead of the match at most.
rule "pixel"
  camera = CameraActive & lane.running & input_line < LINES
  & input_line <= lane.match_line + 1
==>
begin
  if input_pixel = PIXELS - 1 then
    input_line := input_line + 1;
    input_pixel := 0;
  else
    input_pixel := input_pixel + 1;
  end;
end;

rule "camera lost or line failed"
  !quiet & camera = CameraActive & lane.running & input_line < LINES
==>
begin
  camera := CameraFailed;
  fail_line := input_line;
end;

-- DMA, at any speed

rule "dma take command"
  command_fifo.fill > 0
  & (command_fifo.items[0].op = ReadCommand -> !dma_read_open)
  & (command_fifo.items[0].op = WriteCommand -> !dma_write_open)
==>
begin
  if command_fifo.items[0].op = ReadCommand then
    dma_read_open := true;
    dma_read_line := command_fifo.items[0].line;
    dma_read_sent := 0;
  else
    dma_write_open := true;
    dma_write_line := command_fifo.items[0].line;
    dma_write_taken := 0;
  end;
  command_pop(command_fifo);
end;

rule "dma read word"
  dma_read_open & dma_read_sent < PIXELS & read_buffer < PIXELS
==>
begin
  read_buffer := read_buffer + 1;
  dma_read_sent := dma_read_sent + 1;
end;

rule "dma read done"
  dma_read_open & dma_read_sent = PIXELS & done_fifo.fill < DEPTH
==>
begin
  done_push(done_fifo, ReadDone, dma_read_line);
  dma_read_open := false;
  undefine dma_read_line;
  undefine dma_read_sent;
end;

-- Reads go first at every burst boundary.
rule "dma write word"
  dma_write_open & dma_write_taken < WORDS
  & write_fifo.fill > 0 & write_fifo.items[0] = WriteWord
  & !(dma_read_open & dma_read_sent < PIXELS & read_buffer < PIXELS)
==>
begin
  dma_write_taken := dma_write_taken + 1;
  write_pop(write_fifo);
end;

rule "dma write done"
  dma_write_open & dma_write_taken = WORDS & done_fifo.fill < DEPTH
==>
begin
  done_push(done_fifo, WriteDone, dma_write_line);
  dma_write_open := false;
  undefine dma_write_line;
  undefine dma_write_taken;
end;

rule "dma abort marker"
  dma_write_open & write_fifo.fill > 0 & write_fifo.items[0] = AbortMarker
  & done_fifo.fill < DEPTH
==>
begin
  done_push(done_fifo, WriteAborted, dma_write_line);
  write_pop(write_fifo);
  dma_write_open := false;
  undefine dma_write_line;
  undefine dma_write_taken;
end;

-- Resets and frame-size writes

-- A lane reset and a channel reset differ only in state outside this
-- model (the frame decisions), so one rule stands for both.
rule "lane or channel reset"
  !quiet
==>
begin
  dma_reset();
  reads_clear();
  write_idle();
  for b: Buffer do free_buffer(b); end;
  table_clear();
  camera := CameraIdle;
  frame_stop();
end;

rule "frame size write"
  !quiet
==>
begin
  switch lane.write_state
  case WriteCommandPending:
    free_buffer(lane.write_buffer);
    write_idle();
  case WriteWords:
    free_buffer(lane.write_buffer);
    lane.write_state := WriteMarker;
  case WriteWait:
    if !lane.write_aborted then lane.write_cancelled := true; end;
  else
  end;
  table_clear();
  camera := CameraIdle;
  frame_stop();
end;

rule "no more disturbances"
  !quiet
==>
begin
  quiet := true;
end;

-- Properties

invariant "one buffer filling at most"
  !(lane.owner[0].state = Filling & lane.owner[1].state = Filling);

invariant "held buffer belongs to the open write-back"
  forall b: Buffer do
    lane.owner[b].state = Held ->
      (lane.write_state = WriteCommandPending | lane.write_state = WriteWords)
      & lane.write_buffer = b & lane.owner[b].line = lane.write_line
  endforall;

liveness "every transfer completes once disturbances stop"
  quiet & !lane.running & !lane.lookup_full
  & lane.reads = 0 & lane.write_state = WriteIdle
  & command_fifo.fill = 0 & write_fifo.fill = 0 & done_fifo.fill = 0
  & read_buffer = 0 & !dma_read_open & !dma_write_open;

cover "line passed over"
  exists n: Line do lane.outcome[n] = Passed endexists;

cover "resumed frame writes its resume line"
  lane.running & lane.resume > 0 & lane.outcome[lane.resume] = Written;

cover "resume line in the lower half"
  lane.resume >= LINES / 2;

cover "lookup waits for the completion of the same line"
  !lane.lookup_full & lane.ahead < LINES & lane.reads < AHEAD
  & lane.write_state = WriteWait & lane.write_line = lane.ahead
  & lane.ahead <= lane.match_line + AHEAD;

cover "completion and lookup of one line in one clock"
  done_fifo.fill > 0 & done_fifo.items[0].code = WriteDone
  & lane.write_state = WriteWait & !lane.lookup_full
  & lane.ahead < LINES & lane.write_line = lane.ahead
  & lane.reads < AHEAD & lane.ahead <= lane.match_line + AHEAD;

cover "both buffers in use"
  lane.owner[0].state != Free & lane.owner[1].state != Free;

-- Holds trivially unless the last line waits.
cover "last line waits for the open write-back"
  LAST_LINE_WAITS = 0
  | (lane.running & can_match(lane) & last_line_waits(lane));

cover "failed frame finishing its lines"
  camera = CameraFailed & lane.running;
