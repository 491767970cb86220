const
  SLOTS: 2;
  WORDS: 2;
  GENS: 2;
  TRIES: 2;

  -- stage 3 write data forwarded into stage 2
  FORWARD_WRITE: true;
  -- the writes of the two cycles before forwarded into stage 2, because the ram output
  -- register holds data read two cycles earlier, and the ram returns old data when one
  -- address is read and written in the same cycle
  FORWARD_BEHIND_1: true;
  FORWARD_BEHIND_2: true;

type
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  Gen: 0..GENS-1;
  Try: 1..TRIES;

  SlotState: enum { S_FREE, S_OPEN, S_DONE, S_VOID };
  Op: enum { OP_EVENT, OP_TIMEOUT, OP_CONSUME, OP_ISSUE };

  Entry: record
    state: SlotState;
    gen: Gen;
    try: Try;
    marks: array [Word] of boolean;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    slot: Slot;
    gen: Gen;
    word: Word;
    crc_ok: boolean;
    completes: boolean;
    data: Entry;
    -- slot matches, registered in the read stage for use in stage 2
    hit_write: boolean;
    hit_behind_1: boolean;
    hit_behind_2: boolean;
  end;

var
  ram: array [Slot] of Entry;
  read: Stage;
  s2: Stage;
  s3: Stage;
  behind_1: Stage;
  behind_2: Stage;
  ready: array [Slot] of boolean;
  free: array [Slot] of boolean;
  head_slot: Slot;
  alloc_slot: Slot;

  -- reference tables, every operation applied whole in arrival order, at entry for the
  -- rule guards and at stage 2 for the check of the pipeline's result
  reference: array [Slot] of Entry;
  committed: array [Slot] of Entry;

procedure clean(var e: Entry);
begin
  if e.state != S_OPEN then
    undefine e.try;
  endif;
  if e.state = S_FREE | e.state = S_VOID then
    undefine e.marks;
  endif;
end;

function apply(op: Op; gen: Gen; word: Word; crc_ok: boolean; e: Entry): Entry;
var n: Entry;
    complete: boolean;
begin
  n := e;
  switch op
  case OP_EVENT:
    if e.state = S_OPEN & gen = e.gen then
      if crc_ok then
        n.marks[word] := true;
        complete := true;
        for w: Word do
          if !n.marks[w] then
            complete := false;
          endif;
        end;
        if complete then
          n.state := S_DONE;
        endif;
      elsif e.try < TRIES then
        n.gen := (e.gen + 1) % GENS;
        n.try := e.try + 1;
        for w: Word do
          n.marks[w] := false;
        end;
      else
        n.state := S_VOID;
      endif;
    endif;
  case OP_TIMEOUT:
    if e.state = S_OPEN then
      if e.try < TRIES then
        n.gen := (e.gen + 1) % GENS;
        n.try := e.try + 1;
        for w: Word do
          n.marks[w] := false;
        end;
      else
        n.state := S_VOID;
      endif;
    endif;
  case OP_CONSUME:
    n.state := S_FREE;
  case OP_ISSUE:
    n.state := S_OPEN;
    n.gen := (e.gen + 1) % GENS;
    n.try := 1;
    for w: Word do
      n.marks[w] := false;
    end;
  endswitch;
  clean(n);
  return n;
end;

-- one clock edge, with the operation that stage 1 presents to the ram in this cycle
procedure clock(input: Stage);
var read_data: Entry;
    current: Entry;
    expected: Entry;
    result: Stage;
begin
  -- ram read of stage 1, before this edge's write
  if input.valid then
    read_data := ram[input.slot];
  endif;

  -- stage 3 write
  if s3.valid then
    ram[s3.slot] := s3.data;
    if s3.op = OP_CONSUME then
      free[s3.slot] := true;
    elsif s3.completes then
      if s3.data.state = S_DONE then
        for w: Word do
          if !s3.data.marks[w] then
            error "chunk reported complete with an unmarked word";
          endif;
        end;
      endif;
      ready[s3.slot] := true;
    endif;
  endif;

  -- stage 2 compute with forwarding
  undefine result;
  result.valid := false;
  if s2.valid then
    current := s2.data;
    if FORWARD_BEHIND_2 & s2.hit_behind_2 then
      current := behind_2.data;
    endif;
    if FORWARD_BEHIND_1 & s2.hit_behind_1 then
      current := behind_1.data;
    endif;
    if FORWARD_WRITE & s2.hit_write then
      current := s3.data;
    endif;
    result := s2;
    result.data := apply(s2.op, s2.gen, s2.word, s2.crc_ok, current);

    -- ready is raised on the change to complete or void only, because a later no-op
    -- write of the same state would hand the consumer the slot a second time
    result.completes := current.state = S_OPEN &
                        (result.data.state = S_DONE | result.data.state = S_VOID);

    expected := apply(s2.op, s2.gen, s2.word, s2.crc_ok, committed[s2.slot]);
    if !(result.data = expected) then
      error "table write differs from the reference";
    endif;
    committed[s2.slot] := expected;
  endif;

  -- slot matches of the read stage against the stages that it meets in stage 2
  if read.valid then
    read.hit_write := s2.valid & s2.slot = read.slot;
    read.hit_behind_1 := s3.valid & s3.slot = read.slot;
    read.hit_behind_2 := behind_1.valid & behind_1.slot = read.slot;
  endif;

  -- shift, and forget the fields that later stages do not use
  behind_2 := behind_1;
  behind_1 := s3;
  if behind_1.valid then
    undefine behind_1.op;
    undefine behind_1.completes;
  else
    undefine behind_1;
    behind_1.valid := false;
  endif;
  s3 := result;
  if s3.valid then
    -- stage 3 needs the operation only to tell a consumption
    if s3.op != OP_CONSUME then
      s3.op := OP_EVENT;
    endif;
    undefine s3.gen;
    undefine s3.word;
    undefine s3.crc_ok;
    undefine s3.hit_write;
    undefine s3.hit_behind_1;
    undefine s3.hit_behind_2;
  endif;
  s2 := read;
  read := input;
  if input.valid then
    read.data := read_data;

    -- ram data that a bypass will replace is never used
    if (FORWARD_WRITE & s2.valid & s2.slot = read.slot) |
       (FORWARD_BEHIND_1 & s3.valid & s3.slot = read.slot) |
       (FORWARD_BEHIND_2 & behind_1.valid & behind_1.slot = read.slot) then
      undefine read.data;
    endif;
  endif;
end;

procedure enter(input: Stage);
begin
  reference[input.slot] := apply(input.op, input.gen, input.word, input.crc_ok, reference[input.slot]);
  clock(input);
end;

startstate
begin
  for s: Slot do
    undefine ram[s];
    ram[s].state := S_FREE;
    ram[s].gen := 0;
    ready[s] := false;
    free[s] := true;
  end;
  reference := ram;
  committed := ram;
  undefine read;
  read.valid := false;
  undefine s2;
  s2.valid := false;
  undefine s3;
  s3.valid := false;
  undefine behind_1;
  behind_1.valid := false;
  undefine behind_2;
  behind_2.valid := false;
  head_slot := 0;
  alloc_slot := 0;
end;

rule "idle cycle"
  true
==>
var input: Stage;
begin
  undefine input;
  input.valid := false;
  clock(input);
end;

-- piece event of the current or the previous generation
ruleset s: Slot; stale: boolean; word: Word; crc_ok: boolean do
  rule "piece event"
    reference[s].state = S_OPEN
  ==>
  var input: Stage;
  begin
    undefine input;
    input.valid := true;
    input.op := OP_EVENT;
    input.slot := s;
    if stale then
      input.gen := (reference[s].gen + GENS - 1) % GENS;
    else
      input.gen := reference[s].gen;
    endif;
    input.crc_ok := crc_ok;
    -- a bad trailer marks no word
    if crc_ok then
      input.word := word;
    endif;
    enter(input);
  end;
endruleset;

-- the timer table is separate, so a timeout may name a slot that has just completed
ruleset s: Slot do
  rule "tag timeout"
    reference[s].state != S_FREE
  ==>
  var input: Stage;
  begin
    undefine input;
    input.valid := true;
    input.op := OP_TIMEOUT;
    input.slot := s;
    enter(input);
  end;
endruleset;

rule "consume head chunk"
  ready[head_slot]
==>
var input: Stage;
begin
  if reference[head_slot].state != S_DONE & reference[head_slot].state != S_VOID then
    error "head consumed before it was complete";
  endif;
  ready[head_slot] := false;
  undefine input;
  input.valid := true;
  input.op := OP_CONSUME;
  input.slot := head_slot;
  head_slot := (head_slot + 1) % SLOTS;
  enter(input);
end;

rule "issue on free slot"
  free[alloc_slot]
==>
var input: Stage;
begin
  if reference[alloc_slot].state != S_FREE then
    error "slot issued before it was freed";
  endif;
  free[alloc_slot] := false;
  undefine input;
  input.valid := true;
  input.op := OP_ISSUE;
  input.slot := alloc_slot;
  alloc_slot := (alloc_slot + 1) % SLOTS;
  enter(input);
end;

invariant "ready only for a complete or void slot"
  forall s: Slot do
    ready[s] -> (reference[s].state = S_DONE | reference[s].state = S_VOID)
  endforall;

invariant "free only for a free slot"
  forall s: Slot do
    free[s] -> reference[s].state = S_FREE
  endforall;
