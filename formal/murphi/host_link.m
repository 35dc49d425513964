-- ============================================================================
-- host_link.m    Host link frames, freeze, replay and chunk commit
-- ============================================================================

-- bug switch, run sizes and fault budget
const
  BUG          : 0;
  CHUNK_WORDS  : 2;
  RETAIN       : 2;
  RESULTS      : 3;
  DOWN_DEPTH   : 2;
  UP_DEPTH     : 1;
  WRITES       : 1;
  MAX_LOSS     : 1;
  MAX_SDRAM    : 1;
  MAX_RESTART  : 1;
  MAX_JUNK     : 1;
  MAX_PAUSE    : 1;
  MAX_BRIDGE   : 1;
  OPEN_FRAME   : 1;                   -- 0 sends each result straight to the FIFO

type
  buffer_t     : 0..1;
  count_t      : 0..CHUNK_WORDS;
  offset_t     : 0..CHUNK_WORDS-1;
  index_t      : 0..RESULTS;
  slot_t       : 0..RETAIN-1;
  seq_t        : 0..1;
  frame_id_t   : 0..3;
  data_t       : 0..2;                -- 2 is a word the host never sent

  opcode_t     : enum { CHUNK_WRITE, PASS_START, RESULT_ACK, RESUME, ABORT, STATUS, BRIDGE_RESET };
  word_kind_t  : enum { HEADER, CHECK };
  reply_kind_t : enum { R_ACK, R_STOP, R_ERROR, R_RESULT };
  error_t      : enum { BAD_CHECK, BAD_ARG, BUSY, OFFSET, ACK_RANGE, NOT_FROZEN,
                        SDRAM_ABORT, IN_RESET };
  pass_t       : enum { IDLE, RUNNING, FROZEN, DONE, ABORTED };
  parse_t      : enum { SEARCH, FRAME, JUNK, HOLD, DRAIN };
  watchdog_t   : enum { WD_UP, WD_HOLD, WD_WAIT };
  host_mode_t  : enum { H_READY, H_SEND, H_WAIT, H_SYNC_SEND, H_SYNC_WAIT };
  post_t       : enum { P_NONE, P_RESUME, P_BRIDGE };

  -- host frame, also the parser's header register
  command_t : record
    op     : opcode_t;
    buffer : buffer_t;
    value  : index_t;
    data   : data_t;
    seq    : seq_t;
    id     : frame_id_t;
  end;

  word_t : record
    kind   : word_kind_t;
    cmd    : command_t;
  end;

  reply_t : record
    kind   : reply_kind_t;
    seq    : seq_t;
    code   : error_t;
    id     : frame_id_t;
    state  : pass_t;
    tag    : 0..1;
    ack    : index_t;
    held   : boolean;
    count  : array [buffer_t] of count_t;
    index  : index_t;
    record_id : index_t;
  end;

  record_t : record
    index  : index_t;
    tag    : 0..1;
  end;

var
  -- fault budget
  losses       : 0..MAX_LOSS;
  sdram_resets : 0..MAX_SDRAM;
  restarts     : 0..MAX_RESTART;
  junk_headers : 0..MAX_JUNK;
  pauses       : 0..MAX_PAUSE;
  bridge_resets: 0..MAX_BRIDGE;

  -- host
  host_mode    : host_mode_t;
  host_cmd     : command_t;
  host_pos     : 0..1;
  host_seq     : seq_t;
  host_held    : boolean;
  host_paused  : boolean;
  host_tag     : 0..1;
  host_accepted: array [0..RESULTS-1] of boolean;
  host_acked   : index_t;
  host_version : array [buffer_t] of 0..1;
  host_count   : array [buffer_t] of count_t;
  host_state   : pass_t;

  -- bridge device and watchdog
  clock_on     : boolean;
  device_boot  : boolean;
  quiet        : boolean;
  watchdog     : watchdog_t;
  reset_n_low  : boolean;
  bridge_request : boolean;
  down         : array [0..DOWN_DEPTH-1] of word_t;
  down_count   : 0..DOWN_DEPTH;
  up           : array [0..UP_DEPTH-1] of reply_t;
  up_count     : 0..UP_DEPTH;

  -- transmit side, one response and one RESULTS frame waiting for it
  resp_valid   : boolean;
  resp         : reply_t;
  resp_op      : opcode_t;
  frame_valid  : boolean;
  frame        : reply_t;
  post         : post_t;

  -- parser
  parse_mode   : parse_t;
  parse_cmd    : command_t;
  parse_good   : boolean;
  parse_reject : boolean;
  parse_error  : error_t;

  -- chunk write path
  write_active : boolean;
  write_buffer : buffer_t;
  write_offset : offset_t;
  write_data   : data_t;
  write_id     : frame_id_t;
  write_landed : boolean;
  write_passed : boolean;
  write_done   : boolean;
  write_abort  : boolean;
  fifo_valid   : boolean;
  fifo_buffer  : buffer_t;
  fifo_offset  : offset_t;
  fifo_data    : data_t;
  fifo_epoch   : 0..1;
  fifo_id      : frame_id_t;
  confirm_valid: boolean;
  confirm_epoch: 0..1;
  sdram_epoch  : 0..1;
  sdram_reset  : boolean;
  cell         : array [buffer_t] of array [offset_t] of data_t;
  committed    : array [buffer_t] of count_t;
  committed_data : array [buffer_t] of array [offset_t] of data_t;
  abort_flag   : boolean;

  -- pass and retention
  pass_state   : pass_t;
  pass_buffer  : buffer_t;
  pass_tag     : 0..1;
  produced     : index_t;
  send_ptr     : index_t;
  sent_high    : index_t;
  ack_point    : index_t;
  retain       : array [slot_t] of record_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function scanning(b: buffer_t): boolean;
begin
  return (pass_state = RUNNING | pass_state = FROZEN) & pass_buffer = b;
end;

function bridge_up(): boolean;
begin
  return watchdog = WD_UP & clock_on;
end;

procedure down_pop();
begin
  for i: 0..DOWN_DEPTH-1 do
    if i + 1 < DOWN_DEPTH then
      down[i] := down[i+1];
    end;
  end;
  undefine down[DOWN_DEPTH-1];
  down_count := down_count - 1;
end;

procedure up_pop();
begin
  for i: 0..UP_DEPTH-1 do
    if i + 1 < UP_DEPTH then
      up[i] := up[i+1];
    end;
  end;
  undefine up[UP_DEPTH-1];
  up_count := up_count - 1;
end;

procedure up_push(r: reply_t);
begin
  assert up_count < UP_DEPTH "transmit overflow";
  up[up_count] := r;
  up_count := up_count + 1;
end;

procedure replay();
begin
  if pass_state = FROZEN then
    pass_state := RUNNING;
  end;
  send_ptr := ack_point;
end;

-- RESUME replays once the RESULTS frame in progress has ended, at once
-- when none is open
procedure resp_post(op: opcode_t);
begin
  if op = RESUME then
    if frame_valid then
      post := P_RESUME;
    else
      replay();
    end;
  elsif op = BRIDGE_RESET then
    post := P_BRIDGE;
  end;
end;

-- a response goes straight into the transmit FIFO unless a RESULTS frame
-- is open or the FIFO is full, and is dropped while the bridge domain is
-- in reset
procedure resp_load(r: reply_t; op: opcode_t; acting: boolean);
begin
  assert !resp_valid "response formed over one not yet sent";
  if watchdog != WD_UP then
    return;
  end;
  if clock_on & up_count < UP_DEPTH & !frame_valid then
    up_push(r);
    if acting then
      resp_post(op);
    end;
    return;
  end;
  resp := r;
  resp_valid := true;
  if acting then
    resp_op := op;
  end;
end;

-- results wait behind the ACK of PASS_START, and from the ACK of RESUME or
-- BRIDGE_RESET until its action
function results_stopped(): boolean;
begin
  if post != P_NONE | bridge_request then
    return true;
  end;
  if resp_valid & !isundefined(resp_op) then
    if resp_op = PASS_START | resp_op = RESUME | resp_op = BRIDGE_RESET then
      return true;
    end;
  end;
  return false;
end;

procedure reply_ack(c: command_t);
var r: reply_t;
begin
  undefine r;
  r.kind := R_ACK;
  r.seq := c.seq;
  r.id := c.id;
  r.tag := pass_tag;
  resp_load(r, c.op, true);
end;

procedure reply_error(c: command_t; code: error_t);
var r: reply_t;
begin
  undefine r;
  r.kind := R_ERROR;
  r.seq := c.seq;
  r.code := code;
  r.id := c.id;
  resp_load(r, c.op, false);
end;

procedure reply_stop(c: command_t);
var r: reply_t;
begin
  undefine r;
  r.kind := R_STOP;
  r.seq := c.seq;
  r.id := c.id;
  r.state := pass_state;
  r.tag := pass_tag;
  r.ack := ack_point;
  r.held := produced > ack_point;
  r.count[0] := committed[0];
  r.count[1] := committed[1];
  resp_load(r, c.op, false);
end;

-- the check word of a frame that mixes words of several frames never passes
procedure junk_reply(seq: seq_t);
var r: reply_t;
begin
  undefine r;
  r.kind := R_ERROR;
  r.seq := seq;
  r.code := BAD_CHECK;
  resp_load(r, STATUS, false);
end;

procedure clear_retention();
begin
  undefine retain;
  produced := 0;
  send_ptr := 0;
  sent_high := 0;
  ack_point := 0;
end;

procedure start_write(b: buffer_t; o: offset_t; d: data_t; id: frame_id_t);
begin
  write_active := true;
  write_buffer := b;
  write_offset := o;
  write_data := d;
  write_id := id;
  write_landed := false;
  write_passed := false;
  write_done := false;
  write_abort := false;
  if o = 0 then
    committed[b] := 0;
    undefine committed_data[b];
  end;
end;

procedure end_write();
begin
  write_active := false;
  undefine write_buffer;
  undefine write_offset;
  undefine write_data;
  undefine write_id;
  write_landed := false;
  write_passed := false;
  write_done := false;
  write_abort := false;
end;

-- the bridge domain enters reset with both ends of every bridge FIFO, and
-- RESET_N drops what the device holds
procedure bridge_down_start(reset_device: boolean);
begin
  watchdog := WD_HOLD;
  if pass_state = RUNNING then
    pass_state := FROZEN;
  end;
  if reset_device then
    reset_n_low := true;
    device_boot := true;
    undefine down;
    down_count := 0;
    undefine up;
    up_count := 0;
  end;
  if parse_mode = FRAME | parse_mode = JUNK then
    undefine parse_cmd;
    parse_good := false;
    if write_active then
      parse_mode := DRAIN;
    else
      parse_mode := SEARCH;
    end;
  end;
  resp_valid := false;
  undefine resp;
  undefine resp_op;
  frame_valid := false;
  undefine frame;
  post := P_NONE;
  bridge_request := false;
end;

function write_settled(): boolean;
begin
  return !write_active | write_abort | write_passed = write_done;
end;

procedure pass_payload(d: data_t);
begin
  if write_active & !write_abort & !write_passed then
    assert !fifo_valid "write FIFO holds a word of an earlier frame";
    fifo_valid := true;
    fifo_buffer := write_buffer;
    fifo_offset := write_offset;
    fifo_data := d;
    fifo_epoch := sdram_epoch;
    fifo_id := write_id;
    write_passed := true;
  end;
end;

-- ============================================================================
-- Card command execution
-- ============================================================================

-- header checks happen before any payload is passed on
procedure accept_header(c: command_t);
begin
  parse_cmd := c;
  parse_good := true;
  parse_reject := false;
  undefine parse_error;
  if c.op = CHUNK_WRITE then
    parse_reject := true;
    if scanning(c.buffer) & BUG != 2 then
      parse_error := BUSY;
    elsif sdram_reset then
      parse_error := IN_RESET;
    elsif c.value >= CHUNK_WORDS then
      parse_error := BAD_ARG;
    elsif c.value != 0 & c.value != committed[c.buffer] & BUG != 4 then
      parse_error := OFFSET;
    else
      parse_reject := false;
      start_write(c.buffer, c.value, c.data, c.id);
      pass_payload(c.data);
    end;
  end;
end;

-- a check word read as a header, ending at the next word
procedure accept_junk(w: word_t; choice: 1..3);
begin
  parse_mode := JUNK;
  parse_cmd := w.cmd;
  parse_good := false;
  parse_reject := false;
  undefine parse_error;
  if choice = 1 then
    parse_cmd.op := STATUS;
  else
    parse_cmd.op := CHUNK_WRITE;
    parse_cmd.buffer := choice - 2;
    if (!scanning(choice - 2) | BUG = 2) & !sdram_reset then
      start_write(choice - 2, 0, 2, w.cmd.id);
      pass_payload(2);
    end;
  end;
end;

procedure execute(c: command_t);
begin
  switch c.op
  case STATUS:
    reply_stop(c);

  case PASS_START:
    if pass_state = RUNNING | pass_state = FROZEN | produced > ack_point | frame_valid then
      reply_error(c, BUSY);
    elsif committed[c.buffer] < CHUNK_WORDS then
      reply_error(c, BAD_ARG);
    else
      for k: offset_t do
        assert cell[c.buffer][k] = committed_data[c.buffer][k] "pass starts on words that were not committed";
        assert committed_data[c.buffer][k] = host_version[c.buffer] "pass starts on a chunk the host did not send";
      end;
      pass_state := RUNNING;
      pass_buffer := c.buffer;
      pass_tag := 1 - pass_tag;
      clear_retention();
      reply_ack(c);
    end;

  case RESULT_ACK:
    if c.value > sent_high then
      reply_error(c, ACK_RANGE);
    elsif c.value > ack_point then
      for i := 0 to RESULTS-1 do
        if i >= ack_point & i < c.value then
          undefine retain[i % RETAIN];
        end;
      end;
      ack_point := c.value;
      if send_ptr < ack_point then
        send_ptr := ack_point;
      end;
    end;

  case RESUME:
    if pass_state = FROZEN | pass_state = RUNNING | pass_state = DONE then
      reply_ack(c);
    else
      reply_error(c, NOT_FROZEN);
    end;

  case BRIDGE_RESET:
    reply_ack(c);

  case ABORT:
    if pass_state != IDLE then
      pass_state := ABORTED;
    end;
    clear_retention();
    reply_ack(c);

  case CHUNK_WRITE:
    error "chunk writes end through the write path";
  end;
end;

-- frame complete and every passed word settled
procedure finish_frame();
begin
  if write_active then
    if write_abort then
      abort_flag := true;
    end;
    if !parse_good then
      junk_reply(parse_cmd.seq);
    elsif write_abort then
      reply_error(parse_cmd, SDRAM_ABORT);
    else
      assert write_landed "commit before the word reached the SDRAM";
      assert cell[write_buffer][write_offset] = write_data "commit of a word the SDRAM does not hold";
      assert write_offset <= committed[write_buffer] "commit out of order";
      committed[write_buffer] := write_offset + 1;
      committed_data[write_buffer][write_offset] := write_data;
      reply_ack(parse_cmd);
    end;
    end_write();
  elsif !parse_good then
    junk_reply(parse_cmd.seq);
  elsif parse_reject then
    reply_error(parse_cmd, parse_error);
  else
    execute(parse_cmd);
  end;
  parse_mode := SEARCH;
  undefine parse_cmd;
  parse_good := false;
  parse_reject := false;
  undefine parse_error;
end;

-- ============================================================================
-- Host
-- ============================================================================

-- ghost frame identity, the lowest one that no word, frame or reply still carries
function id_used(id: frame_id_t): boolean;
begin
  for i := 0 to DOWN_DEPTH-1 do
    if i < down_count then
      if down[i].cmd.id = id then return true; end;
    end;
  end;
  for i := 0 to UP_DEPTH-1 do
    if i < up_count then
      if !isundefined(up[i].id) then
        if up[i].id = id then return true; end;
      end;
    end;
  end;
  if resp_valid then
    if !isundefined(resp.id) then
      if resp.id = id then return true; end;
    end;
  end;
  if !isundefined(parse_cmd.id) then
    if parse_cmd.id = id then return true; end;
  end;
  if write_active then
    if write_id = id then return true; end;
  end;
  if fifo_valid then
    if fifo_id = id then return true; end;
  end;
  return false;
end;

function fresh_id(): frame_id_t;
begin
  for id: frame_id_t do
    if !id_used(id) then return id; end;
  end;
  error "no free frame identity";
end;

procedure host_issue(op: opcode_t; b: buffer_t; v: index_t; d: data_t; sync: boolean);
begin
  host_cmd.op := op;
  host_cmd.buffer := b;
  host_cmd.value := v;
  host_cmd.data := d;
  host_seq := 1 - host_seq;
  host_cmd.seq := host_seq;
  undefine host_cmd.id;
  host_pos := 0;
  if sync then
    host_mode := H_SYNC_SEND;
  else
    host_mode := H_SEND;
  end;
end;

-- the status argument carries a nonce that the report echoes
procedure host_resync();
begin
  host_issue(STATUS, 0, 0, 0, true);
end;

function contiguous(): index_t;
var n: index_t;
begin
  n := 0;
  for i := 0 to RESULTS-1 do
    if n = i & host_accepted[i] then
      n := i + 1;
    end;
  end;
  return n;
end;

-- ghost: some word, frame or reply of the host's open command still exists
function command_live(): boolean;
begin
  for i := 0 to DOWN_DEPTH-1 do
    if i < down_count then
      if down[i].cmd.id = host_cmd.id then
        return true;
      end;
    end;
  end;
  if (parse_mode = FRAME | parse_mode = HOLD) & parse_good then
    if parse_cmd.id = host_cmd.id then
      return true;
    end;
  end;
  if resp_valid then
    if !isundefined(resp.id) then
      if resp.id = host_cmd.id then
        return true;
      end;
    end;
  end;
  for i := 0 to UP_DEPTH-1 do
    if i < up_count then
      if !isundefined(up[i].id) then
        if up[i].id = host_cmd.id then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure clear_accepted();
begin
  for i := 0 to RESULTS-1 do
    host_accepted[i] := false;
  end;
  host_acked := 0;
end;

procedure host_report(r: reply_t);
begin
  host_state := r.state;
  host_held := r.held;
  if r.tag != host_tag then
    host_tag := r.tag;
    clear_accepted();
  end;
  host_acked := r.ack;
  for b: buffer_t do
    if host_count[b] != 0 then
      host_count[b] := r.count[b];
    end;
  end;
end;

-- results are taken only outside a resync, a pass start and an abort, and
-- results after the ACK of ABORT belong to the aborted pass
procedure host_result(r: reply_t);
begin
  if host_mode = H_SYNC_SEND | host_mode = H_SYNC_WAIT | host_state = ABORTED then
    return;
  end;
  if host_mode != H_READY then
    if host_cmd.op = PASS_START | host_cmd.op = ABORT then
      return;
    end;
  end;
  assert r.tag = pass_tag & host_tag = pass_tag "result of another pass accepted";
  assert r.record_id = r.index "result record does not match its index";
  assert r.index < produced "result index never produced";
  host_accepted[r.index] := true;
end;

procedure host_reply(r: reply_t);
begin
  if r.kind = R_RESULT then
    host_result(r);
    return;
  end;

  if host_mode = H_SYNC_SEND | host_mode = H_SYNC_WAIT then
    if host_mode = H_SYNC_WAIT & r.kind = R_STOP & !isundefined(r.id) then
      if r.id = host_cmd.id then
        host_report(r);
        host_mode := H_READY;
        undefine host_cmd;
      end;
    end;
    return;
  end;

  if r.kind = R_ERROR then
    host_resync();
    return;
  end;

  if host_mode != H_WAIT | r.seq != host_seq then
    error "reply the host does not expect";
  end;

  switch host_cmd.op
  case CHUNK_WRITE:
    if r.kind != R_ACK then error "chunk write answered with a report"; end;
    host_count[host_cmd.buffer] := host_cmd.value + 1;
  case PASS_START:
    if r.kind != R_ACK then error "pass start answered with a report"; end;
    host_state := RUNNING;
    host_tag := r.tag;
    clear_accepted();
  case RESUME:
    if r.kind != R_ACK then error "resume answered with a report"; end;
  case ABORT:
    if r.kind != R_ACK then error "abort answered with a report"; end;
    host_state := ABORTED;
    clear_accepted();
  case STATUS:
    if r.kind != R_STOP then error "status answered with an acknowledgement"; end;
    host_report(r);
  case BRIDGE_RESET:
    if r.kind != R_ACK then error "bridge reset answered with a report"; end;
  else
    error "reply to a command that has none";
  end;
  host_mode := H_READY;
  undefine host_cmd;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "power_on"
begin
  losses := 0;
  sdram_resets := 0;
  restarts := 0;
  junk_headers := 0;
  pauses := 0;
  bridge_resets := 0;

  undefine host_cmd;
  host_pos := 0;
  host_seq := 0;
  host_held := false;
  host_paused := false;
  host_tag := 0;
  clear_accepted();
  for b: buffer_t do
    host_version[b] := 0;
    host_count[b] := 0;
  end;
  host_state := IDLE;
  host_mode := H_READY;

  clock_on := true;
  device_boot := false;
  quiet := false;
  watchdog := WD_UP;
  reset_n_low := false;
  bridge_request := false;
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;

  resp_valid := false;
  undefine resp;
  undefine resp_op;
  frame_valid := false;
  undefine frame;
  post := P_NONE;

  parse_mode := SEARCH;
  undefine parse_cmd;
  parse_good := false;
  parse_reject := false;
  undefine parse_error;

  write_active := true;
  end_write();
  fifo_valid := false;
  undefine fifo_buffer;
  undefine fifo_offset;
  undefine fifo_data;
  undefine fifo_epoch;
  undefine fifo_id;
  confirm_valid := false;
  undefine confirm_epoch;
  sdram_epoch := 0;
  sdram_reset := false;
  undefine committed_data;
  for b: buffer_t do
    committed[b] := 0;
    for k: offset_t do
      cell[b][k] := 2;
      if b < 2 - WRITES then
        cell[b][k] := 0;
        committed_data[b][k] := 0;
        committed[b] := CHUNK_WORDS;
        host_count[b] := CHUNK_WORDS;
      end;
    end;
  end;
  abort_flag := false;

  pass_state := IDLE;
  pass_buffer := 0;
  pass_tag := 0;
  clear_retention();
end;

-- ============================================================================
-- Host rules
-- ============================================================================

rule "host_pause"
  !host_paused & pauses < MAX_PAUSE
==>
begin
  pauses := pauses + 1;
  host_paused := true;
end;

rule "host_continue"
  host_paused
==>
begin
  host_paused := false;
end;

-- a restarted host keeps its stored results and chunk progress only
rule "host_restart"
  (host_mode = H_SEND | host_mode = H_SYNC_SEND) & host_pos > 0 & restarts < MAX_RESTART
==>
begin
  restarts := restarts + 1;
  host_paused := false;
  host_seq := 0;
  host_resync();
end;

rule "host_send_word"
  (host_mode = H_SEND | host_mode = H_SYNC_SEND) & !host_paused
  & (down_count < DOWN_DEPTH | reset_n_low)
==>
var w: word_t;
begin
  if host_pos = 0 then
    host_cmd.id := fresh_id();
    w.kind := HEADER;
  else
    w.kind := CHECK;
  end;
  w.cmd := host_cmd;
  if !reset_n_low then
    down[down_count] := w;
    down_count := down_count + 1;
  end;
  if host_pos = 1 then
    host_pos := 0;
    if host_mode = H_SYNC_SEND then
      host_mode := H_SYNC_WAIT;
    elsif host_cmd.op = RESULT_ACK then
      host_mode := H_READY;
      undefine host_cmd;
    else
      host_mode := H_WAIT;
    end;
  else
    host_pos := host_pos + 1;
  end;
end;

rule "host_receive"
  !host_paused & up_count > 0
==>
var r: reply_t;
begin
  r := up[0];
  up_pop();
  host_reply(r);
end;

-- the bridge domain is held for longer than the host's reply time-out
rule "host_timeout"
  (host_mode = H_WAIT | host_mode = H_SYNC_WAIT) & (!command_live() | watchdog = WD_HOLD)
==>
begin
  host_resync();
end;

-- a chunk write may also be sent again unchanged after a reply time-out
rule "host_retry"
  host_mode = H_WAIT & host_cmd.op = CHUNK_WRITE & (!command_live() | watchdog = WD_HOLD)
==>
begin
  host_issue(CHUNK_WRITE, host_cmd.buffer, host_cmd.value, host_cmd.data, false);
end;

rule "host_status"
  host_mode = H_READY & !host_paused
==>
begin
  host_issue(STATUS, 0, 0, 0, false);
end;

ruleset b: buffer_t do
  rule "host_write_next"
    b >= 2 - WRITES & host_mode = H_READY & !host_paused & host_count[b] > 0 & host_count[b] < CHUNK_WORDS
  ==>
  begin
    host_issue(CHUNK_WRITE, b, host_count[b], host_version[b], false);
  end;

  rule "host_write_first"
    b >= 2 - WRITES & host_mode = H_READY & !host_paused & host_count[b] = 0
  ==>
  begin
    host_issue(CHUNK_WRITE, b, 0, host_version[b], false);
  end;

  rule "host_new_chunk"
    b >= 2 - WRITES & host_mode = H_READY & !host_paused & host_count[b] = CHUNK_WORDS
  ==>
  begin
    host_version[b] := 1 - host_version[b];
    host_count[b] := 0;
    host_issue(CHUNK_WRITE, b, 0, host_version[b], false);
  end;

  rule "host_pass_start"
    host_mode = H_READY & !host_paused & host_count[b] = CHUNK_WORDS
    & host_state != RUNNING & host_state != FROZEN
    & (host_state = IDLE | host_state = ABORTED | host_acked = RESULTS)
  ==>
  begin
    host_issue(PASS_START, b, 0, 0, false);
  end;
end;

rule "host_ack"
  host_mode = H_READY & !host_paused & contiguous() > host_acked
==>
begin
  host_acked := contiguous();
  host_issue(RESULT_ACK, 0, host_acked, 0, false);
end;

rule "host_resume"
  host_mode = H_READY & !host_paused & (host_state = FROZEN | host_held)
==>
begin
  host_issue(RESUME, 0, 0, 0, false);
end;

rule "host_bridge_reset"
  host_mode = H_READY & !host_paused & bridge_resets < MAX_BRIDGE
==>
begin
  bridge_resets := bridge_resets + 1;
  host_issue(BRIDGE_RESET, 0, 0, 0, false);
end;

rule "host_abort"
  host_mode = H_READY & !host_paused & (host_state = RUNNING | host_state = FROZEN)
==>
begin
  host_issue(ABORT, 0, 0, 0, false);
end;

-- ============================================================================
-- Bridge clock and watchdog
-- ============================================================================

rule "clock_stop"
  clock_on & (losses < MAX_LOSS | watchdog != WD_UP)
==>
begin
  if watchdog = WD_UP then
    losses := losses + 1;
  end;
  clock_on := false;
  quiet := false;
end;

-- the device restarts its clock only after the loss timer has run out
rule "clock_start"
  !clock_on & !reset_n_low & (!device_boot | quiet)
==>
begin
  clock_on := true;
  device_boot := false;
  quiet := false;
end;

rule "loss_timer"
  !clock_on & !quiet & watchdog != WD_HOLD
==>
begin
  quiet := true;
  if watchdog = WD_UP | BUG = 5 then
    bridge_down_start(true);
  end;
end;

-- BRIDGE_RESET runs the loss sequence from its RESET_N pulse on
rule "bridge_reset_start"
  bridge_request
==>
begin
  bridge_down_start(BUG != 6);
end;

-- the device's restart time counts from the end of the pulse
rule "reset_pulse_end"
  watchdog = WD_HOLD
==>
begin
  watchdog := WD_WAIT;
  reset_n_low := false;
  quiet := false;
end;

-- the hold outlasts any commit, so a frame held at the reset has been
-- executed and its response dropped before the release
rule "clock_stable"
  watchdog = WD_WAIT & clock_on & parse_mode != HOLD
==>
begin
  watchdog := WD_UP;
end;

-- ============================================================================
-- Parser
-- ============================================================================

-- choice 0 takes the word as it is, 1 to 3 read a check word as a header
ruleset choice: 0..3 do
  rule "parse_word"
    bridge_up() & down_count > 0
    & (parse_mode = SEARCH | parse_mode = FRAME | parse_mode = JUNK)
    & (choice = 0 | parse_mode = SEARCH & down[0].kind != HEADER & junk_headers < MAX_JUNK
       & (choice < 2 | choice - 2 >= 2 - WRITES))
  ==>
  var w: word_t;
  begin
    w := down[0];
    down_pop();
    switch parse_mode
    case SEARCH:
      if w.kind = HEADER then
        parse_mode := FRAME;
        accept_header(w.cmd);
      elsif choice != 0 then
        junk_headers := junk_headers + 1;
        accept_junk(w, choice);
      end;

    case FRAME:
      if w.cmd.id != parse_cmd.id | w.kind != CHECK then
        parse_good := false;
      end;
      parse_mode := HOLD;

    case JUNK:
      parse_mode := HOLD;
    end;
  end;
end;

-- the next command waits until the response has left and its action is
-- taken, and runs only when the transmit FIFO has room or is in reset
rule "parse_finish"
  parse_mode = HOLD & write_settled() & !resp_valid & post = P_NONE
  & (watchdog != WD_UP | clock_on & up_count < UP_DEPTH)
==>
begin
  finish_frame();
end;

rule "parse_gap_timeout"
  (parse_mode = FRAME | parse_mode = JUNK) & down_count = 0
==>
begin
  undefine parse_cmd;
  parse_good := false;
  if write_active then
    parse_mode := DRAIN;
  else
    parse_mode := SEARCH;
  end;
end;

rule "parse_drained"
  parse_mode = DRAIN & write_settled()
==>
begin
  end_write();
  parse_mode := SEARCH;
end;

-- ============================================================================
-- SDRAM write path
-- ============================================================================

rule "sdram_write"
  fifo_valid & !sdram_reset & !confirm_valid
==>
begin
  assert !scanning(fifo_buffer) "chunk word lands in the buffer being scanned";
  assert fifo_offset >= committed[fifo_buffer] "chunk word lands on a committed word";
  cell[fifo_buffer][fifo_offset] := fifo_data;
  if write_active & fifo_epoch = sdram_epoch then
    if fifo_id = write_id then
      write_landed := true;
    end;
  end;
  confirm_valid := true;
  confirm_epoch := fifo_epoch;
  fifo_valid := false;
  undefine fifo_buffer;
  undefine fifo_offset;
  undefine fifo_data;
  undefine fifo_epoch;
  undefine fifo_id;
end;

rule "sdram_confirm"
  confirm_valid
==>
begin
  if confirm_epoch = sdram_epoch | BUG = 3 then
    if !write_active | !write_passed | write_done then
      error "confirmation without a word in flight";
    end;
    if !write_abort then
      write_done := true;
    end;
  end;
  confirm_valid := false;
  undefine confirm_epoch;
end;

-- both ends of the write FIFO reset together, the confirmation toggle may still be in flight
rule "sdram_reset_start"
  WRITES > 0 & !sdram_reset & !(confirm_valid & confirm_epoch != sdram_epoch) & sdram_resets < MAX_SDRAM
==>
begin
  sdram_resets := sdram_resets + 1;
  sdram_reset := true;
  sdram_epoch := 1 - sdram_epoch;
  fifo_valid := false;
  undefine fifo_buffer;
  undefine fifo_offset;
  undefine fifo_data;
  undefine fifo_epoch;
  undefine fifo_id;
  if write_active then
    write_abort := true;
  end;
end;

rule "sdram_reset_end"
  sdram_reset
==>
begin
  sdram_reset := false;
end;

-- ============================================================================
-- Pass and result output
-- ============================================================================

rule "produce_result"
  pass_state = RUNNING & produced < RESULTS
  & (produced - ack_point < RETAIN | BUG = 1 & produced - ack_point = RETAIN)
==>
begin
  retain[produced % RETAIN].index := produced;
  retain[produced % RETAIN].tag := pass_tag;
  produced := produced + 1;
end;

rule "send_result"
  (pass_state = RUNNING | pass_state = DONE) & send_ptr < produced
  & bridge_up() & up_count < UP_DEPTH & !frame_valid & !results_stopped()
==>
begin
  undefine frame;
  frame.kind := R_RESULT;
  frame.index := send_ptr;
  frame.record_id := retain[send_ptr % RETAIN].index;
  frame.tag := retain[send_ptr % RETAIN].tag;
  if OPEN_FRAME = 0 then
    up_push(frame);
    undefine frame;
  else
    frame_valid := true;
  end;
  send_ptr := send_ptr + 1;
  if sent_high < send_ptr then
    sent_high := send_ptr;
  end;
end;

-- ============================================================================
-- Transmit side
-- ============================================================================

-- whole frames from either source in either order
rule "transmit_response"
  resp_valid & clock_on & up_count < UP_DEPTH
==>
begin
  up_push(resp);
  if !isundefined(resp_op) then
    resp_post(resp_op);
  end;
  resp_valid := false;
  undefine resp;
  undefine resp_op;
end;

rule "transmit_results"
  frame_valid & clock_on & up_count < UP_DEPTH
==>
begin
  up_push(frame);
  frame_valid := false;
  undefine frame;
end;

rule "resume_replay"
  post = P_RESUME & !frame_valid
==>
begin
  replay();
  post := P_NONE;
end;

-- the 1 ms wait of BRIDGE_RESET, after which the next command may run
rule "bridge_reset_wait"
  post = P_BRIDGE
==>
begin
  post := P_NONE;
  bridge_request := true;
end;

rule "pass_end"
  pass_state = RUNNING & produced = RESULTS & send_ptr = RESULTS
==>
begin
  pass_state := DONE;
end;

rule "host_read_timeout"
  pass_state = RUNNING & host_paused & up_count = UP_DEPTH
==>
begin
  pass_state := FROZEN;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "retained records are never overwritten before acknowledgement"
  forall i: 0..RESULTS-1 do
    (i >= ack_point & i < produced) -> retain[i % RETAIN].index = i
  end;

invariant "acknowledged results are held by the host"
  host_tag != pass_tag | forall i: 0..RESULTS-1 do
    i < ack_point -> host_accepted[i]
  end;

invariant "committed words hold what the host sent"
  forall b: buffer_t do
    forall k: offset_t do
      k < committed[b] -> cell[b][k] = committed_data[b][k]
    end
  end;

liveness "a pass can always be completed with every result held by the host"
  pass_state = DONE & ack_point = RESULTS & host_tag = pass_tag
  & forall i: 0..RESULTS-1 do host_accepted[i] end;

