-- Plane protocol model

const
  PORTS: 2;
  XP_WORDS: 3;
  XP_DESCS: 2;
  MAX_LEN: 2;
  MAX_SEGS: 3;
  PARTIAL_WORDS: 2;
  COUNT_MOD: 8;
  WORD_GAP_LIMIT: 3;
  SEG_GAP_LIMIT: 4;
  SEGMENTS: 3;
  SEGMENTS_1: 2;
  FAULTS: 1;
  UP_DEPTH: 2;
  NOTE_DEPTH: 2;

  -- fixes that the specification has taken, all on
  FIX_STALE_ACK: true;
  FIX_ABORT_ENDED: true;
  FIX_SYNC_CREDIT: true;
  FIX_UNUSED_LOCK: true;
  FIX_ENABLE_SKIP: true;
  FIX_LOOKAHEAD: true;

type
  Port: 0..PORTS-1;
  PortOrNone: 0..PORTS;
  Count: 0..COUNT_MOD-1;
  Len: 1..MAX_LEN;
  Words: 0..XP_WORDS;
  Descs: 0..XP_DESCS;
  Index: 0..MAX_SEGS-1;
  Seq: 0..SEGMENTS-1;
  Epoch: 0..1;

  -- line card to plane
  UpKind: enum { SEGMENT, SENT_COUNTS, INIT_ACK };
  UpMsg: record
    kind: UpKind;
    output: Port;
    len: Len;
    start: boolean;
    last: boolean;
    words: Count;
    segs: Count;
    bad: boolean;
    seq: Seq;
    epoch: Epoch;
  end;
  UpQueue: record
    count: 0..UP_DEPTH;
    msg: array [0..UP_DEPTH-1] of UpMsg;
  end;

  -- input to output
  NoteKind: enum { COMMIT, ABORT };
  Note: record
    kind: NoteKind;
    start: boolean;
    last: boolean;
    len: Len;
    seq: Seq;
  end;
  NoteQueue: record
    count: 0..NOTE_DEPTH;
    msg: array [0..NOTE_DEPTH-1] of Note;
  end;

  Desc: record
    start: boolean;
    last: boolean;
    abort: boolean;
    len: Len;
    seq: Seq;
  end;
  DescQueue: record
    count: Descs;
    desc: array [0..XP_DESCS-1] of Desc;
  end;

  LineFlow: record
    words_sent: Count;
    segs_sent: Count;
    word_credit: Count;
    desc_credit: Count;
    sync: boolean;
    in_packet: boolean;
    next_index: Index;
    seq: 0..SEGMENTS;
  end;
  LineCard: record
    flow: array [Port] of LineFlow;
    epoch: Epoch;
    segments_left: 0..SEGMENTS;
  end;

  InputFlow: record
    words_received: Count;
    segs_received: Count;
    words_freed: Count;
    descs_freed: Count;
    words_held: Words;
    descs_held: Descs;
    open: boolean;
    sync_waiting: boolean;
    dirty: boolean;
  end;

  Output: record
    queue: array [Port] of DescQueue;
    busy: boolean;
    current: Port;
    pointer: Port;
    lock: array [Port] of boolean;
    request: boolean;
    request_input: Port;
    skip: array [Port] of boolean;
  end;

  Lock: record
    held: boolean;
    owner: Port;
  end;

  -- downstream line card as the checks see it
  Sink: record
    open: boolean;
    source: Port;
    last_seq: array [Port] of Seq;
  end;

  Fault: enum { HEALTHY, DEAD, OFF };

var
  enabled: array [Port] of boolean;
  link_up: array [Port] of boolean;
  epoch: array [Port] of Epoch;
  fault: array [Port] of Fault;
  faults_left: 0..FAULTS;

  line: array [Port] of LineCard;
  input: array [Port] of array [Port] of InputFlow;
  output: array [Port] of Output;
  lock_state: array [Port] of Lock;
  lock_pointer: array [Port] of Port;
  sink: array [Port] of Sink;

  up: array [Port] of UpQueue;
  init_sent: array [Port] of boolean;
  init_epoch: array [Port] of Epoch;
  note: array [Port] of array [Port] of NoteQueue;

-- Arithmetic

function count_add(a: Count; b: 0..COUNT_MOD): Count;
begin
  return (a + b) % COUNT_MOD;
end;

function count_sub(a: Count; b: Count): Count;
begin
  return (a + COUNT_MOD - b) % COUNT_MOD;
end;

function next_port(p: Port): Port;
begin
  return (p + 1) % PORTS;
end;

-- Line card 1 sends to output 0 only, which keeps both collisions (two
-- outputs locking input 0, two inputs at output 0).
function flow_used(i: Port; j: Port): boolean;
begin
  return i = 0 | j = 0;
end;

-- Only flow (0, 0) varies its segment length. The others send maximum
-- segments, which fill the crosspoint's words first.
function len_used(i: Port; j: Port; len: Len): boolean;
begin
  return (i = 0 & j = 0) | len = MAX_LEN;
end;

-- Channels

procedure up_push(p: Port; m: UpMsg);
begin
  assert up[p].count < UP_DEPTH "upstream link overflow";
  up[p].msg[up[p].count] := m;
  up[p].count := up[p].count + 1;
end;

procedure up_remove(p: Port; k: 0..UP_DEPTH-1);
begin
  for n: 0..UP_DEPTH-2 do
    if n >= k & n + 1 < up[p].count then
      up[p].msg[n] := up[p].msg[n + 1];
    end;
  end;
  undefine up[p].msg[up[p].count - 1];
  up[p].count := up[p].count - 1;
end;

procedure note_push(i: Port; j: Port; m: Note);
begin
  assert note[i][j].count < NOTE_DEPTH "notice overflow";
  note[i][j].msg[note[i][j].count] := m;
  note[i][j].count := note[i][j].count + 1;
end;

procedure note_pop(i: Port; j: Port);
begin
  for n: 0..NOTE_DEPTH-2 do
    if n + 1 < note[i][j].count then
      note[i][j].msg[n] := note[i][j].msg[n + 1];
    end;
  end;
  undefine note[i][j].msg[note[i][j].count - 1];
  note[i][j].count := note[i][j].count - 1;
end;

-- Free reports act at the input at once.
procedure free_report(j: Port; i: Port; words: Words; descs: Descs);
begin
  alias f: input[i][j] do
    assert f.words_held >= words & f.descs_held >= descs "more freed than held";
    f.words_held := f.words_held - words;
    f.descs_held := f.descs_held - descs;
    if link_up[i] then
      f.words_freed := count_add(f.words_freed, words);
      f.descs_freed := count_add(f.descs_freed, descs);
      f.dirty := true;
    end;
  end;
end;

procedure abort_open(i: Port; j: Port);
var m: Note;
begin
  if input[i][j].open then
    undefine m;
    m.kind := ABORT;
    note_push(i, j, m);
    input[i][j].open := false;
  end;
end;

-- Output queues

procedure queue_pop(j: Port; i: Port);
begin
  alias q: output[j].queue[i] do
    for n: 0..XP_DESCS-2 do
      if n + 1 < q.count then
        q.desc[n] := q.desc[n + 1];
      end;
    end;
    undefine q.desc[q.count - 1];
    q.count := q.count - 1;
  end;
end;

function queued_words(j: Port; i: Port): 0..XP_DESCS*MAX_LEN;
var w: 0..XP_DESCS*MAX_LEN;
begin
  w := 0;
  for n: 0..XP_DESCS-1 do
    if n < output[j].queue[i].count then
      w := w + output[j].queue[i].desc[n].len;
    end;
  end;
  return w;
end;

function has_last(j: Port; i: Port): boolean;
begin
  for n: 0..XP_DESCS-1 do
    if n < output[j].queue[i].count then
      if output[j].queue[i].desc[n].last then
        return true;
      end;
    end;
  end;
  return false;
end;

function partly_stored(j: Port; i: Port): boolean;
begin
  return output[j].queue[i].count > 0 & !has_last(j, i);
end;

function room_condition(j: Port; i: Port): boolean;
begin
  return queued_words(j, i) >= PARTIAL_WORDS
       | XP_WORDS - queued_words(j, i) < MAX_LEN
       | output[j].queue[i].count = XP_DESCS;
end;

function serving(j: Port; i: Port): boolean;
begin
  if output[j].busy then
    return output[j].current = i;
  end;
  return false;
end;

function eligible(j: Port; i: Port): boolean;
begin
  return enabled[i]
       & output[j].queue[i].count > 0
       & (has_last(j, i) | (output[j].lock[i] & room_condition(j, i)));
end;

function unused_lock(j: Port): boolean;
begin
  return exists i: Port do output[j].lock[i] & !serving(j, i) end;
end;

-- Downstream checks

procedure sink_close(j: Port);
begin
  sink[j].open := false;
  undefine sink[j].source;
end;

procedure deliver(j: Port; i: Port; d: Desc);
begin
  alias s: sink[j] do
    if d.start then
      assert !s.open "output starts a packet while another is open";
      if !isundefined(s.last_seq[i]) then
        assert d.seq > s.last_seq[i] "segments of a flow leave out of order";
      end;
      s.open := true;
      s.source := i;
    else
      assert s.open "continuation segment leaves without its packet start";
      assert s.source = i "segments of two packets interleave";
      assert d.seq = s.last_seq[i] + 1 "packet leaves with a segment missing";
    end;
    s.last_seq[i] := d.seq;
    if d.last | d.abort then
      sink_close(j);
    end;
  end;
end;

procedure deliver_abort_segment(j: Port; i: Port);
begin
  assert sink[j].open "abort segment without an open packet";
  assert sink[j].source = i "abort segment ends another input's packet";
  sink_close(j);
end;

-- Output actions

-- A release acts at the arbiter at once, so it always comes before a later
-- request for the same input.
procedure release(j: Port; i: Port);
begin
  output[j].lock[i] := false;
  if lock_state[i].held then
    if lock_state[i].owner = j then
      lock_state[i].held := false;
      undefine lock_state[i].owner;
    end;
  end;
end;

procedure finish_packet(j: Port);
var i: Port;
begin
  i := output[j].current;
  if output[j].lock[i] then
    release(j, i);
  end;
  output[j].pointer := next_port(i);
  output[j].busy := false;
  undefine output[j].current;
end;

-- Free the rest of a cut packet, up to the next packet start.
procedure skip_rest(j: Port; i: Port);
begin
  alias q: output[j].queue[i] do
    while q.count > 0 & !q.desc[0].start do
      free_report(j, i, q.desc[0].len, 1);
      queue_pop(j, i);
    end;
    output[j].skip[i] := q.count = 0;
  end;
end;

procedure take_abort(j: Port; i: Port);
begin
  alias q: output[j].queue[i] do
    if q.count > 0 & !q.desc[q.count - 1].last then
      q.desc[q.count - 1].last := true;
      q.desc[q.count - 1].abort := true;
    elsif serving(j, i) & q.count = 0 then
      deliver_abort_segment(j, i);
      finish_packet(j);
    else
      assert !serving(j, i) "abort notice while the packet's end is queued";
      if !FIX_ABORT_ENDED then
        error "abort notice for a packet that the output is not sending";
      end;
    end;
  end;
end;

-- Port events

procedure link_down(p: Port; releases: boolean);
var i: Port;
begin
  link_up[p] := false;
  epoch[p] := 1 - epoch[p];

  -- abort the input's open packets
  for j: Port do
    abort_open(p, j);
    undefine input[p][j].words_received;
    undefine input[p][j].segs_received;
    undefine input[p][j].words_freed;
    undefine input[p][j].descs_freed;
    input[p][j].sync_waiting := false;
    input[p][j].dirty := false;
  end;

  -- drop the packet being sent
  if output[p].busy then
    i := output[p].current;
    skip_rest(p, i);
    output[p].pointer := next_port(i);
    output[p].busy := false;
    undefine output[p].current;
  end;
  sink_close(p);
  if releases then
    for k: Port do
      if output[p].lock[k] then
        release(p, k);
      end;
    end;
  end;
end;

function down_room(p: Port): boolean;
begin
  return forall j: Port do note[p][j].count < NOTE_DEPTH end;
end;

procedure disable_port(p: Port);
begin
  enabled[p] := false;
  if link_up[p] then
    link_down(p, false);
  end;

  -- free the column
  for i: Port do
    while output[p].queue[i].count > 0 do
      free_report(p, i, output[p].queue[i].desc[0].len, 1);
      queue_pop(p, i);
    end;
  end;

  -- free the output's locks at the arbiter
  for i: Port do
    if lock_state[i].held then
      if lock_state[i].owner = p then
        lock_state[i].held := false;
        undefine lock_state[i].owner;
      end;
    end;
    output[p].lock[i] := false;
  end;
  output[p].request := false;
  undefine output[p].request_input;
end;

procedure bring_up(p: Port);
begin
  link_up[p] := true;
  for j: Port do
    alias f: input[p][j] do
      f.words_received := 0;
      f.segs_received := 0;
      f.words_freed := count_sub(0, f.words_held);
      f.descs_freed := count_sub(0, f.descs_held);
      f.dirty := true;
    end;
  end;
end;

-- Receive rules

procedure take_gap(i: Port; j: Port; words: Count; segs: Count);
begin
  alias f: input[i][j] do
    if words > 0 | segs > 0 then
      f.words_received := count_add(f.words_received, words);
      f.words_freed := count_add(f.words_freed, words);
      f.segs_received := count_add(f.segs_received, segs);
      f.descs_freed := count_add(f.descs_freed, segs);
      f.dirty := true;
      abort_open(i, j);
    end;
  end;
end;

procedure receive_counts(i: Port; j: Port; words: Count; segs: Count);
var word_gap: Count;
    seg_gap: Count;
begin
  word_gap := count_sub(words, input[i][j].words_received);
  seg_gap := count_sub(segs, input[i][j].segs_received);
  if word_gap > WORD_GAP_LIMIT | seg_gap > SEG_GAP_LIMIT then
    link_down(i, true);
  else
    take_gap(i, j, word_gap, seg_gap);
  end;
end;

procedure receive_segment(i: Port; m: UpMsg);
var j: Port;
    n: Note;
begin
  j := m.output;

  -- drop a bad segment, its packet number taken to match
  if m.bad then
    abort_open(i, j);
    return;
  end;

  -- free a gap in the sent counts
  receive_counts(i, j, count_sub(m.words, m.len), count_sub(m.segs, 1));
  if !link_up[i] then
    return;
  end;

  alias f: input[i][j] do
    f.words_received := count_add(f.words_received, m.len);
    f.segs_received := count_add(f.segs_received, 1);

    if f.words_held + m.len > XP_WORDS | f.descs_held = XP_DESCS then
      error "segment arrives with no room: line card credits are wrong";
    end;

    -- discard a continuation without its packet
    if !m.start & !f.open then
      f.words_freed := count_add(f.words_freed, m.len);
      f.descs_freed := count_add(f.descs_freed, 1);
      f.dirty := true;
      return;
    end;

    if m.start then
      abort_open(i, j);
    end;

    -- store and commit
    assert m.epoch = epoch[i] "segment sent before the line card reset its counts is stored";
    f.words_held := f.words_held + m.len;
    f.descs_held := f.descs_held + 1;
    undefine n;
    n.kind := COMMIT;
    n.start := m.start;
    n.last := m.last;
    n.len := m.len;
    n.seq := m.seq;
    note_push(i, j, n);
    f.open := !m.last;
  end;
end;

-- Line card

function line_known(p: Port; j: Port): boolean;
begin
  return !isundefined(line[p].flow[j].word_credit)
       & !isundefined(line[p].flow[j].desc_credit);
end;

function line_room(p: Port; j: Port; len: Len): boolean;
begin
  if !line_known(p, j) then
    return false;
  end;
  alias f: line[p].flow[j] do
    return count_sub(f.words_sent, f.word_credit) + len <= XP_WORDS
         & count_sub(f.segs_sent, f.desc_credit) + 1 <= XP_DESCS;
  end;
end;

-- A synchronized packet goes first. With the fix, only while the line card
-- has credits for its next segment.
function sync_allows(p: Port; j: Port): boolean;
begin
  for k: Port do
    if k != j & line[p].flow[k].sync then
      if !FIX_SYNC_CREDIT
         | exists len: Len do len_used(p, k, len) & line_room(p, k, len) end then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The budget always keeps one segment for every packet in progress.
function open_after(p: Port; j: Port; last: boolean): 0..PORTS;
var n: 0..PORTS;
begin
  n := 0;
  for k: Port do
    if k = j then
      if !last then
        n := n + 1;
      end;
    elsif line[p].flow[k].in_packet then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_send(p: Port; j: Port; last: boolean): boolean;
begin
  if line[p].segments_left < 1 + open_after(p, j, last) then
    return false;
  end;
  if !last & line[p].flow[j].in_packet then
    return line[p].flow[j].next_index < MAX_SEGS - 1;
  end;
  return true;
end;

procedure line_reset(p: Port; e: Epoch);
begin
  for j: Port do
    alias f: line[p].flow[j] do
      f.words_sent := 0;
      f.segs_sent := 0;
      undefine f.word_credit;
      undefine f.desc_credit;
      f.sync := false;
      f.in_packet := false;
      undefine f.next_index;
    end;
  end;
  line[p].epoch := e;
end;

-- Drained state

-- Every healthy line card has sent its whole budget, except the segment it
-- keeps for a packet to a dead port, and everything has left.
function drained(): boolean;
var open_to_dead: 0..PORTS;
begin
  if faults_left > 0 then
    return false;
  end;
  for p: Port do
    if fault[p] = HEALTHY then
      if !enabled[p] | !link_up[p] | up[p].count > 0 | init_sent[p]
         | output[p].busy | sink[p].open | output[p].request then
        return false;
      end;
      for i: Port do
        if output[p].lock[i] then
          return false;
        end;
      end;
    end;
  end;
  for i: Port do
    open_to_dead := 0;
    for j: Port do
      if fault[i] != OFF & fault[j] = HEALTHY then
        if output[j].queue[i].count > 0 | note[i][j].count > 0 then
          return false;
        end;
      end;
      if fault[i] = HEALTHY & fault[j] = DEAD & line[i].flow[j].in_packet then
        open_to_dead := open_to_dead + 1;
      end;
      if fault[i] = HEALTHY & fault[j] = HEALTHY & flow_used(i, j) then
        alias f: line[i].flow[j] do
          if input[i][j].words_held > 0 | input[i][j].open | f.in_packet
             | !line_known(i, j) then
            return false;
          end;
          if f.words_sent != f.word_credit | f.segs_sent != f.desc_credit then
            return false;
          end;
        end;
      end;
    end;
    if fault[i] = HEALTHY & line[i].segments_left != open_to_dead then
      return false;
    end;
  end;
  return true;
end;

-- Port 0 starts with its link down and port 1 with its link up, so only one
-- bring-up interleaves with traffic from the start.
startstate "port 0 down, port 1 up"
begin
  undefine line;
  undefine input;
  undefine output;
  undefine lock_state;
  undefine sink;
  undefine up;
  undefine init_epoch;
  undefine note;
  faults_left := FAULTS;
  for p: Port do
    enabled[p] := true;
    link_up[p] := false;
    epoch[p] := 0;
    fault[p] := HEALTHY;
    lock_pointer[p] := 0;
    lock_state[p].held := false;
    up[p].count := 0;
    init_sent[p] := false;
    line[p].epoch := 1;
    line[p].segments_left := SEGMENTS;
    if p = 1 then
      line[p].segments_left := SEGMENTS_1;
    end;
    sink[p].open := false;
    output[p].busy := false;
    output[p].pointer := 0;
    output[p].request := false;
    for j: Port do
      line[p].flow[j].words_sent := 0;
      line[p].flow[j].segs_sent := 0;
      line[p].flow[j].sync := false;
      line[p].flow[j].in_packet := false;
      line[p].flow[j].seq := 0;
      input[p][j].words_held := 0;
      input[p][j].descs_held := 0;
      input[p][j].open := false;
      input[p][j].sync_waiting := false;
      input[p][j].dirty := false;
      output[p].queue[j].count := 0;
      output[p].lock[j] := false;
      output[p].skip[j] := false;
      note[p][j].count := 0;
    end;
  end;
  link_up[1] := true;
  line[1].epoch := 0;
  for j: Port do
    line[1].flow[j].word_credit := 0;
    line[1].flow[j].desc_credit := 0;
    input[1][j].words_received := 0;
    input[1][j].segs_received := 0;
    input[1][j].words_freed := 0;
    input[1][j].descs_freed := 0;
  end;
end;

-- Line card rules

ruleset p: Port do

  rule "line card takes INIT"
    init_sent[p] & up[p].count < UP_DEPTH
  ==>
  var ack: UpMsg;
  begin
    init_sent[p] := false;
    line_reset(p, init_epoch[p]);
    undefine init_epoch[p];
    undefine ack;
    ack.kind := INIT_ACK;
    ack.epoch := line[p].epoch;
    up_push(p, ack);
  end;

end;

ruleset p: Port; j: Port; len: Len; last: boolean do

  rule "line card sends segment"
    flow_used(p, j) & len_used(p, j, len)
    & up[p].count < UP_DEPTH
    & line_room(p, j, len)
    & sync_allows(p, j)
    & may_send(p, j, last)
  ==>
  var m: UpMsg;
  begin
    alias f: line[p].flow[j] do
      f.words_sent := count_add(f.words_sent, len);
      f.segs_sent := count_add(f.segs_sent, 1);
      undefine m;
      m.kind := SEGMENT;
      m.output := j;
      m.len := len;
      m.start := !f.in_packet;
      m.last := last;
      m.words := f.words_sent;
      m.segs := f.segs_sent;
      m.bad := false;
      m.seq := f.seq;
      m.epoch := line[p].epoch;
      up_push(p, m);
      f.seq := f.seq + 1;
      if last then
        f.in_packet := false;
        undefine f.next_index;
        f.sync := false;
      elsif f.in_packet then
        f.next_index := f.next_index + 1;
      else
        f.in_packet := true;
        f.next_index := 1;
      end;
    end;
    line[p].segments_left := line[p].segments_left - 1;
  end;

end;

-- Only sent counts that show the receiver a gap are sent, because any other
-- side word leaves the receiver as it is.
ruleset p: Port; j: Port do

  rule "line card sends sent counts"
    flow_used(p, j)
    & up[p].count = 0
    & link_up[p]
    & line_known(p, j)
    & (line[p].flow[j].words_sent != input[p][j].words_received
       | line[p].flow[j].segs_sent != input[p][j].segs_received)
  ==>
  var m: UpMsg;
  begin
    undefine m;
    m.kind := SENT_COUNTS;
    m.output := j;
    m.words := line[p].flow[j].words_sent;
    m.segs := line[p].flow[j].segs_sent;
    up_push(p, m);
  end;

end;

-- Plane receiver

ruleset p: Port do

  rule "receiver discards or aligns"
    !link_up[p] & up[p].count > 0
  ==>
  var m: UpMsg;
  begin
    m := up[p].msg[0];
    up_remove(p, 0);
    if m.kind = INIT_ACK & enabled[p] & fault[p] != DEAD
       & (!FIX_STALE_ACK | m.epoch = epoch[p]) then
      bring_up(p);
    end;
  end;

  rule "receiver takes beat"
    link_up[p] & up[p].count > 0
    & forall j: Port do note[p][j].count = 0 end
  ==>
  var m: UpMsg;
  begin
    m := up[p].msg[0];
    up_remove(p, 0);
    switch m.kind
    case SEGMENT:
      receive_segment(p, m);
    case SENT_COUNTS:
      receive_counts(p, m.output, m.words, m.segs);
    case INIT_ACK:
    end;
  end;

end;

-- Plane transmitter

-- The downstream link holds at most one INIT. Side words reach the line card
-- as they are sent, unless an INIT is still ahead of them.

ruleset p: Port do

  -- A port that cannot come up stops sending INIT once its line card has
  -- answered, which leaves the model without an endless INIT loop.
  rule "transmitter sends INIT"
    !link_up[p]
    & ((enabled[p] & fault[p] = HEALTHY) | line[p].epoch != epoch[p])
    & !init_sent[p]
  ==>
  begin
    init_sent[p] := true;
    init_epoch[p] := epoch[p];
  end;

end;

ruleset p: Port; j: Port do

  rule "transmitter sends sync"
    link_up[p] & !init_sent[p] & input[p][j].sync_waiting
  ==>
  begin
    input[p][j].sync_waiting := false;
    if line[p].flow[j].in_packet then
      line[p].flow[j].sync := true;
    end;
  end;

  -- A repeat goes out only while the line card's copy differs, because any
  -- other repeat changes nothing.
  rule "transmitter sends credits"
    flow_used(p, j)
    & link_up[p] & !init_sent[p]
    & !exists k: Port do input[p][k].sync_waiting end
    & (input[p][j].dirty
       | (!exists k: Port do input[p][k].dirty end
          & (!line_known(p, j)
             | line[p].flow[j].word_credit != input[p][j].words_freed
             | line[p].flow[j].desc_credit != input[p][j].descs_freed)))
  ==>
  begin
    input[p][j].dirty := false;
    line[p].flow[j].word_credit := input[p][j].words_freed;
    line[p].flow[j].desc_credit := input[p][j].descs_freed;
  end;

end;

-- Output

ruleset i: Port; j: Port do

  rule "output takes notice"
    note[i][j].count > 0
  ==>
  var m: Note;
  begin
    m := note[i][j].msg[0];
    note_pop(i, j);
    if m.kind = ABORT then
      take_abort(j, i);
    elsif !enabled[j] | (output[j].skip[i] & !m.start) then
      free_report(j, i, m.len, 1);
    else
      alias q: output[j].queue[i] do
        if m.start then
          output[j].skip[i] := false;
        end;
        assert q.count < XP_DESCS & queued_words(j, i) + m.len <= XP_WORDS
          "descriptor queue overflow";
        q.desc[q.count].start := m.start;
        q.desc[q.count].last := m.last;
        q.desc[q.count].abort := false;
        q.desc[q.count].len := m.len;
        q.desc[q.count].seq := m.seq;
        q.count := q.count + 1;
      end;
    end;
  end;

  -- With the fix, an unused lock whose packet is gone or whose input is
  -- disabled is given back.
  rule "output gives back unused lock"
    FIX_UNUSED_LOCK
    & output[j].lock[i] & !serving(j, i)
    & (!enabled[i] | output[j].queue[i].count = 0)
  ==>
  begin
    release(j, i);
  end;

end;

function lock_target(j: Port): PortOrNone;
var i: Port;
    first: Port;
begin
  if FIX_LOOKAHEAD then
    if output[j].busy then
      first := next_port(output[j].current);
    else
      first := output[j].pointer;
    end;
    for n: 0..PORTS-1 do
      i := (first + n) % PORTS;
      if enabled[i] & (has_last(j, i) | (partly_stored(j, i) & room_condition(j, i))) then
        if partly_stored(j, i) & !lock_state[i].held & !output[j].lock[i] then
          return i;
        end;
        return PORTS;
      end;
    end;
    return PORTS;
  end;
  for n: 0..PORTS-1 do
    i := (output[j].pointer + n) % PORTS;
    if partly_stored(j, i) & !lock_state[i].held & !output[j].lock[i]
       & room_condition(j, i) & (enabled[i] | !FIX_UNUSED_LOCK) then
      return i;
    end;
  end;
  return PORTS;
end;

-- Answer a lock request at the output.
procedure grant(j: Port; i: Port);
begin
  output[j].lock[i] := true;
  if !link_up[j]
     | (FIX_UNUSED_LOCK & (output[j].queue[i].count = 0 | !enabled[i])) then
    release(j, i);
  elsif link_up[i] then
    input[i][j].sync_waiting := true;
  end;
end;

procedure answered(j: Port);
begin
  output[j].request := false;
  undefine output[j].request_input;
end;

ruleset j: Port do

  rule "output grants"
    enabled[j] & link_up[j] & !output[j].busy
    & exists i: Port do eligible(j, i) end
  ==>
  var g: PortOrNone;
      i: Port;
  begin
    g := PORTS;
    for k: Port do
      if g = PORTS & output[j].lock[k] & eligible(j, k) then
        g := k;
      end;
    end;
    for n: 0..PORTS-1 do
      i := (output[j].pointer + n) % PORTS;
      if g = PORTS & eligible(j, i) then
        g := i;
      end;
    end;
    output[j].busy := true;
    output[j].current := g;
  end;

  rule "output sends segment"
    enabled[j] & link_up[j] & output[j].busy
    & output[j].queue[output[j].current].count > 0
  ==>
  var i: Port;
      d: Desc;
  begin
    i := output[j].current;
    d := output[j].queue[i].desc[0];
    queue_pop(j, i);
    free_report(j, i, d.len, 1);
    deliver(j, i, d);
    if d.last then
      finish_packet(j);
    end;
  end;

  rule "output lock timeout"
    enabled[j] & link_up[j] & output[j].busy
    & output[j].queue[output[j].current].count = 0
  ==>
  var i: Port;
  begin
    i := output[j].current;
    deliver_abort_segment(j, i);
    output[j].skip[i] := true;
    finish_packet(j);
  end;

  rule "output requests lock"
    enabled[j] & link_up[j]
    & !output[j].request & !unused_lock(j)
    & lock_target(j) != PORTS
  ==>
  begin
    output[j].request := true;
    output[j].request_input := lock_target(j);
  end;

  -- Lock arbiter

  rule "arbiter answers request"
    output[j].request
  ==>
  var i: Port;
  begin
    i := output[j].request_input;
    answered(j);
    if !lock_state[i].held then
      lock_state[i].held := true;
      lock_state[i].owner := j;
      grant(j, i);
    end;
  end;

end;

rule "arbiter answers two requests for one input"
  output[0].request & output[1].request
  & output[0].request_input = output[1].request_input
  & !lock_state[output[0].request_input].held
==>
var x: Port;
    w: Port;
begin
  x := output[0].request_input;
  w := lock_pointer[x];
  answered(0);
  answered(1);
  lock_state[x].held := true;
  lock_state[x].owner := w;
  lock_pointer[x] := next_port(w);
  grant(w, x);
end;

-- Faults

-- A corrupted beat changes nothing until it is received, so the faults on
-- the upstream link act at the receiver.
ruleset p: Port; wrong_output: boolean do

  rule "receiver takes corrupted segment"
    faults_left > 0 & p = 0
    & link_up[p] & up[p].count > 0
    & up[p].msg[0].kind = SEGMENT
    & forall j: Port do note[p][j].count = 0 end
  ==>
  var m: UpMsg;
  begin
    m := up[p].msg[0];
    up_remove(p, 0);
    m.bad := true;
    if wrong_output then
      m.output := next_port(m.output);
    end;
    receive_segment(p, m);
    faults_left := faults_left - 1;
  end;

end;

ruleset p: Port do

  rule "receiver loses sent counts"
    faults_left > 0 & p = 0
    & link_up[p] & up[p].count > 0
    & up[p].msg[0].kind = SENT_COUNTS
  ==>
  begin
    up_remove(p, 0);
    faults_left := faults_left - 1;
  end;

end;

ruleset p: Port; j: Port do

  rule "link loses credits"
    faults_left > 0 & p = 0 & flow_used(p, j) & link_up[p] & input[p][j].dirty
  ==>
  begin
    input[p][j].dirty := false;
    faults_left := faults_left - 1;
  end;

end;

ruleset p: Port do

  rule "link loses alignment"
    faults_left > 0 & p = 0 & link_up[p] & down_room(p)
  ==>
  begin
    link_down(p, true);
    faults_left := faults_left - 1;
  end;

  rule "port disabled"
    faults_left > 0 & p = 1 & enabled[p] & fault[p] = HEALTHY & down_room(p)
  ==>
  begin
    disable_port(p);
    faults_left := faults_left - 1;
  end;

  rule "port enabled"
    !enabled[p] & fault[p] != OFF
  ==>
  begin
    enabled[p] := true;
    if FIX_ENABLE_SKIP then
      for i: Port do
        output[p].skip[i] := true;
      end;
    end;
  end;

  rule "port lane clocks stop"
    faults_left > 0 & p = 1 & fault[p] = HEALTHY & enabled[p] & down_room(p)
  ==>
  begin
    fault[p] := DEAD;
    if link_up[p] then
      link_down(p, true);
    end;
    faults_left := faults_left - 1;
  end;

  rule "port switched off"
    faults_left > 0 & p = 1 & fault[p] = HEALTHY & down_room(p)
  ==>
  begin
    fault[p] := OFF;
    if enabled[p] then
      disable_port(p);
    end;
    faults_left := faults_left - 1;
  end;

end;

rule "faults end"
  faults_left > 0
==>
begin
  faults_left := 0;
end;

-- Properties

invariant "one lock holder per input"
  forall i: Port do
    forall j: Port do
      output[j].lock[i] -> (lock_state[i].held & lock_state[i].owner = j)
    end
  end;

invariant "line card never believes it has more space than exists"
  forall i: Port do
    forall j: Port do
      (link_up[i] & line[i].epoch = epoch[i] & line_known(i, j))
      -> (count_sub(line[i].flow[j].words_sent, line[i].flow[j].word_credit)
            >= input[i][j].words_held
          & count_sub(line[i].flow[j].words_sent, line[i].flow[j].word_credit)
            <= XP_WORDS
          & count_sub(line[i].flow[j].segs_sent, line[i].flow[j].desc_credit)
            >= input[i][j].descs_held
          & count_sub(line[i].flow[j].segs_sent, line[i].flow[j].desc_credit)
            <= XP_DESCS)
    end
  end;

-- A state with no rule to fire must be drained, so a stuck state that is not
-- drained is reported as a deadlock.
rule "drained"
  drained()
==>
begin
end;
