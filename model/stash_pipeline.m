-- ===========================================================================
-- stash_pipeline.m : cycle model of the tracker, retire, retry and tx_sched
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ENTRIES      : 2;     -- pending buffer entries
  TRACKS       : 4;     -- two per entry, one per generation bit
  COUNT_MOD    : 8;     -- line counts and record tags, modulo 2 x TRACKS
  SLOTS        : 2;     -- completion record slots
  REQ_CREDITS  : 2;     -- request link credits
  STASH_LIMIT  : 1;     -- stash credit limit of the one core
  RETURN_DEPTH : 2;     -- stash credit return, check edge to count update
  RETRY_LIMIT  : 3;     -- retries waiting are counted up to this
  NO_RESPONSE  : TRACKS;
  STRAY        : TRACKS + 1;    -- a decline that fails the check

  -- pipeline stages, loaded at edges 0 to 5 of a line
  STAGE_I      : 0;
  STAGE_S      : 1;
  STAGE_W      : 2;
  STAGE_X1     : 3;
  STAGE_X2     : 4;
  STAGE_T      : 5;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  entry_t    : 0..ENTRIES-1;
  track_t    : 0..TRACKS-1;
  response_t : 0..TRACKS+1;
  count_t    : 0..COUNT_MOD-1;
  used_t     : 0..TRACKS;
  slot_t     : 0..SLOTS-1;
  stage_t    : 0..5;
  waiting_t  : 0..RETRY_LIMIT;
  entries_t  : array [entry_t] of boolean;

  -- BUBBLE is a booked slot in I that has not been given its work yet
  kind_t     : enum { EMPTY, BUBBLE, LINE, RETRY, COMPLETION };
  state_t    : enum { FREE, STASH_PIPE, STASH_WAIT, WRITE_PIPE, WRITE_WAIT,
                      DECLINED, RETRYING, RETRY_WAIT, FINISHED };
  slot_state_t : enum { UNUSED, WAITING, BOOKED };

  -- age is checker state
  flit_t : record
    kind  : kind_t;
    track : track_t;
    slot  : slot_t;
    age   : 0..5;
  end;

  -- remaining is checker state: earlier lines not yet retired
  record_t : record
    state     : slot_state_t;
    tag       : count_t;
    remaining : used_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- ingress and issue
  pipe             : array [stage_t] of flit_t;
  line_ready       : boolean;
  cpl_ready        : boolean;
  accepted         : count_t;
  allocated        : count_t;

  -- steer
  stash_count      : 0..STASH_LIMIT;
  returns          : array [0..RETURN_DEPTH-1] of boolean;

  -- tracker
  state            : array [track_t] of state_t;
  sent_valid       : array [0..1] of boolean;
  sent_first       : array [0..1] of boolean;
  sent_track       : array [0..1] of track_t;
  sent_count       : count_t;
  decline_seen     : boolean;
  decline_entry    : entry_t;

  -- retire
  retired          : count_t;
  retire_next      : count_t;
  released         : count_t;
  release_next     : count_t;

  -- retry
  search_head      : entry_t;
  declined         : entries_t;
  booked_valid     : array [0..1] of boolean;
  booked_entry     : array [0..1] of entry_t;
  candidate_count  : waiting_t;
  candidate_entry  : entry_t;

  -- pend_buf
  read_valid       : boolean;
  read_entry       : entry_t;
  capture_valid    : boolean;
  capture_entry    : entry_t;

  -- cpl_queue
  records          : array [slot_t] of record_t;
  cpl_write        : slot_t;
  cpl_book         : slot_t;

  -- tx_sched
  credits          : 0..REQ_CREDITS;
  book_next        : boolean;

  -- mesh
  mesh_owed        : 0..REQ_CREDITS;

  -- checker
  delivered        : array [track_t] of boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function distance(later : count_t; earlier : count_t) : count_t;
begin
  return (later + COUNT_MOD - earlier) % COUNT_MOD;
end;

-- A record's tag has been reached once the retired count is at most
-- ENTRIES - 1 past it. Equality alone misses a tag that one retire passes.
function tag_reached(tag : count_t; count : count_t) : boolean;
begin
  return distance(count, tag) < ENTRIES;
end;

function members(set : entries_t) : used_t;
var n : used_t;
begin
  n := 0;
  for e : entry_t do
    if set[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- Oldest member counted from the head
function oldest(set : entries_t; head : entry_t) : entry_t;
var found : boolean;
    first : entry_t;
begin
  found := false;
  first := head;
  for k := 0 to ENTRIES - 1 do
    if !found & set[(head + k) % ENTRIES] then
      first := (head + k) % ENTRIES;
      found := true;
    endif;
  endfor;
  return first;
end;

-- track of the line last assigned to an entry, as the retry unit takes it
-- from the allocation pointer
function last_track(e : entry_t; alloc : count_t) : track_t;
var t : track_t;
begin
  undefine t;
  for k := 1 to ENTRIES do
    if (alloc + COUNT_MOD - k) % ENTRIES = e then
      t := (alloc + COUNT_MOD - k) % TRACKS;
    endif;
  endfor;
  return t;
end;

function other_track(t : track_t) : track_t;
begin
  return (t + ENTRIES) % TRACKS;
end;

-- A line holds its entry from its first request until a stash accept or
-- the send of its retry.
function holds(s : state_t) : boolean;
begin
  return s = STASH_WAIT | s = DECLINED | s = RETRYING;
end;

-- checker: the line can still be declined, or its retry has not read yet
function may_read(s : state_t) : boolean;
begin
  return s = STASH_PIPE | s = STASH_WAIT | s = DECLINED;
end;

function stashes_out() : 0..TRACKS+RETURN_DEPTH;
var n : 0..TRACKS+RETURN_DEPTH;
begin
  n := 0;
  for t : track_t do
    if state[t] = STASH_PIPE | state[t] = STASH_WAIT then
      n := n + 1;
    endif;
  endfor;
  for d := 0 to RETURN_DEPTH - 1 do
    if returns[d] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function credits_held() : 0..REQ_CREDITS+7;
var n : 0..REQ_CREDITS+7;
begin
  n := credits + mesh_owed;
  for s : stage_t do
    if pipe[s].kind != EMPTY then
      n := n + 1;
    endif;
  endfor;
  if book_next then
    n := n + 1;
  endif;
  return n;
end;

function quiescent() : boolean;
begin
  return forall t : track_t do state[t] = FREE endforall
       & forall s : stage_t do pipe[s].kind = EMPTY endforall
       & !sent_valid[0] & !sent_valid[1]
       & forall r : slot_t do records[r].state = UNUSED endforall
       & forall d : 0..RETURN_DEPTH-1 do !returns[d] endforall
       & forall e : entry_t do !declined[e] endforall
       & candidate_count = 0 & !decline_seen & !read_valid & !capture_valid
       & !book_next & retire_next = retired & release_next = released;
end;

procedure empty_flit(var f : flit_t);
begin
  undefine f;
  f.kind := EMPTY;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  for s : stage_t do
    empty_flit(pipe[s]);
  endfor;
  line_ready  := false;
  cpl_ready   := false;
  accepted    := 0;
  allocated   := 0;

  stash_count := 0;
  for d := 0 to RETURN_DEPTH - 1 do
    returns[d] := false;
  endfor;

  for t : track_t do
    state[t] := FREE;
    undefine delivered[t];
  endfor;
  for k := 0 to 1 do
    sent_valid[k] := false;
    undefine sent_first[k];
    undefine sent_track[k];
  endfor;
  sent_count   := 0;
  decline_seen := false;
  undefine decline_entry;

  retired      := 0;
  retire_next  := 0;
  released     := 0;
  release_next := 0;

  search_head := 0;
  for e : entry_t do
    declined[e] := false;
  endfor;

  for k := 0 to 1 do
    booked_valid[k] := false;
    undefine booked_entry[k];
  endfor;
  candidate_count := 0;
  undefine candidate_entry;

  read_valid    := false;
  undefine read_entry;
  capture_valid := false;
  undefine capture_entry;

  for r : slot_t do
    undefine records[r];
    records[r].state := UNUSED;
  endfor;
  cpl_write := 0;
  cpl_book  := 0;

  credits   := 0;
  book_next := false;
  mesh_owed := REQ_CREDITS;
end;

-- ---------------------------------------------------------------------------
-- One clock edge
-- ---------------------------------------------------------------------------

-- Every register below is loaded at one edge from the values it had before
-- it, so each step reads the copies taken at the top of the rule. The
-- response is the one in the tracker's check register, and its verdict is
-- applied at this edge.
--
-- The DMA offers a completion record only while no other record waits for
-- release, and a line only while no record waits and fewer than three
-- lines are unretired. These bounds keep the search within the run limit.
ruleset line_valid : boolean; cpl_valid : boolean; credit_pulse : boolean;
        response : response_t; take : boolean do
  rule "clock edge"
    (!credit_pulse | mesh_owed > 0)
    & (!line_valid | distance(accepted, retired) < TRACKS - 1)
    & (!line_valid | forall r : slot_t do records[r].state != WAITING endforall)
    & (!cpl_valid | forall r : slot_t do records[r].state != WAITING endforall)
    & (response = NO_RESPONSE & take
       | response = STRAY & !take
       | response < NO_RESPONSE
         & (state[response] = STASH_WAIT
            | (state[response] = WRITE_WAIT | state[response] = RETRY_WAIT) & take))
  ==>
  var old_pipe          : array [stage_t] of flit_t;
      old_state         : array [track_t] of state_t;
      old_sent          : array [0..1] of boolean;
      old_sent_track    : array [0..1] of track_t;
      old_sent_first    : array [0..1] of boolean;
      old_sent_count    : count_t;
      old_allocated     : count_t;
      old_retired       : count_t;
      old_released      : count_t;
      old_search_head   : entry_t;
      old_credits       : 0..REQ_CREDITS;
      old_ready         : boolean;
      old_cpl_ready     : boolean;
      old_stash         : 0..STASH_LIMIT;
      old_return        : boolean;
      old_records       : array [slot_t] of record_t;
      old_cpl_book      : slot_t;
      record_candidate  : boolean;
      old_book          : boolean;
      old_seen          : boolean;
      old_seen_entry    : entry_t;
      old_declined      : entries_t;
      old_booked        : array [0..1] of boolean;
      old_booked_entry  : array [0..1] of entry_t;
      old_count         : waiting_t;
      old_candidate     : entry_t;
      old_read          : boolean;
      old_read_entry    : entry_t;
      old_capture       : boolean;
      old_capture_entry : entry_t;
      line_accept       : boolean;
      cpl_accept        : boolean;
      decline_offered   : boolean;
      freed             : used_t;
      first_open        : count_t;
      found             : boolean;
      e                 : entry_t;
      t                 : track_t;
      retry_track       : track_t;
      stash             : boolean;
      work              : 0..RETRY_LIMIT+1;
      booking           : 0..RETRY_LIMIT+2;
      work_ahead        : 0..RETRY_LIMIT+1;
      booked_input      : boolean;
      assign_any        : boolean;
      assign_retry      : boolean;
      assign_record     : boolean;
      base              : 0..REQ_CREDITS;
      book              : boolean;
      waiting           : entries_t;
      search            : entries_t;
      waiting_count     : used_t;
      entries_old       : used_t;
      tracks_old        : used_t;
      slots_used        : 0..SLOTS;
      reserve           : 0..1;
  begin
    old_pipe          := pipe;
    old_state         := state;
    old_sent          := sent_valid;
    old_sent_track    := sent_track;
    old_sent_first    := sent_first;
    old_sent_count    := sent_count;
    old_allocated     := allocated;
    old_retired       := retired;
    old_released      := released;
    old_search_head   := search_head;
    old_credits       := credits;
    old_ready         := line_ready;
    old_cpl_ready     := cpl_ready;
    old_stash         := stash_count;
    old_return        := returns[RETURN_DEPTH - 1];
    old_records       := records;
    old_cpl_book      := cpl_book;
    old_book          := book_next;
    old_seen          := decline_seen;
    old_declined      := declined;
    old_booked        := booked_valid;
    old_booked_entry  := booked_entry;
    old_count         := candidate_count;
    old_read          := read_valid;
    old_capture       := capture_valid;
    entries_old       := distance(accepted, old_released);
    tracks_old        := distance(accepted, old_retired);
    undefine old_seen_entry;
    undefine old_candidate;
    undefine old_read_entry;
    undefine old_capture_entry;
    if decline_seen then
      old_seen_entry := decline_entry;
    endif;
    if candidate_count != 0 then
      old_candidate := candidate_entry;
    endif;
    if read_valid then
      old_read_entry := read_entry;
    endif;
    if capture_valid then
      old_capture_entry := capture_entry;
    endif;

    -- mesh samples T
    if old_pipe[STAGE_T].kind != EMPTY then
      assert old_pipe[STAGE_T].age = 5 "request not sampled six edges after acceptance";
      mesh_owed := mesh_owed + 1;
    endif;

    -- send written into its track two edges after the mesh samples it
    undefine sent_first;
    undefine sent_track;
    sent_valid[1] := old_sent[0];
    if old_sent[0] then
      sent_first[1] := old_sent_first[0];
      sent_track[1] := old_sent_track[0];
    endif;
    sent_valid[0] := old_pipe[STAGE_T].kind = LINE | old_pipe[STAGE_T].kind = RETRY;
    if sent_valid[0] then
      sent_first[0] := old_pipe[STAGE_T].kind = LINE;
      sent_track[0] := old_pipe[STAGE_T].track;
    endif;
    if old_sent[1] then
      t := old_sent_track[1];
      if old_sent_first[1] then
        if old_state[t] = STASH_PIPE then
          state[t] := STASH_WAIT;
        else
          assert old_state[t] = WRITE_PIPE "line sent for a track not issued";
          state[t] := WRITE_WAIT;
        endif;
        sent_count := (old_sent_count + 1) % COUNT_MOD;
      else
        assert old_state[t] = RETRYING "retry sent for a track not booked";
        state[t] := RETRY_WAIT;
      endif;
    endif;

    -- mesh link credit
    if credit_pulse then
      mesh_owed := mesh_owed - 1;
    endif;

    -- response check
    for d := RETURN_DEPTH - 1 to 1 by -1 do
      returns[d] := returns[d - 1];
    endfor;
    returns[0] := false;
    decline_offered := response = STRAY;
    decline_seen    := false;
    undefine decline_entry;
    if response < NO_RESPONSE then
      t := response;
      switch old_state[t]
        case STASH_WAIT:
          returns[0] := true;
          if take then
            assert !delivered[t] "line delivered twice";
            delivered[t] := true;
            state[t] := FINISHED;
          else
            state[t] := DECLINED;
            decline_offered := true;
            decline_seen    := true;
            decline_entry   := t % ENTRIES;
          endif;
        case WRITE_WAIT, RETRY_WAIT:
          assert !delivered[t] "line delivered twice";
          delivered[t] := true;
          state[t] := FINISHED;
      endswitch;
    endif;

    -- stash credit check and update for the line in S
    stash := false;
    if old_pipe[STAGE_S].kind = LINE then
      stash := old_stash < STASH_LIMIT;
    endif;
    assert old_stash + (stash ? 1 : 0) >= (old_return ? 1 : 0) "stash credit returned twice";
    assert old_stash + (stash ? 1 : 0) - (old_return ? 1 : 0) <= STASH_LIMIT
      "stash credit count above its limit";
    stash_count := old_stash + (stash ? 1 : 0) - (old_return ? 1 : 0);

    -- retire and release, applying the find-first started one edge earlier
    freed := distance(retire_next, old_retired);
    for k := 0 to TRACKS - 1 do
      if k < freed then
        t := (old_retired + k) % TRACKS;
        assert old_state[t] = FINISHED "line retired before it was finished";
        assert delivered[t] "line retired before it was delivered";
        state[t] := FREE;
        undefine delivered[t];
      endif;
    endfor;
    retired := retire_next;
    for k := 0 to ENTRIES - 1 do
      if k < distance(release_next, old_released) then
        t := (old_released + k) % TRACKS;
        assert !holds(old_state[t]) & !holds(old_state[other_track(t)])
          "entry released while a line holds it";
      endif;
    endfor;
    released := release_next;
    for r : slot_t do
      if records[r].state != UNUSED then
        if records[r].remaining > freed then
          records[r].remaining := records[r].remaining - freed;
        else
          records[r].remaining := 0;
        endif;
      endif;
    endfor;

    -- find-first of both heads on the old table, up to the sent tail
    found := false;
    first_open := old_sent_count;
    for k := 0 to TRACKS - 1 do
      if !found & k < distance(old_sent_count, old_retired)
         & old_state[(old_retired + k) % TRACKS] != FINISHED then
        first_open := (old_retired + k) % COUNT_MOD;
        found := true;
      endif;
    endfor;
    retire_next := first_open;

    found := false;
    first_open := old_sent_count;
    for k := 0 to ENTRIES - 1 do
      t := (old_released + k) % TRACKS;
      if !found & k < distance(old_sent_count, old_released)
         & (holds(old_state[t]) | holds(old_state[other_track(t)])) then
        first_open := (old_released + k) % COUNT_MOD;
        found := true;
      endif;
    endfor;
    release_next := first_open;

    -- tracker marks the retry in W
    if old_pipe[STAGE_W].kind = RETRY then
      state[old_pipe[STAGE_W].track] := RETRYING;
    endif;

    -- work for the slot in I
    record_candidate := old_records[old_cpl_book].state = WAITING
                      & tag_reached(old_records[old_cpl_book].tag, old_retired);
    work := old_count + (record_candidate ? 1 : 0);
    booked_input := old_pipe[STAGE_I].kind = BUBBLE;
    if old_pipe[STAGE_I].kind = LINE | work = 0 then
      assign_any := false;
    elsif booked_input then
      assign_any := true;
    else
      assign_any := old_credits > (old_ready ? 1 : 0) & work > (old_book ? 1 : 0);
    endif;
    assign_retry  := assign_any & old_count != 0;
    assign_record := assign_any & old_count = 0;

    -- the retry takes the track of the line last assigned to its entry
    undefine retry_track;
    if assign_retry then
      e := old_candidate;
      retry_track := last_track(e, old_allocated);
      t := retry_track;
      assert old_state[t] != RETRYING & old_state[t] != RETRY_WAIT
             & !exists s : stage_t do
                  old_pipe[s].kind = RETRY & old_pipe[s].track % ENTRIES = e
                endexists
        "entry booked for retry twice";
      assert old_state[t] = DECLINED "retry slot for an entry not declined";
    endif;
    if assign_record then
      assert old_records[old_cpl_book].remaining = 0
        "record released before every earlier line retired";
    endif;

    -- slot booking
    line_accept := old_ready & line_valid;
    booking := old_count + (decline_offered ? 1 : 0) + (old_seen ? 1 : 0);
    if booking > RETRY_LIMIT then
      booking := RETRY_LIMIT;
    endif;
    work_ahead := booking + (record_candidate ? 1 : 0);
    base := old_credits - ((assign_any & !booked_input) ? 1 : 0)
                        + ((booked_input & !assign_any) ? 1 : 0);
    book := work_ahead > (assign_any ? 1 : 0) + (line_accept ? 0 : 1)
          & base > (line_accept ? 1 : 0);

    -- link credits
    credits := base;
    if line_accept then
      assert credits >= 1 "line accepted without a link credit";
      credits := credits - 1;
    endif;
    if book then
      assert credits >= 1 "bubble booked without a link credit";
      credits := credits - 1;
    endif;
    if credit_pulse then
      credits := credits + 1;
    endif;
    book_next := book;

    -- ingress handshakes
    cpl_accept := old_cpl_ready & cpl_valid;
    if line_accept then
      accepted := (accepted + 1) % COUNT_MOD;
    endif;
    assert distance(accepted, released) <= ENTRIES "line accepted without a free entry";
    assert distance(accepted, retired) <= TRACKS "line accepted without a free track";

    -- retry search over both outcomes of this edge's booking
    for x : entry_t do
      waiting[x] := old_declined[x] & !(old_booked[0] & old_booked_entry[0] = x)
                  | old_seen & old_seen_entry = x;
    endfor;
    waiting_count := members(waiting);
    search := waiting;
    if assign_retry then
      search[old_candidate] := false;
      waiting_count := (waiting_count > 0) ? waiting_count - 1 : 0;
    endif;
    candidate_count := (waiting_count > RETRY_LIMIT) ? RETRY_LIMIT : waiting_count;
    if candidate_count != 0 then
      candidate_entry := oldest(search, old_search_head);
    else
      undefine candidate_entry;
    endif;
    search_head := old_released % ENTRIES;

    -- copy of the declined bits, the last two bookings masked
    for x : entry_t do
      declined[x] := (old_state[x] = DECLINED | old_state[x + ENTRIES] = DECLINED)
                   & !(old_booked[0] & old_booked_entry[0] = x)
                   & !(old_booked[1] & old_booked_entry[1] = x);
    endfor;
    booked_valid[1] := old_booked[0];
    booked_valid[0] := assign_retry;
    undefine booked_entry;
    if old_booked[0] then
      booked_entry[1] := old_booked_entry[0];
    endif;
    if assign_retry then
      booked_entry[0] := old_candidate;
    endif;

    -- buffer read two edges after the booking, capture one edge later
    if old_booked[1] then
      assert old_pipe[STAGE_W].kind = RETRY
             & old_pipe[STAGE_W].track % ENTRIES = old_booked_entry[1]
        "retry read in a cycle that writes the buffer";
    endif;

    -- buffer write of the line in W
    if old_pipe[STAGE_W].kind = LINE then
      t := old_pipe[STAGE_W].track;
      assert !may_read(old_state[other_track(t)])
        "buffer copy overwritten while its line may still read it";
    endif;
    read_valid    := old_booked[1];
    capture_valid := old_read;
    undefine read_entry;
    undefine capture_entry;
    if old_booked[1] then
      read_entry := old_booked_entry[1];
    endif;
    if old_read then
      capture_entry := old_read_entry;
    endif;

    -- pipeline shift
    pipe[STAGE_T] := old_pipe[STAGE_X2];
    switch old_pipe[STAGE_X2].kind
      case EMPTY:
        assert !old_capture "retry data with no slot";
      case LINE, COMPLETION:
        assert !old_capture "two senders in one slot";
      case RETRY:
        assert old_capture & old_capture_entry = old_pipe[STAGE_X2].track % ENTRIES
          "retry slot without its data";
    endswitch;
    for s := STAGE_X2 to STAGE_W by -1 do
      pipe[s] := old_pipe[s - 1];
      if pipe[s].kind != EMPTY then
        pipe[s].age := old_pipe[s - 1].age + 1;
      endif;
    endfor;
    if pipe[STAGE_T].kind != EMPTY then
      pipe[STAGE_T].age := old_pipe[STAGE_X2].age + 1;
    endif;

    -- slot contents into S
    if old_pipe[STAGE_I].kind = LINE then
      pipe[STAGE_S] := old_pipe[STAGE_I];
    elsif assign_retry then
      pipe[STAGE_S].kind  := RETRY;
      pipe[STAGE_S].track := retry_track;
      undefine pipe[STAGE_S].slot;
    elsif assign_record then
      pipe[STAGE_S].kind := COMPLETION;
      undefine pipe[STAGE_S].track;
      pipe[STAGE_S].slot := old_cpl_book;
      records[old_cpl_book].state := BOOKED;
      cpl_book := (old_cpl_book + 1) % SLOTS;
    else
      empty_flit(pipe[STAGE_S]);
    endif;
    if pipe[STAGE_S].kind != EMPTY then
      pipe[STAGE_S].age := 1;
    endif;

    -- entry and track assignment as the line leaves S
    if old_pipe[STAGE_S].kind = LINE then
      t := old_allocated % TRACKS;
      assert old_state[t] = FREE "track assigned while in use";
      state[t] := stash ? STASH_PIPE : WRITE_PIPE;
      delivered[t] := false;
      pipe[STAGE_W].track := t;
      allocated := (old_allocated + 1) % COUNT_MOD;
    endif;

    -- record read as its bubble leaves S
    if old_pipe[STAGE_S].kind = COMPLETION then
      records[old_pipe[STAGE_S].slot].state := UNUSED;
      undefine records[old_pipe[STAGE_S].slot].tag;
      undefine records[old_pipe[STAGE_S].slot].remaining;
    endif;

    -- stage I
    if line_accept then
      pipe[STAGE_I].kind := LINE;
      undefine pipe[STAGE_I].track;
      undefine pipe[STAGE_I].slot;
      pipe[STAGE_I].age := 0;
    elsif old_book then
      pipe[STAGE_I].kind := BUBBLE;
      undefine pipe[STAGE_I].track;
      undefine pipe[STAGE_I].slot;
      pipe[STAGE_I].age := 0;
    else
      empty_flit(pipe[STAGE_I]);
    endif;
    assert !(line_accept & old_book) "line accepted in a booked bubble";

    -- completion record write
    if cpl_accept then
      assert old_pipe[STAGE_S].kind != COMPLETION "record store written and read in one cycle";
      assert records[cpl_write].state = UNUSED "record slot written while in use";
      records[cpl_write].state     := WAITING;
      records[cpl_write].tag       := accepted;
      records[cpl_write].remaining := distance(accepted, retired);
      cpl_write := (cpl_write + 1) % SLOTS;
    endif;

    -- ready for the next edge, assuming a handshake at this one
    reserve := old_ready ? 1 : 0;
    line_ready := !book
                & entries_old + reserve + 1 <= ENTRIES
                & tracks_old + reserve + 1 <= TRACKS
                & base >= reserve + 1;
    slots_used := 0;
    for r : slot_t do
      if old_records[r].state != UNUSED then
        slots_used := slots_used + 1;
      endif;
    endfor;
    cpl_ready := slots_used + (old_cpl_ready ? 1 : 0) + 1 <= SLOTS & !assign_record;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "stash credits match outstanding stashes"
  stash_count = stashes_out();

invariant "link credits conserved"
  credits_held() = REQ_CREDITS;

invariant "tracks in use match the counts"
  forall t : track_t do
    (state[t] = FREE)
    = ((t + TRACKS - retired % TRACKS) % TRACKS >= distance(allocated, retired))
  endforall;

liveness "quiescence reachable"
  quiescent();
