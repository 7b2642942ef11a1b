-- Link protocol of one fabric link: two ends, link states, go-back-N, credits.

-- SIZES
const
  SEQ_MOD: 4;        -- sequence numbers, 8 bits in the design
  WINDOW: 2;         -- unacknowledged flits, 128 in the design
  RXB: 2;            -- receive buffer entries of the one VN, 16 in the design
  CRD_MOD: 4;        -- credit count field, 5 bits in the design
  CAP: 2;            -- flits in flight toward the data sink
  CAP_BACK: 1;       -- flits in flight toward the data source
  ITEMS: 5;          -- new flits per sender epoch, enough for one sequence wrap
  N_REINIT: 2;
  AGE_MAX: 2;        -- sender epochs a flit is tracked across
  SOURCE: 0;         -- the end that sends data, the other sends control flits only

type
  EndId: 0..1;
  LinkState: enum { DOWN, INIT, READY, UP };
  ReplayMode: enum { R_IDLE, R_PENDING, R_ACTIVE };
  Seq: 0..SEQ_MOD-1;
  Item: 0..ITEMS-1;
  Age: 0..AGE_MAX;
  Count: 0..CAP;

  Msg: record
    good: boolean;       -- CRC good
    data: boolean;       -- kind
    state: LinkState;    -- control flits
    item: Item;          -- data flits: item number in its sender epoch, seq is item mod SEQ_MOD
    age: Age;            -- data flits: sender INIT entries since it was sent
    ack: Seq;
    nack: boolean;
    crd: 0..CRD_MOD-1;
    old: array[EndId] of boolean;  -- sent within one round trip before that end entered INIT
  end;

  Channel: record
    msgs: array[0..CAP-1] of Msg;
    count: Count;
  end;

  Side: record
    ls: LinkState;
    enable: boolean;
    quiet: boolean;      -- INIT_QUIET not yet over
    peer_ok: boolean;    -- good INIT or READY seen since the quiet time ended

    -- transmit side
    next: 0..ITEMS;      -- next new item, next_seq is next mod SEQ_MOD
    unacked: 0..WINDOW;
    rmode: ReplayMode;
    rptr: Item;          -- next item to replay
    timeouts: 0..N_REINIT;
    credit: 0..RXB;      -- switch credits for this output

    -- receive side
    expected: Seq;
    nack_out: boolean;
    nack_req: boolean;
    committed: 0..RXB;
    freed: 0..CRD_MOD-1;
    last_seen: 0..CRD_MOD-1;

    -- reference: last item delivered from the partner
    got: boolean;
    got_age: Age;
    got_item: Item;
    restarted: boolean;  -- receiver entered INIT since that delivery
  end;

var
  ends: array[EndId] of Side;
  chan: array[EndId] of Channel;   -- indexed by the receiving end
  calm: boolean;                   -- no more loss, resets or enable changes

-- HELPERS
function other(e: EndId): EndId;
begin
  for q: EndId do
    if q != e then
      return q;
    endif;
  endfor;
  error "one end only";
  return e;
end;

function seq_of(i: 0..ITEMS): Seq;
begin
  return i % SEQ_MOD;
end;

function base_item(e: EndId): 0..ITEMS;
begin
  return ends[e].next - ends[e].unacked;
end;

procedure idle_replay(e: EndId);
begin
  ends[e].rmode := R_IDLE;
  undefine ends[e].rptr;
end;

procedure bump_age(var a: Age);
begin
  if a < AGE_MAX then
    a := a + 1;
  endif;
end;

-- CHANNEL
function room(dest: EndId): boolean;
begin
  if dest = SOURCE then
    return chan[dest].count < CAP_BACK;
  endif;
  return chan[dest].count < CAP;
end;

procedure push(dest: EndId; m: Msg);
begin
  assert room(dest) "push into a full channel";
  chan[dest].msgs[chan[dest].count] := m;
  chan[dest].count := chan[dest].count + 1;
end;

procedure remove_at(dest: EndId; k: 0..CAP-1);
begin
  for j: 0..CAP-2 do
    if j >= k then
      chan[dest].msgs[j] := chan[dest].msgs[j + 1];
    endif;
  endfor;
  undefine chan[dest].msgs[CAP-1];
  chan[dest].count := chan[dest].count - 1;
end;

function holds_old(dest: EndId; e: EndId): boolean;
begin
  for k: 0..CAP-1 do
    if k < chan[dest].count then
      if chan[dest].msgs[k].old[e] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- INIT_QUIET exceeds the round trip: every old flit has arrived by its end
function link_quiet(e: EndId): boolean;
begin
  return !holds_old(e, e) & !holds_old(other(e), e);
end;

-- STATE CHANGES
procedure clear_transmit(e: EndId);
begin
  ends[e].next := 0;
  ends[e].unacked := 0;
  idle_replay(e);
  ends[e].timeouts := 0;
  ends[e].credit := 0;
end;

procedure clear_receive(e: EndId);
begin
  ends[e].expected := 0;
  ends[e].nack_out := false;
  ends[e].nack_req := false;
  ends[e].freed := 0;
  ends[e].last_seen := 0;
end;

-- Committed entries stay: they are still read on grants while INIT waits for them.
procedure enter_init(e: EndId);
var p: EndId;
begin
  p := other(e);
  ends[e].ls := INIT;
  ends[e].quiet := true;
  ends[e].peer_ok := false;
  clear_transmit(e);
  clear_receive(e);

  -- reference: new sender epoch, receiver restarted, flits in flight marked old
  for k: 0..CAP-1 do
    if k < chan[p].count then
      if chan[p].msgs[k].good & chan[p].msgs[k].data then
        bump_age(chan[p].msgs[k].age);
      endif;
    endif;
    if k < chan[e].count then
      chan[e].msgs[k].old[e] := true;
    endif;
    if k < chan[p].count then
      chan[p].msgs[k].old[e] := true;
    endif;
  endfor;
  if ends[p].got then
    bump_age(ends[p].got_age);
  endif;
  ends[e].restarted := true;
end;

procedure enter_down(e: EndId);
begin
  ends[e].ls := DOWN;
  ends[e].quiet := false;
  ends[e].peer_ok := false;
  clear_transmit(e);
  clear_receive(e);
end;

-- RECEIVE FIELDS IN UP
procedure take_ack(e: EndId; a: Seq);
var offset: Seq;
begin
  offset := (a + SEQ_MOD - seq_of(base_item(e))) % SEQ_MOD;
  if offset < ends[e].unacked then
    ends[e].unacked := ends[e].unacked - (offset + 1);
    ends[e].timeouts := 0;
    if ends[e].rmode != R_IDLE then
      if ends[e].unacked = 0 then
        idle_replay(e);
      elsif ends[e].rptr < base_item(e) then
        ends[e].rptr := base_item(e);
      endif;
    endif;
  elsif offset != SEQ_MOD - 1 then
    error "ack outside the unacknowledged window";
  endif;
end;

procedure take_nack(e: EndId; a: Seq);
var offset: Seq;
begin
  offset := (a + 1 + SEQ_MOD - seq_of(base_item(e))) % SEQ_MOD;
  if offset < ends[e].unacked then
    ends[e].rptr := base_item(e) + offset;
    ends[e].rmode := R_PENDING;
  endif;
end;

procedure take_credit(e: EndId; c: 0..CRD_MOD-1);
var delta: 0..CRD_MOD-1;
begin
  delta := (c + CRD_MOD - ends[e].last_seen) % CRD_MOD;
  ends[e].last_seen := c;
  assert ends[e].credit + delta <= RXB "credits above the receive buffer";
  ends[e].credit := ends[e].credit + delta;
end;

-- the source receives no data, so a NACK from it has nothing to resend
procedure fail(e: EndId);
begin
  if e != SOURCE & !ends[e].nack_out then
    ends[e].nack_out := true;
    ends[e].nack_req := true;
  endif;
end;

-- reference check of one accepted item
procedure check_delivery(e: EndId; m: Msg);
begin
  if ends[e].got then
    if !ends[e].restarted then
      assert m.age = ends[e].got_age & m.item = ends[e].got_item + 1
        "delivery out of order or with a gap";
    elsif !(m.age = AGE_MAX & ends[e].got_age = AGE_MAX) then
      assert m.age < ends[e].got_age | (m.age = ends[e].got_age & m.item > ends[e].got_item)
        "item delivered twice or out of order across INIT";
    endif;
  endif;
  ends[e].got := true;
  ends[e].got_age := m.age;
  ends[e].got_item := m.item;
  ends[e].restarted := false;
end;

-- duplicates must really be old
procedure check_duplicate(e: EndId; m: Msg);
begin
  if ends[e].got & !ends[e].restarted then
    assert m.age > ends[e].got_age | (m.age = ends[e].got_age & m.item <= ends[e].got_item)
      "new item dropped as a duplicate";
  endif;
end;

procedure take_data(e: EndId; m: Msg);
var behind: Seq;
begin
  behind := (ends[e].expected + SEQ_MOD - seq_of(m.item)) % SEQ_MOD;
  if behind = 0 then
    assert ends[e].committed < RXB "in-sequence flit refused for space";
    check_delivery(e, m);
    ends[e].committed := ends[e].committed + 1;
    ends[e].expected := (ends[e].expected + 1) % SEQ_MOD;
    ends[e].nack_out := false;
  elsif behind <= WINDOW then
    check_duplicate(e, m);
  else
    fail(e);
  endif;
end;

procedure receive(e: EndId; m: Msg);
begin
  switch ends[e].ls
  case DOWN:
    -- ignored
  case INIT:
    if m.good & !m.data & !ends[e].quiet & (m.state = INIT | m.state = READY) then
      ends[e].peer_ok := true;
    endif;
  case READY:
    if m.good & (m.data | m.state = READY | m.state = UP) then
      ends[e].ls := UP;
      ends[e].credit := RXB;
    endif;
  case UP:
    if !m.good then
      fail(e);
    elsif !m.data & (m.state = INIT | m.state = DOWN) then
      enter_init(e);
    else
      take_ack(e, m.ack);
      if m.nack then
        take_nack(e, m.ack);
      endif;
      take_credit(e, m.crd);
      if m.data then
        take_data(e, m);
      endif;
    endif;
  endswitch;
end;

-- fields every flit carries
procedure fill_overlay(e: EndId; var m: Msg);
begin
  m.good := true;
  m.ack := (ends[e].expected + SEQ_MOD - 1) % SEQ_MOD;
  m.nack := ends[e].nack_req;
  ends[e].nack_req := false;
  m.crd := ends[e].freed;
  -- a flit sent before the old flits toward us have arrived is itself old
  for q: EndId do
    m.old[q] := q != e & holds_old(e, q);
  endfor;
end;

-- START
startstate "reset"
begin
  for e: EndId do
    undefine ends[e];
    ends[e].enable := false;
    ends[e].committed := 0;
    ends[e].got := false;
    ends[e].restarted := false;
    enter_down(e);
    undefine chan[e];
    chan[e].count := 0;
  endfor;
  calm := false;
end;

-- PROTOCOL RULES
ruleset e: EndId do

  rule "enable leaves DOWN"
    ends[e].ls = DOWN & ends[e].enable
  ==>
  begin
    enter_init(e);
  end;

  rule "quiet time ends"
    ends[e].ls = INIT & ends[e].quiet & link_quiet(e)
  ==>
  begin
    ends[e].quiet := false;
  end;

  rule "INIT to READY"
    ends[e].ls = INIT & !ends[e].quiet & ends[e].peer_ok & ends[e].committed = 0
  ==>
  begin
    ends[e].ls := READY;
  end;

  rule "send control"
    ends[e].ls != DOWN & room(other(e)) & ends[e].rmode != R_ACTIVE
  ==>
  var m: Msg;
  begin
    undefine m;
    m.data := false;
    m.state := ends[e].ls;
    fill_overlay(e, m);
    push(other(e), m);
  end;

  rule "send new data"
    e = SOURCE & ends[e].ls = UP & room(other(e)) & ends[e].rmode != R_ACTIVE
    & ends[e].credit > 0 & ends[e].unacked < WINDOW & ends[e].next < ITEMS
  ==>
  var m: Msg;
  begin
    undefine m;
    m.data := true;
    m.item := ends[e].next;
    m.age := 0;
    fill_overlay(e, m);
    push(other(e), m);
    ends[e].next := ends[e].next + 1;
    ends[e].unacked := ends[e].unacked + 1;
    ends[e].credit := ends[e].credit - 1;
  end;

  rule "send replayed data"
    ends[e].ls = UP & room(other(e)) & ends[e].rmode != R_IDLE
  ==>
  var m: Msg;
  begin
    undefine m;
    m.data := true;
    m.item := ends[e].rptr;
    m.age := 0;
    fill_overlay(e, m);
    push(other(e), m);
    if ends[e].rptr + 1 = ends[e].next then
      idle_replay(e);
    else
      ends[e].rptr := ends[e].rptr + 1;
      ends[e].rmode := R_ACTIVE;
    endif;
  end;

  rule "receive"
    chan[e].count > 0
  ==>
  var m: Msg;
  begin
    m := chan[e].msgs[0];
    remove_at(e, 0);
    receive(e, m);
  end;

  -- the timer is free-running in the model, so a timeout may come at any time
  rule "retry timeout"
    ends[e].ls = UP & ends[e].unacked > 0
  ==>
  begin
    ends[e].timeouts := ends[e].timeouts + 1;
    if ends[e].timeouts = N_REINIT then
      enter_init(e);
    else
      ends[e].rptr := base_item(e);
      ends[e].rmode := R_PENDING;
    endif;
  end;

  rule "grant reads an entry"
    ends[e].committed > 0
  ==>
  begin
    ends[e].committed := ends[e].committed - 1;
    if ends[e].ls = UP then
      ends[e].freed := (ends[e].freed + 1) % CRD_MOD;
    endif;
  end;

end;

-- FAULTS AND CONFIGURATION
ruleset e: EndId do

  rule "toggle enable"
    !calm
  ==>
  begin
    ends[e].enable := !ends[e].enable;
    if !ends[e].enable then
      enter_down(e);
    endif;
  end;

  rule "reset one end"
    !calm
  ==>
  begin
    ends[e].enable := false;
    ends[e].committed := 0;
    enter_down(e);
  end;

  ruleset k: 0..CAP-1 do
    rule "lose a flit"
      !calm & k < chan[e].count
    ==>
    begin
      remove_at(e, k);
    end;

    rule "corrupt a flit"
      !calm & k < chan[e].count & chan[e].msgs[k].good
    ==>
    var old: array[EndId] of boolean;
    begin
      old := chan[e].msgs[k].old;
      undefine chan[e].msgs[k];
      chan[e].msgs[k].good := false;
      chan[e].msgs[k].old := old;
    end;
  endruleset;

end;

rule "no more faults"
  !calm & forall e: EndId do ends[e].enable endforall
==>
begin
  calm := true;
end;

-- PROPERTIES
invariant "credits and partner entries within the receive buffer"
  forall e: EndId do
    ends[e].ls = UP & ends[other(e)].ls = UP -> ends[e].credit + ends[other(e)].committed <= RXB
  endforall;

invariant "no data before UP"
  forall e: EndId do ends[e].ls = UP | (ends[e].unacked = 0 & ends[e].next = 0) endforall;

liveness "link comes UP and drains after the last fault"
  calm & forall e: EndId do
    ends[e].ls = UP & ends[e].unacked = 0 & ends[e].rmode = R_IDLE
  endforall;
