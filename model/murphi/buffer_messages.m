const
  ROWS: 3;                      -- slice rows a frame
  BUFFERS: 3;
  TILES: 2;                     -- tile 0 owns column 0, tile 1 owns LAST_COLUMN

type
  buffer_t: 0..BUFFERS-1;
  choice_t: 0..BUFFERS;         -- BUFFERS stands for no buffer (black)
  rows_t: 0..ROWS;
  tile_t: 0..TILES-1;

  reader_t: enum { READER_RESET, READER_SAMPLED, READER_ROWS, READER_BLANK };
  sequencer_t: enum { SEQUENCER_BLANK, SEQUENCER_SAMPLED, SEQUENCER_ROWS };

  store_t: record
    valid: boolean;             -- a frame has started here since reset
    in_progress: boolean;       -- holds the current global frame, not complete
    complete: boolean;
    rows: rows_t;               -- rows as the control knows them once frozen or complete
    current: boolean;           -- ghost: holds the frame the source is sending
    written: rows_t;            -- ghost: rows really in the SRAM
    newer: boolean;             -- ghost: not older than the last frame shown
  end;

  tile_r: record
    store: array[buffer_t] of store_t;
    older: array[buffer_t] of array[buffer_t] of boolean;   -- ghost: start order
    d: choice_t;
    n: choice_t;
    writing: choice_t;          -- buffer that takes this column's words
    reader: reader_t;
    row: rows_t;                -- next row to check
    candidate: choice_t;        -- in-progress buffer at the frame sample
    candidate_rows: rows_t;
    own_pending: boolean;       -- own frame chunk of the current frame still to come
  end;

var
  source_active: boolean;
  source_rows: rows_t;
  same: array[buffer_t] of array[buffer_t] of boolean;   -- ghost: tile 0 buffer holds the frame of tile 1 buffer
  seen: boolean;                -- progress has seen a frame start since reset
  global_rows: rows_t;
  sequencer: sequencer_t;
  panel_row: rows_t;
  tile: array[tile_t] of tile_r;

-- HELPERS

function known_rows(t: tile_t; b: buffer_t): rows_t;
begin
  if tile[t].store[b].in_progress then
    return global_rows;
  end;
  return tile[t].store[b].rows;
end;

procedure clear_tile(t: tile_t);
begin
  alias tl: tile[t] do
    for b: buffer_t do
      tl.store[b].valid := false;
      tl.store[b].in_progress := false;
      tl.store[b].complete := false;
      undefine tl.store[b].rows;
      tl.store[b].current := false;
      undefine tl.store[b].written;
      tl.store[b].newer := true;
      for c: buffer_t do
        tl.older[b][c] := false;
      end;
    end;
    tl.d := BUFFERS;
    tl.n := BUFFERS;
    tl.writing := BUFFERS;
    tl.reader := READER_RESET;
    undefine tl.row;
    tl.candidate := BUFFERS;
    undefine tl.candidate_rows;
    tl.own_pending := false;
  end;
end;

-- WRITER

procedure writer_start(t: tile_t);
var w: choice_t;
begin
  alias tl: tile[t] do
    w := BUFFERS;
    for b: buffer_t do
      if w = BUFFERS & b != tl.d & b != tl.n then
        w := b;
      end;
    end;
    assert w != BUFFERS "no free buffer for the writer";
    assert w != tl.d & w != tl.n "writer takes D or N";
    for b: buffer_t do
      assert !tl.store[b].in_progress "new frame while another is in progress";
    end;

    for c: buffer_t do
      if c != w then
        tl.older[c][w] := true;
        tl.older[w][c] := false;
      end;
    end;

    tl.store[w].valid := true;
    tl.store[w].in_progress := true;
    tl.store[w].complete := false;
    undefine tl.store[w].rows;
    tl.store[w].current := true;
    for b: buffer_t do
      if t = 0 then
        same[w][b] := false;
      else
        same[b][w] := tile[0].store[b].current;
      end;
    end;
    tl.store[w].written := 0;
    tl.store[w].newer := true;
    tl.writing := w;
    tl.own_pending := false;
  end;
end;

procedure freeze(t: tile_t);
begin
  for b: buffer_t do
    if tile[t].store[b].in_progress then
      tile[t].store[b].in_progress := false;
      tile[t].store[b].rows := global_rows;
      assert tile[t].store[b].written >= global_rows "frozen count above the rows in the SRAM";
    end;
  end;
end;

procedure complete_frame(t: tile_t);
var found: boolean;
begin
  found := false;
  for b: buffer_t do
    if tile[t].store[b].in_progress then
      assert tile[t].store[b].written = ROWS "complete before every row is written";
      assert tile[t].n != b "frame completes in N";
      tile[t].store[b].in_progress := false;
      tile[t].store[b].complete := true;
      tile[t].store[b].rows := ROWS;
      tile[t].n := b;
      found := true;
    end;
  end;
  assert found "frame completes with no buffer";
end;

-- READER

procedure show(t: tile_t; b: buffer_t);
begin
  alias tl: tile[t] do
    for c: buffer_t do
      tl.store[c].newer := (c = b) | tl.older[b][c];
    end;
  end;
end;

procedure decide(t: tile_t; accept: boolean);
var c: choice_t;
begin
  alias tl: tile[t] do
    c := tl.candidate;
    if c != BUFFERS & accept & tl.candidate_rows >= 1 & tl.store[c].in_progress then
      tl.d := c;
    elsif tl.n != BUFFERS & tl.n != tl.d then
      tl.d := tl.n;
    end;

    if tl.d != BUFFERS then
      assert tl.store[tl.d].valid "decision takes a buffer never written since reset";
      assert tl.store[tl.d].newer "displayed frame goes backward at fsync_frame";
    end;

    tl.reader := READER_ROWS;
    tl.row := 0;
    tl.candidate := BUFFERS;
    undefine tl.candidate_rows;
  end;
end;

procedure row_check(t: tile_t; r: rows_t);
begin
  alias tl: tile[t] do
    if tl.d != BUFFERS then
      if !(tl.store[tl.d].complete | known_rows(t, tl.d) > r) then
        if tl.n != BUFFERS & tl.n != tl.d then
          tl.d := tl.n;
        else
          tl.d := BUFFERS;
        end;
      end;
    end;

    if tl.d != BUFFERS then
      assert tl.store[tl.d].valid "row decoded from never-written SRAM";
      assert tl.store[tl.d].written > r "row read before it is written";
      show(t, tl.d);
    end;

    if r + 1 = ROWS then
      tl.reader := READER_BLANK;
      undefine tl.row;
    else
      tl.row := r + 1;
    end;
  end;
end;

-- RULES: SOURCE AND RING

rule "source starts a frame"
  true
==>
begin
  source_active := true;
  source_rows := 0;
  for t: tile_t do
    for b: buffer_t do
      tile[t].store[b].current := false;
    end;
  end;

  for t: tile_t do
    freeze(t);
    tile[t].candidate := BUFFERS;
  end;
  seen := true;
  global_rows := 0;

  writer_start(0);
  tile[1].own_pending := true;
end;

rule "frame chunk of column LAST passes tile 1"
  tile[1].own_pending
==>
begin
  freeze(1);
  writer_start(1);
end;

rule "source completes a slice row"
  source_active & source_rows < ROWS & !tile[1].own_pending
==>
begin
  source_rows := source_rows + 1;

  for t: tile_t do
    if tile[t].writing != BUFFERS then
      assert tile[t].store[tile[t].writing].current "words go to another frame";
      tile[t].store[tile[t].writing].written := tile[t].store[tile[t].writing].written + 1;
    end;
  end;

  if seen then
    global_rows := global_rows + 1;
    if global_rows = ROWS then
      for t: tile_t do
        complete_frame(t);
      end;
    end;
  end;
end;

-- RULES: SEQUENCER AND READER

rule "fsync_frame"
  sequencer = SEQUENCER_BLANK
==>
begin
  for t: tile_t do
    alias tl: tile[t] do
      if tl.reader = READER_SAMPLED | tl.reader = READER_ROWS then
        error "fsync_frame in the middle of a panel frame";
      end;
      tl.candidate := BUFFERS;
      for b: buffer_t do
        if tl.store[b].in_progress then
          tl.candidate := b;
        end;
      end;
      tl.candidate_rows := global_rows;
      tl.reader := READER_SAMPLED;
    end;
  end;
  sequencer := SEQUENCER_SAMPLED;
end;

ruleset accept: boolean do
  rule "decision after the aligned sample"
    sequencer = SEQUENCER_SAMPLED
  ==>
  begin
    for t: tile_t do
      if tile[t].reader = READER_SAMPLED then
        decide(t, accept);
      elsif tile[t].reader != READER_RESET then
        error "decision with no sample";
      end;
    end;
    sequencer := SEQUENCER_ROWS;
    panel_row := 0;
  end;
end;

rule "fsync_line of a slice row's first line"
  sequencer = SEQUENCER_ROWS
==>
begin
  for t: tile_t do
    if tile[t].reader = READER_ROWS then
      if tile[t].row != panel_row then
        error "row fsync out of order";
      end;
      row_check(t, panel_row);
    elsif tile[t].reader != READER_RESET then
      error "row fsync outside a panel frame";
    end;
  end;

  if tile[0].d = BUFFERS | tile[1].d = BUFFERS then
    assert tile[0].d = tile[1].d "one tile black, the other not";
  else
    assert same[tile[0].d][tile[1].d] "tiles show different frames in one row";
  end;

  if panel_row + 1 = ROWS then
    sequencer := SEQUENCER_BLANK;
    undefine panel_row;
  else
    panel_row := panel_row + 1;
  end;
end;

-- RULES: RESET

ruleset own_chunk_to_come: boolean do
  rule "rst_n"
    !own_chunk_to_come | (source_active & source_rows = 0)
  ==>
  begin
    for t: tile_t do
      clear_tile(t);
    end;
    seen := false;
    global_rows := 0;
    tile[1].own_pending := own_chunk_to_come;
  end;
end;

startstate
begin
  source_active := false;
  source_rows := 0;
  for b: buffer_t do
    for c: buffer_t do
      same[b][c] := false;
    end;
  end;
  seen := false;
  global_rows := 0;
  sequencer := SEQUENCER_BLANK;
  undefine panel_row;
  for t: tile_t do
    clear_tile(t);
  end;
end;

-- INVARIANTS

invariant "writer never holds N"
  forall t: tile_t do
    tile[t].n = BUFFERS | !tile[t].store[tile[t].n].in_progress
  end;

invariant "N is complete"
  forall t: tile_t do
    tile[t].n = BUFFERS | tile[t].store[tile[t].n].complete
  end;

invariant "one frame in progress"
  forall t: tile_t do
    forall b: buffer_t do
      forall c: buffer_t do
        b = c | !(tile[t].store[b].in_progress & tile[t].store[c].in_progress)
      end
    end
  end;
