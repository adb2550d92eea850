const
  BUFFERS: 3;
  WORDS: 4;                     -- words a frame
  QUEUE: 2;                     -- write queue entries
  ARRIVAL: 4;                   -- clk_half cycles between ingress words at the peak rate
  START_WAIT: 6;                -- cycles from a first word at the head to its frame start
  HEAD_WAIT: 7;                 -- longest wait of a queue head
  INDEXES: 8;                   -- ghost word numbers, modulo

type
  buffer_t: 0..BUFFERS-1;
  choice_t: 0..BUFFERS;         -- BUFFERS stands for none
  word_t: 0..WORDS;
  slot_t: 0..QUEUE-1;
  count_t: 0..QUEUE;
  gap_t: 0..ARRIVAL-1;
  index_t: 0..INDEXES-1;
  wait_t: 0..HEAD_WAIT;
  start_t: 0..START_WAIT;

  entry_r: record
    index: index_t;
    first: boolean;
  end;

var
  -- ingress and write queue
  gap: gap_t;                   -- cycles since the last word, saturating
  source_word: word_t;          -- words of the current source frame sent
  source_index: index_t;
  queue: array[slot_t] of entry_r;
  queue_count: count_t;
  head_wait: wait_t;

  -- frame start event
  start_pending: boolean;       -- first word sent, frame start not yet processed
  start_age: start_t;
  armed: boolean;
  next_buffer: choice_t;

  -- writer
  target: choice_t;
  written: array[buffer_t] of word_t;
  expect_index: index_t;

  -- reader
  display: choice_t;            -- D
  read_address: word_t;
  read_issued: boolean;         -- store_read register
  read_buffer: choice_t;

-- HELPERS

procedure push(first: boolean);
begin
  if queue_count = QUEUE then
    error "write queue overflow";
  end;
  queue[queue_count].index := source_index;
  queue[queue_count].first := first;
  queue_count := queue_count + 1;
  source_index := (source_index + 1) % INDEXES;
end;

procedure pop();
begin
  if queue_count = 2 then
    queue[0] := queue[1];
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

function read_allowed(b: buffer_t; a: word_t): boolean;
begin
  return b != target | written[b] > a;
end;

-- ONE CLK_HALF CYCLE
-- send: an ingress word arrives at the queue; new_frame: it is a first word;
-- start: the frame start event is processed; choose: buffer for the new frame;
-- request: the reader wants a word; space: the rate buffer has room.

ruleset send: boolean; new_frame: boolean; start: boolean; choose: buffer_t;
        request: boolean; space: boolean do
  rule "clk_half cycle"
    (send -> gap = ARRIVAL - 1) &
    (new_frame -> send & !start_pending) &
    (!send -> new_frame = false) &
    (send & !new_frame -> source_word < WORDS & source_word > 0) &
    (start -> start_pending) &
    (start_pending & start_age = START_WAIT -> start) &
    (start -> choose != display) &
    (!start -> choose = 0) &
    (!request -> space = false)
  ==>
  var write_now: boolean;
  var write_buffer: choice_t;
  var issue: boolean;
  begin
    -- write pop, read wins on one buffer
    write_now := false;
    write_buffer := BUFFERS;
    if queue_count > 0 then
      if queue[0].first then
        if armed then
          write_buffer := next_buffer;
        end;
      else
        write_buffer := target;
      end;
      if write_buffer != BUFFERS & !(read_issued & read_buffer = write_buffer) then
        write_now := true;
      end;
    end;

    if read_issued & write_now then
      assert read_buffer != write_buffer "read and write on one buffer in one cycle";
    end;

    -- frame store update
    if write_now then
      assert queue[0].index = expect_index "write lost or out of order";
      expect_index := (expect_index + 1) % INDEXES;
      if queue[0].first then
        target := next_buffer;
        written[target] := 0;
        armed := false;
        undefine next_buffer;
      end;
      assert written[target] < WORDS "write past the frame";
      written[target] := written[target] + 1;
      pop();
      head_wait := 0;
    elsif queue_count > 0 then
      assert head_wait < HEAD_WAIT "write starved";
      head_wait := head_wait + 1;
    end;

    -- reader issue, one read every second cycle
    issue := false;
    if request & space & !read_issued & display != BUFFERS then
      if read_address < WORDS & read_allowed(display, read_address) then
        issue := true;
      end;
    end;
    if read_issued then
      read_address := read_address + 1;
    end;
    read_issued := issue;
    if issue then
      read_buffer := display;
    else
      undefine read_buffer;
    end;

    -- frame start event
    if start then
      next_buffer := choose;
      armed := true;
      start_pending := false;
      undefine start_age;
    elsif start_pending then
      start_age := start_age + 1;
    end;

    -- ingress arrival
    if send then
      if new_frame then
        source_word := 1;
        start_pending := true;
        start_age := 0;
      else
        source_word := source_word + 1;
      end;
      push(new_frame);
      gap := 0;
    elsif gap < ARRIVAL - 1 then
      gap := gap + 1;
    end;
  end;
end;

-- the reader moves to another buffer between reads (new panel frame, fallback)
ruleset b: buffer_t do
  rule "reader takes a buffer"
    !read_issued & b != display &
    (b = target -> written[b] >= 2) &
    (armed -> b != next_buffer)
  ==>
  begin
    display := b;
    read_address := 0;
  end;
end;

startstate
begin
  gap := ARRIVAL - 1;
  source_word := 0;
  source_index := 0;
  for s: slot_t do
    undefine queue[s];
  end;
  queue_count := 0;
  head_wait := 0;
  start_pending := false;
  undefine start_age;
  armed := false;
  undefine next_buffer;
  target := BUFFERS;
  for b: buffer_t do
    written[b] := 0;
  end;
  expect_index := 0;
  display := BUFFERS;
  read_address := 0;
  read_issued := false;
  undefine read_buffer;
end;

invariant "queue within its two entries"
  queue_count <= QUEUE;
