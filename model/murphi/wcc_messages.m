-- WCC message model

-- Sizes are cut from the design's to keep a run under five minutes: three
-- writes, two flushes and closing flushes, input credits 2 of 4, order
-- tokens 3 of 8, one victim entry of 2 and one drain credit of 4. A line
-- has one byte a half. Writes without enables are left out, since they
-- triple the run time. Line B shares slice 0 and its set with line A, or
-- with LINE_B_SLICE at 1 has slice 1 to itself.
const
  PORTS: 2;
  SLICES: 2;
  BUFFERS: 2;
  BYTES: 2;
  WAYS: 2;
  PORT0_WRITES: 1;
  PORT1_WRITES: 2;
  WRITES: 3;
  FLUSHES: 2;
  SKID_DEPTH: 2;
  FLUSH_DEPTH: 2;
  SLICE_CREDITS: 2;
  ORDER_DEPTH: 3;
  VICTIM_DEPTH: 1;
  SNAPSHOTS: 2;
  DRAIN_CREDITS: 1;
  LINES: 2;
  LINE_B_SLICE: 0;
  ZERO_WRITES: false;

type
  port_t: 0..PORTS-1;
  slice_t: 0..SLICES-1;
  line_id_t: 0..LINES-1;
  buf_t: scalarset(BUFFERS);
  byte_t: scalarset(BYTES);
  way_t: 0..WAYS-1;
  wid_t: 0..WRITES;
  count_t: 0..WRITES;
  serial_t: 0..FLUSH_DEPTH-1;
  enables_t: array[byte_t] of boolean;

  -- bytes of a line, each the write whose value it holds (0 is a clear mask bit)
  line_t: array[byte_t] of wid_t;

  -- ghost record of an accepted write
  write_t: record
    port: port_t;
    line: line_id_t;
    buf: buf_t;
    be: enables_t;
    epoch: 0..FLUSHES;
    own_epoch: 0..FLUSHES;
    undrained: enables_t;
  end;

  skid_t: record
    count: 0..SKID_DEPTH;
    entry: array[0..SKID_DEPTH-1] of wid_t;
  end;

  flush_t: record
    buf: buf_t;
    accepted: array[port_t] of count_t;
    older: wid_t;
    issued: boolean;
    done: array[slice_t] of boolean;
    serial: serial_t;
  end;

  flush_queue_t: record
    count: 0..FLUSH_DEPTH;
    entry: array[0..FLUSH_DEPTH-1] of flush_t;
  end;

  message_kind_t: enum { WRITE, MARKER };

  message_t: record
    kind: message_kind_t;
    id: wid_t;
    buf: buf_t;
    serial: serial_t;
  end;

  input_t: record
    count: 0..SLICE_CREDITS;
    entry: array[0..SLICE_CREDITS-1] of message_t;
  end;

  frame_t: record
    valid: boolean;
    pending: boolean;
    tag: line_id_t;
    buf: buf_t;
    data: line_t;
  end;

  token_kind_t: enum { FULL, CAPTURE, FLUSH };

  token_t: record
    kind: token_kind_t;
    way: way_t;
    marks: array[way_t] of boolean;
    serial: serial_t;
  end;

  order_t: record
    count: 0..ORDER_DEPTH;
    entry: array[0..ORDER_DEPTH-1] of token_t;
  end;

  victim_t: record
    tag: line_id_t;
    buf: buf_t;
    data: line_t;
  end;

  victims_t: record
    count: 0..VICTIM_DEPTH;
    entry: array[0..VICTIM_DEPTH-1] of victim_t;
  end;

var
  writes: array[1..WRITES] of write_t;
  next_id: wid_t;
  accepted: array[port_t] of count_t;
  granted: array[port_t] of count_t;
  flushes_accepted: 0..FLUSHES;
  own_flushes: array[buf_t] of 0..FLUSHES;

  skid: array[port_t] of skid_t;
  slice_credit: array[slice_t] of 0..SLICE_CREDITS;
  flush_queue: flush_queue_t;

  input: array[slice_t] of input_t;
  frame: array[slice_t] of array[way_t] of frame_t;
  older_way: array[slice_t] of way_t;
  order: array[slice_t] of order_t;
  victims: array[slice_t] of victims_t;
  snapshots: array[slice_t] of 0..SNAPSHOTS;
  drain_credit: array[slice_t] of 0..DRAIN_CREDITS;
  credit_owed: array[slice_t] of 0..DRAIN_CREDITS;

  memory: array[line_id_t] of line_t;

-- slice of a line address
function slice_of(l: line_id_t): slice_t;
begin
  if l = 0 then
    return 0;
  else
    return LINE_B_SLICE;
  endif;
end;

-- write budget of a port
function budget(p: port_t): count_t;
begin
  if p = 0 then
    return PORT0_WRITES;
  else
    return PORT1_WRITES;
  endif;
end;

-- order of two writes to one byte: y must be applied after x
function newer(y: wid_t; x: wid_t): boolean;
begin
  return (writes[y].port = writes[x].port & y > x) | writes[y].epoch > writes[x].epoch;
end;

-- index of the oldest flush not yet issued, FLUSH_DEPTH if none
function oldest_unissued(): 0..FLUSH_DEPTH;
begin
  for i := 0 to FLUSH_DEPTH - 1 do
    if i < flush_queue.count then
      if !flush_queue.entry[i].issued then
        return i;
      endif;
    endif;
  endfor;
  return FLUSH_DEPTH;
end;

-- true when a line holds every byte
function line_full(l: line_t): boolean;
begin
  return forall b: byte_t do l[b] != 0 endforall;
end;

-- true when every write has been accepted and every byte has left
function all_drained(): boolean;
begin
  return accepted[0] = PORT0_WRITES & accepted[1] = PORT1_WRITES
    & forall i: 1..WRITES do forall b: byte_t do !writes[i].undrained[b] endforall endforall;
end;

-- drop a byte that a younger write of the same line overwrote
procedure supersede(x: wid_t; y: wid_t; b: byte_t);
begin
  assert writes[x].own_epoch = writes[y].own_epoch "write merged into a line across a flush of its buffer";
  writes[x].undrained[b] := false;
end;

-- send one line to the channel and check it against the writes
procedure send_line(s: slice_t; tag: line_id_t; owner: buf_t; l: line_t);
var x: wid_t;
var y: wid_t;
begin
  assert drain_credit[s] > 0 "line sent without a drain credit";
  drain_credit[s] := drain_credit[s] - 1;
  credit_owed[s] := credit_owed[s] + 1;
  for b: byte_t do
    x := l[b];
    if x != 0 then
      assert writes[x].line = tag "byte of another line";
      assert writes[x].buf = owner "byte of another buffer in the line";
      assert writes[x].be[b] "byte that its write did not enable";
      assert writes[x].undrained[b] "byte drained twice or after it was overwritten";
      writes[x].undrained[b] := false;
      y := memory[tag][b];
      if y != 0 then
        assert !newer(y, x) "older data drained after newer data";
      endif;
      memory[tag][b] := x;
    endif;
  endfor;
end;

-- free a frame
procedure free_frame(s: slice_t; w: way_t);
begin
  frame[s][w].valid := false;
  frame[s][w].pending := false;
  undefine frame[s][w].tag;
  undefine frame[s][w].buf;
  undefine frame[s][w].data;
end;

-- push a token into a slice's order queue
procedure push_token(s: slice_t; t: token_t);
begin
  assert order[s].count < ORDER_DEPTH "order queue overflow";
  order[s].entry[order[s].count] := t;
  order[s].count := order[s].count + 1;
end;

-- pop the head token
procedure pop_token(s: slice_t);
begin
  for i := 0 to ORDER_DEPTH - 1 do
    if i + 1 < order[s].count then
      order[s].entry[i] := order[s].entry[i + 1];
    else
      undefine order[s].entry[i];
    endif;
  endfor;
  order[s].count := order[s].count - 1;
end;

-- capture a line in the victim buffer and queue it
procedure capture(s: slice_t; tag: line_id_t; owner: buf_t; l: line_t);
var t: token_t;
begin
  assert victims[s].count < VICTIM_DEPTH "victim buffer overflow";
  victims[s].entry[victims[s].count].tag := tag;
  victims[s].entry[victims[s].count].buf := owner;
  victims[s].entry[victims[s].count].data := l;
  victims[s].count := victims[s].count + 1;
  undefine t;
  t.kind := CAPTURE;
  push_token(s, t);
end;

-- Pop the head of a slice's input buffer and return its credit. The credit
-- reaches the arbiter at once, which only widens what the arbiter may do.
procedure pop_input(s: slice_t);
begin
  for i := 0 to SLICE_CREDITS - 1 do
    if i + 1 < input[s].count then
      input[s].entry[i] := input[s].entry[i + 1];
    else
      undefine input[s].entry[i];
    endif;
  endfor;
  input[s].count := input[s].count - 1;
  if slice_credit[s] = SLICE_CREDITS then
    error "input credit returned that was never spent";
  endif;
  slice_credit[s] := slice_credit[s] + 1;
end;

-- deliver a message to a slice's input buffer
procedure push_input(s: slice_t; m: message_t);
begin
  assert input[s].count < SLICE_CREDITS "write or marker sent to a slice without an input credit";
  input[s].entry[input[s].count] := m;
  input[s].count := input[s].count + 1;
end;

-- accept a flush into the queue
procedure accept_flush(b: buf_t);
var i: 0..FLUSH_DEPTH;
begin
  i := flush_queue.count;
  flush_queue.entry[i].buf := b;
  for p: port_t do
    flush_queue.entry[i].accepted[p] := accepted[p];
  endfor;
  flush_queue.entry[i].older := next_id;
  flush_queue.entry[i].issued := false;
  for s: slice_t do
    flush_queue.entry[i].done[s] := false;
  endfor;
  flush_queue.entry[i].serial := i;
  flush_queue.count := i + 1;
end;

-- Count flush serials from the oldest unacknowledged flush, so that equal
-- states after different numbers of flushes are one state.
procedure renumber_flushes();
begin
  for i := 0 to FLUSH_DEPTH - 1 do
    if i < flush_queue.count then
      flush_queue.entry[i].serial := flush_queue.entry[i].serial - 1;
    endif;
  endfor;
  for s: slice_t do
    for i := 0 to SLICE_CREDITS - 1 do
      if i < input[s].count then
        if input[s].entry[i].kind = MARKER then
          input[s].entry[i].serial := input[s].entry[i].serial - 1;
        endif;
      endif;
    endfor;
    for i := 0 to ORDER_DEPTH - 1 do
      if i < order[s].count then
        if order[s].entry[i].kind = FLUSH then
          order[s].entry[i].serial := order[s].entry[i].serial - 1;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Credit a flush done pulse to the oldest issued flush that this slice has
-- not reported yet, and acknowledge the oldest flush once every slice has
-- reported it. The pulse reaches the queue at once. A pulse that no flush
-- waits for is an error.
procedure receive_done(s: slice_t; serial: serial_t);
var found: boolean;
begin
  found := false;
  for i := 0 to FLUSH_DEPTH - 1 do
    if !found & i < flush_queue.count then
      if flush_queue.entry[i].issued & !flush_queue.entry[i].done[s] then
        found := true;
        flush_queue.entry[i].done[s] := true;
        assert flush_queue.entry[i].serial = serial "flush done credited to another flush";
      endif;
    endif;
  endfor;
  if !found then
    error "flush done with no issued flush waiting for it";
  endif;
  cover "flush done credited while the other slice still owes an older flush"
    flush_queue.count = 2 & flush_queue.entry[1].done[s] & exists k: slice_t do !flush_queue.entry[0].done[k] endexists;

  -- acknowledge the oldest flush
  if forall k: slice_t do flush_queue.entry[0].done[k] endforall then
    assert flush_queue.entry[0].serial = 0 "flushes acknowledged out of order";
    for i: 1..WRITES do
      if i <= flush_queue.entry[0].older then
        if writes[i].buf = flush_queue.entry[0].buf then
          assert forall b: byte_t do !writes[i].undrained[b] endforall "flush acknowledged before an older write of its buffer drained";
        endif;
      endif;
    endfor;
    for i := 0 to FLUSH_DEPTH - 1 do
      if i + 1 < flush_queue.count then
        flush_queue.entry[i] := flush_queue.entry[i + 1];
      else
        undefine flush_queue.entry[i];
      endif;
    endfor;
    flush_queue.count := flush_queue.count - 1;
    renumber_flushes();
  endif;
end;

startstate
begin
  undefine writes;
  next_id := 0;
  for p: port_t do
    accepted[p] := 0;
    granted[p] := 0;
    skid[p].count := 0;
    undefine skid[p].entry;
  endfor;
  flushes_accepted := 0;
  for b: buf_t do
    own_flushes[b] := 0;
  endfor;
  flush_queue.count := 0;
  undefine flush_queue.entry;
  for s: slice_t do
    slice_credit[s] := SLICE_CREDITS;
    input[s].count := 0;
    undefine input[s].entry;
    for w: way_t do
      free_frame(s, w);
    endfor;
    older_way[s] := 0;
    order[s].count := 0;
    undefine order[s].entry;
    victims[s].count := 0;
    undefine victims[s].entry;
    snapshots[s] := 0;
    drain_credit[s] := DRAIN_CREDITS;
    credit_owed[s] := 0;
  endfor;
  for l: line_id_t do
    for b: byte_t do
      memory[l][b] := 0;
    endfor;
  endfor;
end;

-- Stream port accepts a write. Port 0 writes line A only, port 1 writes
-- line A or line B. A write covers one half of a line, and a half is one
-- byte here, so a write never fills a line on its own.
ruleset p: port_t; l: line_id_t; b: buf_t; half: byte_t; enable: boolean do
  rule "port accepts a write"
    accepted[p] < budget(p) & skid[p].count < SKID_DEPTH & (p = 1 | l = 0)
    & (ZERO_WRITES | enable)
  ==>
  begin
    next_id := next_id + 1;
    writes[next_id].port := p;
    writes[next_id].line := l;
    writes[next_id].buf := b;
    for i: byte_t do
      writes[next_id].be[i] := enable & i = half;
      writes[next_id].undrained[i] := writes[next_id].be[i];
    endfor;
    writes[next_id].epoch := flushes_accepted;
    writes[next_id].own_epoch := own_flushes[b];
    skid[p].entry[skid[p].count] := next_id;
    skid[p].count := skid[p].count + 1;
    accepted[p] := accepted[p] + 1;
  end;
end;

ruleset b: buf_t do
  rule "flush port accepts a flush"
    flushes_accepted < FLUSHES & flush_queue.count < FLUSH_DEPTH
  ==>
  begin
    accept_flush(b);
    flushes_accepted := flushes_accepted + 1;
    own_flushes[b] := own_flushes[b] + 1;
  end;

  -- Flush a buffer that still holds bytes once the writes are spent, so that
  -- every run can end with all bytes drained.
  rule "flush port accepts a closing flush"
    accepted[0] = PORT0_WRITES & accepted[1] = PORT1_WRITES & flush_queue.count = 0
    & exists i: 1..WRITES do writes[i].buf = b & exists k: byte_t do writes[i].undrained[k] endexists endexists
  ==>
  begin
    accept_flush(b);
  end;
end;

-- Arbiter grants a port's head to its slice. The free choice between the
-- two ports covers the round-robin order.
ruleset p: port_t do
  rule "arbiter grants a write"
    skid[p].count > 0
    & slice_credit[slice_of(writes[skid[p].entry[0]].line)] > 0
    & (oldest_unissued() = FLUSH_DEPTH | granted[p] < flush_queue.entry[oldest_unissued()].accepted[p])
  ==>
  var id: wid_t;
  var m: message_t;
  begin
    id := skid[p].entry[0];
    cover "write granted behind an older flush of the other port"
      exists i: 1..WRITES do i < id & writes[i].port != p & writes[i].line = writes[id].line & writes[i].epoch < writes[id].epoch endexists;
    for i := 0 to SKID_DEPTH - 1 do
      if i + 1 < skid[p].count then
        skid[p].entry[i] := skid[p].entry[i + 1];
      else
        undefine skid[p].entry[i];
      endif;
    endfor;
    skid[p].count := skid[p].count - 1;
    granted[p] := granted[p] + 1;
    slice_credit[slice_of(writes[id].line)] := slice_credit[slice_of(writes[id].line)] - 1;
    undefine m;
    m.kind := WRITE;
    m.id := id;
    push_input(slice_of(writes[id].line), m);
  end;
end;

rule "arbiter issues the oldest flush to every slice"
  oldest_unissued() < FLUSH_DEPTH
  & (forall p: port_t do granted[p] >= flush_queue.entry[oldest_unissued()].accepted[p] endforall)
  & (forall s: slice_t do slice_credit[s] > 0 endforall)
==>
var i: 0..FLUSH_DEPTH;
var m: message_t;
begin
  i := oldest_unissued();
  flush_queue.entry[i].issued := true;
  undefine m;
  m.kind := MARKER;
  m.buf := flush_queue.entry[i].buf;
  m.serial := flush_queue.entry[i].serial;
  for s: slice_t do
    slice_credit[s] := slice_credit[s] - 1;
    push_input(s, m);
  endfor;
end;

ruleset s: slice_t do

  -- Slice looks up and merges the write at its input head. It waits until an
  -- order token and a victim entry can be reserved.
  rule "slice takes a write"
    input[s].count > 0 & input[s].entry[0].kind = WRITE
    & order[s].count < ORDER_DEPTH & victims[s].count < VICTIM_DEPTH
  ==>
  var id: wid_t;
  var hit: 0..WAYS;
  var free: 0..WAYS;
  var usable: 0..WAYS;
  var hits: 0..WAYS;
  var way: 0..WAYS;
  var l: line_t;
  var t: token_t;
  begin
    id := input[s].entry[0].id;
    pop_input(s);
    assert slice_of(writes[id].line) = s "write delivered to the wrong slice";

    -- look up the usable ways (valid and not pending)
    hit := WAYS;
    free := WAYS;
    usable := WAYS;
    hits := 0;
    for w: way_t do
      if frame[s][w].valid & !frame[s][w].pending then
        if frame[s][w].tag = writes[id].line then
          hit := w;
          hits := hits + 1;
        elsif usable = WAYS | w = older_way[s] then
          usable := w;
        endif;
      endif;
      if !frame[s][w].valid & free = WAYS then
        free := w;
      endif;
    endfor;
    assert hits <= 1 "two usable lines for one address";

    -- merge into the hit line of the same buffer
    if hit < WAYS & frame[s][hit].buf = writes[id].buf then
      for b: byte_t do
        if writes[id].be[b] then
          if frame[s][hit].data[b] != 0 then
            supersede(frame[s][hit].data[b], id, b);
          endif;
          frame[s][hit].data[b] := id;
        endif;
      endfor;
      way := hit;
    else
      -- choose the way: the hit line of another buffer, an invalid way, or
      -- the older usable way
      if hit < WAYS then
        cover "write evicts the line of another buffer that it hits" true;
        way := hit;
      elsif free < WAYS then
        way := free;
      else
        -- with one address a slice, no miss finds a usable way
        cover "miss evicts the older usable way" usable < WAYS | LINE_B_SLICE != 0;
        way := usable;
      endif;
      if way < WAYS then
        if frame[s][way].valid then
          capture(s, frame[s][way].tag, frame[s][way].buf, frame[s][way].data);
        endif;
        frame[s][way].valid := true;
        frame[s][way].pending := false;
        frame[s][way].tag := writes[id].line;
        frame[s][way].buf := writes[id].buf;
        for b: byte_t do
          if writes[id].be[b] then
            frame[s][way].data[b] := id;
          else
            frame[s][way].data[b] := 0;
          endif;
        endfor;
        older_way[s] := (way + 1) % WAYS;
      else
        -- both ways pending: the write leaves on its own
        cover "write passes through with both ways pending" true;
        for b: byte_t do
          if writes[id].be[b] then
            l[b] := id;
          else
            l[b] := 0;
          endif;
        endfor;
        capture(s, writes[id].line, writes[id].buf, l);
      endif;
    endif;

    -- queue a line that has become full
    if way < WAYS then
      if line_full(frame[s][way].data) then
        frame[s][way].pending := true;
        undefine t;
        t.kind := FULL;
        t.way := way;
        push_token(s, t);
      endif;
    endif;
  end;

  -- Slice takes a flush marker and marks every line of its buffer.
  rule "slice takes a flush marker"
    input[s].count > 0 & input[s].entry[0].kind = MARKER
    & order[s].count < ORDER_DEPTH & snapshots[s] < SNAPSHOTS
  ==>
  var t: token_t;
  var b: buf_t;
  begin
    b := input[s].entry[0].buf;
    undefine t;
    t.kind := FLUSH;
    t.serial := input[s].entry[0].serial;
    pop_input(s);
    for w: way_t do
      t.marks[w] := frame[s][w].valid & !frame[s][w].pending;
      if t.marks[w] then
        t.marks[w] := frame[s][w].buf = b;
      endif;
      if t.marks[w] then
        cover "marker marks a line" true;
        frame[s][w].pending := true;
      endif;
    endfor;
    snapshots[s] := snapshots[s] + 1;
    push_token(s, t);
  end;

  -- Drain engine sends the line of a head FULL token.
  rule "slice drains a full line"
    order[s].count > 0 & order[s].entry[0].kind = FULL & drain_credit[s] > 0
  ==>
  var w: way_t;
  begin
    w := order[s].entry[0].way;
    assert frame[s][w].valid & frame[s][w].pending "full token for a line that is not pending";
    send_line(s, frame[s][w].tag, frame[s][w].buf, frame[s][w].data);
    free_frame(s, w);
    pop_token(s);
  end;

  -- Drain engine sends the victim buffer head of a head CAPTURE token.
  rule "slice drains a captured line"
    order[s].count > 0 & order[s].entry[0].kind = CAPTURE & drain_credit[s] > 0
  ==>
  begin
    cover "captured line drains with a flush of its buffer behind it"
      exists i: 1..ORDER_DEPTH-1 do i < order[s].count & order[s].entry[i].kind = FLUSH endexists;
    assert victims[s].count > 0 "capture token without a victim entry";
    send_line(s, victims[s].entry[0].tag, victims[s].entry[0].buf, victims[s].entry[0].data);
    for i := 0 to VICTIM_DEPTH - 1 do
      if i + 1 < victims[s].count then
        victims[s].entry[i] := victims[s].entry[i + 1];
      else
        undefine victims[s].entry[i];
      endif;
    endfor;
    victims[s].count := victims[s].count - 1;
    pop_token(s);
  end;

  -- Drain engine sends one marked line of a head FLUSH token, lowest way first.
  rule "slice drains a flushed line"
    order[s].count > 0 & order[s].entry[0].kind = FLUSH & drain_credit[s] > 0
    & exists w: way_t do order[s].entry[0].marks[w] endexists
  ==>
  var w: 0..WAYS;
  begin
    w := WAYS;
    for i: way_t do
      if order[s].entry[0].marks[i] & w = WAYS then
        w := i;
      endif;
    endfor;
    assert frame[s][w].valid & frame[s][w].pending "marked line that is not pending";
    send_line(s, frame[s][w].tag, frame[s][w].buf, frame[s][w].data);
    free_frame(s, w);
    order[s].entry[0].marks[w] := false;
  end;

  -- Drain engine retires a FLUSH token with no marked line left.
  rule "slice reports a flush done"
    order[s].count > 0 & order[s].entry[0].kind = FLUSH
    & forall w: way_t do !order[s].entry[0].marks[w] endforall
  ==>
  var serial: serial_t;
  begin
    serial := order[s].entry[0].serial;
    snapshots[s] := snapshots[s] - 1;
    pop_token(s);
    receive_done(s, serial);
  end;

  -- Channel controller returns a drain credit. It returns it only when the
  -- slice has a line to send, which loses no behaviour because nothing else
  -- reads the drain credits. A credit beyond the count is a message that no
  -- state expects.
  rule "channel returns a drain credit"
    credit_owed[s] > 0 & order[s].count > 0
    & (order[s].entry[0].kind != FLUSH | exists w: way_t do order[s].entry[0].marks[w] endexists)
  ==>
  begin
    credit_owed[s] := credit_owed[s] - 1;
    if drain_credit[s] = DRAIN_CREDITS then
      error "drain credit returned that was never spent";
    endif;
    drain_credit[s] := drain_credit[s] + 1;
  end;
end;

-- Hold the final state, so that only a state with work left can be stuck.
-- Every other rule moves a write, flush, token or credit forward, so the
-- model has no other cycle, and a stuck state is exactly a deadlock.
rule "all work done"
  all_drained() & flush_queue.count = 0
==>
begin
end;

-- Keep one usable line per address, and every byte of a line owned by the
-- line's buffer.
invariant "one owner per line"
  forall s: slice_t do
    forall w: way_t do
      (frame[s][w].pending -> frame[s][w].valid)
      & (frame[s][w].valid -> forall b: byte_t do
          frame[s][w].data[b] = 0
          | (writes[frame[s][w].data[b]].buf = frame[s][w].buf & writes[frame[s][w].data[b]].line = frame[s][w].tag)
        endforall)
      & forall v: way_t do
          (v != w & frame[s][w].valid & frame[s][v].valid & !frame[s][w].pending & !frame[s][v].pending)
          -> frame[s][w].tag != frame[s][v].tag
        endforall
    endforall
  endforall;
