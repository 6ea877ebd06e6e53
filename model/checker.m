-- Teide-SGW checker pipeline, one rule firing per core_clk cycle

const
  GAP: 4;               -- cycles between first beats, nine in the design
  VERDICT_DELAY: 5;
  PENDING_DEPTH: 2;

type
  stream_t: scalarset(2);
  value_t: 0..1;

  -- ingress event of the cycle, at the checker
  event_t: enum {EV_IDLE, EV_FIRST_DATA, EV_FIRST_CONFIG, EV_LAST, EV_ONLY_BEAT};

  -- record choice at a configuration verdict: target and value, or none
  record_t: enum {REC_CONF_0, REC_CONF_1, REC_DISABLE, REC_ENABLE, REC_NONE};

  read_rec: record
    status: enum {R_IDLE, R_DELAYED, R_FLIGHT, R_DONE};
    age: 0..2;                          -- cycles since the read was presented
    data: value_t;
    forwarded: boolean;
    forward: value_t;
  end;

  frame_rec: record
    active: boolean;
    config: boolean;
    stream: stream_t;                   -- data frames only
    receiving: boolean;
    countdown: 0..VERDICT_DELAY;
    enable_used: boolean;               -- enable at the first beat
    conf: read_rec;
    state: read_rec;
  end;

  pending_rec: record
    stream: stream_t;
    value: value_t;
  end;

var
  -- tables
  conf_sram: array [stream_t] of value_t;
  state_sram: array [stream_t] of value_t;
  valid: array [stream_t] of boolean;
  enable: array [stream_t] of boolean;
  pending: array [0..PENDING_DEPTH - 1] of pending_rec;
  pending_count: 0..PENDING_DEPTH;

  -- frames in the checker, 0 the older
  frame: array [0..1] of frame_rec;
  since_first: 0..GAP;
  since_last: 0..2;

  -- sequential meaning: the tables after every frame that has had its verdict
  seq_conf: array [stream_t] of value_t;
  seq_state: array [stream_t] of value_t;
  seq_valid: array [stream_t] of boolean;
  seq_enable: array [stream_t] of boolean;

---------------------------------------------------------------------------
-- Queries
---------------------------------------------------------------------------

function frames(): 0..2;
begin
  return (frame[0].active ? 1 : 0) + (frame[1].active ? 1 : 0);
end;

function receiving(): boolean;
begin
  return (frame[0].active & frame[0].receiving) | (frame[1].active & frame[1].receiving);
end;

function config_waiting(): boolean;
begin
  return (frame[0].active & frame[0].config) | (frame[1].active & frame[1].config);
end;

function verdict_due(): boolean;
begin
  return frame[0].active & !frame[0].receiving & frame[0].countdown = 0;
end;

-- Ingress holds off while a configuration frame waits for its verdict, so
-- the next frame's enable and quota already include its records.
function first_allowed(): boolean;
begin
  return !receiving() & since_last = 2 & since_first = GAP & frames() < 2
       & !config_waiting();
end;

function event_allowed(ev: event_t): boolean;
begin
  switch ev
  case EV_IDLE:
    return true;
  case EV_LAST:
    return receiving();
  else
    return first_allowed();
  end;
end;

-- newest configuration of a stream: captured copy, then records not yet written
function conf_used(s: stream_t; captured: value_t): value_t;
var v: value_t;
begin
  v := captured;
  for i := 0 to PENDING_DEPTH - 1 do
    if i < pending_count then
      if pending[i].stream = s then v := pending[i].value; end;
    end;
  end;
  return v;
end;

---------------------------------------------------------------------------
-- Updates
---------------------------------------------------------------------------

procedure clear_read(var r: read_rec);
begin
  undefine r;
  r.status := R_IDLE;
end;

procedure clear_frame(f: 0..1);
begin
  undefine frame[f];
  frame[f].active := false;
end;

procedure present_read(var r: read_rec; value: value_t);
begin
  r.status := R_FLIGHT;
  r.age := 0;
  r.data := value;
  r.forwarded := false;
  undefine r.forward;
end;

-- a write reaches every later frame of the stream whose read is out
procedure forward(var r: read_rec; value: value_t);
begin
  switch r.status
  case R_FLIGHT:
    r.forwarded := true;
    r.forward := value;
  case R_DONE:
    r.data := value;
  else
  end;
end;

procedure forward_state(s: stream_t; value: value_t);
begin
  for f := 0 to 1 do
    if frame[f].active & !frame[f].config then
      if frame[f].stream = s then forward(frame[f].state, value); end;
    end;
  end;
end;

procedure forward_conf(s: stream_t; value: value_t);
begin
  for f := 0 to 1 do
    if frame[f].active & !frame[f].config then
      if frame[f].stream = s then forward(frame[f].conf, value); end;
    end;
  end;
end;

procedure age_read(var r: read_rec);
begin
  if r.status = R_FLIGHT then
    if r.age = 2 then
      r.status := R_DONE;
      if r.forwarded then r.data := r.forward; end;
      undefine r.age;
      undefine r.forwarded;
      undefine r.forward;
    else
      r.age := r.age + 1;
    end;
  end;
end;

procedure apply_record(rec: record_t; s: stream_t);
begin
  switch rec
  case REC_CONF_0, REC_CONF_1:
    assert pending_count < PENDING_DEPTH "configuration records overflow";
    pending[pending_count].stream := s;
    pending[pending_count].value := (rec = REC_CONF_0 ? 0 : 1);
    pending_count := pending_count + 1;
    valid[s] := false;
    seq_conf[s] := (rec = REC_CONF_0 ? 0 : 1);
    seq_valid[s] := false;
  case REC_DISABLE, REC_ENABLE:
    enable[s] := rec = REC_ENABLE;
    valid[s] := false;
    seq_enable[s] := rec = REC_ENABLE;
    seq_valid[s] := false;
  else
  end;
end;

---------------------------------------------------------------------------
-- One cycle
---------------------------------------------------------------------------

-- outcome: for a data verdict 0 leaves the state, 1 and 2 write 0 and 1;
-- for a configuration verdict record1 = REC_NONE is CONFIG_REJECTED
procedure cycle(ev: event_t; s: stream_t; outcome: 0..2; hold: boolean;
                record1: record_t; stream1: stream_t;
                record2: record_t; stream2: stream_t);
var conf_port: 0..3;
    state_port: 0..3;
    state_write: boolean;
    enable_start: array [stream_t] of boolean;
    slot: 0..1;
begin
  conf_port := 0;
  state_port := 0;
  state_write := verdict_due() & !frame[0].config & outcome > 0;
  for t: stream_t do enable_start[t] := enable[t]; end;

  -- configuration unit: one record into the SRAM when the checker leaves the port free
  if pending_count > 0 & !hold & !(ev = EV_FIRST_DATA | ev = EV_ONLY_BEAT) then
    conf_port := conf_port + 1;
    conf_sram[pending[0].stream] := pending[0].value;
    forward_conf(pending[0].stream, pending[0].value);
    if pending_count = 2 then pending[0] := pending[1]; end;
    undefine pending[pending_count - 1];
    pending_count := pending_count - 1;
  end;

  -- verdict of the older frame, against the sequential meaning
  if verdict_due() then
    alias f: frame[0] do
      if f.config then
        if record1 != REC_NONE then
          apply_record(record1, stream1);
          apply_record(record2, stream2);
        end;
      else
        assert f.enable_used = seq_enable[f.stream] "enable differs from the sequential meaning";
        if f.enable_used then
          assert f.conf.status = R_DONE & f.state.status = R_DONE "read not back by the verdict";
          assert conf_used(f.stream, f.conf.data) = seq_conf[f.stream] "stale configuration";
          if seq_valid[f.stream] then
            assert f.state.data = seq_state[f.stream] "stale state";
          end;
        end;
        if state_write then
          state_port := state_port + 1;
          state_sram[f.stream] := outcome - 1;
          valid[f.stream] := true;
          seq_state[f.stream] := outcome - 1;
          seq_valid[f.stream] := true;
          forward_state(f.stream, outcome - 1);
        end;
      end;
    end;
    frame[0] := frame[1];
    clear_frame(1);
  end;

  -- a state read held back by last cycle's write goes now
  for f := 0 to 1 do
    if frame[f].active then
      if frame[f].state.status = R_DELAYED then
        state_port := state_port + 1;
        present_read(frame[f].state, state_sram[frame[f].stream]);
      end;
    end;
  end;

  -- ingress
  if ev = EV_FIRST_DATA | ev = EV_FIRST_CONFIG | ev = EV_ONLY_BEAT then
    slot := frames();
    alias f: frame[slot] do
      f.active := true;
      f.config := ev = EV_FIRST_CONFIG;
      f.receiving := true;
      undefine f.countdown;
      clear_read(f.conf);
      clear_read(f.state);
      if f.config then
        undefine f.stream;
        undefine f.enable_used;
      else
        f.stream := s;
        f.enable_used := enable_start[s];
        conf_port := conf_port + 1;
        present_read(f.conf, conf_sram[s]);
        if state_write then
          f.state.status := R_DELAYED;       -- the verdict's write goes first
        else
          state_port := state_port + 1;
          present_read(f.state, state_sram[s]);
        end;
      end;
    end;
    since_first := 0;
  end;
  if ev = EV_LAST | ev = EV_ONLY_BEAT then
    for f := 0 to 1 do
      if frame[f].active & frame[f].receiving then
        frame[f].receiving := false;
        frame[f].countdown := VERDICT_DELAY;
      end;
    end;
    since_last := 0;
  end;

  assert conf_port <= 1 "configuration SRAM port used twice in a cycle";
  assert state_port <= 1 "state SRAM port used twice in a cycle";

  -- clock edge
  for f := 0 to 1 do
    if frame[f].active then
      if !frame[f].config then
        age_read(frame[f].conf);
        age_read(frame[f].state);
      end;
      if !frame[f].receiving & frame[f].countdown > 0 then
        frame[f].countdown := frame[f].countdown - 1;
      end;
    end;
  end;
  if since_first < GAP then since_first := since_first + 1; end;
  if since_last < 2 then since_last := since_last + 1; end;
end;

---------------------------------------------------------------------------
-- Start and rules
---------------------------------------------------------------------------

-- every stream configured and enabled, with valid state
startstate "configured"
begin
  for t: stream_t do
    conf_sram[t] := 0;
    state_sram[t] := 0;
    valid[t] := true;
    enable[t] := true;
    seq_conf[t] := 0;
    seq_state[t] := 0;
    seq_valid[t] := true;
    seq_enable[t] := true;
  end;
  undefine pending;
  pending_count := 0;
  clear_frame(0);
  clear_frame(1);
  since_first := GAP;
  since_last := 2;
end;

-- Up to eight records wait for free cycles in the design. Here the
-- configuration unit may hold its records back while no configuration frame
-- is in the checker, so that a verdict can find records not yet written.
function may_hold(): boolean;
begin
  return pending_count > 0 & !config_waiting();
end;

-- cycles without a configuration verdict
ruleset ev: event_t; s: stream_t; outcome: 0..2; hold: boolean do
  rule "cycle"
    event_allowed(ev) & !(verdict_due() & frame[0].config)
    & (outcome = 0 | (verdict_due() & frame[0].enable_used))
    & (!hold | may_hold())
  ==>
  begin
    cycle(ev, s, outcome, hold, REC_NONE, s, REC_NONE, s);
  end;
end;

-- cycles with a configuration verdict
ruleset ev: event_t; s: stream_t; record1: record_t; stream1: stream_t;
        record2: record_t; stream2: stream_t do
  rule "cycle with configuration verdict"
    event_allowed(ev) & verdict_due() & frame[0].config
    & (record1 != REC_NONE | record2 = REC_NONE)
  ==>
  begin
    cycle(ev, s, 0, false, record1, stream1, record2, stream2);
  end;
end;

---------------------------------------------------------------------------
-- Properties
---------------------------------------------------------------------------

invariant "flags and state words match the sequential meaning"
  forall t: stream_t do
    enable[t] = seq_enable[t] & valid[t] = seq_valid[t]
    & (seq_valid[t] -> state_sram[t] = seq_state[t])
  end;

invariant "configuration words match once the records are written"
  pending_count = 0 -> forall t: stream_t do conf_sram[t] = seq_conf[t] end;
