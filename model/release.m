-- Teide-SGW release protocol: admission, release, credit, crossing and resets

const
  ENTRIES: 2;
  PAGES: 4;
  RESERVE: 2;           -- six pages in the design
  QUOTA: 3;
  RING: 2;              -- slots per ring
  FIFO_WORDS: 4;
  CREDIT_DEPTH: 2;
  RESETS: false;        -- reset pins may be asserted, any number of times

type
  stream_t: scalarset(2);
  entry_t: scalarset(ENTRIES);
  page_t: scalarset(PAGES);
  position_t: 0..FIFO_WORDS;
  size_t: 1..2;                         -- pages, and TLP pieces, of a frame
  credit_t: 0..RING + 2;

  -- Write counts are kept as the distance from the count the host expects
  -- next, so a resent frame that the host already has is at -1.
  offset_t: -1..RING;

  entry_rec: record
    state: enum {E_FREE, E_RECV, E_WAIT, E_READY};
    stream: stream_t;
    age: 0..ENTRIES - 1;                -- 0 is the oldest entry
    older: 0..ENTRIES;                  -- older frames of the stream not yet at the builder
    pages: 0..2;
    reserved: 0..RESERVE;
    covered: boolean;
  end;

  page_rec: record
    holder: enum {P_FREE, P_ENTRY, P_EGRESS, P_OPEN};
    entry: entry_t;
    part: 0..1;
  end;

  -- released frame waiting for the builder
  egress_rec: record
    busy: boolean;
    stream: stream_t;
    size: size_t;
    older: 0..ENTRIES;
  end;

  -- builder's open-frame record, crossing state
  open_rec: record
    active: boolean;
    stream: stream_t;
    wc: offset_t;
    size: size_t;
    written: 0..3;
    committed: 0..2;
    aborted: boolean;
  end;

  -- crossing FIFO word, at its distance from the core's free pointer
  word_rec: record
    used: boolean;
    committed: boolean;
    stream: stream_t;
    wc: offset_t;
    index: 0..2;                        -- 0 control word, size is the header
    size: size_t;                       -- control word only
    aborted: boolean;
  end;

  credit_rec: record
    stream: stream_t;
    count: 1..RING;
  end;

  former_rec: record
    piece: 0..2;                        -- equal to size once every piece is out
    stream: stream_t;
    wc: offset_t;
    size: size_t;
    header_sent: boolean;               -- this frame's header already went out
  end;

  host_rec: record
    held: 0..RING;
    pending: credit_t;
    resync: boolean;                    -- waiting to return credit after a core reset
  end;

var
  -- reset pins as each domain sees them, and the handshake
  core_pin: boolean;
  pcie_pin: boolean;
  core_sees_pcie_pin: boolean;
  request: boolean;
  ack: boolean;
  req_seen: boolean;
  ack_seen: boolean;

  -- core: ingress, scoreboard, buffer
  enabled: array [stream_t] of boolean;
  entry: array [entry_t] of entry_rec;
  page: array [page_t] of page_rec;
  verdicts_due: 0..ENTRIES;
  credit: array [stream_t] of credit_t;
  ring_wc: array [stream_t] of offset_t;
  egress: egress_rec;

  -- core: crossing side. Words are numbered from the core's free pointer and
  -- pieces from the former's frame start, so no pointer ever wraps.
  open: open_rec;
  inflight: array [0..1] of 2..3;       -- words of each frame handed over
  inflight_count: 0..2;
  pieces_ready: 0..3;                   -- committed pieces past the former's frame start

  -- crossing FIFO and credit FIFO
  fifo: array [0..FIFO_WORDS - 1] of word_rec;
  credit_fifo: array [0..CREDIT_DEPTH - 1] of credit_rec;
  credit_count: 0..CREDIT_DEPTH;

  -- pcie: former and credit port
  pieces_seen: 0..3;                    -- synchronized pieces_ready
  frame_start: position_t;
  sent_unseen: 0..2;                    -- frames sent that the core has not sampled
  former: former_rec;
  credit_hold: boolean;
  hold: credit_rec;

  -- host
  host: array [stream_t] of host_rec;

  -- ghost state for the checks
  outstanding: array [stream_t] of credit_t;
  core_reset_seen: boolean;
  core_cleared: boolean;
  pcie_cleared: boolean;

---------------------------------------------------------------------------
-- State queries
---------------------------------------------------------------------------

function core_in_reset(): boolean;
begin
  return core_pin | request | ack_seen;
end;

function pcie_in_reset(): boolean;
begin
  return pcie_pin | req_seen | ack;
end;

function quiet(): boolean;
begin
  return !core_pin & !pcie_pin & !core_sees_pcie_pin
       & !request & !ack & !req_seen & !ack_seen;
end;

function busy_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then n := n + 1; end;
  end;
  return n;
end;

function frames_of(s: stream_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then
      if entry[e].stream = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function free_pages(): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if page[p].holder = P_FREE then n := n + 1; end;
  end;
  return n;
end;

function reserved_pages(): 0..ENTRIES * RESERVE;
var n: 0..ENTRIES * RESERVE;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then n := n + entry[e].reserved; end;
  end;
  return n;
end;

-- a stream holds its reservations as well as its written pages
function pages_of(s: stream_t): 0..PAGES + ENTRIES * RESERVE;
var n: 0..PAGES + ENTRIES * RESERVE;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then
      if entry[e].stream = s then n := n + entry[e].reserved; end;
    end;
  end;
  for p: page_t do
    switch page[p].holder
    case P_ENTRY:
      if entry[page[p].entry].stream = s then n := n + 1; end;
    case P_EGRESS:
      if egress.stream = s then n := n + 1; end;
    case P_OPEN:
      if open.stream = s then n := n + 1; end;
    else
    end;
  end;
  return n;
end;

function uncovered_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then
      if !entry[e].covered then n := n + 1; end;
    end;
  end;
  return n;
end;

function uncovered_pages(): 0..ENTRIES * RESERVE;
var n: 0..ENTRIES * RESERVE;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state != E_FREE then
      if !entry[e].covered then n := n + entry[e].pages + entry[e].reserved; end;
    end;
  end;
  return n;
end;

function not_started(s: stream_t): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := frames_of(s);
  if egress.busy then
    if egress.stream = s then n := n + 1; end;
  end;
  return n;
end;

function eligible(e: entry_t): boolean;
begin
  if entry[e].state != E_READY then return false; end;
  if credit[entry[e].stream] = 0 then return false; end;
  for o: entry_t do
    if entry[o].state != E_FREE then
      if entry[o].stream = entry[e].stream & entry[o].age < entry[e].age then return false; end;
    end;
  end;
  return true;
end;

-- crossing words the core counts as taken
function words_taken(): 0..FIFO_WORDS + 3;
var n: 0..FIFO_WORDS + 3;
begin
  n := 0;
  for i := 0 to 1 do
    if i < inflight_count then n := n + inflight[i]; end;
  end;
  if open.active then n := n + open.written; end;
  return n;
end;

function used_words(): position_t;
var n: position_t;
begin
  n := 0;
  for i := 0 to FIFO_WORDS - 1 do
    if fifo[i].used then n := n + 1; end;
  end;
  return n;
end;

function credit_in_flight(s: stream_t): 0..RING * (CREDIT_DEPTH + 1);
var n: 0..RING * (CREDIT_DEPTH + 1);
begin
  n := 0;
  for i := 0 to CREDIT_DEPTH - 1 do
    if i < credit_count then
      if credit_fifo[i].stream = s then n := n + credit_fifo[i].count; end;
    end;
  end;
  if credit_hold then
    if hold.stream = s then n := n + hold.count; end;
  end;
  return n;
end;

-- every slot of a ring is exactly one of these
function credit_sum(s: stream_t): 0..16 * RING;
begin
  return credit[s] + credit_in_flight(s) + host[s].pending + outstanding[s] + host[s].held;
end;

function work_pending(): boolean;
begin
  return busy_entries() > 0 | egress.busy | open.active | inflight_count > 0
       | exists s: stream_t do outstanding[s] > 0 end;
end;

---------------------------------------------------------------------------
-- Updates shared by several rules
---------------------------------------------------------------------------

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure free_page(p: page_t);
begin
  undefine page[p];
  page[p].holder := P_FREE;
end;

procedure close_open();
begin
  undefine open;
  open.active := false;
end;

procedure clear_former();
begin
  undefine former;
  former.piece := 0;
  former.header_sent := false;
end;

procedure clear_hold();
begin
  undefine hold;
  credit_hold := false;
end;

procedure clear_credit_fifo();
begin
  undefine credit_fifo;
  credit_count := 0;
end;

procedure clear_fifo();
begin
  for i := 0 to FIFO_WORDS - 1 do
    undefine fifo[i];
    fifo[i].used := false;
  end;
end;

-- core reset: everything but the crossing state
procedure core_enter_reset();
begin
  for e: entry_t do clear_entry(e); end;
  for p: page_t do free_page(p); end;
  verdicts_due := 0;
  if egress.busy then
    outstanding[egress.stream] := outstanding[egress.stream] - 1;
  end;
  undefine egress;
  egress.busy := false;
  for s: stream_t do
    credit[s] := 0;
    enabled[s] := false;
    host[s].resync := true;
    host[s].pending := 0;
  end;
  clear_credit_fifo();
  clear_hold();
  if open.active then
    open.aborted := true;
  end;
  core_reset_seen := true;
end;

-- pcie reset: the former restarts its frame and a credit still in the
-- port is lost, which the host knows because it drove the pin
procedure pcie_enter_reset();
begin
  former.piece := 0;
  undefine former.stream;
  undefine former.wc;
  undefine former.size;
  if credit_hold then
    host[hold.stream].pending := host[hold.stream].pending + hold.count;
    clear_hold();
  end;
end;

-- joint reset, core side
procedure core_clear_crossing();
begin
  close_open();
  undefine inflight;
  inflight_count := 0;
  clear_credit_fifo();
  core_cleared := true;
end;

-- joint reset, pcie side; the host then configures its rings again
procedure pcie_clear_crossing();
begin
  pieces_ready := 0;
  pieces_seen := 0;
  frame_start := 0;
  sent_unseen := 0;
  clear_former();
  clear_hold();
  clear_fifo();
  for s: stream_t do
    host[s].held := 0;
    host[s].pending := RING;
    host[s].resync := false;
    outstanding[s] := 0;
    ring_wc[s] := 0;
  end;
  pcie_cleared := true;
end;

-- both domains must have taken the same kind of reset
procedure end_of_episode();
begin
  if quiet() then
    assert core_cleared = pcie_cleared "one side cleared the crossing alone";
    core_cleared := false;
    pcie_cleared := false;
  end;
end;

-- the host has taken a header, so every write count of the stream moves down by one
procedure host_advances(s: stream_t);
begin
  ring_wc[s] := ring_wc[s] - 1;
  if open.active then
    if open.stream = s then open.wc := open.wc - 1; end;
  end;
  for i := 0 to FIFO_WORDS - 1 do
    if i >= frame_start & fifo[i].used then
      if fifo[i].stream = s then fifo[i].wc := fifo[i].wc - 1; end;
    end;
  end;
  if !isundefined(former.stream) then
    if former.stream = s then former.wc := former.wc - 1; end;
  end;
end;

-- host receives one TLP piece
procedure host_piece(s: stream_t; wc: offset_t; last: boolean; aborted: boolean);
begin
  if !former.header_sent then
    assert wc = 0 "piece of a frame the host does not expect";
    assert host[s].held < RING "slot overwritten before the host read it";
  end;

  if last & !former.header_sent then
    assert !aborted | core_reset_seen "ABORTED header without a core reset";
    host[s].held := host[s].held + 1;
    outstanding[s] := outstanding[s] - 1;
    former.header_sent := true;
    host_advances(s);
  end;
end;

---------------------------------------------------------------------------
-- Guards
---------------------------------------------------------------------------

function can_admit(s: stream_t; e: entry_t): boolean;
begin
  return !core_in_reset() & enabled[s] & entry[e].state = E_FREE
       & !exists o: entry_t do entry[o].state = E_RECV end
       & verdicts_due <= 1
       & free_pages() >= reserved_pages() + RESERVE
       & pages_of(s) < QUOTA
       & (frames_of(s) < credit[s]
          | (2 * uncovered_entries() < ENTRIES & uncovered_pages() + RESERVE <= PAGES / 2));
end;

function can_store_page(e: entry_t; p: page_t): boolean;
begin
  return !core_in_reset() & entry[e].state = E_RECV & entry[e].pages < 2
       & entry[e].reserved > 0 & page[p].holder = P_FREE;
end;

function can_end_frame(e: entry_t): boolean;
begin
  return !core_in_reset() & entry[e].state = E_RECV & entry[e].pages > 0;
end;

function can_give_verdict(): boolean;
begin
  return !core_in_reset() & verdicts_due > 0;
end;

function can_release(e: entry_t): boolean;
begin
  return !core_in_reset() & !egress.busy & eligible(e)
       & !exists o: entry_t do eligible(o) & entry[o].age < entry[e].age end;
end;

function can_start_frame(): boolean;
begin
  return !core_in_reset() & egress.busy & !open.active;
end;

function can_write_word(): boolean;
begin
  return !core_in_reset() & open.active & open.written < open.size + 1
       & words_taken() < FIFO_WORDS;
end;

function can_commit(): boolean;
begin
  return !core_in_reset() & open.active & open.committed < open.size
       & open.written >= open.committed + 2;
end;

function can_send_piece(): boolean;
begin
  return !pcie_in_reset() & pieces_seen > former.piece
       & (former.piece = 0 | former.piece < former.size);
end;

function can_count_frame(): boolean;
begin
  return !pcie_in_reset() & former.piece > 0 & former.piece = former.size;
end;

function can_pcie_sample(): boolean;
begin
  return pieces_seen != pieces_ready | req_seen != request;
end;

function can_core_sample(): boolean;
begin
  return ack_seen != ack | (!request & sent_unseen > 0);
end;

function can_return_credit(s: stream_t): boolean;
begin
  return !pcie_in_reset() & !core_in_reset() & !credit_hold
       & host[s].pending > 0 & !host[s].resync;
end;

function can_fill_credit_fifo(): boolean;
begin
  return !pcie_in_reset() & credit_hold & credit_count < CREDIT_DEPTH;
end;

function can_take_credit(): boolean;
begin
  return !core_in_reset() & credit_count > 0;
end;

function can_read_slot(s: stream_t): boolean;
begin
  return host[s].held > 0;
end;

function can_resync(s: stream_t): boolean;
begin
  return !core_in_reset() & host[s].resync & outstanding[s] = 0;
end;

function can_enable(s: stream_t): boolean;
begin
  return !core_in_reset() & !enabled[s] & !host[s].resync;
end;

function can_settle_reset(): boolean;
begin
  return core_pin | pcie_pin | core_sees_pcie_pin != pcie_pin
       | (!request & core_pin & core_sees_pcie_pin)
       | (request & ack_seen & !core_pin)
       | ack != req_seen;
end;

-- every rule but admission and pin assertion
function can_progress(): boolean;
begin
  return (exists e: entry_t do
            can_end_frame(e) | can_release(e)
            | exists p: page_t do can_store_page(e, p) end
          end)
       | can_give_verdict() | can_start_frame() | can_write_word() | can_commit()
       | can_send_piece() | can_count_frame() | can_pcie_sample() | can_core_sample()
       | can_fill_credit_fifo() | can_take_credit()
       | (exists s: stream_t do
            can_return_credit(s) | can_read_slot(s) | can_resync(s) | can_enable(s)
          end)
       | can_settle_reset();
end;

startstate
begin
  core_pin := false;
  pcie_pin := false;
  core_sees_pcie_pin := false;
  request := false;
  ack := false;
  req_seen := false;
  ack_seen := false;

  for s: stream_t do
    enabled[s] := true;
    credit[s] := 0;
    ring_wc[s] := 0;
    host[s].held := 0;
    host[s].pending := RING;
    host[s].resync := false;
    outstanding[s] := 0;
  end;
  for e: entry_t do clear_entry(e); end;
  for p: page_t do free_page(p); end;
  verdicts_due := 0;
  undefine egress;
  egress.busy := false;

  close_open();
  undefine inflight;
  inflight_count := 0;
  pieces_ready := 0;
  clear_fifo();
  clear_credit_fifo();

  pieces_seen := 0;
  frame_start := 0;
  sent_unseen := 0;
  clear_former();
  clear_hold();

  core_reset_seen := false;
  core_cleared := false;
  pcie_cleared := false;
end;

---------------------------------------------------------------------------
-- Ingress and scoreboard (core)
---------------------------------------------------------------------------

-- admission at the first stored beat
ruleset s: stream_t; e: entry_t do
  rule "admit" can_admit(s, e) ==>
  begin
    entry[e].covered := frames_of(s) < credit[s];
    entry[e].older := not_started(s);
    entry[e].age := busy_entries();
    entry[e].stream := s;
    entry[e].pages := 0;
    entry[e].reserved := RESERVE;
    entry[e].state := E_RECV;
  end;
end;

-- a page leaves the reservation when its first beat is stored
ruleset e: entry_t; p: page_t do
  rule "store page" can_store_page(e, p) ==>
  begin
    page[p].holder := P_ENTRY;
    page[p].entry := e;
    page[p].part := entry[e].pages;
    entry[e].pages := entry[e].pages + 1;
    entry[e].reserved := entry[e].reserved - 1;
  end;
end;

-- last beat: unused pages go back
ruleset e: entry_t do
  rule "last beat" can_end_frame(e) ==>
  begin
    entry[e].reserved := 0;
    entry[e].state := E_WAIT;
    verdicts_due := verdicts_due + 1;
  end;
end;

-- verdict, in ingress order, for the oldest frame without one
rule "verdict" can_give_verdict() ==>
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & entry[e].state != E_FREE & entry[e].state != E_READY
       & !exists o: entry_t do
            entry[o].state != E_FREE & entry[o].state != E_READY & entry[o].age < entry[e].age
          end then
      assert entry[e].state = E_WAIT "verdict for a frame still being received";
      entry[e].state := E_READY;
      found := true;
    end;
  end;
  assert found "verdict without a frame";
  verdicts_due := verdicts_due - 1;
end;

-- release of the oldest eligible frame, with its credit
ruleset e: entry_t do
  rule "release" can_release(e) ==>
  var s: stream_t;
  begin
    s := entry[e].stream;
    egress.busy := true;
    egress.stream := s;
    egress.size := entry[e].pages;
    egress.older := entry[e].older;
    for p: page_t do
      if page[p].holder = P_ENTRY then
        if page[p].entry = e then
          page[p].holder := P_EGRESS;
          undefine page[p].entry;
        end;
      end;
    end;
    credit[s] := credit[s] - 1;
    outstanding[s] := outstanding[s] + 1;

    for o: entry_t do
      if entry[o].state != E_FREE then
        if entry[o].age > entry[e].age then entry[o].age := entry[o].age - 1; end;
      end;
    end;
    clear_entry(e);
  end;
end;

---------------------------------------------------------------------------
-- Egress reader and TLP builder (core)
---------------------------------------------------------------------------

-- ring entry read and advanced, open-frame record set
rule "builder starts a frame" can_start_frame() ==>
var s: stream_t;
begin
  s := egress.stream;
  assert egress.older = 0 "frame overtakes an older frame of its stream";
  for e: entry_t do
    if entry[e].state != E_FREE then
      if entry[e].stream = s then entry[e].older := entry[e].older - 1; end;
    end;
  end;
  for p: page_t do
    if page[p].holder = P_EGRESS then page[p].holder := P_OPEN; end;
  end;
  open.active := true;
  open.stream := s;
  open.wc := ring_wc[s];
  open.size := egress.size;
  open.written := 0;
  open.committed := 0;
  open.aborted := false;
  ring_wc[s] := ring_wc[s] + 1;
  undefine egress;
  egress.busy := false;
end;

-- one word into the crossing FIFO; after a core reset the rest of the
-- frame is zeros and an ABORTED header
rule "builder writes a word" can_write_word() ==>
var found: boolean;
begin
  alias w: fifo[words_taken()] do
    w.used := true;
    w.committed := false;
    w.stream := open.stream;
    w.wc := open.wc;
    w.index := open.written;
    if open.written = 0 then w.size := open.size; end;
    w.aborted := open.aborted;
  end;
  open.written := open.written + 1;

  -- a page is free after its last beat
  if !open.aborted & open.written >= 2 then
    found := false;
    for p: page_t do
      if page[p].holder = P_OPEN & page[p].part = open.written - 2 then
        assert !found "page owned twice";
        free_page(p);
        found := true;
      end;
    end;
    assert found "page free for a page the frame does not hold";
  end;
end;

-- commit one TLP piece
rule "builder commits a piece" can_commit() ==>
var base: position_t;
begin
  base := words_taken() - open.written;
  for i := 0 to FIFO_WORDS - 1 do
    if i >= base & i < base + open.committed + 2 then
      fifo[i].committed := true;
    end;
  end;
  pieces_ready := pieces_ready + 1;
  open.committed := open.committed + 1;
  if open.committed = open.size then
    inflight[inflight_count] := open.size + 1;
    inflight_count := inflight_count + 1;
    close_open();
  end;
end;

---------------------------------------------------------------------------
-- TLP former (pcie)
---------------------------------------------------------------------------

rule "former sends a piece" can_send_piece() ==>
var at: position_t;
    count: 1..2;
    last: boolean;
begin
  at := frame_start + 2 * former.piece;
  if former.piece = 0 then
    alias w: fifo[at] do
      assert w.used & w.committed & w.index = 0 "frame does not start with a control word";
      former.stream := w.stream;
      former.wc := w.wc;
      former.size := w.size;
    end;
  end;
  count := (former.piece = 0 ? 2 : 1);
  last := former.piece = former.size - 1;

  for k := 0 to 1 do
    if k < count then
      alias w: fifo[at + k] do
        assert w.used & w.committed "former reads an uncommitted word";
        assert w.stream = former.stream & w.wc = former.wc & w.index = 2 * former.piece + k
          "word of another frame";
      end;
    end;
  end;
  host_piece(former.stream, former.wc, last, fifo[at + count - 1].aborted);
  former.piece := former.piece + 1;
end;

-- frame sent in full: the sent count steps
rule "former counts a frame" can_count_frame() ==>
begin
  frame_start := frame_start + former.size + 1;
  pieces_seen := pieces_seen - former.size;
  pieces_ready := pieces_ready - former.size;
  sent_unseen := sent_unseen + 1;
  clear_former();
end;

---------------------------------------------------------------------------
-- Counts across the crossing
---------------------------------------------------------------------------

-- the pcie side samples the committed count and the request together
rule "pcie samples core" can_pcie_sample() ==>
begin
  if request & !pcie_in_reset() then
    pcie_enter_reset();
  end;
  req_seen := request;
  if req_seen then
    pcie_clear_crossing();
  else
    pieces_seen := pieces_ready;
  end;
  end_of_episode();
end;

-- the core side samples the sent count and the acknowledge together;
-- frames sent in full free their words
rule "core samples pcie" can_core_sample() ==>
var words: 2..3;
begin
  ack_seen := ack;
  if !request then
    assert sent_unseen <= inflight_count "sent count beyond the frames handed over";
    for f := 1 to 2 do
      if f <= sent_unseen then
        words := inflight[0];
        assert frame_start >= words "word freed while the former may still read it";
        for i := 0 to FIFO_WORDS - 1 do
          if i + words < FIFO_WORDS then
            fifo[i] := fifo[i + words];
          else
            undefine fifo[i];
            fifo[i].used := false;
          end;
        end;
        frame_start := frame_start - words;
        if inflight_count = 2 then inflight[0] := inflight[1]; end;
        undefine inflight[inflight_count - 1];
        inflight_count := inflight_count - 1;
      end;
    end;
    sent_unseen := 0;
  end;
  end_of_episode();
end;

---------------------------------------------------------------------------
-- Credit return (host to pcie to core)
---------------------------------------------------------------------------

ruleset s: stream_t do
  rule "host returns credit" can_return_credit(s) ==>
  begin
    credit_hold := true;
    hold.stream := s;
    hold.count := host[s].pending;
    host[s].pending := 0;
  end;
end;

rule "credit port writes the FIFO" can_fill_credit_fifo() ==>
begin
  credit_fifo[credit_count] := hold;
  credit_count := credit_count + 1;
  clear_hold();
end;

rule "credit reaches the counter" can_take_credit() ==>
var s: stream_t;
begin
  s := credit_fifo[0].stream;
  if credit[s] + credit_fifo[0].count > RING + 2 then
    credit[s] := RING + 2;
  else
    credit[s] := credit[s] + credit_fifo[0].count;
  end;
  if credit_count = 2 then credit_fifo[0] := credit_fifo[1]; end;
  undefine credit_fifo[credit_count - 1];
  credit_count := credit_count - 1;
end;

---------------------------------------------------------------------------
-- Host
---------------------------------------------------------------------------

ruleset s: stream_t do
  rule "host reads a slot" can_read_slot(s) ==>
  begin
    host[s].held := host[s].held - 1;
    host[s].pending := host[s].pending + 1;
  end;

  -- after a lone core reset the host returns its free slots
  rule "host resynchronizes" can_resync(s) ==>
  begin
    host[s].pending := RING - host[s].held;
    host[s].resync := false;
  end;

  rule "host enables stream" can_enable(s) ==>
  begin
    enabled[s] := true;
  end;
end;

---------------------------------------------------------------------------
-- Reset pins and the joint-reset handshake
---------------------------------------------------------------------------

-- A pin takes effect in its own domain at once. The core sees the pcie pin
-- later, or not at all for a short pulse, and that view decides between two
-- lone resets and a joint one.

rule "core pin asserted"
  RESETS & !core_pin
==>
begin
  if !core_in_reset() then
    core_enter_reset();
  end;
  core_pin := true;
end;

rule "core pin released" core_pin ==>
begin
  core_pin := false;
  end_of_episode();
end;

rule "pcie pin asserted"
  RESETS & !pcie_pin
==>
begin
  if !pcie_in_reset() then
    pcie_enter_reset();
  end;
  pcie_pin := true;
end;

rule "pcie pin released" pcie_pin ==>
begin
  pcie_pin := false;
  end_of_episode();
end;

rule "core sees the pcie pin" core_sees_pcie_pin != pcie_pin ==>
begin
  core_sees_pcie_pin := pcie_pin;
  end_of_episode();
end;

rule "core sets request" !request & core_pin & core_sees_pcie_pin ==>
begin
  request := true;
  core_clear_crossing();
end;

rule "core drops request" request & ack_seen & !core_pin ==>
begin
  request := false;
end;

rule "pcie acknowledge follows request" ack != req_seen ==>
begin
  ack := req_seen;
  end_of_episode();
end;

---------------------------------------------------------------------------
-- Properties
---------------------------------------------------------------------------

function pages_held_by_entry(e: entry_t): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if page[p].holder = P_ENTRY then
      if page[p].entry = e then n := n + 1; end;
    end;
  end;
  return n;
end;

function pages_held_by(holder: 0..1): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: page_t do
    if (holder = 0 & page[p].holder = P_EGRESS) | (holder = 1 & page[p].holder = P_OPEN) then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "no page owned twice and none lost"
  forall e: entry_t do
    entry[e].state = E_FREE -> pages_held_by_entry(e) = 0
  end
  & forall e: entry_t do
      entry[e].state != E_FREE -> pages_held_by_entry(e) = entry[e].pages
    end
  & pages_held_by(0) = (egress.busy ? egress.size : 0)
  & pages_held_by(1) = (open.active & !open.aborted
                        ? open.size + 1 - (open.written > 0 ? open.written : 1) : 0)
  & free_pages() >= reserved_pages();

invariant "no crossing word owned twice"
  request | used_words() = words_taken();

invariant "credit conserved"
  forall s: stream_t do
    (host[s].resync | pcie_in_reset() | core_in_reset() -> credit_sum(s) <= RING)
    & (!host[s].resync & !pcie_in_reset() & !core_in_reset() -> credit_sum(s) = RING)
  end;

invariant "progress while frames are in flight"
  work_pending() -> can_progress();

liveness "work drains"
  RESETS | (busy_entries() = 0 & !egress.busy & !open.active & inflight_count = 0
            & forall s: stream_t do outstanding[s] = 0 end);
