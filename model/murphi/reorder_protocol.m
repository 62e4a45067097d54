-- Reorder buffer ordering protocol of one stream, one message per step.

const
  SYMBOLS : 8;                          -- smallest even modulus with d = 3 early
  HALF : 4;
  PRBS : 2;
  QUEUE_DEPTH : 2;
  INVALID : SYMBOLS;

type
  symbol_t : 0..SYMBOLS-1;
  tag_t : 0..SYMBOLS;
  distance_t : 0..SYMBOLS-1;
  parity_t : 0..1;
  prb_t : 0..PRBS-1;
  count_t : 1..PRBS;
  class_t : enum { EARLY, ONTIME, LATE };

  record_kind_t : enum { PRB_RECORD, END_RECORD };
  write_record_t : record
    kind : record_kind_t;
    tag : symbol_t;
    prb : prb_t;
    malformed : boolean;
  end;

  parser_state_t : enum { PARSER_IDLE, PARSER_PACKET, PARSER_CLOSE };
  writer_state_t : enum { WRITER_INIT, WRITER_READY, WRITER_PAIRS, WRITER_TAG };
  play_state_t : enum { PLAY_IDLE, PLAY_WAIT_GRANT, PLAY_TAG, PLAY_PAIRS, PLAY_INVALIDATE };

var
  -- MACROS
  tag_word : array [parity_t] of array [prb_t] of tag_t;
  pair_word : array [parity_t] of array [prb_t] of tag_t;   -- symbol that wrote the six pairs

  -- SYMBOL TIME
  time_valid : boolean;
  lead_passed : boolean;                -- T <= LEAD for d = 1
  irregular_left : 0..1;                -- missed strobes and replaced starts still allowed

  -- PARSER
  parser_state : parser_state_t;
  packet_sym : symbol_t;
  next_prb : prb_t;
  last_prb : prb_t;
  queue : array [0..QUEUE_DEPTH-1] of write_record_t;
  queue_count : 0..QUEUE_DEPTH;

  -- WRITE ENGINE
  writer_state : writer_state_t;
  init_prb : prb_t;
  write_sym : symbol_t;
  write_prb : prb_t;
  packet_refused : boolean;

  -- START HANDSHAKE
  request_full : boolean;
  request_parity : parity_t;
  grant_full : boolean;

  -- PLAYOUT
  play_state : play_state_t;
  play_sym : symbol_t;
  play_prb : prb_t;
  tag_hit : boolean;
  pending_valid : boolean;
  pending_sym : symbol_t;

  -- CHECKER STATE
  expected : array [parity_t] of array [prb_t] of tag_t;   -- symbol of admitted data not yet played
  write_orphan : boolean;               -- write in progress for a symbol that will never play
  open_strobes : 0..3;                  -- strobes since the downlink path was last empty

-- LOCKS AND CLASSIFICATION

function parity(s : symbol_t) : parity_t;
begin
  return s % 2;
end;

function locked(p : parity_t) : boolean;
begin
  if pending_valid & parity(pending_sym) = p then
    return true;
  endif;
  return play_state != PLAY_IDLE & parity(play_sym) = p;
end;

-- The current symbol is always 0 (see rotate).
function distance(s : symbol_t) : distance_t;
begin
  return s;
end;

function classify(s : symbol_t) : class_t;
var
  d : distance_t;
begin
  if !time_valid then
    return EARLY;
  endif;
  d := distance(s);
  if d = 0 | d >= HALF then
    return LATE;
  endif;
  if d = 1 & lead_passed then
    return LATE;
  endif;
  if d > 2 then
    return EARLY;
  endif;
  if locked(parity(s)) then
    return EARLY;
  endif;
  return ONTIME;
end;

-- The window is checked again per PRB because dl_axis may pause inside a
-- packet for longer than a whole playout pass.
function admit(s : symbol_t) : boolean;
var
  d : distance_t;
begin
  d := distance(s);
  return d >= 1 & d <= 2 & !locked(parity(s));
end;

function writer_busy(p : parity_t) : boolean;
begin
  return (writer_state = WRITER_PAIRS | writer_state = WRITER_TAG) & parity(write_sym) = p;
end;

function play_busy(p : parity_t) : boolean;
begin
  return (play_state = PLAY_TAG | play_state = PLAY_PAIRS | play_state = PLAY_INVALIDATE) & parity(play_sym) = p;
end;

-- HELPERS

function shift(t : tag_t; step : 1..2) : tag_t;
begin
  if t = INVALID then
    return INVALID;
  endif;
  return (t + SYMBOLS - step) % SYMBOLS;
end;

-- Symbol numbers are kept relative to the current symbol, which is always 0.
-- A strobe moves every stored symbol back by its step, and an odd step also
-- swaps the two macros so that the macro index stays the parity.
procedure rotate(step : 1..2);
var
  old_tag : array [parity_t] of array [prb_t] of tag_t;
  old_pair : array [parity_t] of array [prb_t] of tag_t;
  old_expected : array [parity_t] of array [prb_t] of tag_t;
  source : parity_t;
begin
  old_tag := tag_word;
  old_pair := pair_word;
  old_expected := expected;
  for p : parity_t do
    source := (p + step) % 2;
    for k : prb_t do
      tag_word[p][k] := shift(old_tag[source][k], step);
      expected[p][k] := shift(old_expected[source][k], step);
      if isundefined(old_pair[source][k]) then
        undefine pair_word[p][k];
      else
        pair_word[p][k] := shift(old_pair[source][k], step);
      endif;
    endfor;
  endfor;

  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      queue[i].tag := shift(queue[i].tag, step);
    endif;
  endfor;
  if parser_state != PARSER_IDLE then
    packet_sym := shift(packet_sym, step);
  endif;
  if writer_state = WRITER_PAIRS | writer_state = WRITER_TAG then
    write_sym := shift(write_sym, step);
  endif;
  if play_state != PLAY_IDLE then
    play_sym := shift(play_sym, step);
  endif;
  if pending_valid then
    pending_sym := shift(pending_sym, step);
  endif;
  if request_full then
    request_parity := (request_parity + step) % 2;
  endif;
end;

procedure push_record(kind : record_kind_t; tag : symbol_t; prb : prb_t; malformed : boolean);
begin
  assert queue_count < QUEUE_DEPTH "write queue overrun";
  queue[queue_count].kind := kind;
  queue[queue_count].tag := tag;
  queue[queue_count].prb := prb;
  queue[queue_count].malformed := malformed;
  queue_count := queue_count + 1;
end;

procedure pop_record();
begin
  for i : 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      queue[i] := queue[i+1];
    endif;
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure start_pass(s : symbol_t);
begin
  assert !request_full "start request overrun";
  play_state := PLAY_WAIT_GRANT;
  play_sym := s;
  request_full := true;
  request_parity := parity(s);
end;

-- A symbol that will never be played leaves its tags for the next pass of
-- its parity to invalidate, so its data is no longer owed to anyone.
procedure forget_symbol(s : symbol_t);
begin
  for p : parity_t do
    for k : prb_t do
      if expected[p][k] = s then
        expected[p][k] := INVALID;
      endif;
    endfor;
  endfor;
  if (writer_state = WRITER_PAIRS | writer_state = WRITER_TAG) & write_sym = s then
    write_orphan := true;
  endif;
end;

function downlink_busy() : boolean;
begin
  return parser_state != PARSER_IDLE | queue_count > 0 | writer_state = WRITER_PAIRS | writer_state = WRITER_TAG;
end;

procedure settle();
begin
  if !downlink_busy() then
    open_strobes := 0;
  endif;
end;

function strobe_cost(step : 1..2) : 0..2;
var
  cost : 0..2;
begin
  cost := step - 1;
  if play_state != PLAY_IDLE & pending_valid then
    cost := cost + 1;
  endif;
  return cost;
end;

-- SYMBOL TIME
-- A step of 2 is a missed strobe. At most three strobes may pass while a
-- downlink record is in flight, because more would wrap the small symbol
-- modulus and make a late record look early.

ruleset step : 1..2 do
  rule "symbol strobe"
    (time_valid | step = 1) & strobe_cost(step) <= irregular_left & (!downlink_busy() | open_strobes < 3)
  ==>
  begin
    irregular_left := irregular_left - strobe_cost(step);
    if downlink_busy() then
      open_strobes := open_strobes + 1;
    endif;
    if step = 2 then
      forget_symbol(1);
    endif;
    if time_valid then
      rotate(step);
    endif;
    time_valid := true;
    lead_passed := false;

    if play_state = PLAY_IDLE then
      start_pass(0);
    elsif !pending_valid then
      pending_valid := true;
      pending_sym := 0;
    else
      forget_symbol(pending_sym);
      pending_sym := 0;
    endif;
  endrule;
endruleset;

rule "lead boundary"
  time_valid & !lead_passed
==>
begin
  lead_passed := true;
endrule;

-- PARSER

ruleset s : symbol_t; first : prb_t; count : count_t do
  rule "packet header"
    parser_state = PARSER_IDLE & writer_state != WRITER_INIT & first + count <= PRBS
  ==>
  begin
    if classify(s) = ONTIME then
      parser_state := PARSER_PACKET;
      packet_sym := s;
      next_prb := first;
      last_prb := first + count - 1;
    endif;
  endrule;
endruleset;

rule "packet prb"
  parser_state = PARSER_PACKET & queue_count < QUEUE_DEPTH
==>
begin
  push_record(PRB_RECORD, packet_sym, next_prb, false);
  if next_prb = last_prb then
    parser_state := PARSER_CLOSE;
    undefine next_prb;
    undefine last_prb;
  else
    next_prb := next_prb + 1;
  endif;
endrule;

rule "packet end"
  parser_state = PARSER_CLOSE & queue_count < QUEUE_DEPTH
==>
begin
  push_record(END_RECORD, packet_sym, 0, false);
  parser_state := PARSER_IDLE;
  undefine packet_sym;
endrule;

rule "early tlast"
  parser_state = PARSER_PACKET & queue_count < QUEUE_DEPTH
==>
begin
  push_record(END_RECORD, packet_sym, 0, true);
  parser_state := PARSER_IDLE;
  undefine packet_sym;
  undefine next_prb;
  undefine last_prb;
endrule;

-- WRITE ENGINE

rule "init pass"
  writer_state = WRITER_INIT
==>
begin
  tag_word[0][init_prb] := INVALID;
  tag_word[1][init_prb] := INVALID;
  if init_prb = PRBS-1 then
    writer_state := WRITER_READY;
    undefine init_prb;
  else
    init_prb := init_prb + 1;
  endif;
endrule;

rule "take record"
  writer_state = WRITER_READY & queue_count > 0
==>
var
  head : write_record_t;
begin
  head := queue[0];
  pop_record();
  switch head.kind
  case PRB_RECORD:
    if !packet_refused then
      if admit(head.tag) then
        writer_state := WRITER_PAIRS;
        write_sym := head.tag;
        write_prb := head.prb;
      else
        if distance(head.tag) >= 1 & distance(head.tag) < HALF then
          error "prb of an on-time packet refused before its symbol started";
        endif;
        packet_refused := true;
      endif;
    endif;
  case END_RECORD:
    packet_refused := false;
  endswitch;
  settle();
endrule;

rule "write pairs"
  writer_state = WRITER_PAIRS
==>
var
  p : parity_t;
begin
  p := parity(write_sym);
  if expected[p][write_prb] != INVALID & expected[p][write_prb] != write_sym then
    error "pair write overwrites admitted data of another symbol";
  endif;
  pair_word[p][write_prb] := write_sym;
  writer_state := WRITER_TAG;
endrule;

rule "write tag"
  writer_state = WRITER_TAG
==>
var
  p : parity_t;
begin
  p := parity(write_sym);
  if expected[p][write_prb] != INVALID & expected[p][write_prb] != write_sym then
    error "tag write overwrites admitted data of another symbol";
  endif;
  tag_word[p][write_prb] := write_sym;
  if !write_orphan then
    expected[p][write_prb] := write_sym;
  endif;
  write_orphan := false;
  writer_state := WRITER_READY;
  undefine write_sym;
  undefine write_prb;
  settle();
endrule;

rule "grant start"
  request_full & !grant_full & writer_state != WRITER_INIT & !writer_busy(request_parity)
==>
begin
  request_full := false;
  undefine request_parity;
  grant_full := true;
endrule;

-- PLAYOUT

rule "receive grant"
  grant_full
==>
begin
  grant_full := false;
  switch play_state
  case PLAY_WAIT_GRANT:
    play_state := PLAY_TAG;
    play_prb := 0;
  else
    error "grant in a playout state that does not wait for one";
  endswitch;
endrule;

rule "read tag"
  play_state = PLAY_TAG
==>
begin
  tag_hit := tag_word[parity(play_sym)][play_prb] = play_sym;
  play_state := PLAY_PAIRS;
endrule;

rule "read pairs"
  play_state = PLAY_PAIRS
==>
var
  p : parity_t;
begin
  p := parity(play_sym);
  if expected[p][play_prb] != INVALID & expected[p][play_prb] != play_sym then
    error "locked parity holds admitted data of another symbol";
  endif;
  if tag_hit then
    if isundefined(pair_word[p][play_prb]) then
      error "valid tag over pairs never written";
    endif;
    if pair_word[p][play_prb] != play_sym then
      error "valid tag over pairs of another symbol";
    endif;
    if expected[p][play_prb] != play_sym then
      error "stale prb played as valid";
    endif;
  else
    if expected[p][play_prb] = play_sym then
      error "admitted prb played as zeros";
    endif;
  endif;
  expected[p][play_prb] := INVALID;
  undefine tag_hit;
  play_state := PLAY_INVALIDATE;
endrule;

rule "invalidate tag"
  play_state = PLAY_INVALIDATE
==>
var
  p : parity_t;
  s : symbol_t;
begin
  p := parity(play_sym);
  if expected[p][play_prb] != INVALID then
    error "invalidate write destroys admitted data";
  endif;
  tag_word[p][play_prb] := INVALID;
  undefine pair_word[p][play_prb];
  if play_prb != PRBS-1 then
    play_prb := play_prb + 1;
    play_state := PLAY_TAG;
  elsif pending_valid then
    s := pending_sym;
    pending_valid := false;
    undefine pending_sym;
    undefine play_prb;
    start_pass(s);
  else
    play_state := PLAY_IDLE;
    undefine play_sym;
    undefine play_prb;
  endif;
endrule;

-- RESET
-- Tags hold any value after power-up, the pairs hold nothing known.

ruleset t00 : tag_t; t01 : tag_t; t10 : tag_t; t11 : tag_t do
  startstate "power-up"
  begin
    undefine tag_word;
    undefine pair_word;
    tag_word[0][0] := t00;
    tag_word[0][1] := t01;
    tag_word[1][0] := t10;
    tag_word[1][1] := t11;

    time_valid := false;
    lead_passed := false;
    irregular_left := 1;

    parser_state := PARSER_IDLE;
    undefine packet_sym;
    undefine next_prb;
    undefine last_prb;
    undefine queue;
    queue_count := 0;

    writer_state := WRITER_INIT;
    init_prb := 0;
    undefine write_sym;
    undefine write_prb;
    packet_refused := false;

    request_full := false;
    undefine request_parity;
    grant_full := false;

    play_state := PLAY_IDLE;
    undefine play_sym;
    undefine play_prb;
    undefine tag_hit;
    pending_valid := false;
    undefine pending_sym;

    for p : parity_t do
      for k : prb_t do
        expected[p][k] := INVALID;
      endfor;
    endfor;
    write_orphan := false;
    open_strobes := 0;
  endstartstate;
endruleset;

-- PROPERTIES

invariant "writer and playout on one macro"
  forall p : parity_t do !(writer_busy(p) & play_busy(p)) endforall;

invariant "admitted data has its tag"
  forall p : parity_t do
    forall k : prb_t do
      expected[p][k] = INVALID | tag_word[p][k] = expected[p][k]
    endforall
  endforall;

liveness "lock 0 released"
  !locked(0);

liveness "lock 1 released"
  !locked(1);

liveness "write queue drains"
  queue_count = 0 & writer_state = WRITER_READY;
