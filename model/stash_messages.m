-- ===========================================================================
-- stash_messages.m : message-level model of the stash protocol
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  ENTRIES      : 1;     -- pending buffer entries
  TRACKS       : 2;     -- one per generation bit
  COUNT_MOD    : 4;     -- line counts, modulo 2 x TRACKS
  VERSIONS     : 2;     -- data values written to one line address
  STASH_LIMIT  : 1;     -- stash credit limit of core-table entry 0
  REQ_CREDITS  : 2;     -- request link credits
  REQ_SLOTS    : 2;     -- request flits in the mesh at once
  RSP_SLOTS    : 3;     -- response flits in the mesh at once
  FAULTS       : 1;     -- duplicated or misrouted responses and injections

  CORE_A       : 0;
  HOME         : 2;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  entry_t    : 0..ENTRIES-1;
  gen_t      : 0..1;
  count_t    : 0..COUNT_MOD-1;
  used_t     : 0..TRACKS;
  version_t  : 0..VERSIONS-1;
  instance_t : 0..3;
  node_t     : 0..2;
  core_t     : 0..1;
  addr_t     : scalarset(2);
  req_slot_t : scalarset(REQ_SLOTS);
  rsp_slot_t : scalarset(RSP_SLOTS);

  state_t    : enum { FREE, STASH_WAIT, WRITE_WAIT, DECLINED, RETRY_WAIT, FINISHED };
  ecc_t      : enum { CLEAN, DATA_BAD, META_BAD };
  req_op_t   : enum { STASH, WRITE };
  rsp_op_t   : enum { STASH_ACCEPT, STASH_DECLINE, WRITE_COMPLETE };

  -- addr and the fields after it are checker state with no hardware
  track_rec : record
    state         : state_t;
    node          : node_t;
    addr          : addr_t;
    ecc           : ecc_t;
    phase         : 0..1;
    delivered     : 0..1;
    lost          : boolean;
    before_record : boolean;
  end;

  -- buffer copy of the line last written into an entry
  copy_rec : record
    addr    : addr_t;
    version : version_t;
    ecc     : ecc_t;
  end;

  request_t : record
    valid   : boolean;
    op      : req_op_t;
    target  : node_t;
    entry   : entry_t;
    gen     : gen_t;
    addr    : addr_t;
    version : version_t;
    poison  : boolean;
    inst    : instance_t;
    phase   : 0..1;
    stale   : boolean;
  end;

  response_t : record
    valid  : boolean;
    op     : rsp_op_t;
    source : node_t;
    entry  : entry_t;
    gen    : gen_t;
    inst   : instance_t;
    phase  : 0..1;
    stale  : boolean;
    forged : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- block
  tracks        : array [entry_t] of array [gen_t] of track_rec;
  buffer        : array [entry_t] of copy_rec;
  gen           : array [entry_t] of gen_t;
  accepted      : count_t;
  released      : count_t;
  retired       : count_t;
  stash_count   : 0..STASH_LIMIT;
  core_node     : core_t;
  req_credits   : 0..REQ_CREDITS;
  record_valid  : boolean;
  record_wait   : used_t;
  quiet         : boolean;
  inject        : ecc_t;

  -- mesh
  req_net       : array [req_slot_t] of request_t;
  rsp_net       : array [rsp_slot_t] of response_t;
  link_up       : boolean;

  -- checker
  current       : array [addr_t] of boolean;
  inst          : array [entry_t] of array [gen_t] of instance_t;
  last_version  : array [addr_t] of version_t;
  excused       : array [addr_t] of boolean;
  busy          : array [addr_t] of boolean;
  covered       : array [addr_t] of boolean;
  faults        : 0..FAULTS;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function distance(later : count_t; earlier : count_t) : used_t;
begin
  return (later + COUNT_MOD - earlier) % COUNT_MOD;
end;

-- lines not yet retired
function used() : used_t;
begin
  return distance(accepted, retired);
end;

-- Line n after reset takes entry n mod ENTRIES and flips its generation
-- bit, so the first line uses generation 1.
function line_entry(n : count_t) : entry_t;
begin
  return n % ENTRIES;
end;

function line_gen(n : count_t) : gen_t;
begin
  return 1 - (n / ENTRIES) % 2;
end;

-- place of track {g, e} in the order of lines, modulo TRACKS
function track_place(e : entry_t; g : gen_t) : 0..TRACKS-1;
begin
  return e + ENTRIES * (1 - g);
end;

function waiting(e : entry_t; g : gen_t) : boolean;
begin
  return tracks[e][g].state = STASH_WAIT | tracks[e][g].state = WRITE_WAIT
       | tracks[e][g].state = RETRY_WAIT;
end;

-- A line holds its entry until a stash accept or its retry. A first write
-- gives it up with the request.
function holds_entry(e : entry_t; g : gen_t) : boolean;
begin
  return tracks[e][g].state = STASH_WAIT | tracks[e][g].state = DECLINED;
end;

-- checker: the line can still be declined or retried from its copy
function may_read(e : entry_t; g : gen_t) : boolean;
begin
  return tracks[e][g].state = STASH_WAIT | tracks[e][g].state = DECLINED;
end;

function in_flight(e : entry_t; g : gen_t) : boolean;
begin
  return exists s : req_slot_t do
           req_net[s].valid & req_net[s].entry = e & req_net[s].gen = g
         endexists
       | exists s : rsp_slot_t do
           rsp_net[s].valid & rsp_net[s].entry = e & rsp_net[s].gen = g
         endexists;
end;

function stale_in_mesh() : boolean;
begin
  return exists s : req_slot_t do req_net[s].valid & req_net[s].stale endexists
       | exists s : rsp_slot_t do rsp_net[s].valid & rsp_net[s].stale endexists;
end;

function fresh_requests() : 0..REQ_SLOTS;
var n : 0..REQ_SLOTS;
begin
  n := 0;
  for s : req_slot_t do
    if req_net[s].valid & !req_net[s].stale then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function mesh_empty() : boolean;
begin
  return forall s : req_slot_t do !req_net[s].valid endforall
       & forall s : rsp_slot_t do !rsp_net[s].valid endforall;
end;

function rsp_room() : boolean;
begin
  return exists s : rsp_slot_t do !rsp_net[s].valid endexists;
end;

function stashes_out() : used_t;
var n : used_t;
begin
  n := 0;
  for e : entry_t do
    for g : gen_t do
      if tracks[e][g].state = STASH_WAIT then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

procedure clear_track(e : entry_t; g : gen_t);
begin
  undefine tracks[e][g];
  tracks[e][g].state := FREE;
end;

-- A finished line keeps only what its retire and record checks need
procedure finish(e : entry_t; g : gen_t);
begin
  tracks[e][g].state := FINISHED;
  undefine tracks[e][g].node;
  undefine tracks[e][g].addr;
  undefine tracks[e][g].ecc;
  undefine tracks[e][g].phase;
end;

-- request channel send, one link credit per flit
procedure send_flit();
begin
  assert link_up & req_credits > 0 "flit sent without a request link credit";
  req_credits := req_credits - 1;
end;

-- the mesh returns the credit as it takes the flit
procedure return_credit(m : request_t);
begin
  if !m.stale then
    req_credits := req_credits + 1;
  endif;
end;

procedure send_request(op : req_op_t; e : entry_t; g : gen_t;
                       addr : addr_t; version : version_t; poison : boolean);
var placed : boolean;
begin
  send_flit();
  placed := false;
  for s : req_slot_t do
    if !placed & !req_net[s].valid then
      req_net[s].valid   := true;
      req_net[s].op      := op;
      req_net[s].target  := tracks[e][g].node;
      req_net[s].entry   := e;
      req_net[s].gen     := g;
      req_net[s].addr    := addr;
      req_net[s].version := version;
      req_net[s].poison  := poison;
      req_net[s].inst    := inst[e][g];
      req_net[s].phase   := tracks[e][g].phase;
      req_net[s].stale   := false;
      placed := true;
    endif;
  endfor;
  assert placed "request network bound too small";
end;

procedure send_response(m : request_t; op : rsp_op_t);
var placed : boolean;
begin
  placed := false;
  for s : rsp_slot_t do
    if !placed & !rsp_net[s].valid then
      rsp_net[s].valid  := true;
      rsp_net[s].op     := op;
      rsp_net[s].source := m.target;
      rsp_net[s].entry  := m.entry;
      rsp_net[s].gen    := m.gen;
      rsp_net[s].inst   := m.inst;
      rsp_net[s].phase  := m.phase;
      rsp_net[s].stale  := m.stale;
      rsp_net[s].forged := false;
      placed := true;
    endif;
  endfor;
  assert placed "response network bound too small";
end;

-- a line reaches a core or the home slice
procedure note_delivery(m : request_t);
var e : entry_t;
    g : gen_t;
begin
  if !m.stale then
    e := m.entry;
    g := m.gen;
    assert inst[e][g] = m.inst & tracks[e][g].state != FREE
      "line delivered after its track was freed";
    assert tracks[e][g].delivered = 0 "line delivered twice";
    tracks[e][g].delivered := 1;
  endif;
end;

-- The transaction field {g, e} names track g of entry e, which holds the
-- line last assigned to e or the line before it. Only the track's own
-- state and node decide; the generation alone drops nothing.
procedure take_response(r : response_t);
var e : entry_t;
    g : gen_t;
    expected : boolean;
    answers : boolean;
begin
  if quiet then
    return;
  endif;

  e := r.entry;
  g := r.gen;
  answers := waiting(e, g) & r.inst = inst[e][g] & r.phase = tracks[e][g].phase
           & !r.stale & !r.forged;

  -- opcode, source
  switch tracks[e][g].state
    case STASH_WAIT:
      expected := r.op = STASH_ACCEPT | r.op = STASH_DECLINE;
    case WRITE_WAIT, RETRY_WAIT:
      expected := r.op = WRITE_COMPLETE;
    else
      expected := false;
  endswitch;
  if expected then
    expected := r.source = tracks[e][g].node;
  endif;

  if !expected then
    assert !answers "response to the awaited request dropped";
    return;
  endif;

  assert answers "response applied to a request it does not answer";
  switch r.op
    case STASH_ACCEPT:
      assert stash_count > 0 "stash credit returned twice";
      stash_count := stash_count - 1;
      finish(e, g);
      undefine buffer[e];
    case STASH_DECLINE:
      assert stash_count > 0 "stash credit returned twice";
      stash_count := stash_count - 1;
      tracks[e][g].state := DECLINED;
      undefine tracks[e][g].node;
    case WRITE_COMPLETE:
      finish(e, g);
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate
begin
  for e : entry_t do
    for g : gen_t do
      clear_track(e, g);
      inst[e][g] := 0;
    endfor;
    undefine buffer[e];
    gen[e] := 0;
  endfor;
  accepted      := 0;
  released      := 0;
  retired       := 0;
  stash_count   := 0;
  core_node     := CORE_A;
  req_credits   := 0;
  record_valid  := false;
  undefine record_wait;
  quiet         := false;
  inject        := CLEAN;

  for s : req_slot_t do
    undefine req_net[s];
    req_net[s].valid := false;
  endfor;
  for s : rsp_slot_t do
    undefine rsp_net[s];
    rsp_net[s].valid := false;
  endfor;
  link_up := false;

  for a : addr_t do
    current[a]       := true;
    last_version[a]  := 0;
    excused[a]       := false;
    busy[a]          := false;
    covered[a]       := false;
  endfor;
  faults := 0;
end;

-- ---------------------------------------------------------------------------
-- DMA
-- ---------------------------------------------------------------------------

-- The DMA writes an address again only after the record covering the
-- earlier write has left. The mesh delivers every response before its
-- track is reused, which is the in_flight term of the guard.
ruleset a : addr_t do
  rule "line accepted"
    !quiet & !busy[a] & req_credits > 0
    & distance(accepted, released) < ENTRIES & used() < TRACKS
    & !in_flight(line_entry(accepted), line_gen(accepted))
  ==>
  var e : entry_t;
      g : gen_t;
  begin
    e := line_entry(accepted);
    g := line_gen(accepted);
    assert tracks[e][g].state = FREE "track assigned while in use";
    assert !may_read(e, 1 - g)
      "buffer copy overwritten while its line may still read it";

    -- entry and track assignment
    gen[e]     := g;
    inst[e][g] := (inst[e][g] + 1) % 4;
    tracks[e][g].addr          := a;
    tracks[e][g].ecc           := inject;
    tracks[e][g].phase         := 0;
    tracks[e][g].delivered     := 0;
    tracks[e][g].lost          := false;
    tracks[e][g].before_record := false;
    buffer[e].addr    := a;
    buffer[e].version := (last_version[a] + 1) % VERSIONS;
    buffer[e].ecc     := inject;
    inject := CLEAN;

    last_version[a] := buffer[e].version;
    current[a]      := false;
    excused[a]      := false;
    busy[a]         := true;

    -- steering
    if stash_count < STASH_LIMIT then
      stash_count := stash_count + 1;
      tracks[e][g].state := STASH_WAIT;
      tracks[e][g].node  := core_node;
      send_request(STASH, e, g, a, buffer[e].version, false);
    else
      tracks[e][g].state := WRITE_WAIT;
      tracks[e][g].node  := HOME;
      send_request(WRITE, e, g, a, buffer[e].version, false);
      undefine tracks[e][g].addr;
      undefine tracks[e][g].ecc;
      undefine buffer[e];
    endif;

    accepted := (accepted + 1) % COUNT_MOD;
  end;
endruleset;

rule "completion record accepted"
  !quiet & !record_valid
==>
begin
  record_valid := true;
  record_wait  := used();
  for e : entry_t do
    for g : gen_t do
      if tracks[e][g].state != FREE then
        tracks[e][g].before_record := true;
      endif;
    endfor;
  endfor;
  for a : addr_t do
    covered[a] := busy[a];
  endfor;
end;

-- CORE table entry 0 moves to the other core
rule "core node changed"
  !quiet
==>
begin
  core_node := 1 - core_node;
end;

ruleset kind : ecc_t do
  rule "error injection armed"
    !quiet & kind != CLEAN & inject = CLEAN & faults < FAULTS
  ==>
  begin
    inject := kind;
    faults := faults + 1;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Block
-- ---------------------------------------------------------------------------

-- The search sees declined entries, and the retry takes the generation of
-- the line last assigned to the entry, as the retry unit does.
rule "retry sent"
  !quiet & req_credits > 0
  & exists e : entry_t do
      exists g : gen_t do tracks[e][g].state = DECLINED endexists
    endexists
==>
var e : entry_t;
    g : gen_t;
    found : boolean;
begin
  -- oldest declined entry from the release head
  found := false;
  for k := 0 to ENTRIES - 1 do
    if !found & (tracks[(released + k) % ENTRIES][0].state = DECLINED
                 | tracks[(released + k) % ENTRIES][1].state = DECLINED) then
      e := (released + k) % ENTRIES;
      found := true;
    endif;
  endfor;
  g := gen[e];
  assert tracks[e][g].state = DECLINED "retry for a line that is not declined";

  -- data and metadata from the buffer copy
  if buffer[e].ecc = META_BAD then
    excused[tracks[e][g].addr] := true;
    tracks[e][g].lost := true;
    finish(e, g);
  else
    tracks[e][g].state := RETRY_WAIT;
    tracks[e][g].node  := HOME;
    tracks[e][g].phase := 1;
    send_request(WRITE, e, g, buffer[e].addr, buffer[e].version,
                 buffer[e].ecc = DATA_BAD);
    undefine tracks[e][g].addr;
  endif;
  undefine buffer[e];
end;

rule "entry released"
  distance(accepted, released) > 0
  & !holds_entry(line_entry(released), line_gen(released))
==>
begin
  released := (released + 1) % COUNT_MOD;
end;

-- A finished line holds no entry, so the retire head never passes the
-- release head.
rule "line retired"
  distance(released, retired) > 0
  & tracks[line_entry(retired)][line_gen(retired)].state = FINISHED
==>
var e : entry_t;
    g : gen_t;
begin
  e := line_entry(retired);
  g := line_gen(retired);
  assert tracks[e][g].delivered = 1 | tracks[e][g].lost
    "line retired before it was delivered";
  clear_track(e, g);
  retired := (retired + 1) % COUNT_MOD;
  if record_valid & record_wait > 0 then
    record_wait := record_wait - 1;
  endif;
end;

rule "completion record sent"
  !quiet & record_valid & record_wait = 0 & req_credits > 0
==>
begin
  -- order check
  for e : entry_t do
    for g : gen_t do
      assert !(tracks[e][g].state != FREE & tracks[e][g].before_record
               & tracks[e][g].delivered = 0 & !tracks[e][g].lost)
        "completion record sent before an earlier line was delivered";
    endfor;
  endfor;

  send_flit();
  req_credits   := req_credits + 1;
  record_valid  := false;
  undefine record_wait;
  for e : entry_t do
    for g : gen_t do
      if tracks[e][g].state != FREE then
        tracks[e][g].before_record := false;
      endif;
    endfor;
  endfor;
  for a : addr_t do
    if covered[a] then
      busy[a] := false;
    endif;
    covered[a] := false;
  endfor;
end;

-- Every track, count, record and credit is dropped. The mesh stop is reset
-- with the block, and flits already past it are marked stale.
rule "core reset"
  true
==>
begin
  for e : entry_t do
    for g : gen_t do
      clear_track(e, g);
      inst[e][g] := 0;
    endfor;
    undefine buffer[e];
    gen[e] := 0;
  endfor;
  accepted     := 0;
  released     := 0;
  retired      := 0;
  stash_count  := 0;
  req_credits  := 0;
  record_valid := false;
  undefine record_wait;
  inject       := CLEAN;
  quiet        := true;

  link_up := false;
  for s : req_slot_t do
    if req_net[s].valid then
      req_net[s].stale := true;
    endif;
  endfor;
  for s : rsp_slot_t do
    if rsp_net[s].valid then
      rsp_net[s].stale := true;
    endif;
  endfor;

  for a : addr_t do
    if busy[a] then
      excused[a] := true;
    endif;
    busy[a]    := false;
    covered[a] := false;
  endfor;
end;

-- QUIET_CYCLES exceeds the 1000 cycles in which the mesh must deliver or
-- discard every flit sent before the reset.
rule "quiet time ends"
  quiet & link_up & !stale_in_mesh()
==>
begin
  quiet := false;
end;

-- ---------------------------------------------------------------------------
-- Mesh, cores and home slice
-- ---------------------------------------------------------------------------

-- Both link layers start afresh after reset. Each credit then comes back
-- as soon as its flit is taken, so only the zero-credit window is covered.
rule "link credits granted"
  !link_up
==>
begin
  link_up     := true;
  req_credits := REQ_CREDITS;
end;

ruleset s : req_slot_t; take : boolean do
  rule "stash reaches core"
    req_net[s].valid & req_net[s].op = STASH & rsp_room()
  ==>
  var m : request_t;
  begin
    m := req_net[s];
    undefine req_net[s];
    req_net[s].valid := false;
    assert m.target != HOME "stash sent to the home slice";
    return_credit(m);

    if take then
      current[m.addr] := m.version = last_version[m.addr];
      note_delivery(m);
      send_response(m, STASH_ACCEPT);
    else
      send_response(m, STASH_DECLINE);
    endif;
  end;
endruleset;

ruleset s : req_slot_t do
  rule "write reaches home slice"
    req_net[s].valid & req_net[s].op = WRITE & rsp_room()
  ==>
  var m : request_t;
  begin
    m := req_net[s];
    undefine req_net[s];
    req_net[s].valid := false;
    assert m.target = HOME "write sent to a core";
    assert m.stale
           | m.poison = (m.phase = 1 & tracks[m.entry][m.gen].ecc = DATA_BAD)
      "poison differs from the injected error";
    return_credit(m);

    current[m.addr] := m.version = last_version[m.addr];
    note_delivery(m);
    send_response(m, WRITE_COMPLETE);
  end;
endruleset;

ruleset s : rsp_slot_t do
  rule "response reaches block"
    rsp_net[s].valid & link_up
  ==>
  var r : response_t;
  begin
    r := rsp_net[s];
    undefine rsp_net[s];
    rsp_net[s].valid := false;
    take_response(r);
  end;
endruleset;

-- duplicated and misrouted responses
ruleset s : rsp_slot_t; d : rsp_slot_t do
  rule "response duplicated"
    rsp_net[s].valid & !rsp_net[d].valid & faults < FAULTS
  ==>
  begin
    rsp_net[d] := rsp_net[s];
    faults := faults + 1;
  end;
endruleset;

ruleset s : rsp_slot_t; d : rsp_slot_t; n : node_t do
  rule "response misrouted"
    rsp_net[s].valid & !rsp_net[s].forged & !rsp_net[d].valid
    & n != rsp_net[s].source
    & faults < FAULTS
  ==>
  begin
    rsp_net[d] := rsp_net[s];
    rsp_net[d].source := n;
    rsp_net[d].forged := true;
    faults := faults + 1;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "stash credits match outstanding stashes"
  stash_count = stashes_out();

invariant "request credits conserved"
  !link_up | req_credits + fresh_requests() = REQ_CREDITS;

invariant "free tracks outside the unretired window"
  forall e : entry_t do
    forall g : gen_t do
      (tracks[e][g].state = FREE)
      = ((track_place(e, g) + TRACKS - retired % TRACKS) % TRACKS >= used())
    endforall
  endforall;

invariant "last data at its owner when quiescent"
  !(!quiet & used() = 0 & !record_valid & mesh_empty())
  | forall a : addr_t do
      excused[a] | current[a]
    endforall;

liveness "quiescence reachable"
  !quiet & used() = 0 & !record_valid & mesh_empty();
