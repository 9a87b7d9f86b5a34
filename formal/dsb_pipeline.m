const
  -- SIZES
  WINDOW_DEPTH : 2;
  BACKLOG_DEPTH : 2;
  PLACES : WINDOW_DEPTH + BACKLOG_DEPTH;
  PORTS : 1;                            -- issue ports, one lookup channel each
  QUEUES_PER_PORT : 1;
  QUEUES : PORTS * QUEUES_PER_PORT;
  FIFO_DEPTH : QUEUES_PER_PORT * WINDOW_DEPTH;
  DESCRIPTORS : 4;                      -- descriptors sent to each queue
  TILES : 2;                            -- tiles of one flag bank, one region each (fixed)
  SAME_ROW : true;                      -- both tiles on one bank row
  GENERATIONS : 3;                      -- last generation of tile 0
  GENERATIONS_1 : 1;                    -- last generation of tile 1
  LANES : 2;

  -- REFILL POLICY
  -- 0 refills whenever a queue has a backlog and a free entry.
  -- 1 refills only the queue whose head is chosen.
  -- 2 is 1, with a direct entry written over the chosen head, and the issue of
  --   a queue held for the cycle in which its descriptor meets its refill.
  REFILL_POLICY : 0;

  -- COMMAND PROCESSOR
  FULL_PLACES : 2;                      -- cmd_full at this many free places or fewer
  PROCESSOR_LAG : 1;                    -- no transfer after this many cycles of cmd_full in a row

  -- DROPPED ASSUMPTIONS
  GENERATION_MIXING : 0;                -- 1 keeps one generation per flag only within a queue, 2 drops it

  -- PLANTED FAULTS
  FAULT_RESPONSE_OVERWRITES : false;    -- response sets the pending bit from the flag
  FAULT_READ_NEW_ROW : false;           -- same-row read returns the row after the write
  LATE_MATCH_CYCLES : 0;                -- cycles a new entry ignores the lanes

  -- CHECKS
  CHECK_LIVENESS : true;                -- the finished state stays reachable
  CHECK_BOOKKEEPING : true;             -- holding counts agree with the pipeline
  CHECK_REFILL_WAIT : true;             -- a backlog with a free entry is refilled at once

type
  queue_t : 0..QUEUES-1;
  port_t : 0..PORTS-1;
  local_t : 0..QUEUES_PER_PORT-1;
  tile_t : 0..TILES-1;
  tile_choice_t : 0..TILES;             -- TILES means no token
  gen_t : 0..GENERATIONS;
  parity_t : 0..1;
  seq_t : 0..DESCRIPTORS-1;
  entry_t : 0..WINDOW_DEPTH-1;
  lane_t : 0..LANES-1;
  fifo_index_t : 0..FIFO_DEPTH-1;
  command_choice_t : 0..QUEUES * (1 + TILES * 2);
  token_choice_t : 0..3;                -- bit t posts the next token of tile t

  lookup_t : enum { NotNeeded, Outstanding, Returned };
  status_t : enum { Free, Reserved, Valid };

  descriptor_t : record
    seq : seq_t;
    used : boolean;
    tile : tile_t;
    gen : gen_t;                        -- generation awaited
    cleared : gen_t;                    -- generation that cleared it
  end;

  command_t : record
    valid : boolean;
    queue : queue_t;
    desc : descriptor_t;
  end;

  token_t : record
    valid : boolean;
    tile : tile_t;
    gen : gen_t;
  end;

  entry_rec : record
    status : status_t;
    pending : boolean;
    lookup : lookup_t;
    ready : boolean;                    -- entry-ready register
    age : 0..LATE_MATCH_CYCLES;         -- cycles in the window, saturating
    desc : descriptor_t;
  end;

  refill_rec : record
    valid : boolean;                    -- backlog read data, entry write presented
    entry : entry_t;
    desc : descriptor_t;
  end;

  queue_rec : record
    window : array [entry_t] of entry_rec;
    head : entry_t;
    tail : entry_t;
    backlog_count : 0..BACKLOG_DEPTH;
    backlog : array [0..BACKLOG_DEPTH-1] of descriptor_t;
    refill : refill_rec;
    places : 0..PLACES;                 -- free places at the top
    credit : boolean;                   -- crd_return registered at the top
    full : boolean;                     -- cmd_full
    full_cycles : 0..PROCESSOR_LAG;     -- cycles in a row before this one with cmd_full high
    sent : 0..DESCRIPTORS;
    issued : 0..DESCRIPTORS;
    refill_wait : 0..QUEUES_PER_PORT;    -- cycles with a backlog, a free entry and no refill
    issue_wait : 0..QUEUES_PER_PORT;     -- cycles with a ready head and no issue
  end;

  tag_t : record
    queue : queue_t;
    entry : entry_t;
  end;

  request_t : record
    valid : boolean;
    tile : tile_t;
    tag : tag_t;
  end;

  response_t : record
    valid : boolean;
    value : parity_t;
    gen : gen_t;                        -- generation the flag held when read
    tag : tag_t;
  end;

  port_rec : record
    fifo_count : 0..FIFO_DEPTH;
    fifo : array [fifo_index_t] of tag_t;
    top_request : request_t;            -- request register of the channel at the top
    response : response_t;              -- bank output register
    slice_response : response_t;        -- response register at the slice edge
    issue : command_t;                  -- issue register
    turn : local_t;                     -- round-robin pointer
  end;

var
  -- COMMAND LINK
  link_head : command_t;                -- cycle 1, buffer head and steering
  link_out : command_t;                 -- cycle 2, top register to the slice
  slice_command : command_t;            -- cycle 3, slice command register

  -- TOKEN PIPELINE
  lane_register : array [lane_t] of token_t;
  broadcast_register : array [lane_t] of token_t;
  slice_lane : array [lane_t] of token_t;

  -- FLAG BANK
  flag : array [tile_t] of parity_t;
  flag_gen : array [tile_t] of gen_t;   -- last generation written
  posted : array [tile_t] of gen_t;     -- last generation in the lane register
  passed : array [tile_t] of gen_t;     -- last generation matched at the slice lanes
  holding : array [queue_t] of array [tile_t] of array [gen_t] of 0..DESCRIPTORS;  -- held descriptors

  -- SLICE
  queue : array [queue_t] of queue_rec;
  port : array [port_t] of port_rec;

function port_of(q : queue_t) : port_t;
begin
  return q / QUEUES_PER_PORT;
end;

function queue_at(p : port_t; k : local_t) : queue_t;
begin
  return p * QUEUES_PER_PORT + k;
end;

function parity(g : gen_t) : parity_t;
begin
  return g % 2;
end;

function same_row(a : tile_t; b : tile_t) : boolean;
begin
  return a = b | SAME_ROW;
end;

function next_entry(e : entry_t) : entry_t;
begin
  if e = WINDOW_DEPTH - 1 then
    return 0;
  end;
  return e + 1;
end;

function entries_with(q : queue_t; st : status_t) : 0..WINDOW_DEPTH;
var
  n : 0..WINDOW_DEPTH;
begin
  n := 0;
  for e : entry_t do
    if queue[q].window[e].status = st then
      n := n + 1;
    end;
  end;
  return n;
end;

function last_gen(t : tile_t) : gen_t;
begin
  if t = 1 then
    return GENERATIONS_1;
  end;
  return GENERATIONS;
end;

function waits_for(d : descriptor_t; t : tile_t; g : gen_t) : boolean;
begin
  return d.used & d.tile = t & d.gen = g;
end;

function command_waits_for(c : command_t; q : queue_t; t : tile_t; g : gen_t) : boolean;
begin
  return c.valid & c.queue = q & waits_for(c.desc, t, g);
end;

-- A descriptor is held from its transfer on the link until it leaves the issue register.
function held_in_structures(q : queue_t; t : tile_t; g : gen_t) : boolean;
begin
  if command_waits_for(link_head, q, t, g) | command_waits_for(link_out, q, t, g)
     | command_waits_for(slice_command, q, t, g)
     | command_waits_for(port[port_of(q)].issue, q, t, g) then
    return true;
  end;
  for i : 0..BACKLOG_DEPTH-1 do
    if i < queue[q].backlog_count & waits_for(queue[q].backlog[i], t, g) then
      return true;
    end;
  end;
  if queue[q].refill.valid & waits_for(queue[q].refill.desc, t, g) then
    return true;
  end;
  for e : entry_t do
    if queue[q].window[e].status = Valid & waits_for(queue[q].window[e].desc, t, g) then
      return true;
    end;
  end;
  return false;
end;

function held_in(q : queue_t; t : tile_t; g : gen_t) : boolean;
begin
  return holding[q][t][g] > 0;
end;

function held(t : tile_t; g : gen_t) : boolean;
begin
  return exists q : queue_t do holding[q][t][g] > 0 end;
end;

procedure clear_command(var c : command_t);
begin
  c.valid := false;
  undefine c.queue;
  undefine c.desc;
end;

procedure clear_token(var k : token_t);
begin
  k.valid := false;
  undefine k.tile;
  undefine k.gen;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.tile;
  undefine r.tag;
end;

procedure clear_response(var r : response_t);
begin
  r.valid := false;
  undefine r.value;
  undefine r.gen;
  undefine r.tag;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.status := Free;
  undefine e.pending;
  undefine e.lookup;
  undefine e.ready;
  undefine e.age;
  undefine e.desc;
end;

procedure clear_refill(var r : refill_rec);
begin
  r.valid := false;
  undefine r.entry;
  undefine r.desc;
end;

procedure write_entry(var e : entry_rec; d : descriptor_t);
begin
  e.status := Valid;
  e.desc := d;
  e.pending := d.used;
  e.age := 0;
  if d.used then
    e.lookup := Outstanding;
    e.ready := false;
  else
    e.lookup := NotNeeded;
    e.ready := true;
  end;
end;

procedure reset_model();
begin
  clear_command(link_head);
  clear_command(link_out);
  clear_command(slice_command);

  for l : lane_t do
    clear_token(lane_register[l]);
    clear_token(broadcast_register[l]);
    clear_token(slice_lane[l]);
  end;

  for t : tile_t do
    flag[t] := 0;
    flag_gen[t] := 0;
    posted[t] := 0;
    passed[t] := 0;
  end;
  for q : queue_t do
    for t : tile_t do
      for g : gen_t do
        holding[q][t][g] := 0;
      end;
    end;
  end;

  for q : queue_t do
    for e : entry_t do
      clear_entry(queue[q].window[e]);
    end;
    queue[q].head := 0;
    queue[q].tail := 0;
    queue[q].backlog_count := 0;
    undefine queue[q].backlog;
    clear_refill(queue[q].refill);
    queue[q].places := PLACES;
    queue[q].credit := false;
    queue[q].full := false;
    queue[q].full_cycles := 0;
    queue[q].sent := 0;
    queue[q].issued := 0;
    queue[q].refill_wait := 0;
    queue[q].issue_wait := 0;
  end;

  for p : port_t do
    port[p].fifo_count := 0;
    undefine port[p].fifo;
    clear_request(port[p].top_request);
    clear_response(port[p].response);
    clear_response(port[p].slice_response);
    clear_command(port[p].issue);
    port[p].turn := 0;
  end;
end;

startstate
begin
  if PLACES <= FULL_PLACES then
    error "cmd_full never falls at these sizes";
  end;
  reset_model();
end;

-- ENVIRONMENT RULES
-- The command processor keeps both usage rules, the credit rule on cmd_full
-- and the assumptions that the switches above can drop.
function command_allowed(q : queue_t; used : boolean; t : tile_t; g : gen_t;
                         next_posted : gen_t) : boolean;
begin
  if queue[q].sent = DESCRIPTORS | queue[q].full_cycles = PROCESSOR_LAG then
    return false;
  end;
  if !used then
    return true;
  end;
  if g > last_gen(t) | (g >= 2 & flag_gen[t] < g - 1) then
    return false;
  end;
  if next_posted > g then
    return false;
  end;
  if GENERATION_MIXING = 1 then
    return !exists h : gen_t do h != g & held_in(q, t, h) end;
  end;
  return GENERATION_MIXING = 2 | !exists h : gen_t do h != g & held(t, h) end;
end;

-- Producers keep the first usage rule. Lane 1 takes a token only beside lane 0,
-- never for the same flag, and never for another row of the bank.
function token_allowed(l0 : tile_choice_t; l1 : tile_choice_t) : boolean;
begin
  if l0 = TILES then
    return l1 = TILES;
  end;
  if posted[l0] = last_gen(l0) | held(l0, posted[l0]) then
    return false;
  end;
  if l1 = TILES then
    return true;
  end;
  if l1 = l0 | !same_row(l0, l1) then
    return false;
  end;
  return posted[l1] < last_gen(l1) & !held(l1, posted[l1]);
end;

-- The bank picks any requested row. Each outcome is kept once, under the
-- lowest channel that asks for the row.
function pick_allowed(pick : port_t) : boolean;
begin
  if !exists p : port_t do port[p].top_request.valid end then
    return pick = 0;
  end;
  if !port[pick].top_request.valid then
    return false;
  end;
  return !exists p : port_t do
    p < pick & port[p].top_request.valid
    & same_row(port[p].top_request.tile, port[pick].top_request.tile)
  end;
end;

function posted_after(t : tile_t; l0 : tile_choice_t; l1 : tile_choice_t) : gen_t;
begin
  if l0 = t | l1 = t then
    return posted[t] + 1;
  end;
  return posted[t];
end;

-- The issue of a queue is held while its descriptor meets its refill write.
function held_back(q : queue_t) : boolean;
begin
  return REFILL_POLICY = 2 & slice_command.valid & slice_command.queue = q
    & queue[q].backlog_count = 0 & queue[q].refill.valid;
end;

function issue_wait_limit() : 0..QUEUES_PER_PORT;
begin
  if REFILL_POLICY = 2 then
    return QUEUES_PER_PORT;
  end;
  return QUEUES_PER_PORT - 1;
end;

-- CHOICE DECODING
-- Command choice 0 sends nothing, 1 to QUEUES send a descriptor with no used
-- reference, and the rest a descriptor for (queue, tile) that waits for the
-- last posted generation or the one after it.
function command_queue(c : command_choice_t) : queue_t;
begin
  if c <= QUEUES then
    return (c + QUEUES - 1) % QUEUES;
  end;
  return (c - QUEUES - 1) / (TILES * 2);
end;

function command_tile(c : command_choice_t) : tile_t;
begin
  return ((c - QUEUES - 1) % (TILES * 2)) / 2;
end;

function command_ahead(c : command_choice_t) : 0..1;
begin
  return (c - QUEUES - 1) % 2;
end;

function lane_0(k : token_choice_t) : tile_choice_t;
begin
  if k = 0 then
    return TILES;
  end;
  if k = 2 then
    return 1;
  end;
  return 0;
end;

function lane_1(k : token_choice_t) : tile_choice_t;
begin
  if k = 3 then
    return 1;
  end;
  return TILES;
end;

function choice_allowed(c : command_choice_t; k : token_choice_t) : boolean;
var
  t : tile_t;
begin
  if c = 0 then
    return true;
  end;
  if c <= QUEUES then
    return command_allowed(command_queue(c), false, 0, 0, 0);
  end;
  t := command_tile(c);
  if posted[t] + command_ahead(c) > last_gen(t) then
    return false;
  end;
  return command_allowed(command_queue(c), true, t, posted[t] + command_ahead(c),
                         posted_after(t, lane_0(k), lane_1(k)));
end;

-- CLOCK
ruleset choice : command_choice_t; tokens : token_choice_t; pick : port_t do
  rule "clock"
    pick_allowed(pick)
    & token_allowed(lane_0(tokens), lane_1(tokens))
    & choice_allowed(choice, tokens)
  ==>
  var
    -- next state
    n_link_head : command_t;
    n_queue : array [queue_t] of queue_rec;
    n_port : array [port_t] of port_rec;
    n_lane : array [lane_t] of token_t;
    n_flag : array [tile_t] of parity_t;
    n_flag_gen : array [tile_t] of gen_t;
    n_posted : array [tile_t] of gen_t;

    -- this cycle
    chosen : array [port_t] of boolean;
    chosen_queue : array [port_t] of queue_t;
    refill_read : array [queue_t] of boolean;
    direct : boolean;
    lane_hit : boolean;
    response_hit : boolean;
    served : array [port_t] of boolean;
    requesting : boolean;
    free_entries : 0..WINDOW_DEPTH;
    candidate : boolean;
    d : descriptor_t;
    e : entry_t;
    q : queue_t;
    r : response_t;
    pushes : 0..QUEUES_PER_PORT;
    send : boolean;
    used : boolean;
    cq : queue_t;
    ct : tile_t;
    cg : gen_t;
    l0 : tile_choice_t;
    l1 : tile_choice_t;
  begin
    send := choice != 0;
    used := choice > QUEUES;
    if send then
      cq := command_queue(choice);
    else
      undefine cq;
    end;
    if used then
      ct := command_tile(choice);
      cg := posted[ct] + command_ahead(choice);
    else
      undefine ct;
      undefine cg;
    end;
    l0 := lane_0(tokens);
    l1 := lane_1(tokens);

    n_queue := queue;
    n_port := port;
    n_flag := flag;
    n_flag_gen := flag_gen;
    n_posted := posted;

    -- TOKENS INTO THE LANE REGISTER
    for l : lane_t do
      clear_token(n_lane[l]);
    end;
    if l0 != TILES then
      n_posted[l0] := posted[l0] + 1;
      n_lane[0].valid := true;
      n_lane[0].tile := l0;
      n_lane[0].gen := n_posted[l0];
    end;
    if l1 != TILES then
      n_posted[l1] := posted[l1] + 1;
      n_lane[1].valid := true;
      n_lane[1].tile := l1;
      n_lane[1].gen := n_posted[l1];
    end;

    -- COMMAND PROCESSOR AND LINK
    clear_command(n_link_head);
    if send then
      n_link_head.valid := true;
      n_link_head.queue := cq;
      n_link_head.desc.seq := queue[cq].sent;
      n_link_head.desc.used := used;
      if used then
        n_link_head.desc.tile := ct;
        n_link_head.desc.gen := cg;
      else
        undefine n_link_head.desc.tile;
        undefine n_link_head.desc.gen;
      end;
      undefine n_link_head.desc.cleared;
      n_queue[cq].sent := queue[cq].sent + 1;
      if used then
        holding[cq][ct][cg] := holding[cq][ct][cg] + 1;
      end;
    end;

    -- CONSUMER CHECKS ON THE ISSUE PORTS
    for p : port_t do
      if port[p].issue.valid then
        q := port[p].issue.queue;
        d := port[p].issue.desc;
        if d.seq != queue[q].issued then
          error "issue out of queue order";
        end;
        n_queue[q].issued := queue[q].issued + 1;
        if d.used then
          holding[q][d.tile][d.gen] := holding[q][d.tile][d.gen] - 1;
          if d.cleared != d.gen then
            error "descriptor released by another generation";
          end;
          if flag_gen[d.tile] < d.gen then
            error "descriptor issued before its generation was recorded";
          end;
        end;
      end;
    end;

    -- CREDITS AND CMD_FULL
    -- The count takes a transfer from the link buffer register and an issue
    -- from the registered credit return.
    for c : queue_t do
      if link_head.valid & link_head.queue = c then
        if queue[c].places = 0 then
          error "descriptor counted without a free place";
        end;
        n_queue[c].places := queue[c].places - 1;
      end;
      if queue[c].credit then
        n_queue[c].places := n_queue[c].places + 1;
      end;
      n_queue[c].credit := port[port_of(c)].issue.valid & port[port_of(c)].issue.queue = c;
      n_queue[c].full := n_queue[c].places <= FULL_PLACES;
      if !queue[c].full then
        n_queue[c].full_cycles := 0;
      elsif queue[c].full_cycles < PROCESSOR_LAG then
        n_queue[c].full_cycles := queue[c].full_cycles + 1;
      end;
    end;

    -- HEAD SELECTION
    for p : port_t do
      chosen[p] := false;
      undefine chosen_queue[p];
      for i : 0..QUEUES_PER_PORT-1 do
        -- round robin from the pointer
        q := queue_at(p, (port[p].turn + i) % QUEUES_PER_PORT);
        e := queue[q].head;
        if !chosen[p] & queue[q].window[e].status = Valid & queue[q].window[e].ready
           & !held_back(q) then
          chosen[p] := true;
          chosen_queue[p] := q;
        end;
      end;
      if chosen[p] then
        q := chosen_queue[p];
        e := queue[q].head;
        n_port[p].issue.valid := true;
        n_port[p].issue.queue := q;
        n_port[p].issue.desc := queue[q].window[e].desc;
        n_port[p].turn := ((q % QUEUES_PER_PORT) + 1) % QUEUES_PER_PORT;
        clear_entry(n_queue[q].window[e]);
        n_queue[q].head := next_entry(e);
      else
        clear_command(n_port[p].issue);
      end;
    end;

    cover "ready head held while its descriptor meets its refill"
      REFILL_POLICY != 2 | BACKLOG_DEPTH < 3
      | exists c : queue_t do
          held_back(c) & queue[c].window[queue[c].head].status = Valid
          & queue[c].window[queue[c].head].ready
        end;

    -- LANE MATCH AND LOOKUP RESPONSES
    for c : queue_t do
      for x : entry_t do
        if queue[c].window[x].status = Valid & (!chosen[port_of(c)] | chosen_queue[port_of(c)] != c
                                                 | queue[c].head != x) then
          lane_hit := false;
          response_hit := false;
          d := queue[c].window[x].desc;
          if d.used & queue[c].window[x].age = LATE_MATCH_CYCLES then
            for l : lane_t do
              if slice_lane[l].valid & slice_lane[l].tile = d.tile
                 & parity(slice_lane[l].gen) = parity(d.gen) then
                lane_hit := true;
                if queue[c].window[x].pending then
                  n_queue[c].window[x].desc.cleared := slice_lane[l].gen;
                end;
              end;
            end;
          end;
          r := port[port_of(c)].slice_response;
          if r.valid & r.tag.queue = c & r.tag.entry = x then
            if queue[c].window[x].lookup != Outstanding then
              error "lookup response that the entry does not expect";
            end;
            n_queue[c].window[x].lookup := Returned;
            response_hit := r.value = parity(d.gen);
            if queue[c].window[x].pending & !lane_hit & response_hit then
              n_queue[c].window[x].desc.cleared := r.gen;
            end;
          end;
          cover "lane clears an entry on the edge its lookup response returns"
            r.valid & r.tag.queue = c & r.tag.entry = x & queue[c].window[x].pending & lane_hit;
          if FAULT_RESPONSE_OVERWRITES & r.valid & r.tag.queue = c & r.tag.entry = x then
            n_queue[c].window[x].pending := !response_hit;
            if response_hit then
              n_queue[c].window[x].desc.cleared := r.gen;
            end;
          else
            n_queue[c].window[x].pending := queue[c].window[x].pending & !lane_hit & !response_hit;
          end;
          n_queue[c].window[x].ready := n_queue[c].window[x].lookup != Outstanding
                                         & !n_queue[c].window[x].pending;
          if queue[c].window[x].age < LATE_MATCH_CYCLES then
            n_queue[c].window[x].age := queue[c].window[x].age + 1;
          end;
        end;
      end;
    end;
    for p : port_t do
      r := port[p].slice_response;
      if r.valid & queue[r.tag.queue].window[r.tag.entry].status != Valid then
        error "lookup response for an entry that is not in the window";
      end;
    end;

    -- REFILL READS
    -- One backlog read per port and cycle. The queue whose head is chosen goes
    -- first, then any queue that has a backlog and a free entry.
    for c : queue_t do
      refill_read[c] := false;
    end;
    for p : port_t do
      for i : 0..QUEUES_PER_PORT do
        -- the chosen queue first, then the others in order
        candidate := false;
        if i = 0 then
          if chosen[p] then
            candidate := true;
            q := chosen_queue[p];
          end;
        elsif REFILL_POLICY = 0 then
          candidate := true;
          q := queue_at(p, i - 1);
        end;
        if candidate & !exists k : local_t do refill_read[queue_at(p, k)] end then
          free_entries := entries_with(q, Free);
          if chosen[p] & chosen_queue[p] = q then
            free_entries := free_entries + 1;
          end;
          if queue[q].backlog_count > 0 & free_entries > 0
             & port[p].fifo_count < FIFO_DEPTH then
            refill_read[q] := true;
          end;
        end;
      end;
    end;

    -- REFILL AND ISSUE PROGRESS
    for c : queue_t do
      free_entries := entries_with(c, Free);
      if chosen[port_of(c)] & chosen_queue[port_of(c)] = c then
        free_entries := free_entries + 1;
      end;
      if CHECK_REFILL_WAIT & queue[c].backlog_count > 0 & free_entries > 0 & !refill_read[c] then
        if queue[c].refill_wait = QUEUES_PER_PORT - 1 then
          error "queue with a backlog and a free window entry gets no refill";
        end;
        n_queue[c].refill_wait := queue[c].refill_wait + 1;
      else
        n_queue[c].refill_wait := 0;
      end;

      e := queue[c].head;
      if queue[c].window[e].status = Valid & queue[c].window[e].ready
         & !(chosen[port_of(c)] & chosen_queue[port_of(c)] = c) then
        if queue[c].issue_wait = issue_wait_limit() then
          error "ready head not issued within the round robin";
        end;
        n_queue[c].issue_wait := queue[c].issue_wait + 1;
      else
        n_queue[c].issue_wait := 0;
      end;
    end;

    -- WINDOW WRITES FROM THE REFILL DATA
    for c : queue_t do
      if queue[c].refill.valid then
        e := queue[c].refill.entry;
        if n_queue[c].window[e].status != Reserved then
          error "refill written to an entry that is not reserved";
        end;
        write_entry(n_queue[c].window[e], queue[c].refill.desc);
      end;
      clear_refill(n_queue[c].refill);
    end;

    -- BACKLOG READS
    for c : queue_t do
      cover "refill read with no head chosen in its queue"
        DESCRIPTORS <= WINDOW_DEPTH | REFILL_POLICY != 0
        | (refill_read[c] & !(chosen[port_of(c)] & chosen_queue[port_of(c)] = c));
      if refill_read[c] then
        e := n_queue[c].tail;
        if n_queue[c].window[e].status != Free then
          error "refill read without a free entry";
        end;
        n_queue[c].window[e].status := Reserved;
        n_queue[c].tail := next_entry(e);
        n_queue[c].refill.valid := true;
        n_queue[c].refill.entry := e;
        n_queue[c].refill.desc := queue[c].backlog[0];
        for i : 0..BACKLOG_DEPTH-1 do
          if i + 1 < queue[c].backlog_count then
            n_queue[c].backlog[i] := queue[c].backlog[i + 1];
          end;
        end;
        n_queue[c].backlog_count := queue[c].backlog_count - 1;
        undefine n_queue[c].backlog[n_queue[c].backlog_count];
      end;
    end;

    -- FLAG WRITE
    cover "two tokens share one bank write"
      !SAME_ROW | GENERATIONS_1 = 0 | (lane_register[0].valid & lane_register[1].valid);
    for l : lane_t do
      if lane_register[l].valid then
        n_flag[lane_register[l].tile] := parity(lane_register[l].gen);
        n_flag_gen[lane_register[l].tile] := lane_register[l].gen;
      end;
    end;

    -- LOOKUP CHANNEL AND BANK READ
    -- The bank reads one row per cycle and answers every request on that row.
    -- The write of this cycle lands on the same edge, so the read sees the old row.
    requesting := exists p : port_t do port[p].top_request.valid end;
    for p : port_t do
      served[p] := requesting & port[p].top_request.valid
                   & same_row(port[p].top_request.tile, port[pick].top_request.tile);
      if served[p] then
        cover "lookup read on the edge of a write to its row"
          exists l : lane_t do
            lane_register[l].valid & same_row(lane_register[l].tile, port[p].top_request.tile)
          end;
        r.valid := true;
        r.tag := port[p].top_request.tag;
        if FAULT_READ_NEW_ROW then
          r.value := n_flag[port[p].top_request.tile];
          r.gen := n_flag_gen[port[p].top_request.tile];
        else
          r.value := flag[port[p].top_request.tile];
          r.gen := flag_gen[port[p].top_request.tile];
        end;
        n_port[p].response := r;
      else
        clear_response(n_port[p].response);
      end;
      n_port[p].slice_response := port[p].response;
    end;

    cover "two channels answered by one bank read"
      PORTS = 1 | forall p : port_t do served[p] end;
    cover "a channel waits while the bank reads another row"
      PORTS = 1 | SAME_ROW | exists p : port_t do port[p].top_request.valid & !served[p] end;

    -- LOOKUP FIFO
    for p : port_t do
      if port[p].fifo_count > 0 & (!port[p].top_request.valid | served[p]) then
        q := port[p].fifo[0].queue;
        e := port[p].fifo[0].entry;
        n_port[p].top_request.valid := true;
        n_port[p].top_request.tile := queue[q].window[e].desc.tile;
        n_port[p].top_request.tag := port[p].fifo[0];
        for i : fifo_index_t do
          if i + 1 < port[p].fifo_count then
            n_port[p].fifo[i] := port[p].fifo[i + 1];
          end;
        end;
        n_port[p].fifo_count := port[p].fifo_count - 1;
        undefine n_port[p].fifo[n_port[p].fifo_count];
      elsif served[p] then
        clear_request(n_port[p].top_request);
      end;
    end;

    -- COMMAND STEERING AT THE SLICE
    direct := false;
    if slice_command.valid then
      q := slice_command.queue;
      e := queue[q].tail;
      pushes := 0;
      for k : local_t do
        if queue[queue_at(port_of(q), k)].refill.valid & queue[queue_at(port_of(q), k)].refill.desc.used then
          pushes := pushes + 1;
        end;
      end;
      if queue[q].backlog_count = 0
         & n_port[port_of(q)].fifo_count + pushes < FIFO_DEPTH
         & (REFILL_POLICY = 2
            -> (queue[q].window[e].status = Free | (chosen[port_of(q)] & chosen_queue[port_of(q)] = q)))
         & (REFILL_POLICY != 2
            -> (queue[q].window[e].status = Free & !queue[q].refill.valid & !refill_read[q])) then
        direct := true;
        cover "direct entry written over the chosen head"
          REFILL_POLICY != 2 | queue[q].window[e].status != Free;
        e := n_queue[q].tail;
        write_entry(n_queue[q].window[e], slice_command.desc);
        n_queue[q].tail := next_entry(e);
      else
        if n_queue[q].backlog_count = BACKLOG_DEPTH then
          error "backlog overflow";
        end;
        n_queue[q].backlog[n_queue[q].backlog_count] := slice_command.desc;
        n_queue[q].backlog_count := n_queue[q].backlog_count + 1;
      end;
    end;

    cover "descriptor written to the backlog"
      DESCRIPTORS <= WINDOW_DEPTH | (slice_command.valid & !direct);

    -- LOOKUP FIFO PUSHES
    -- The entry and its request are written on the same edge.
    for c : queue_t do
      if queue[c].refill.valid & queue[c].refill.desc.used then
        if n_port[port_of(c)].fifo_count = FIFO_DEPTH then
          error "lookup FIFO overflow";
        end;
        n_port[port_of(c)].fifo[n_port[port_of(c)].fifo_count].queue := c;
        n_port[port_of(c)].fifo[n_port[port_of(c)].fifo_count].entry := queue[c].refill.entry;
        n_port[port_of(c)].fifo_count := n_port[port_of(c)].fifo_count + 1;
      end;
    end;
    cover "direct entry beside a refill write on one port"
      QUEUES_PER_PORT = 1
      | (direct & exists k : local_t do queue[queue_at(port_of(slice_command.queue), k)].refill.valid end);
    if direct & slice_command.desc.used then
      q := slice_command.queue;
      if n_port[port_of(q)].fifo_count = FIFO_DEPTH then
        error "lookup FIFO overflow";
      end;
      n_port[port_of(q)].fifo[n_port[port_of(q)].fifo_count].queue := q;
      n_port[port_of(q)].fifo[n_port[port_of(q)].fifo_count].entry := queue[q].tail;
      n_port[port_of(q)].fifo_count := n_port[port_of(q)].fifo_count + 1;
    end;

    -- REGISTER UPDATE
    for l : lane_t do
      if slice_lane[l].valid then
        passed[slice_lane[l].tile] := slice_lane[l].gen;
      end;
    end;
    slice_lane := broadcast_register;
    broadcast_register := lane_register;
    lane_register := n_lane;
    slice_command := link_out;
    link_out := link_head;
    link_head := n_link_head;
    flag := n_flag;
    flag_gen := n_flag_gen;
    posted := n_posted;
    queue := n_queue;
    port := n_port;
  end;
end;

-- PROPERTIES
invariant "holding counts agree with the pipeline"
  !CHECK_BOOKKEEPING | forall q : queue_t do forall t : tile_t do forall g : gen_t do
    (holding[q][t][g] > 0) = held_in_structures(q, t, g)
  end end end;

-- An entry whose lookup has returned and that still waits after its token
-- has passed the slice lanes has missed it.
invariant "no entry misses its token"
  forall q : queue_t do forall e : entry_t do
    (queue[q].window[e].status = Valid & queue[q].window[e].desc.used
     & queue[q].window[e].pending & queue[q].window[e].lookup = Returned)
    -> passed[queue[q].window[e].desc.tile] < queue[q].window[e].desc.gen
  end end;

invariant "entry-ready follows the pending bits"
  forall q : queue_t do forall e : entry_t do
    queue[q].window[e].status = Valid ->
      queue[q].window[e].ready = (queue[q].window[e].lookup != Outstanding & !queue[q].window[e].pending)
  end end;

-- The credit rule leaves FULL_PLACES - PROCESSOR_LAG - 1 places free at
-- worst. The sums avoid a negative value, which rumur would store unsigned
-- when no declared range has a sign.
invariant "free places never below the floor of the credit rule"
  forall q : queue_t do queue[q].places + PROCESSOR_LAG + 1 >= FULL_PLACES end;

cover "a queue reaches the floor of the credit rule"
  DESCRIPTORS + FULL_PLACES < PLACES + PROCESSOR_LAG + 1
  | exists q : queue_t do queue[q].places + PROCESSOR_LAG + 1 = FULL_PLACES end;

invariant "lookup FIFO has a place while its port has a free entry"
  forall p : port_t do
    port[p].fifo_count = FIFO_DEPTH ->
      forall k : local_t do entries_with(queue_at(p, k), Free) = 0 end
  end;

function all_done() : boolean;
begin
  return (forall q : queue_t do queue[q].issued = DESCRIPTORS & !queue[q].credit end)
    & (forall t : tile_t do posted[t] = last_gen(t) end)
    & (forall l : lane_t do !lane_register[l].valid & !broadcast_register[l].valid & !slice_lane[l].valid end);
end;

-- The finished state starts a new run, so that every other state in which
-- all transitions stutter is reported as a deadlock.
rule "finished"
  all_done()
==>
begin
  reset_model();
end;

liveness "every descriptor issues and every token is recorded"
  !CHECK_LIVENESS | all_done();
