-- WCC slice pipeline model

-- One set of two ways, two tags, two buffers and lines of two one-byte
-- halves. Sizes are cut from the design's to keep a run under five minutes:
-- four writes, two markers and closing markers, input buffer 2 of 4, order
-- tokens 4 of 8 and drain credits 2 of 4. The drain wait bound is 2 rather
-- than 4, so that a held write is reached within the write budget. Input
-- credits return at once, which only widens the arrival patterns.
const
  WAYS: 2;
  TAGS: 2;
  BUFFERS: 2;
  BYTES: 2;
  WRITES: 4;
  MARKERS: 2;
  INPUT_DEPTH: 2;
  ORDER_DEPTH: 4;
  VICTIM_DEPTH: 2;
  SNAPSHOTS: 2;
  DRAIN_CREDITS: 2;
  DRAIN_WAIT: 2;
  ONE_WAY: false;
  ZERO_WRITES: false;

type
  way_t: 0..WAYS-1;
  tag_t: scalarset(TAGS);
  buf_t: scalarset(BUFFERS);
  byte_t: scalarset(BYTES);
  wid_t: 0..WRITES;
  mask_t: array[byte_t] of boolean;

  -- bytes of a line, each the write whose value it holds (0 is no write)
  data_t: array[byte_t] of wid_t;

  -- tag macro row of the one set
  trow_t: record
    tag: array[way_t] of tag_t;
    older: way_t;
  end;

  line_state_t: record
    valid: boolean;
    pending: boolean;
    buf: buf_t;
  end;

  kind_t: enum { WRITE, MARKER, DRAIN };

  op_t: record
    kind: kind_t;
    tag: tag_t;
    half: byte_t;
    buf: buf_t;
    be: boolean;
    id: wid_t;
    older: wid_t;
    way: way_t;
  end;

  action_t: enum { HIT, ALLOC, THROUGH };

  s2_t: record
    valid: boolean;
    op: op_t;
    t_read: trow_t;
  end;

  s3_t: record
    valid: boolean;
    op: op_t;
    action: action_t;
    victim: boolean;
    line_tag: tag_t;
    wrote_t: boolean;
    t_row: trow_t;
    m_read: mask_t;
    marks: array[way_t] of boolean;
  end;

  load_t: enum { NO_LOAD, CAPTURE_LOAD, DRAIN_LOAD };

  s4_t: record
    valid: boolean;
    m_write: boolean;
    way: way_t;
    merged: mask_t;
    load: load_t;
    own_data: boolean;
    line_tag: tag_t;
    mask: mask_t;
    data: data_t;
    ghost: data_t;
  end;

  s5_t: record
    valid: boolean;
    way: way_t;
    merged: mask_t;
  end;

  full_load_t: record
    valid: boolean;
    line_tag: tag_t;
    ghost: data_t;
  end;

  token_kind_t: enum { FULL, CAPTURE, FLUSH };

  token_t: record
    kind: token_kind_t;
    way: way_t;
    line_tag: tag_t;
    marks: array[way_t] of boolean;
    buf: buf_t;
    older: wid_t;
    in_flight: 0..WAYS;
  end;

  order_t: record
    count: 0..ORDER_DEPTH;
    entry: array[0..ORDER_DEPTH-1] of token_t;
  end;

  victim_t: record
    line_tag: tag_t;
    mask: mask_t;
    data: data_t;
    ghost: data_t;
  end;

  victims_t: record
    count: 0..VICTIM_DEPTH;
    entry: array[0..VICTIM_DEPTH-1] of victim_t;
  end;

  input_t: record
    count: 0..INPUT_DEPTH;
    entry: array[0..INPUT_DEPTH-1] of op_t;
  end;

  -- ghost record of a write
  write_t: record
    tag: tag_t;
    half: byte_t;
    buf: buf_t;
    undrained: boolean;
    flush_epoch: 0..MARKERS;
  end;

var
  -- macros and line state flops
  t_macro: trow_t;
  m_macro: array[way_t] of mask_t;
  d_macro: array[way_t] of data_t;
  line_state: array[way_t] of line_state_t;

  -- pipeline registers
  input: input_t;
  s2: s2_t;
  s3: s3_t;
  s4: s4_t;
  s5: s5_t;
  d_read: data_t;
  full_load: full_load_t;

  -- drain engine
  order: order_t;
  victims: victims_t;
  drain_credit: 0..DRAIN_CREDITS;
  credit_owed: 0..DRAIN_CREDITS;
  drain_wait: 0..DRAIN_WAIT;

  -- reference
  reference: array[way_t] of data_t;
  writes: array[1..WRITES] of write_t;
  next_id: wid_t;
  markers_sent: 0..MARKERS;
  own_markers: array[buf_t] of 0..MARKERS;
  memory: array[tag_t] of data_t;

-- enables of a write as a line mask
function enables(op: op_t): mask_t;
var m: mask_t;
begin
  for b: byte_t do
    m[b] := op.be & b = op.half;
  endfor;
  return m;
end;

-- true when every byte of a mask is set
function mask_full(m: mask_t): boolean;
begin
  return forall b: byte_t do m[b] endforall;
end;

-- Select the stored mask of a line: the merged mask of the youngest of S4
-- and S5 that wrote the same way, else the mask macro's read data.
function stored_mask(w: way_t; m_read: mask_t): mask_t;
begin
  if s4.valid & s4.m_write then
    if s4.way = w then
      return s4.merged;
    endif;
  endif;
  if s5.valid then
    if s5.way = w then
      return s5.merged;
    endif;
  endif;
  return m_read;
end;

-- true when a marker is anywhere in the slice
function marker_in_flight(): boolean;
begin
  return (exists i: 0..INPUT_DEPTH-1 do i < input.count & input.entry[i].kind = MARKER endexists)
    | (s2.valid & s2.op.kind = MARKER)
    | (s3.valid & s3.op.kind = MARKER)
    | (exists i: 0..ORDER_DEPTH-1 do i < order.count & order.entry[i].kind = FLUSH endexists);
end;

-- true when the slice is empty and every byte has left
function all_drained(): boolean;
begin
  return next_id = WRITES
    & (forall i: 1..WRITES do !writes[i].undrained endforall)
    & input.count = 0 & !s2.valid & !s3.valid & !s4.valid & !full_load.valid
    & order.count = 0 & victims.count = 0;
end;

-- count the flush tokens in the order queue
function flush_tokens(): 0..ORDER_DEPTH;
var n: 0..ORDER_DEPTH;
begin
  n := 0;
  for i := 0 to ORDER_DEPTH - 1 do
    if i < order.count then
      if order.entry[i].kind = FLUSH then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Check whether an operation can reserve what it may need later. Tokens
-- and entries freed at this edge count only from the next cycle.
function can_issue(op: op_t): boolean;
var tokens: 0..ORDER_DEPTH + 3;
var entries: 0..VICTIM_DEPTH + 4;
var snapshots: 0..ORDER_DEPTH + 3;
begin
  tokens := order.count + 1;
  entries := victims.count + 1;
  snapshots := flush_tokens() + 1;
  if s2.valid & s2.op.kind != DRAIN then
    tokens := tokens + 1;
  endif;
  if s3.valid & s3.op.kind != DRAIN then
    tokens := tokens + 1;
  endif;
  if s2.valid & s2.op.kind = WRITE then
    entries := entries + 1;
  endif;
  if s3.valid & s3.op.kind = WRITE then
    if s3.victim | s3.action = THROUGH then
      entries := entries + 1;
    endif;
  endif;
  if s4.valid & s4.load = CAPTURE_LOAD then
    entries := entries + 1;
  endif;
  if s2.valid & s2.op.kind = MARKER then
    snapshots := snapshots + 1;
  endif;
  if s3.valid & s3.op.kind = MARKER then
    snapshots := snapshots + 1;
  endif;
  if op.kind = WRITE then
    return tokens <= ORDER_DEPTH & entries <= VICTIM_DEPTH;
  else
    return tokens <= ORDER_DEPTH & snapshots <= SNAPSHOTS;
  endif;
end;

-- Load the drain register, which sends the line, and check it against the
-- reference line.
procedure send_line(line_tag: tag_t; mask: mask_t; data: data_t; ghost: data_t);
var x: wid_t;
begin
  credit_owed := credit_owed + 1;
  for b: byte_t do
    assert mask[b] = (ghost[b] != 0) "drained mask differs from the reference";
    if mask[b] then
      assert data[b] = ghost[b] "drained byte differs from the reference";
      x := ghost[b];
      assert writes[x].tag = line_tag & writes[x].half = b "byte of another address";
      assert writes[x].undrained "byte drained twice";
      writes[x].undrained := false;
      assert memory[line_tag][b] < x "older data drained after newer data";
      memory[line_tag][b] := x;
    endif;
  endfor;
end;

-- push a token
procedure push_token(t: token_t);
begin
  assert order.count < ORDER_DEPTH "order queue overflow";
  order.entry[order.count] := t;
  order.count := order.count + 1;
end;

-- pop the head token
procedure pop_token();
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i + 1 < order.count then
      order.entry[i] := order.entry[i + 1];
    else
      undefine order.entry[i];
    endif;
  endfor;
  order.count := order.count - 1;
end;

-- pop the victim buffer head
procedure pop_victim();
begin
  for i := 0 to VICTIM_DEPTH - 1 do
    if i + 1 < victims.count then
      victims.entry[i] := victims.entry[i + 1];
    else
      undefine victims.entry[i];
    endif;
  endfor;
  victims.count := victims.count - 1;
end;

-- pop the input buffer head
procedure pop_input();
begin
  for i := 0 to INPUT_DEPTH - 1 do
    if i + 1 < input.count then
      input.entry[i] := input.entry[i + 1];
    else
      undefine input.entry[i];
    endif;
  endfor;
  input.count := input.count - 1;
end;

-- Advance the slice by one mclk edge. The op on the write pins is
-- arriving (or has_op is false), and credit is a dr_credit pulse.
procedure clock(has_op: boolean; arriving: op_t; credit: boolean);
var old_t: trow_t;
var old_m: array[way_t] of mask_t;
var old_d: array[way_t] of data_t;
var old_state: array[way_t] of line_state_t;
var old_reference: array[way_t] of data_t;
var old_read: data_t;
var head: token_t;
var head_valid: boolean;
var touched: array[way_t] of boolean;
var next2: s2_t;
var next3: s3_t;
var next4: s4_t;
var next5: s5_t;
var next_full: full_load_t;
var new_read: boolean;
var loaded: boolean;
var reads_d: boolean;
var full_forward: boolean;
var full_way: way_t;
var stored: mask_t;
var merged: mask_t;
var row: trow_t;
var way: 0..WAYS;
var hit: 0..WAYS;
var hits: 0..WAYS;
var free: 0..WAYS;
var usable: 0..WAYS;
var candidate: op_t;
var has_candidate: boolean;
var from_input: boolean;
var drain_ready: boolean;
var drain_issued: boolean;
var bypassed: boolean;
var t: token_t;
var v: victim_t;
var own: data_t;
begin
  -- sample every table as it is before the edge
  old_t := t_macro;
  old_m := m_macro;
  old_d := d_macro;
  old_state := line_state;
  old_reference := reference;
  old_read := d_read;
  head_valid := order.count > 0;
  if head_valid then
    head := order.entry[0];
  else
    undefine head;
  endif;
  for w: way_t do
    touched[w] := false;
  endfor;
  undefine next2;
  undefine next3;
  undefine next4;
  undefine next5;
  undefine next_full;
  next2.valid := false;
  next3.valid := false;
  next4.valid := false;
  next5.valid := false;
  next_full.valid := false;
  new_read := false;
  loaded := false;
  full_forward := false;
  reads_d := s3.valid & (s3.op.kind = DRAIN | (s3.op.kind = WRITE & s3.victim));

  -- S4 writes the mask macro and loads its line; S5 keeps the merged mask
  if s4.valid then
    if s4.m_write then
      m_macro[s4.way] := s4.merged;
      next5.valid := true;
      next5.way := s4.way;
      next5.merged := s4.merged;
    endif;
    if s4.load = DRAIN_LOAD then
      send_line(s4.line_tag, s4.mask, old_read, s4.ghost);
      loaded := true;
      assert head_valid & head.kind = FLUSH & head.in_flight > 0 "drain read without its flush token at the head";
      order.entry[0].in_flight := order.entry[0].in_flight - 1;
    elsif s4.load = CAPTURE_LOAD then
      assert victims.count < VICTIM_DEPTH "victim buffer overflow";
      v.line_tag := s4.line_tag;
      v.mask := s4.mask;
      v.ghost := s4.ghost;
      if s4.own_data then
        v.data := s4.data;
      else
        v.data := old_read;
      endif;
      victims.entry[victims.count] := v;
      victims.count := victims.count + 1;
    endif;
  endif;

  -- load the line that a FULL token read at the last edge
  if full_load.valid then
    assert !loaded "two lines loaded into the drain register at one edge";
    for b: byte_t do
      merged[b] := true;
    endfor;
    send_line(full_load.line_tag, merged, old_read, full_load.ghost);
    loaded := true;
  endif;

  -- drain engine acts on the head token
  if head_valid then
    if head.kind = FULL then
      if !reads_d & drain_credit > 0 then
        drain_credit := drain_credit - 1;
        d_read := old_d[head.way];
        new_read := true;
        next_full.valid := true;
        next_full.line_tag := head.line_tag;
        next_full.ghost := old_reference[head.way];
        assert !touched[head.way] "two line state updates at one edge";
        touched[head.way] := true;
        line_state[head.way].valid := false;
        line_state[head.way].pending := false;
        undefine line_state[head.way].buf;
        clear reference[head.way];
        pop_token();
      endif;
    elsif head.kind = CAPTURE then
      cover "captured line waits for a line from the data macros" victims.count > 0 & drain_credit > 0 & loaded;
      if victims.count > 0 & drain_credit > 0 & !loaded then
        drain_credit := drain_credit - 1;
        send_line(victims.entry[0].line_tag, victims.entry[0].mask, victims.entry[0].data, victims.entry[0].ghost);
        pop_victim();
        pop_token();
      endif;
    elsif (forall w: way_t do !head.marks[w] endforall) & head.in_flight = 0 then
      -- flush done: every older write of the buffer has left
      cover "flush done with a write of its buffer in the pipeline"
        s2.valid & s2.op.kind = WRITE & s2.op.buf = head.buf | s3.valid & s3.op.kind = WRITE & s3.op.buf = head.buf;
      for i: 1..WRITES do
        if i <= head.older then
          if writes[i].buf = head.buf then
            assert !writes[i].undrained "flush done before an older write of its buffer drained";
          endif;
        endif;
      endfor;
      pop_token();
    endif;
  endif;

  -- S3 merges, detects a full line and reads victims and flushed lines
  if s3.valid then
    if s3.op.kind = WRITE then
      if s3.action = THROUGH then
        undefine t;
        t.kind := CAPTURE;
        push_token(t);
        next4.valid := true;
        next4.m_write := false;
        next4.load := CAPTURE_LOAD;
        next4.own_data := true;
        next4.line_tag := s3.op.tag;
        next4.mask := enables(s3.op);
        for b: byte_t do
          if next4.mask[b] then
            own[b] := s3.op.id;
          else
            own[b] := 0;
          endif;
        endfor;
        next4.data := own;
        next4.ghost := own;
      else
        way := s3.op.way;
        stored := stored_mask(s3.op.way, s3.m_read);
        cover "merge takes the mask of S4" s4.valid & s4.m_write & s4.way = s3.op.way;
        cover "merge takes the mask of S5 with S4 on the same way"
          s4.valid & s4.m_write & s4.way = s3.op.way & s5.valid & s5.way = s3.op.way;
        cover "merge takes the mask of S5" s5.valid & s5.way = s3.op.way & !(s4.valid & s4.m_write & s4.way = s3.op.way);
        cover "new line while S4 or S5 holds the old line of its way"
          s3.action = ALLOC & (s4.valid & s4.m_write & s4.way = s3.op.way | s5.valid & s5.way = s3.op.way);
        if s3.action = ALLOC then
          merged := enables(s3.op);
        else
          merged := stored;
          if s3.op.be then
            merged[s3.op.half] := true;
          endif;
        endif;
        next4.valid := true;
        next4.m_write := true;
        next4.way := s3.op.way;
        next4.merged := merged;
        next4.load := NO_LOAD;

        -- read the victim at the edge of this write's data write
        if s3.victim then
          cover "victim mask from the S4 or S5 bypass"
            s4.valid & s4.m_write & s4.way = s3.op.way | s5.valid & s5.way = s3.op.way;
          d_read := old_d[s3.op.way];
          new_read := true;
          undefine t;
          t.kind := CAPTURE;
          push_token(t);
          next4.load := CAPTURE_LOAD;
          next4.own_data := false;
          next4.line_tag := s3.line_tag;
          next4.mask := stored;
          next4.ghost := old_reference[s3.op.way];
        endif;

        -- write the data macro and the reference line
        assert line_state[s3.op.way].valid "write merged into a line that has left";
        if s3.op.be then
          d_macro[s3.op.way][s3.op.half] := s3.op.id;
        endif;
        if s3.action = ALLOC then
          for b: byte_t do
            reference[s3.op.way][b] := 0;
          endfor;
        endif;
        if s3.op.be then
          if reference[s3.op.way][s3.op.half] != 0 then
            assert writes[reference[s3.op.way][s3.op.half]].flush_epoch = writes[s3.op.id].flush_epoch
              "write merged into a line across a flush of its buffer";
            writes[reference[s3.op.way][s3.op.half]].undrained := false;
          endif;
          reference[s3.op.way][s3.op.half] := s3.op.id;
        endif;

        -- queue a full line and forward it to S2
        if mask_full(merged) then
          assert !touched[s3.op.way] "two line state updates at one edge";
          touched[s3.op.way] := true;
          line_state[s3.op.way].pending := true;
          undefine t;
          t.kind := FULL;
          t.way := s3.op.way;
          t.line_tag := s3.op.tag;
          push_token(t);
          full_forward := true;
          full_way := s3.op.way;
          cover "full line forwarded to a lookup of its address"
            s2.valid & s2.op.kind = WRITE & s2.op.tag = s3.op.tag;
        endif;
      endif;
    elsif s3.op.kind = MARKER then
      undefine t;
      t.kind := FLUSH;
      t.marks := s3.marks;
      t.buf := s3.op.buf;
      t.older := s3.op.older;
      t.in_flight := 0;
      push_token(t);
    else
      d_read := old_d[s3.op.way];
      new_read := true;
      next4.valid := true;
      next4.m_write := false;
      next4.way := s3.op.way;
      next4.load := DRAIN_LOAD;
      next4.own_data := false;
      next4.line_tag := s3.line_tag;
      next4.mask := stored_mask(s3.op.way, s3.m_read);
      next4.ghost := old_reference[s3.op.way];
      assert !touched[s3.op.way] "two line state updates at one edge";
      touched[s3.op.way] := true;
      line_state[s3.op.way].valid := false;
      line_state[s3.op.way].pending := false;
      undefine line_state[s3.op.way].buf;
      clear reference[s3.op.way];
    endif;
  endif;
  if !new_read then
    undefine d_read;
  endif;

  -- S2 looks up the tags, with the row that S3 wrote at the last edge
  if s2.valid then
    next3.valid := true;
    next3.op := s2.op;
    next3.victim := false;
    next3.wrote_t := false;
    if s3.valid & s3.wrote_t then
      cover "lookup takes the tag row of S3" true;
      row := s3.t_row;
    else
      row := s2.t_read;
    endif;
    if s2.op.kind = WRITE then
      hit := WAYS;
      hits := 0;
      free := WAYS;
      usable := WAYS;
      for w: way_t do
        if old_state[w].valid & !old_state[w].pending & !(full_forward & full_way = w) then
          if row.tag[w] = s2.op.tag then
            hit := w;
            hits := hits + 1;
          elsif !ONE_WAY | w = 0 then
            if usable = WAYS | w = row.older then
              usable := w;
            endif;
          endif;
        endif;
        if !old_state[w].valid & free = WAYS & (!ONE_WAY | w = 0) then
          free := w;
        endif;
      endfor;
      assert hits <= 1 "two usable lines for one address";
      if hit < WAYS then
        if old_state[hit].buf = s2.op.buf then
          next3.action := HIT;
          way := hit;
        else
          cover "write evicts the line of another buffer that it hits" true;
          next3.action := ALLOC;
          next3.victim := true;
          way := hit;
        endif;
      elsif free < WAYS then
        next3.action := ALLOC;
        way := free;
      elsif usable < WAYS then
        cover "miss evicts the older usable way" true;
        next3.action := ALLOC;
        next3.victim := true;
        way := usable;
      else
        cover "write passes through with both ways pending" true;
        next3.action := THROUGH;
        way := WAYS;
      endif;
      if way < WAYS then
        next3.op.way := way;
        next3.m_read := old_m[way];
        if next3.victim then
          next3.line_tag := row.tag[way];
        endif;
      endif;

      -- allocate: tag row and line state at the end of S2
      if next3.action = ALLOC then
        row.tag[way] := s2.op.tag;
        row.older := (way + 1) % WAYS;
        t_macro := row;
        next3.wrote_t := true;
        next3.t_row := row;
        assert !touched[way] "two line state updates at one edge";
        touched[way] := true;
        line_state[way].valid := true;
        line_state[way].pending := false;
        line_state[way].buf := s2.op.buf;
      endif;
    elsif s2.op.kind = MARKER then
      for w: way_t do
        next3.marks[w] := old_state[w].valid & !old_state[w].pending & !(full_forward & full_way = w);
        if next3.marks[w] then
          next3.marks[w] := old_state[w].buf = s2.op.buf;
        endif;
        if next3.marks[w] then
          cover "marker marks a line" true;
          assert !touched[w] "two line state updates at one edge";
          touched[w] := true;
          line_state[w].pending := true;
        endif;
      endfor;
    else
      assert old_state[s2.op.way].valid & old_state[s2.op.way].pending "drain of a line that is not pending";
      next3.line_tag := row.tag[s2.op.way];
      next3.m_read := old_m[s2.op.way];
    endif;
  endif;

  -- S1 issues the input head, the op on the pins, or a flush drain
  has_candidate := input.count > 0 | has_op;
  from_input := input.count > 0;
  if from_input then
    candidate := input.entry[0];
  elsif has_op then
    candidate := arriving;
  else
    undefine candidate;
  endif;
  drain_ready := false;
  if head_valid & drain_credit > 0 then
    if head.kind = FLUSH then
      drain_ready := exists w: way_t do head.marks[w] endexists;
    endif;
  endif;
  drain_issued := false;
  bypassed := false;
  if drain_ready & (!has_candidate | drain_wait = DRAIN_WAIT) then
    cover "drain takes S1 after waiting" has_candidate;
    drain_issued := true;
  elsif drain_ready & has_candidate then
    drain_issued := !can_issue(candidate);
  endif;
  if drain_issued then
    -- issue a drain of the lowest marked way
    way := WAYS;
    for w: way_t do
      if head.marks[w] & way = WAYS then
        way := w;
      endif;
    endfor;
    order.entry[0].marks[way] := false;
    order.entry[0].in_flight := order.entry[0].in_flight + 1;
    drain_credit := drain_credit - 1;
    drain_wait := 0;
    next2.valid := true;
    undefine next2.op;
    next2.op.kind := DRAIN;
    next2.op.way := way;
    next2.t_read := old_t;
  elsif has_candidate then
    if can_issue(candidate) then
      next2.valid := true;
      next2.op := candidate;
      next2.t_read := old_t;
      if from_input then
        pop_input();
      else
        bypassed := true;
      endif;
    endif;
    if drain_ready & drain_wait < DRAIN_WAIT then
      drain_wait := drain_wait + 1;
    endif;
  endif;
  if !drain_ready then
    drain_wait := 0;
  endif;

  -- store the op on the pins unless it went straight to S2
  if has_op & !bypassed then
    assert input.count < INPUT_DEPTH "input buffer overflow";
    input.entry[input.count] := arriving;
    input.count := input.count + 1;
  endif;

  -- take a returned drain credit
  if credit then
    assert credit_owed > 0 & drain_credit < DRAIN_CREDITS "drain credit returned that was never spent";
    credit_owed := credit_owed - 1;
    drain_credit := drain_credit + 1;
  endif;

  s2 := next2;
  s3 := next3;
  s4 := next4;
  s5 := next5;
  full_load := next_full;
end;

-- Reset with the mask macro full of ones and one tag in both ways of the
-- tag macro, so that a lookup or merge that uses a row it should not use
-- shows up as a wrong or stale byte. In one-way mode way 1 is never
-- written, so its tag stays undefined rather than split every state.
ruleset g: tag_t do startstate
begin
  for w: way_t do
    if ONE_WAY & w != 0 then
      undefine t_macro.tag[w];
    else
      t_macro.tag[w] := g;
    endif;
  endfor;
  t_macro.older := 0;
  for w: way_t do
    for b: byte_t do
      m_macro[w][b] := true;
      d_macro[w][b] := 0;
    endfor;
    line_state[w].valid := false;
    line_state[w].pending := false;
    undefine line_state[w].buf;
  endfor;
  input.count := 0;
  undefine input.entry;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  undefine s5;
  s5.valid := false;
  undefine d_read;
  undefine full_load;
  full_load.valid := false;
  order.count := 0;
  undefine order.entry;
  victims.count := 0;
  undefine victims.entry;
  drain_credit := DRAIN_CREDITS;
  credit_owed := 0;
  drain_wait := 0;
  clear reference;
  undefine writes;
  next_id := 0;
  markers_sent := 0;
  for b: buf_t do
    own_markers[b] := 0;
  endfor;
  for k: tag_t do
    for b: byte_t do
      memory[k][b] := 0;
    endfor;
  endfor;
end;
end;

ruleset credit: boolean do
  rule "idle cycle"
  !credit | credit_owed > 0
  ==>
  var op: op_t;
  begin
  undefine op;
  clock(false, op, credit);
  end;
end;

ruleset g: tag_t; h: byte_t; b: buf_t; e: boolean; credit: boolean do
  rule "write cycle"
    next_id < WRITES & input.count < INPUT_DEPTH & (ZERO_WRITES | e)
    & (!credit | credit_owed > 0)
  ==>
  var op: op_t;
  begin
    next_id := next_id + 1;
    writes[next_id].tag := g;
    writes[next_id].half := h;
    writes[next_id].buf := b;
    writes[next_id].undrained := e;
    writes[next_id].flush_epoch := own_markers[b];
    undefine op;
    op.kind := WRITE;
    op.tag := g;
    op.half := h;
    op.buf := b;
    op.be := e;
    op.id := next_id;
    clock(true, op, credit);
  end;
end;

-- A closing marker may flush a buffer that still holds bytes once the
-- writes are spent, so that every run can end with all bytes drained.
ruleset b: buf_t; credit: boolean do
  rule "marker cycle"
    input.count < INPUT_DEPTH & (!credit | credit_owed > 0)
    & (markers_sent < MARKERS
       | (next_id = WRITES & !marker_in_flight()
          & exists i: 1..WRITES do writes[i].buf = b & writes[i].undrained endexists))
  ==>
  var op: op_t;
  begin
    if markers_sent < MARKERS then
      markers_sent := markers_sent + 1;
      own_markers[b] := own_markers[b] + 1;
    endif;
    undefine op;
    op.kind := MARKER;
    op.buf := b;
    op.older := next_id;
    clock(true, op, credit);
  end;
end;

invariant "pending lines are valid"
  forall w: way_t do line_state[w].pending -> line_state[w].valid endforall;

-- The clock can always tick, so a deadlock shows as a state from which the
-- drained state cannot be reached.
liveness "every byte drains"
  all_drained();
