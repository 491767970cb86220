const
  SLOTS: 2;
  WORDS: 2;
  GENS: 8;
  EPOCHS: 4;
  COMMANDS: 2;
  CHUNKS: 3;
  TRIES: 3;
  LINK_LOSSES: 1;
  CORE_RESETS: 4;
  PIECE_FAULTS: 2;
  REQUEST_DEPTH: 2;
  READ_DEPTH: 2;
  RETURN_DEPTH: 1;
  EVENT_DEPTH: 1;
  QUEUE_DEPTH: 2;
  ABORTS: 0;
  -- drops of one slot in a row that a run must reach with an older piece in flight
  DROPS_IN_ROW: 0;

  -- shelf controller drops older reads of a tag when a new request for it arrives
  SUPERSEDE: true;
  -- a timeout waits until the request, earlier pieces and their events have gone through
  TIMEOUT_AFTER_ROUND_TRIP: true;
  -- an abort waits in the same way for the slots of its command
  ABORT_AFTER_ROUND_TRIP: true;
  -- a core reset clears the receiver's table, and no issue is taken until the clear is done
  CLEAR_TABLE_AT_RESET: true;
  -- a core reset clears the generation table
  CLEAR_GEN_AT_RESET: false;
  -- issues wait in the engine's queue and are dropped there when their chunk is gone
  ISSUE_QUEUE: false;
  -- an issue counts on from the last generation sent, not from the slot table
  GEN_FROM_SENT: true;

type
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  Count: 1..WORDS;
  Gen: 0..GENS-1;
  Epoch: 0..EPOCHS-1;
  Command: 0..COMMANDS-1;
  CommandCount: 0..COMMANDS;
  Chunk: 0..CHUNKS-1;
  ChunkCount: 0..CHUNKS;
  Try: 1..TRIES;

  CommandState: enum { C_IDLE, C_OPEN, C_GOOD, C_RETRIES, C_PATH_DOWN, C_RESET, C_ABORTED };
  SlotState: enum { S_FREE, S_OPEN, S_DONE, S_VOID };

  -- a word as written into the reorder ram, tagged with the issue that read it
  RamWord: record
    chunk: Chunk;
    try: Try;
    garbage: boolean;
  end;

  SlotEntry: record
    state: SlotState;
    chunk: Chunk;
    gen: Gen;
    try: Try;
    marks: array [Word] of boolean;
  end;

  CopyEntry: record
    open: boolean;
    gen: Gen;
    epoch: Epoch;
    length: Count;
  end;

  Request: record
    slot: Slot;
    gen: Gen;
    epoch: Epoch;
    length: Count;
    chunk: Chunk;
    try: Try;
  end;

  Read: record
    valid: boolean;
    request: Request;
    unsent: array [Word] of boolean;
  end;

  Piece: record
    slot: Slot;
    gen: Gen;
    epoch: Epoch;
    offset: Word;
    count: Count;
    crc_ok: boolean;
    header_ok: boolean;
    chunk: Chunk;
    try: Try;
  end;

  Event: record
    slot: Slot;
    gen: Gen;
    epoch: Epoch;
    offset: Word;
    count: Count;
    crc_ok: boolean;
  end;

var
  -- request engine
  epoch: Epoch;
  link_up: boolean;
  accepted: CommandCount;
  command: array [Command] of CommandState;
  slot: array [Slot] of SlotEntry;
  next_alloc: ChunkCount;
  next_head: ChunkCount;
  alloc_slot: Slot;
  head_slot: Slot;
  losses: 0..LINK_LOSSES;
  resets: 0..CORE_RESETS;
  faults: 0..PIECE_FAULTS;
  aborts: 0..ABORTS;
  sent: array [Slot] of Gen;
  queue: array [0..QUEUE_DEPTH-1] of Request;
  queue_count: 0..QUEUE_DEPTH;
  dropped: array [Slot] of 0..DROPS_IN_ROW;

  -- link receiver
  copy: array [Slot] of CopyEntry;
  clearing: boolean;
  ram: array [Slot] of array [Word] of RamWord;
  events: array [0..EVENT_DEPTH-1] of Event;
  event_count: 0..EVENT_DEPTH;

  -- link in both directions and the shelf controller
  requests: array [0..REQUEST_DEPTH-1] of Request;
  request_count: 0..REQUEST_DEPTH;
  reads: array [0..READ_DEPTH-1] of Read;
  pieces: array [0..RETURN_DEPTH-1] of Piece;
  piece_count: 0..RETURN_DEPTH;

-- command 0 has chunks 0 and 1, every later command one chunk, and every last chunk is short
function command_of(c: Chunk): Command;
begin
  if c < 2 then
    return 0;
  else
    return c - 1;
  endif;
end;

function first_chunk(c: CommandCount): ChunkCount;
begin
  if c = 0 then
    return 0;
  else
    return c + 1;
  endif;
end;

function last_of_command(c: Chunk): boolean;
begin
  return c != 0;
end;

function chunk_length(c: Chunk): Count;
begin
  if last_of_command(c) then
    return 1;
  else
    return WORDS;
  endif;
end;

function all_marked(s: Slot): boolean;
begin
  for w: Word do
    if w < chunk_length(slot[s].chunk) & !slot[s].marks[w] then
      return false;
    endif;
  end;
  return true;
end;

procedure end_command(c: Command; status: CommandState);
begin
  if command[c] != C_OPEN then
    error "command ended twice";
  endif;
  command[c] := status;
end;

-- issue path

procedure send_request(q: Request);
begin
  if request_count = REQUEST_DEPTH then
    error "request channel overflow";
  endif;

  -- the receiver copy is updated before the request leaves
  copy[q.slot].open := true;
  copy[q.slot].gen := q.gen;
  copy[q.slot].epoch := q.epoch;
  copy[q.slot].length := q.length;
  sent[q.slot] := q.gen;
  dropped[q.slot] := 0;

  requests[request_count] := q;
  request_count := request_count + 1;
end;

function issue_room(): boolean;
begin
  if ISSUE_QUEUE then
    return queue_count < QUEUE_DEPTH;
  else
    return request_count < REQUEST_DEPTH;
  endif;
end;

procedure issue(s: Slot);
var q: Request;
begin
  if GEN_FROM_SENT then
    slot[s].gen := (sent[s] + 1) % GENS;
  else
    slot[s].gen := (slot[s].gen + 1) % GENS;
  endif;
  for w: Word do
    slot[s].marks[w] := false;
  end;

  -- older contents fail the data check exactly like unwritten words, so forget them
  undefine ram[s];

  q.slot := s;
  q.gen := slot[s].gen;
  q.epoch := epoch;
  q.length := chunk_length(slot[s].chunk);
  q.chunk := slot[s].chunk;
  q.try := slot[s].try;
  if ISSUE_QUEUE then
    if queue_count = QUEUE_DEPTH then
      error "issue queue overflow";
    endif;
    queue[queue_count] := q;
    queue_count := queue_count + 1;
  else
    send_request(q);
  endif;
end;

procedure void_command(c: Command);
begin
  for s: Slot do
    if slot[s].state = S_OPEN & command_of(slot[s].chunk) = c then
      slot[s].state := S_VOID;
      undefine slot[s].marks;
      undefine slot[s].try;
    endif;
  end;
end;

procedure fail_issue(s: Slot);
var c: Command;
begin
  c := command_of(slot[s].chunk);
  if slot[s].try < TRIES then
    slot[s].try := slot[s].try + 1;
    issue(s);
  else
    end_command(c, C_RETRIES);
    void_command(c);
  endif;
end;

function link_quiet(s: Slot): boolean;
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i < request_count & requests[i].slot = s then
      return false;
    endif;
  end;
  for i: 0..RETURN_DEPTH-1 do
    if i < piece_count & pieces[i].slot = s &
       (pieces[i].gen != slot[s].gen | pieces[i].epoch != epoch) then
      return false;
    endif;
  end;
  for i: 0..EVENT_DEPTH-1 do
    if i < event_count & events[i].slot = s &
       (events[i].gen != slot[s].gen | events[i].epoch != epoch) then
      return false;
    endif;
  end;
  return true;
end;

-- the timer is armed only when the request leaves
function tag_quiet(s: Slot): boolean;
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].slot = s then
      return false;
    endif;
  end;
  return link_quiet(s);
end;

-- queues

procedure pop_request();
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i < REQUEST_DEPTH-1 then
      requests[i] := requests[i+1];
    endif;
  end;
  undefine requests[REQUEST_DEPTH-1];
  request_count := request_count - 1;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < QUEUE_DEPTH-1 then
      queue[i] := queue[i+1];
    endif;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

procedure pop_piece();
begin
  for i: 0..RETURN_DEPTH-1 do
    if i < RETURN_DEPTH-1 then
      pieces[i] := pieces[i+1];
    endif;
  end;
  undefine pieces[RETURN_DEPTH-1];
  piece_count := piece_count - 1;
end;

procedure pop_event();
begin
  for i: 0..EVENT_DEPTH-1 do
    if i < EVENT_DEPTH-1 then
      events[i] := events[i+1];
    endif;
  end;
  undefine events[EVENT_DEPTH-1];
  event_count := event_count - 1;
end;

procedure clear_table();
begin
  for s: Slot do
    undefine copy[s];
    copy[s].open := false;
  end;
end;

procedure clear_link();
begin
  clear_table();
  undefine requests;
  request_count := 0;
  undefine pieces;
  piece_count := 0;
  undefine queue;
  queue_count := 0;
  for r: 0..READ_DEPTH-1 do
    undefine reads[r];
    reads[r].valid := false;
  end;
end;

startstate
begin
  epoch := 0;
  link_up := true;
  accepted := 0;
  for c: Command do
    command[c] := C_IDLE;
  end;
  for s: Slot do
    undefine slot[s];
    slot[s].state := S_FREE;
    slot[s].gen := 0;
    sent[s] := 0;
    dropped[s] := 0;
  end;
  next_alloc := 0;
  next_head := 0;
  alloc_slot := 0;
  head_slot := 0;
  losses := 0;
  resets := 0;
  faults := 0;
  aborts := 0;
  undefine ram;
  undefine events;
  event_count := 0;
  clearing := false;
  clear_link();
end;

-- request engine

rule "command arrives"
  link_up & accepted < COMMANDS
==>
begin
  command[accepted] := C_OPEN;
  accepted := accepted + 1;
end;

rule "allocate chunk"
  next_alloc < first_chunk(accepted) & slot[alloc_slot].state = S_FREE &
  issue_room() & !clearing
==>
var c: Command;
begin
  c := command_of(next_alloc);
  slot[alloc_slot].chunk := next_alloc;
  if command[c] = C_OPEN then
    if !link_up then
      error "open command while the link is down";
    endif;
    slot[alloc_slot].state := S_OPEN;
    slot[alloc_slot].try := 1;
    issue(alloc_slot);
  else
    slot[alloc_slot].state := S_VOID;
  endif;
  next_alloc := next_alloc + 1;
  alloc_slot := (alloc_slot + 1) % SLOTS;
end;

-- every rule that may issue waits for room in the request fifo
rule "take event"
  event_count > 0 & issue_room()
==>
var e: Event;
    s: Slot;
begin
  e := events[0];
  s := e.slot;
  pop_event();

  if e.epoch != epoch then
    -- stale epoch, counted and dropped
  else
    switch slot[s].state
    case S_FREE, S_VOID:
      -- late piece of a voided issue
    case S_DONE:
      if e.gen = slot[s].gen then
        error "event for a complete chunk";
      endif;
    case S_OPEN:
      if e.gen != slot[s].gen then
        -- stale generation
      elsif e.crc_ok then
        for w: Word do
          if w >= e.offset & w < e.offset + e.count then
            if slot[s].marks[w] then
              error "word marked twice";
            endif;
            slot[s].marks[w] := true;
          endif;
        end;
        if all_marked(s) then
          slot[s].state := S_DONE;
        endif;
      else
        fail_issue(s);
      endif;
    endswitch;
  endif;
end;

ruleset s: Slot do
  rule "tag timeout"
    slot[s].state = S_OPEN & link_up & issue_room() &
    (!TIMEOUT_AFTER_ROUND_TRIP | tag_quiet(s))
  ==>
  begin
    fail_issue(s);
  end;
endruleset;

rule "consume head chunk"
  next_head < next_alloc &
  (slot[head_slot].state = S_DONE | slot[head_slot].state = S_VOID)
==>
var c: Chunk;
begin
  c := slot[head_slot].chunk;
  if c != next_head then
    error "chunk consumed out of order";
  endif;

  if slot[head_slot].state = S_DONE then
    for w: Word do
      if w < chunk_length(c) then
        if isundefined(ram[head_slot][w].chunk) then
          error "consumed word never written";
        elsif ram[head_slot][w].garbage then
          error "consumed word from a bad-crc piece";
        elsif ram[head_slot][w].chunk != c | ram[head_slot][w].try != slot[head_slot].try then
          error "consumed word from another issue";
        endif;
      endif;
    end;
    if last_of_command(c) & command[command_of(c)] = C_OPEN then
      end_command(command_of(c), C_GOOD);
    endif;
  endif;

  slot[head_slot].state := S_FREE;
  undefine slot[head_slot].chunk;
  undefine slot[head_slot].try;
  undefine slot[head_slot].marks;
  next_head := next_head + 1;
  head_slot := (head_slot + 1) % SLOTS;
end;

-- the issue builder drops a request whose chunk has been consumed or lost, and
-- one whose command has ended may leave or be dropped
function request_live(q: Request): boolean;
begin
  return link_up & q.epoch = epoch & slot[q.slot].state != S_FREE & slot[q.slot].chunk = q.chunk &
         (slot[q.slot].state = S_VOID | slot[q.slot].try = q.try);
end;

rule "request leaves"
  queue_count > 0 & request_count < REQUEST_DEPTH & !clearing & request_live(queue[0])
==>
var q: Request;
begin
  q := queue[0];
  pop_queue();
  send_request(q);
end;

rule "request dropped"
  queue_count > 0 &
  (!request_live(queue[0]) | command[command_of(queue[0].chunk)] != C_OPEN)
==>
begin
  if dropped[queue[0].slot] < DROPS_IN_ROW then
    dropped[queue[0].slot] := dropped[queue[0].slot] + 1;
  endif;
  pop_queue();
end;

-- the protection-information engine ends the command that it is reading
rule "abort"
  aborts < ABORTS & next_head < next_alloc & command[command_of(next_head)] = C_OPEN &
  (!ABORT_AFTER_ROUND_TRIP |
   forall s: Slot do
     (slot[s].state = S_OPEN & command_of(slot[s].chunk) = command_of(next_head)) -> link_quiet(s)
   endforall)
==>
var c: Command;
begin
  aborts := aborts + 1;
  c := command_of(next_head);
  end_command(c, C_ABORTED);
  void_command(c);
end;

rule "link loss"
  link_up & losses < LINK_LOSSES
==>
begin
  losses := losses + 1;
  link_up := false;
  epoch := (epoch + 1) % EPOCHS;
  for c: Command do
    if command[c] = C_OPEN then
      end_command(c, C_PATH_DOWN);
      void_command(c);
    endif;
  end;

  -- retrain resets the receiver and the shelf controller drops reads from before training
  clear_link();
end;

rule "retrain"
  !link_up
==>
begin
  link_up := true;
end;

rule "core reset"
  resets < CORE_RESETS
==>
begin
  resets := resets + 1;
  epoch := (epoch + 1) % EPOCHS;
  for c: Command do
    if command[c] = C_OPEN then
      end_command(c, C_RESET);
    endif;
  end;
  for s: Slot do
    slot[s].state := S_FREE;
    undefine slot[s].chunk;
    undefine slot[s].try;
    undefine slot[s].marks;
    if CLEAR_GEN_AT_RESET then
      slot[s].gen := 0;
      sent[s] := 0;
    endif;
  end;
  undefine queue;
  queue_count := 0;
  next_alloc := first_chunk(accepted);
  next_head := next_alloc;
  alloc_slot := 0;
  head_slot := 0;

  if CLEAR_TABLE_AT_RESET then
    clearing := true;
  endif;
end;

-- shelf controller

rule "shelf takes request"
  link_up & request_count > 0 &
  exists r: 0..READ_DEPTH-1 do
    !reads[r].valid | (SUPERSEDE & reads[r].request.slot = requests[0].slot)
  endexists
==>
var q: Request;
    placed: boolean;
begin
  q := requests[0];
  pop_request();
  if SUPERSEDE then
    for r: 0..READ_DEPTH-1 do
      if reads[r].valid & reads[r].request.slot = q.slot then
        undefine reads[r];
        reads[r].valid := false;
      endif;
    end;
  endif;
  placed := false;
  for r: 0..READ_DEPTH-1 do
    if !placed & !reads[r].valid then
      reads[r].valid := true;
      reads[r].request := q;
      for w: Word do
        reads[r].unsent[w] := w < q.length;
      end;
      placed := true;
    endif;
  end;
end;

-- kind 0 good, 1 bad payload crc, 2 corrupt header, 3 lost
ruleset r: 0..READ_DEPTH-1; offset: Word; count: Count; kind: 0..3 do
  rule "shelf sends piece"
    link_up & reads[r].valid & piece_count < RETURN_DEPTH &
    (kind = 0 | faults < PIECE_FAULTS) &
    offset + count <= reads[r].request.length &
    forall w: Word do
      (w >= offset & w < offset + count) -> reads[r].unsent[w]
    endforall
  ==>
  var done: boolean;
  begin
    for w: Word do
      if w >= offset & w < offset + count then
        reads[r].unsent[w] := false;
      endif;
    end;

    if kind != 0 then
      faults := faults + 1;
    endif;

    if kind != 3 then
      pieces[piece_count].slot := reads[r].request.slot;
      pieces[piece_count].gen := reads[r].request.gen;
      pieces[piece_count].epoch := reads[r].request.epoch;
      pieces[piece_count].offset := offset;
      pieces[piece_count].count := count;
      pieces[piece_count].crc_ok := kind != 1;
      pieces[piece_count].header_ok := kind != 2;
      pieces[piece_count].chunk := reads[r].request.chunk;
      pieces[piece_count].try := reads[r].request.try;
      piece_count := piece_count + 1;
    endif;

    done := true;
    for w: Word do
      if reads[r].unsent[w] then
        done := false;
      endif;
    end;
    if done then
      undefine reads[r];
      reads[r].valid := false;
    endif;
  end;
endruleset;

-- link receiver

-- until the clear starts, pieces are still looked up in the old table
rule "table clear"
  clearing
==>
begin
  clear_table();
  clearing := false;
end;

rule "receive piece"
  link_up & piece_count > 0 & event_count < EVENT_DEPTH
==>
var p: Piece;
begin
  p := pieces[0];
  pop_piece();

  if !p.header_ok then
    -- header check failed, counted and dropped
  elsif !copy[p.slot].open then
    -- tag not open
  elsif p.gen != copy[p.slot].gen | p.epoch != copy[p.slot].epoch then
    -- stale issue
  elsif p.offset + p.count > copy[p.slot].length then
    -- range leaves the chunk
  else
    for w: Word do
      if w >= p.offset & w < p.offset + p.count then
        ram[p.slot][w].chunk := p.chunk;
        ram[p.slot][w].try := p.try;
        ram[p.slot][w].garbage := !p.crc_ok;
      endif;
    end;

    -- the event enters its fifo with the last ram write
    events[event_count].slot := p.slot;
    events[event_count].gen := p.gen;
    events[event_count].epoch := p.epoch;
    events[event_count].offset := p.offset;
    events[event_count].count := p.count;
    events[event_count].crc_ok := p.crc_ok;
    event_count := event_count + 1;
  endif;
end;

function busy_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if slot[s].state != S_FREE then
      n := n + 1;
    endif;
  end;
  return n;
end;

rule "finished"
  accepted = COMMANDS & next_head = next_alloc & next_alloc = CHUNKS &
  forall c: Command do command[c] != C_OPEN endforall
==>
begin
end;

-- properties

invariant "slots hold exactly the chunks between head and allocation"
  busy_slots() = next_alloc - next_head &
  forall s: Slot do
    (slot[s].state != S_FREE) -> (slot[s].chunk >= next_head & slot[s].chunk < next_alloc)
  endforall;

invariant "an open chunk belongs to an open command"
  forall s: Slot do
    (slot[s].state = S_OPEN) -> command[command_of(slot[s].chunk)] = C_OPEN
  endforall;

invariant "no open slot during the table clear"
  clearing -> forall s: Slot do slot[s].state != S_OPEN endforall;

-- issues of the slot since the one that a piece or event belongs to
function age(s: Slot; g: Gen): 0..GENS-1;
begin
  return (slot[s].gen + GENS - g) % GENS;
end;

invariant "a piece or event of this epoch is at most two issues old"
  (forall i: 0..RETURN_DEPTH-1 do
     (i < piece_count & pieces[i].epoch = epoch) -> age(pieces[i].slot, pieces[i].gen) <= 2
   endforall) &
  (forall i: 0..EVENT_DEPTH-1 do
     (i < event_count & events[i].epoch = epoch) -> age(events[i].slot, events[i].gen) <= 2
   endforall);

invariant "complete chunk has every word marked"
  forall s: Slot do
    (slot[s].state = S_DONE) -> all_marked(s)
  endforall;

-- no request of the slot has left since the drops began, so the piece is older than all of them
cover "the set number of drops in a row with an older piece of the slot in flight"
  DROPS_IN_ROW = 0 |
  exists s: Slot do
    dropped[s] = DROPS_IN_ROW &
    exists i: 0..RETURN_DEPTH-1 do
      i < piece_count & pieces[i].slot = s & pieces[i].epoch = epoch
    endexists
  endexists;

liveness "every command ends and every slot drains"
  accepted = COMMANDS & next_head = CHUNKS & next_alloc = CHUNKS &
  forall c: Command do command[c] != C_OPEN endforall;
