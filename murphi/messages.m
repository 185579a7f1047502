-- Line-slot protocol between a lane and its DMA, message by message

const
  LANES: 1;
  LINES: 3;
  BANKS: 2;
  WORDS: 2;
  SHORTEST: 1;
  VERSIONS: 6;
  DEPTH: 1;
  READS: 2;

  -- Seeded faults, 0 for none:
  --   1 entry set when the last word is queued
  --   2 entry left valid during the write
  --   3 write completion sent before the last word is written
  --   4 abort marker sent after every word was already queued
  --   5 read in flight forgotten when the frame is given up
  --   6 pair partner keeps its write open across the other channel's reset
  FAULT: 0;

type
  LaneId: 0..LANES-1;
  Line: 0..LINES-1;
  LineCount: 0..LINES;
  Size: SHORTEST..WORDS;
  WordIndex: 0..WORDS-1;
  WordCount: 0..WORDS;
  Version: 0..VERSIONS-1;
  VersionCount: 0..VERSIONS;
  ReadSlot: 0..READS-1;
  ReadFill: 0..READS;
  Position: 0..DEPTH-1;
  Fill: 0..DEPTH;

  Entry: record
    valid: boolean;
    size: Size;
    version: Version;
  end;

  Kind: enum {
    ReadCommand, WriteCommand,
    WriteWord, AbortMarker,
    ReadWord,
    ReadDone, WriteDone, WriteAborted
  };

  -- version is the write's own version on the write path and the slot
  -- contents on the read path
  Message: record
    kind: Kind;
    line: Line;
    version: Version;
    size: Size;
    index: WordIndex;
  end;

  Fifo: record
    fill: Fill;
    items: array [Position] of Message;
  end;

  -- reads in flight, oldest first
  ReadState: enum { ReadOpen, ReadDrain };
  LaneRead: record
    state: ReadState;
    line: Line;
    size: Size;
    version: Version;
    received: WordCount;
    done: boolean;
  end;
  LaneReads: record
    fill: ReadFill;
    items: array [ReadSlot] of LaneRead;
  end;

  WriteState: enum { WriteIdle, WriteCommandPending, WriteWords, WriteWait,
                     WriteMarker, WriteAbortWait };
  LaneWrite: record
    state: WriteState;
    line: Line;
    size: Size;
    version: Version;
    pushed: WordCount;
    cancelled: boolean;
  end;

  DmaRead: record
    open: boolean;
    line: Line;
    size: Size;
    sent: WordCount;
  end;

  DmaWrite: record
    open: boolean;
    line: Line;
    size: Size;
    version: Version;
    staged: boolean;
    written: WordCount;
    finished: boolean;
  end;

var
  table: array [LaneId] of array [Line] of Entry;
  slot: array [LaneId] of array [Line] of array [WordIndex] of Version;

  command_fifo: array [LaneId] of Fifo;
  write_fifo: array [LaneId] of Fifo;
  read_fifo: array [LaneId] of Fifo;
  done_fifo: array [LaneId] of Fifo;

  lane_read: array [LaneId] of LaneReads;
  lane_write: array [LaneId] of LaneWrite;
  dma_read: array [LaneId] of DmaRead;
  dma_write: array [LaneId] of DmaWrite;

  running: boolean;
  match_line: Line;
  next_read: LineCount;
  skipping: boolean;

  -- Disturbances can be switched off for good at any point. The liveness
  -- property then asks every state to drain without the help of a reset.
  quiet: boolean;

-- FIFOs

procedure fifo_clear(var f: Fifo);
begin
  f.fill := 0;
  for p: Position do undefine f.items[p]; end;
end;

procedure fifo_push(var f: Fifo; m: Message);
begin
  assert f.fill < DEPTH "push into a full FIFO";
  f.items[f.fill] := m;
  f.fill := f.fill + 1;
end;

procedure fifo_pop(var f: Fifo);
begin
  for p: Position do
    if p + 1 < f.fill then f.items[p] := f.items[p + 1]; end;
  end;
  f.fill := f.fill - 1;
  undefine f.items[f.fill];
end;

function room(f: Fifo): boolean;
begin
  return f.fill < DEPTH;
end;

function words_queued(f: Fifo; line: Line; version: Version): Fill;
var n: Fill;
begin
  n := 0;
  for p: Position do
    if p < f.fill then
      if f.items[p].kind = WriteWord & f.items[p].line = line
         & f.items[p].version = version then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Lane side

procedure reads_clear(var r: LaneReads);
begin
  undefine r;
  r.fill := 0;
end;

procedure read_retire(var r: LaneReads);
begin
  for i: ReadSlot do
    if i + 1 < r.fill then r.items[i] := r.items[i + 1]; end;
  end;
  r.fill := r.fill - 1;
  undefine r.items[r.fill];
end;

procedure write_idle(var w: LaneWrite);
begin
  undefine w;
  w.state := WriteIdle;
end;

procedure table_clear(k: LaneId);
begin
  for n: Line do
    undefine table[k][n];
    table[k][n].valid := false;
  end;
end;

-- A table clear ends the open write-back. Words still to be queued are
-- replaced by the abort marker. When every word is already queued the
-- write will complete with code 2, and that completion is discarded.
procedure write_abort(k: LaneId);
begin
  alias w: lane_write[k] do
    switch w.state
    case WriteCommandPending:
      write_idle(w);
    case WriteWords:
      w.state := WriteMarker;
    case WriteWait:
      if FAULT = 4 then
        w.state := WriteMarker;
      else
        w.cancelled := true;
      end;
    else
    end;
  end;
end;

-- The data of a read in flight is no longer wanted once the frame is
-- given up, but the read still runs to its completion.
procedure read_drain(k: LaneId);
begin
  alias r: lane_read[k] do
    if FAULT = 5 then
      reads_clear(r);
    else
      for i: ReadSlot do
        if i < r.fill then
          r.items[i].state := ReadDrain;
          undefine r.items[i].version;
        end;
      end;
    end;
  end;
end;

procedure frame_stop();
begin
  running := false;
  undefine match_line;
  next_read := 0;
  skipping := false;
end;

function write_open(k: LaneId): boolean;
begin
  return lane_write[k].state != WriteIdle;
end;

function any_write_open(): boolean;
begin
  return exists k: LaneId do write_open(k) endexists;
end;

function line_decoded(n: Line): boolean;
begin
  return next_read > n
         & forall k: LaneId do forall i: ReadSlot do
             i < lane_read[k].fill ->
               !(lane_read[k].items[i].line = n
                 & lane_read[k].items[i].received < lane_read[k].items[i].size)
           endforall endforall;
end;

-- The lookup runs up to READS lines ahead of the match. Between frames it
-- works on the next frame's first lines.
function read_limit(): LineCount;
begin
  if running then
    return (match_line + READS < LINES ? match_line + READS : LINES);
  else
    return READS - 1;
  end;
end;

procedure line_done(n: Line);
begin
  if n = LINES - 1 then
    frame_stop();
  else
    match_line := n + 1;
  end;
end;

-- DMA side

procedure dma_reset(k: LaneId);
begin
  undefine dma_read[k];
  dma_read[k].open := false;
  undefine dma_write[k];
  dma_write[k].open := false;
end;

procedure channel_clear(k: LaneId);
begin
  fifo_clear(command_fifo[k]);
  fifo_clear(write_fifo[k]);
  fifo_clear(read_fifo[k]);
  fifo_clear(done_fifo[k]);
  dma_reset(k);
  reads_clear(lane_read[k]);
  write_idle(lane_write[k]);
end;

function command_ready(k: LaneId; m: Message): boolean;
begin
  switch m.kind
  case ReadCommand:
    return !dma_read[k].open
           & !(dma_write[k].open & dma_write[k].line % BANKS = m.line % BANKS);
  case WriteCommand:
    return !dma_write[k].open
           & !(dma_read[k].open & dma_read[k].line % BANKS = m.line % BANKS);
  else
    return true;
  end;
end;

function read_burst_ready(k: LaneId): boolean;
begin
  return dma_read[k].open & dma_read[k].sent < dma_read[k].size
         & room(read_fifo[k]);
end;

-- Version numbers

-- Versions are only ever compared for equality within one line, so after
-- every step they are renumbered per line in order of first appearance.
-- This keeps the slot histories of the lines from multiplying the states.
procedure rename(var map: array [Line] of array [Version] of Version;
                 var used: array [Line] of VersionCount;
                 n: Line; var v: Version);
begin
  if isundefined(map[n][v]) then
    map[n][v] := used[n];
    used[n] := used[n] + 1;
  end;
  v := map[n][v];
end;

procedure rename_fifo(var map: array [Line] of array [Version] of Version;
                      var used: array [Line] of VersionCount;
                      var f: Fifo);
begin
  for p: Position do
    if p < f.fill then
      if !isundefined(f.items[p].version) then
        rename(map, used, f.items[p].line, f.items[p].version);
      end;
    end;
  end;
end;

procedure renumber(var used: array [Line] of VersionCount);
var map: array [Line] of array [Version] of Version;
begin
  undefine map;
  for n: Line do used[n] := 0; end;
  for k: LaneId do
    for n: Line do
      if table[k][n].valid then rename(map, used, n, table[k][n].version); end;
      for w: WordIndex do rename(map, used, n, slot[k][n][w]); end;
    end;
    for i: ReadSlot do
      if i < lane_read[k].fill then
        if lane_read[k].items[i].state = ReadOpen then
          rename(map, used, lane_read[k].items[i].line,
                 lane_read[k].items[i].version);
        end;
      end;
    end;
    if lane_write[k].state != WriteIdle then
      rename(map, used, lane_write[k].line, lane_write[k].version);
    end;
    if dma_write[k].open then
      rename(map, used, dma_write[k].line, dma_write[k].version);
    end;
    rename_fifo(map, used, command_fifo[k]);
    rename_fifo(map, used, write_fifo[k]);
    rename_fifo(map, used, read_fifo[k]);
    rename_fifo(map, used, done_fifo[k]);
  end;
end;

procedure normalize();
var used: array [Line] of VersionCount;
begin
  renumber(used);
end;

startstate
begin
  for k: LaneId do
    table_clear(k);
    for n: Line do
      for w: WordIndex do slot[k][n][w] := 0; end;
    end;
    channel_clear(k);
  end;
  frame_stop();
  quiet := false;
end;

-- Camera

rule "frame start"
  !running
==>
begin
  running := true;
  match_line := 0;
  normalize();
end;

-- Read-ahead and decoder

-- A pair looks up both halves of a line in one step and checks that they
-- agree, so the left lane can decide for both whether the line is read.
rule "read ahead"
  next_read < LINES & next_read <= read_limit()
  & forall k: LaneId do lane_read[k].fill < READS endforall
  & forall k: LaneId do room(command_fifo[k]) endforall
  & !exists k: LaneId do
       write_open(k) & lane_write[k].line = next_read
     endexists
==>
var m: Message;
begin
  for k: LaneId do
    assert table[k][next_read].valid = table[0][next_read].valid
      "halves of a pair line differ in validity";
  end;

  if table[0][next_read].valid then
    for k: LaneId do
      alias e: table[k][next_read] do
        assert e.version = table[0][next_read].version
          "halves of a pair line differ in age";
        undefine m;
        m.kind := ReadCommand;
        m.line := next_read;
        m.size := e.size;
        fifo_push(command_fifo[k], m);
        alias r: lane_read[k].items[lane_read[k].fill] do
          r.state := ReadOpen;
          r.line := next_read;
          r.size := e.size;
          r.version := e.version;
          r.received := 0;
          r.done := false;
        end;
        lane_read[k].fill := lane_read[k].fill + 1;
      end;
    end;
  end;

  next_read := next_read + 1;
  normalize();
end;

ruleset k: LaneId do
  rule "decode word"
    read_fifo[k].fill > 0
  ==>
  var target: ReadFill;
  begin
    alias m: read_fifo[k].items[0]; reads: lane_read[k] do
      assert m.kind = ReadWord "unexpected message in the read FIFO";
      target := 0;
      while target < reads.fill
            & reads.items[target].received = reads.items[target].size do
        target := target + 1;
      end;
      assert target < reads.fill "read word with no read open";
      alias r: reads.items[target] do
        assert m.line = r.line & m.index = r.received "read word out of order";
        if r.state = ReadOpen then
          assert m.version = r.version
            "decoded line differs from the committed write";
        end;
        r.received := r.received + 1;
      end;
      fifo_pop(read_fifo[k]);
      if reads.items[0].received = reads.items[0].size & reads.items[0].done then
        read_retire(reads);
      end;
    end;
    normalize();
  end;
end;

-- Line decision

rule "skip line"
  running & line_decoded(match_line) & (skipping | any_write_open())
==>
begin
  skipping := true;
  line_done(match_line);
  normalize();
end;

-- Pass over stands for any line below the resume line. It is allowed
-- whenever no write-back is open, so every resume line is covered at once.
rule "pass over line"
  running & line_decoded(match_line) & !skipping & !any_write_open()
==>
begin
  line_done(match_line);
  normalize();
end;

ruleset left_size: Size; right_size: Size do
  rule "write back line"
    running & line_decoded(match_line) & !skipping & !any_write_open()
  ==>
  var v: Version; used: array [Line] of VersionCount;
  begin
    renumber(used);
    assert used[match_line] < VERSIONS "no free version number";
    v := used[match_line];
    for k: LaneId do
      if FAULT != 2 then
        undefine table[k][match_line];
        table[k][match_line].valid := false;
      end;
      alias w: lane_write[k] do
        w.state := WriteCommandPending;
        w.line := match_line;
        w.size := (k = 0 ? left_size : right_size);
        w.version := v;
        w.pushed := 0;
        w.cancelled := false;
      end;
    end;
    line_done(match_line);
    normalize();
  end;
end;

-- Write-back

ruleset k: LaneId do
  rule "issue write"
    lane_write[k].state = WriteCommandPending & room(command_fifo[k])
  ==>
  var m: Message;
  begin
    alias w: lane_write[k] do
      undefine m;
      m.kind := WriteCommand;
      m.line := w.line;
      m.size := w.size;
      m.version := w.version;
      fifo_push(command_fifo[k], m);
      w.state := WriteWords;
    end;
    normalize();
  end;

  rule "queue write word"
    lane_write[k].state = WriteWords & room(write_fifo[k])
  ==>
  var m: Message;
  begin
    alias w: lane_write[k] do
      undefine m;
      m.kind := WriteWord;
      m.line := w.line;
      m.version := w.version;
      m.index := w.pushed;
      fifo_push(write_fifo[k], m);
      w.pushed := w.pushed + 1;
      if w.pushed = w.size then
        w.state := WriteWait;
        if FAULT = 1 then
          table[k][w.line].valid := true;
          table[k][w.line].size := w.size;
          table[k][w.line].version := w.version;
        end;
      end;
    end;
    normalize();
  end;

  rule "queue abort marker"
    lane_write[k].state = WriteMarker & room(write_fifo[k])
  ==>
  var m: Message;
  begin
    alias w: lane_write[k] do
      undefine m;
      m.kind := AbortMarker;
      m.line := w.line;
      m.version := w.version;
      fifo_push(write_fifo[k], m);
      w.state := WriteAbortWait;
    end;
    normalize();
  end;
end;

-- Completions

ruleset k: LaneId do
  rule "take completion"
    done_fifo[k].fill > 0
  ==>
  var oldest: ReadSlot;
  begin
    alias m: done_fifo[k].items[0]; reads: lane_read[k]; w: lane_write[k] do
      switch m.kind
      case ReadDone:
        assert exists i: ReadSlot do i < reads.fill & !reads.items[i].done endexists
          "read completion with no read open";
        oldest := 0;
        while reads.items[oldest].done do oldest := oldest + 1; end;
        assert m.line = reads.items[oldest].line "read completion out of order";
        reads.items[oldest].done := true;
        if reads.items[0].done & reads.items[0].received = reads.items[0].size then
          read_retire(reads);
        end;

      case WriteDone:
        assert w.state = WriteWait "write completion before every word was queued";
        assert m.line = w.line & m.version = w.version
          "write completion for another write";
        if !w.cancelled then
          table[k][w.line].valid := true;
          table[k][w.line].size := w.size;
          table[k][w.line].version := w.version;
        end;
        write_idle(w);

      case WriteAborted:
        assert w.state = WriteAbortWait "abort completion with no abort sent";
        assert m.line = w.line & m.version = w.version
          "abort completion for another write";
        write_idle(w);

      else
        error "unexpected message in the completion FIFO";
      end;
      fifo_pop(done_fifo[k]);
    end;
    normalize();
  end;
end;

-- DMA

ruleset k: LaneId do
  -- A command waits while a transfer of its kind is open, or while the
  -- other transfer is open in the same bank.
  rule "dma take command"
    command_fifo[k].fill > 0 & command_ready(k, command_fifo[k].items[0])
  ==>
  begin
    alias m: command_fifo[k].items[0] do
      switch m.kind
      case ReadCommand:
        dma_read[k].open := true;
        dma_read[k].line := m.line;
        dma_read[k].size := m.size;
        dma_read[k].sent := 0;

      case WriteCommand:
        dma_write[k].open := true;
        dma_write[k].line := m.line;
        dma_write[k].size := m.size;
        dma_write[k].version := m.version;
        dma_write[k].staged := false;
        dma_write[k].written := 0;
        dma_write[k].finished := false;

      else
        error "unexpected message in the command FIFO";
      end;
      fifo_pop(command_fifo[k]);
    end;
    normalize();
  end;

  rule "dma read burst"
    read_burst_ready(k)
  ==>
  var m: Message;
  begin
    alias d: dma_read[k] do
      assert !(dma_write[k].open & dma_write[k].line = d.line)
        "read of a slot whose write is open";
      undefine m;
      m.kind := ReadWord;
      m.line := d.line;
      m.index := d.sent;
      m.version := slot[k][d.line][d.sent];
      fifo_push(read_fifo[k], m);
      d.sent := d.sent + 1;
    end;
    normalize();
  end;

  rule "dma read done"
    dma_read[k].open & dma_read[k].sent = dma_read[k].size & room(done_fifo[k])
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := ReadDone;
    m.line := dma_read[k].line;
    fifo_push(done_fifo[k], m);
    undefine dma_read[k];
    dma_read[k].open := false;
    normalize();
  end;

  rule "dma take write word"
    dma_write[k].open & !dma_write[k].staged & !dma_write[k].finished
    & write_fifo[k].fill > 0 & write_fifo[k].items[0].kind = WriteWord
    & (FAULT != 3 | dma_write[k].written + 1 < dma_write[k].size
       | room(done_fifo[k]))
  ==>
  var m: Message;
  begin
    alias d: dma_write[k]; item: write_fifo[k].items[0] do
      assert item.line = d.line & item.version = d.version
        "write word of another write";
      assert item.index = d.written "write word out of order";
      d.staged := true;
      fifo_pop(write_fifo[k]);
      if FAULT = 3 & d.written + 1 = d.size then
        undefine m;
        m.kind := WriteDone;
        m.line := d.line;
        m.version := d.version;
        fifo_push(done_fifo[k], m);
      end;
    end;
    normalize();
  end;

  -- The marker may pass a staged word, which is then dropped unwritten.
  rule "dma take abort marker"
    dma_write[k].open & !dma_write[k].finished & room(done_fifo[k])
    & write_fifo[k].fill > 0 & write_fifo[k].items[0].kind = AbortMarker
  ==>
  var m: Message;
  begin
    alias d: dma_write[k]; item: write_fifo[k].items[0] do
      assert item.line = d.line & item.version = d.version
        "abort marker of another write";
      undefine m;
      m.kind := WriteAborted;
      m.line := d.line;
      m.version := d.version;
      fifo_push(done_fifo[k], m);
      fifo_pop(write_fifo[k]);
      undefine d;
      d.open := false;
    end;
    normalize();
  end;

  -- Reads go first at every burst boundary.
  rule "dma write burst"
    dma_write[k].open & dma_write[k].staged & !read_burst_ready(k)
  ==>
  begin
    alias d: dma_write[k] do
      assert !table[k][d.line].valid "slot written while its entry is valid";
      slot[k][d.line][d.written] := d.version;
      d.written := d.written + 1;
      d.staged := false;
      if d.written = d.size then d.finished := true; end;
    end;
    normalize();
  end;

  rule "dma write done"
    dma_write[k].open & dma_write[k].finished & room(done_fifo[k])
  ==>
  var m: Message;
  begin
    if FAULT != 3 then
      undefine m;
      m.kind := WriteDone;
      m.line := dma_write[k].line;
      m.version := dma_write[k].version;
      fifo_push(done_fifo[k], m);
    end;
    undefine dma_write[k];
    dma_write[k].open := false;
    normalize();
  end;
end;

-- Resets, camera loss and frame-size writes

rule "lane reset"
  !quiet
==>
begin
  for k: LaneId do
    channel_clear(k);
    table_clear(k);
  end;
  frame_stop();
  normalize();
end;

ruleset channel: LaneId do
  rule "channel reset"
    !quiet
  ==>
  begin
    channel_clear(channel);
    for k: LaneId do
      table_clear(k);
      if FAULT != 6 then write_abort(k); end;
      read_drain(k);
    end;
    frame_stop();
    normalize();
  end;
end;

rule "camera lost or line failed"
  !quiet & running
==>
begin
  for k: LaneId do read_drain(k); end;
  frame_stop();
  normalize();
end;

rule "frame size write"
  !quiet
==>
begin
  for k: LaneId do
    table_clear(k);
    write_abort(k);
    read_drain(k);
  end;
  frame_stop();
  normalize();
end;

rule "no more disturbances"
  !quiet
==>
begin
  quiet := true;
  normalize();
end;

-- Properties

invariant "valid entry describes its slot"
  forall k: LaneId do forall n: Line do
    table[k][n].valid ->
      forall w: WordIndex do
        w < table[k][n].size -> slot[k][n][w] = table[k][n].version
      endforall
  endforall endforall;

invariant "both halves of a pair line agree"
  forall k: LaneId do forall n: Line do
    table[k][n].valid & table[0][n].valid ->
      table[k][n].version = table[0][n].version
  endforall endforall;

invariant "write FIFO and DMA agree on the word count"
  forall k: LaneId do
    dma_write[k].open ->
      dma_write[k].written + (dma_write[k].staged ? 1 : 0)
      + words_queued(write_fifo[k], dma_write[k].line, dma_write[k].version)
      <= dma_write[k].size
  endforall;

invariant "lane queued at least what the DMA holds"
  forall k: LaneId do
    (lane_write[k].state = WriteWords | lane_write[k].state = WriteWait)
    -> words_queued(write_fifo[k], lane_write[k].line, lane_write[k].version)
       <= lane_write[k].pushed
  endforall;

liveness "every transfer completes once disturbances stop"
  quiet & !running
  & forall k: LaneId do
      lane_read[k].fill = 0 & lane_write[k].state = WriteIdle
      & !dma_read[k].open & !dma_write[k].open
      & command_fifo[k].fill = 0 & write_fifo[k].fill = 0
      & read_fifo[k].fill = 0 & done_fifo[k].fill = 0
    endforall;

cover "command waits for the other transfer in its bank"
  exists k: LaneId do
    command_fifo[k].fill > 0
    & ((command_fifo[k].items[0].kind = ReadCommand & dma_write[k].open
        & dma_write[k].line % BANKS = command_fifo[k].items[0].line % BANKS)
       | (command_fifo[k].items[0].kind = WriteCommand & dma_read[k].open
          & dma_read[k].line % BANKS = command_fifo[k].items[0].line % BANKS))
  endexists;

-- Lines of one word cannot tear, so the next two covers hold trivially
-- in that configuration.
cover "torn slot behind an invalid entry"
  WORDS = 1 | exists k: LaneId do exists n: Line do
    !table[k][n].valid & slot[k][n][0] != slot[k][n][WORDS - 1]
  endexists endexists;

cover "cancelled write completes with code 2"
  exists k: LaneId do
    lane_write[k].state = WriteWait & lane_write[k].cancelled
    & done_fifo[k].fill > 0 & done_fifo[k].items[0].kind = WriteDone
  endexists;

cover "abort marker drops a staged word"
  WORDS = 1 | exists k: LaneId do
    dma_write[k].open & dma_write[k].staged
    & write_fifo[k].fill > 0 & write_fifo[k].items[0].kind = AbortMarker
  endexists;

cover "read-ahead waits for an open write-back"
  next_read < LINES & running & next_read <= read_limit()
  & exists k: LaneId do
      write_open(k) & lane_write[k].line = next_read
      & table[k][next_read].valid = false
    endexists;

cover "line skipped"
  skipping;

cover "read drained after a frame is given up"
  exists k: LaneId do
    lane_read[k].fill > 0 & lane_read[k].items[0].state = ReadDrain
  endexists;
