-- Reorder buffer write engine, lock table and playout pipeline of one stream, cycle by cycle.

const
  SYMBOLS : 8;                          -- smallest even modulus with d = 3 early
  HALF : 4;
  PRBS : 2;
  PAIRS : 6;
  TAG_WORD : 6;                         -- written last, after the six pairs
  INVALIDATE_STEP : 7;
  QUEUE_DEPTH : 2;
  INVALID : SYMBOLS;

type
  symbol_t : 0..SYMBOLS-1;
  tag_t : 0..SYMBOLS;
  parity_t : 0..1;
  prb_t : 0..PRBS-1;
  pair_t : 0..PAIRS-1;
  word_t : 0..TAG_WORD;
  step_t : 0..INVALIDATE_STEP;
  access_t : enum { READ_TAG, READ_PAIR, WRITE_INVALID };

  play_request_t : record
    valid : boolean;
    access : access_t;
    prb : prb_t;
    pair : pair_t;
    sym : symbol_t;
  end;

  play_data_t : record
    valid : boolean;
    access : access_t;
    prb : prb_t;
    sym : symbol_t;
    data : tag_t;
    owed : boolean;                     -- checker: admitted data of sym sits in this prb
  end;

  write_request_t : record
    valid : boolean;
    word : word_t;
    prb : prb_t;
    sym : symbol_t;
  end;

  write_record_t : record
    sym : symbol_t;
    prb : prb_t;
  end;

var
  -- MACROS
  tag_word : array [parity_t] of array [prb_t] of tag_t;
  pair_word : array [parity_t] of array [prb_t] of array [pair_t] of tag_t;

  -- SYMBOL TIME
  time_valid : boolean;
  lead_passed : boolean;
  irregular_left : 0..1;

  -- LOCK TABLE AND PLAYOUT CONTROL
  run_valid : boolean;
  run_started : boolean;
  run_sym : symbol_t;
  pending_valid : boolean;
  pending_sym : symbol_t;
  play_prb : prb_t;
  play_step : step_t;

  -- PLAYOUT PIPELINE
  play_request : play_request_t;
  sram_out : play_data_t;
  read_reg : play_data_t;
  prb_valid : boolean;
  prb_owed : boolean;

  -- WRITE ENGINE
  init_done : boolean;
  init_prb : prb_t;
  queue : array [0..QUEUE_DEPTH-1] of write_record_t;
  queue_count : 0..QUEUE_DEPTH;
  write_busy : boolean;
  write_sym : symbol_t;
  write_prb : prb_t;
  write_word : word_t;
  write_request : write_request_t;

  -- CHECKER STATE
  expected : array [parity_t] of array [prb_t] of tag_t;
  write_orphan : boolean;
  open_strobes : 0..3;
  grant_wait : 0..7;                    -- cycles a pending start has waited for the write engine

-- LOCKS

function parity(s : symbol_t) : parity_t;
begin
  return s % 2;
end;

function locked(p : parity_t) : boolean;
begin
  if pending_valid & parity(pending_sym) = p then
    return true;
  endif;
  return run_valid & parity(run_sym) = p;
end;

-- The new current symbol is 0, so the strobe cycle adds parity 0 to the lock
-- that the parser and the write engine see.
function lock_seen(p : parity_t; strobe : boolean) : boolean;
begin
  return locked(p) | (strobe & p = 0);
end;

-- HELPERS

function shift(t : tag_t; step : 1..2) : tag_t;
begin
  if t = INVALID then
    return INVALID;
  endif;
  return (t + SYMBOLS - step) % SYMBOLS;
end;

procedure shift_symbol(var s : symbol_t; step : 1..2);
begin
  s := (s + SYMBOLS - step) % SYMBOLS;
end;

-- Symbols are kept relative to the current one, which is always 0. An odd
-- step swaps the two macros so that the macro index stays the parity.
procedure rotate(step : 1..2);
var
  old_tag : array [parity_t] of array [prb_t] of tag_t;
  old_pair : array [parity_t] of array [prb_t] of array [pair_t] of tag_t;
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
      for w : pair_t do
        if isundefined(old_pair[source][k][w]) then
          undefine pair_word[p][k][w];
        else
          pair_word[p][k][w] := shift(old_pair[source][k][w], step);
        endif;
      endfor;
    endfor;
  endfor;

  for i : 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      shift_symbol(queue[i].sym, step);
    endif;
  endfor;
  if write_busy then
    shift_symbol(write_sym, step);
  endif;
  if write_request.valid then
    shift_symbol(write_request.sym, step);
  endif;
  if run_valid then
    shift_symbol(run_sym, step);
  endif;
  if pending_valid then
    shift_symbol(pending_sym, step);
  endif;
  if play_request.valid then
    shift_symbol(play_request.sym, step);
  endif;
  if sram_out.valid then
    shift_symbol(sram_out.sym, step);
    if sram_out.access = READ_TAG then
      sram_out.data := shift(sram_out.data, step);
    elsif !isundefined(sram_out.data) then
      sram_out.data := shift(sram_out.data, step);
    endif;
  endif;
  if read_reg.valid then
    shift_symbol(read_reg.sym, step);
    if read_reg.access = READ_TAG then
      read_reg.data := shift(read_reg.data, step);
    elsif !isundefined(read_reg.data) then
      read_reg.data := shift(read_reg.data, step);
    endif;
  endif;
end;

procedure forget_symbol(s : symbol_t);
begin
  for p : parity_t do
    for k : prb_t do
      if expected[p][k] = s then
        expected[p][k] := INVALID;
      endif;
    endfor;
  endfor;
  if (write_busy & write_sym = s) | (write_request.valid & write_request.sym = s) then
    write_orphan := true;
  endif;
end;

function closing() : boolean;
begin
  return run_started & play_step = INVALIDATE_STEP & play_prb = PRBS-1;
end;

function replaces_pending() : boolean;
begin
  return run_valid & pending_valid & !closing();
end;

function strobe_cost(step : 0..2) : 0..2;
var
  cost : 0..2;
begin
  cost := 0;
  if step = 2 then
    cost := 1;
  endif;
  if step != 0 & replaces_pending() then
    cost := cost + 1;
  endif;
  return cost;
end;

function downlink_busy() : boolean;
begin
  return queue_count > 0 | write_busy | write_request.valid;
end;

procedure clear_play_request();
begin
  undefine play_request;
  play_request.valid := false;
end;

procedure clear_write_request();
begin
  undefine write_request;
  write_request.valid := false;
end;

-- MACRO CYCLE

procedure macro_cycle();
var
  p : parity_t;
  k : prb_t;
  read : play_data_t;
begin
  undefine read;
  read.valid := false;

  if play_request.valid & write_request.valid then
    if parity(play_request.sym) = parity(write_request.sym) then
      error "write engine and playout access one macro in one cycle";
    endif;
  endif;

  if play_request.valid then
    p := parity(play_request.sym);
    k := play_request.prb;
    switch play_request.access
    case READ_TAG:
      read.valid := true;
      read.access := READ_TAG;
      read.prb := k;
      read.sym := play_request.sym;
      read.data := tag_word[p][k];
      read.owed := expected[p][k] = play_request.sym;
    case READ_PAIR:
      read.valid := true;
      read.access := READ_PAIR;
      read.prb := k;
      read.sym := play_request.sym;
      if !isundefined(pair_word[p][k][play_request.pair]) then
        read.data := pair_word[p][k][play_request.pair];
      endif;
    case WRITE_INVALID:
      if expected[p][k] != INVALID & expected[p][k] != play_request.sym then
        error "invalidate write destroys admitted data of another symbol";
      endif;
      tag_word[p][k] := INVALID;
      undefine pair_word[p][k];
      expected[p][k] := INVALID;
    endswitch;
  endif;

  if write_request.valid then
    p := parity(write_request.sym);
    k := write_request.prb;
    if expected[p][k] != INVALID & expected[p][k] != write_request.sym then
      error "write overwrites admitted data of another symbol";
    endif;
    if write_request.word = TAG_WORD then
      tag_word[p][k] := write_request.sym;
      if !write_orphan then
        expected[p][k] := write_request.sym;
      endif;
      write_orphan := false;
    else
      pair_word[p][k][write_request.word] := write_request.sym;
    endif;
  endif;

  if !init_done then
    tag_word[0][init_prb] := INVALID;
    tag_word[1][init_prb] := INVALID;
  endif;

  sram_out := read;
end;

-- PIPELINE STAGES

procedure read_stage();
begin
  if read_reg.valid then
    switch read_reg.access
    case READ_TAG:
      prb_valid := read_reg.data = read_reg.sym;
      prb_owed := read_reg.owed;
    case READ_PAIR:
      if prb_valid then
        if isundefined(read_reg.data) then
          error "valid tag over pairs never written";
        endif;
        if read_reg.data != read_reg.sym then
          error "valid tag over pairs of another symbol";
        endif;
        if !prb_owed then
          error "stale prb played as valid";
        endif;
      elsif prb_owed then
        error "admitted prb played as zeros";
      endif;
    else
      error "write request reached the read register";
    endswitch;
  endif;
end;

-- CYCLE
-- Inputs: a strobe (step 1, or 2 for a missed strobe), a whole PRB of a
-- one-PRB packet arriving for symbol sym, credit for the next PRB, and the
-- lead boundary of the current symbol.

ruleset strobe_step : 0..2; arrival : boolean; sym : 1..2; prb : prb_t; credit : boolean; lead : boolean do
  rule "cycle"
    (strobe_step != 2 | time_valid)
    & (arrival | (sym = 1 & prb = 0))
    & (!arrival | (time_valid & init_done & queue_count < QUEUE_DEPTH))
    & (credit | (run_started & play_step = 0))
    & (!lead | (time_valid & !lead_passed & strobe_step = 0))
    & (strobe_step = 0 | !downlink_busy() | open_strobes < 3)
    & strobe_cost(strobe_step) <= irregular_left
  ==>
  var
    strobe : boolean;
    busy_write : boolean;
    busy_parity : parity_t;
    accept : boolean;
    head : write_record_t;
    start : boolean;
    close : boolean;
  begin
    strobe := strobe_step != 0;

    -- symbol time
    if strobe then
      irregular_left := irregular_left - strobe_cost(strobe_step);
      if downlink_busy() then
        open_strobes := open_strobes + 1;
      endif;
      if strobe_step = 2 then
        forget_symbol(1);
      endif;
      if time_valid then
        rotate(strobe_step);
      endif;
      time_valid := true;
      lead_passed := false;
    endif;
    if lead then
      lead_passed := true;
    endif;

    -- registers seen by this cycle's decisions
    busy_write := write_busy;
    busy_parity := 0;
    if write_busy then
      busy_parity := parity(write_sym);
    endif;
    accept := arrival & !(sym = 1 & lead_passed) & !lock_seen(parity(sym), strobe);

    -- macros and read pipeline
    read_stage();
    read_reg := sram_out;
    macro_cycle();

    -- write engine
    clear_write_request();
    if !init_done then
      if init_prb = PRBS-1 then
        init_done := true;
        undefine init_prb;
      else
        init_prb := init_prb + 1;
      endif;
    elsif write_busy then
      write_request.valid := true;
      write_request.word := write_word;
      write_request.prb := write_prb;
      write_request.sym := write_sym;
      if write_word = TAG_WORD then
        write_busy := false;
        undefine write_sym;
        undefine write_prb;
        undefine write_word;
      else
        write_word := write_word + 1;
      endif;
    elsif queue_count > 0 then
      head := queue[0];
      for i : 0..QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH-1 then
          queue[i] := queue[i+1];
        endif;
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
      if head.sym >= 1 & head.sym <= 2 & !lock_seen(parity(head.sym), strobe) then
        write_request.valid := true;
        write_request.word := 0;
        write_request.prb := head.prb;
        write_request.sym := head.sym;
        write_busy := true;
        write_sym := head.sym;
        write_prb := head.prb;
        write_word := 1;
      elsif head.sym >= 1 & head.sym < HALF then
        error "prb of an on-time packet refused before its symbol started";
      endif;
    endif;

    -- playout sequencer
    start := false;
    close := false;
    clear_play_request();
    if run_valid & !run_started then
      if init_done & !(busy_write & busy_parity = parity(run_sym)) then
        start := true;
        grant_wait := 0;
      elsif init_done then
        if grant_wait = 7 then
          error "playout start waits longer than one PRB write";
        endif;
        grant_wait := grant_wait + 1;
      endif;
    elsif run_started then
      switch play_step
      case 0:
        if credit then
          play_request.valid := true;
          play_request.access := READ_TAG;
          play_request.prb := play_prb;
          play_request.sym := run_sym;
          play_step := 1;
        endif;
      case 1, 2, 3, 4, 5, 6:
        play_request.valid := true;
        play_request.access := READ_PAIR;
        play_request.prb := play_prb;
        play_request.pair := play_step - 1;
        play_request.sym := run_sym;
        play_step := play_step + 1;
      case INVALIDATE_STEP:
        play_request.valid := true;
        play_request.access := WRITE_INVALID;
        play_request.prb := play_prb;
        play_request.sym := run_sym;
        if play_prb = PRBS-1 then
          close := true;
        else
          play_prb := play_prb + 1;
          play_step := 0;
        endif;
      endswitch;
    endif;

    -- lock table
    -- The lock drops while the last invalidate write is at the macro inputs.
    -- A write to that parity needs a classification and then an admission,
    -- so its first macro write comes at least one cycle after the invalidate.
    if start then
      run_started := true;
      play_prb := 0;
      play_step := 0;
    endif;
    if close then
      if pending_valid then
        run_sym := pending_sym;
        pending_valid := false;
        undefine pending_sym;
      else
        run_valid := false;
        undefine run_sym;
      endif;
      run_started := false;
      undefine play_prb;
      undefine play_step;
    endif;
    if strobe then
      if !run_valid then
        run_valid := true;
        run_sym := 0;
      elsif !pending_valid then
        pending_valid := true;
        pending_sym := 0;
      else
        forget_symbol(pending_sym);
        pending_sym := 0;
      endif;
    endif;

    -- parser
    if accept then
      queue[queue_count].sym := sym;
      queue[queue_count].prb := prb;
      queue_count := queue_count + 1;
    endif;

    if !downlink_busy() then
      open_strobes := 0;
    endif;
  endrule;
endruleset;

-- RESET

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

    run_valid := false;
    run_started := false;
    undefine run_sym;
    pending_valid := false;
    undefine pending_sym;
    undefine play_prb;
    undefine play_step;

    clear_play_request();
    undefine sram_out;
    sram_out.valid := false;
    undefine read_reg;
    read_reg.valid := false;
    prb_valid := false;
    prb_owed := false;

    init_done := false;
    init_prb := 0;
    undefine queue;
    queue_count := 0;
    write_busy := false;
    undefine write_sym;
    undefine write_prb;
    undefine write_word;
    clear_write_request();

    for p : parity_t do
      for k : prb_t do
        expected[p][k] := INVALID;
      endfor;
    endfor;
    write_orphan := false;
    open_strobes := 0;
    grant_wait := 0;
  endstartstate;
endruleset;

-- PROPERTIES

invariant "admitted data has its tag"
  forall p : parity_t do
    forall k : prb_t do
      expected[p][k] = INVALID | tag_word[p][k] = expected[p][k]
    endforall
  endforall;

