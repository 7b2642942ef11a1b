-- Receive pipeline of one port, cycle by cycle: S1, S2 with tentative write, S3 accept.

-- SIZES
const
  SEQ_MOD: 4;          -- sequence numbers, 8 bits in the design
  N_VN: 2;             -- 4 in the design
  PER_VN: 2;           -- receive buffer entries per VN, 16 in the design
  ACCEPT_NEEDS_UP: true;   -- S3 accepts only while the link is UP
  N_INPUT: 3 + 2 * N_VN * SEQ_MOD * 2;

type
  Seq: 0..SEQ_MOD-1;
  Vn: 0..N_VN-1;
  Slot: 0..PER_VN-1;
  Fill: 0..PER_VN;
  LinkState: enum { INIT, UP };   -- INIT stands for every state but UP

  -- what a flit brings to the buffer: its number and one payload bit
  Entry: record
    seq: Seq;
    payload: boolean;
  end;

  Stage1: record
    valid: boolean;
    good: boolean;       -- CRC would pass
    data: boolean;       -- raw kind bit
    vn: Vn;
    entry: Entry;
  end;

  -- S2 is kept only for a flit with wr_done, other flits leave no trace in S3
  Stage2: record
    wr_done: boolean;
    crc_ok: boolean;
    poison: boolean;
    behind_poison: boolean;   -- entered S2 behind a poisoned flit, for the replay check only
    vn: Vn;
    entry: Entry;
  end;

var
  ls: LinkState;
  was_up: boolean;     -- UP before the last edge, because clearing follows one edge after leaving UP
  s1: Stage1;          -- loaded and used within one rule: the input is free, so only S2 is state
  s2: Stage2;
  c_expected: Seq;
  t_expected: Seq;
  head: array[Vn] of Slot;
  c_count: array[Vn] of Fill;
  t_count: array[Vn] of Fill;
  buffer: array[Vn] of array[Slot] of Entry;
  ref: array[Vn] of array[Slot] of Entry;   -- write-on-accept reference, oldest first

-- HELPERS
function slot_at(v: Vn; k: Fill): Slot;
begin
  return (head[v] + k) % PER_VN;
end;

-- Discarded contents are undefined so that they do not split states.
procedure undefine_uncommitted();
begin
  for v: Vn do
    for k: 0..PER_VN-1 do
      if k >= c_count[v] & k >= t_count[v] then
        undefine buffer[v][slot_at(v, k)];
      endif;
    endfor;
  endfor;
end;

procedure ref_push(v: Vn; e: Entry);
begin
  ref[v][c_count[v]] := e;
end;

procedure ref_pop(v: Vn);
begin
  for k: 0..PER_VN-2 do
    ref[v][k] := ref[v][k + 1];
  endfor;
  undefine ref[v][PER_VN-1];
end;

-- input 0 none, 1 good control, 2 bad control, then data flits by CRC, VN, seq and payload
procedure load_input(input: 0..N_INPUT-1);
var code: 0..N_INPUT-1;
begin
  undefine s1;
  s1.valid := input != 0;
  if input = 1 | input = 2 then
    s1.good := input = 1;
    s1.data := false;
  elsif input >= 3 then
    code := input - 3;
    s1.data := true;
    s1.entry.payload := code % 2 = 1;
    code := code / 2;
    s1.entry.seq := code % SEQ_MOD;
    code := code / SEQ_MOD;
    s1.vn := code % N_VN;
    s1.good := code / N_VN = 1;
  endif;
end;

-- START
startstate "reset"
begin
  undefine buffer;
  undefine ref;
  undefine s1;
  undefine s2;
  s2.wr_done := false;
  ls := UP;
  was_up := true;
  c_expected := 0;
  t_expected := 0;
  for v: Vn do
    head[v] := 0;
    c_count[v] := 0;
    t_count[v] := 0;
  endfor;
end;

-- CLOCK EDGE
-- One rule is one edge: a new flit enters S1, the switch may grant one VN, the link may change state.
-- Every decision reads the state before the edge, as the registers do.
ruleset input: 0..N_INPUT-1; grant: 0..N_VN; event: 0..2 do
  rule "clock edge"
    -- grants only for committed entries (grant = N_VN means none)
    (grant = N_VN | c_count[grant] > 0)
    -- event 1 leaves UP; event 2 returns to UP once drained, long after the old flits
    & (event != 1 | ls = UP)
    & (event != 2 | (ls = INIT & !was_up & forall v: Vn do c_count[v] = 0 endforall & !s2.wr_done))
  ==>
  var
    up: boolean;
    accept: boolean;
    rollback: boolean;
    wr_done: boolean;
    next_s2: Stage2;
  begin
    load_input(input);
    up := ls = UP;

    -- S3 decision
    accept := s2.wr_done & s2.crc_ok & !s2.poison & (up | !ACCEPT_NEEDS_UP);
    rollback := s2.wr_done & !s2.poison & !s2.crc_ok;
    if accept then
      assert s2.entry.seq = c_expected "accepted out of sequence";
      assert c_count[s2.vn] < t_count[s2.vn] "accepted without a tentative entry";
    endif;

    -- A replay directly behind a poisoned flit must not be lost, or the sender waits for a timeout.
    if s2.wr_done & s2.behind_poison & s2.crc_ok & up then
      assert accept "replayed flit behind a poisoned flit refused";
    endif;

    -- S2 on raw bits of S1
    wr_done := s1.valid & up & s1.data;
    if wr_done then
      wr_done := s1.entry.seq = t_expected & t_count[s1.vn] < PER_VN;
    endif;

    -- tentative write
    if wr_done then
      buffer[s1.vn][slot_at(s1.vn, t_count[s1.vn])] := s1.entry;
    endif;

    -- tentative tail back to the committed one before this edge's commit
    if rollback | !up then
      for v: Vn do
        t_count[v] := c_count[v];
      endfor;
    elsif wr_done then
      t_count[s1.vn] := t_count[s1.vn] + 1;
    endif;

    -- commit
    if accept then
      ref_push(s2.vn, s2.entry);
      c_count[s2.vn] := c_count[s2.vn] + 1;
    endif;
    undefine_uncommitted();

    -- expected numbers, cleared at every edge that starts outside UP
    if !up then
      c_expected := 0;
      t_expected := 0;
    else
      if rollback then
        t_expected := c_expected;
      elsif wr_done then
        t_expected := (t_expected + 1) % SEQ_MOD;
      endif;
      if accept then
        c_expected := (c_expected + 1) % SEQ_MOD;
      endif;
    endif;

    -- read on grant
    if grant != N_VN then
      assert buffer[grant][head[grant]] = ref[grant][0] "read data differs from the accepted flit";
      undefine buffer[grant][head[grant]];
      ref_pop(grant);
      head[grant] := (head[grant] + 1) % PER_VN;
      c_count[grant] := c_count[grant] - 1;
      t_count[grant] := t_count[grant] - 1;
    endif;

    -- link state change at this edge
    was_up := up;
    if event = 1 then
      ls := INIT;
    elsif event = 2 then
      ls := UP;
    endif;

    -- pipeline registers
    undefine next_s2;
    next_s2.wr_done := wr_done;
    if wr_done then
      next_s2.crc_ok := s1.good;
      next_s2.poison := rollback;
      next_s2.behind_poison := s2.wr_done & s2.poison;
      next_s2.vn := s1.vn;
      next_s2.entry := s1.entry;
    endif;
    s2 := next_s2;
    undefine s1;
  end;
endruleset;

-- PROPERTIES
invariant "committed entries equal the accepted flits"
  forall v: Vn do
    forall k: 0..PER_VN-1 do
      k < c_count[v] -> buffer[v][slot_at(v, k)] = ref[v][k]
    endforall
  endforall;

invariant "tentative tail at or one entry past the committed tail"
  (forall v: Vn do c_count[v] <= t_count[v] & t_count[v] <= c_count[v] + 1 endforall)
  & (exists v: Vn do t_count[v] > c_count[v] endexists
     -> (t_expected = (c_expected + 1) % SEQ_MOD
         & forall v: Vn do forall w: Vn do
             (v != w & t_count[v] > c_count[v]) -> t_count[w] = c_count[w]
           endforall endforall))
  & (forall v: Vn do t_count[v] = c_count[v] endforall -> t_expected = c_expected);

invariant "nothing tentative and expected numbers 0 one edge after leaving UP"
  ls = UP | was_up
  | (c_expected = 0 & t_expected = 0 & !s2.wr_done
     & forall v: Vn do t_count[v] = c_count[v] endforall);

invariant "a tentative entry exactly for a written flit in S2 that is not poisoned"
  forall v: Vn do
    (t_count[v] > c_count[v]) = (s2.wr_done & !s2.poison & s2.vn = v)
    & (t_count[v] > c_count[v] -> buffer[v][slot_at(v, c_count[v])] = s2.entry)
  endforall;
