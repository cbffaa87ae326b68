-- Reorder window of one split bearer fed by two carriers

const
  CARRIERS: 2;
  PDUS: 5;            -- COUNTs BASE .. BASE+PDUS-1
  BASE: 13;           -- SN wraps from 15 to 0 between COUNT 15 and 16
  WINDOW: 3;          -- stands for the 32 COUNTs of the RTL
  SN_SPACE: 16;
  PDCP_WINDOW: 8;     -- half the SN space, as for a real SN length
  CHUNKS: 3;
  QUOTA: 1;           -- chunks only one carrier may use
  SHARED: 1;
  QUEUE_DEPTH: 1;

  -- Set to true to run the rules as first written: the skip walk is clamped
  -- only by the COUNTs parked at expiry.
  CLAMP_AT_EXPIRY_ONLY: false;

type
  Carrier: 0..CARRIERS-1;
  Index: 0..PDUS-1;
  Count: 0..31;
  Sn: 0..SN_SPACE-1;
  Slot: 0..WINDOW-1;
  Chunk: 0..CHUNKS-1;
  ChunkSet: array [Chunk] of boolean;
  Route: enum { LOST, DATA_C0, DATA_C1, DATA_BOTH, FWD_C0_DATA_C1 };
  DeliveredRoute: enum { LAST_C0, LAST_C1, LAST_BOTH, LAST_FWD_C0_DATA_C1 };
  Air: enum { AIR_NONE, AIR_DATA, AIR_FWD };
  PortState: enum { PORT_IDLE, PORT_RESERVING, PORT_WRITTEN };

  -- index is a ghost that names the PDU the sender sent
  Descriptor: record
    index: Index;
    sn: Sn;
    forwarded: boolean;
    chunks: ChunkSet;
  end;

  Entry: record
    valid: boolean;
    count: Count;
    carrier: Carrier;
    desc: Descriptor;
  end;

  Parked: record
    valid: boolean;
    recheck: boolean;
    count: Count;
    desc: Descriptor;
  end;

  Reservation: record
    carrier: Carrier;
    need: 0..CHUNKS;
  end;

var
  -- sender and air
  next_send: 0..PDUS;
  duplicated: boolean;
  air: array [Carrier] of array [Index] of Air;

  -- line ports
  port_state: array [Carrier] of PortState;
  port_desc: array [Carrier] of Descriptor;
  grant: array [Carrier] of record valid: boolean; chunks: ChunkSet; end;

  -- chunk allocator
  free_chunk: ChunkSet;
  used: array [Carrier] of 0..CHUNKS;
  waiting_count: 0..CARRIERS;
  waiting: array [0..CARRIERS-1] of Reservation;
  chunk_data: array [Chunk] of Index;

  -- descriptor queues
  queue_count: array [Carrier] of 0..QUEUE_DEPTH;
  queue: array [Carrier] of array [0..QUEUE_DEPTH-1] of Descriptor;

  -- window and release
  rx_deliv: Count;
  rx_next: Count;
  rx_reord: Count;
  timer_running: boolean;
  walk_active: boolean;
  walk_target: Count;
  window: array [Slot] of Entry;
  store: array [Carrier] of Parked;
  release: record valid: boolean; count: Count; carrier: Carrier; desc: Descriptor; end;

  -- ghosts
  sent: array [Index] of boolean;
  released: array [Index] of boolean;
  skipped: array [Index] of boolean;
  last_released: Count;
  any_released: boolean;

-- chunks of each PDU (a few need the shared pool)
function PduChunks(index: Index): 0..CHUNKS;
begin
  switch index
    case 1: return 2;
    case 3: return 2;
    else return 1;
  endswitch;
end;

function Min(a: Count; b: Count): Count;
begin
  if a < b then return a; else return b; endif;
end;

-- RCVD_COUNT from RCVD_SN and RX_DELIV
function DeriveCount(sn: Sn): Count;
var
  hfn: 0..3;
  deliv_sn: Sn;
begin
  hfn := rx_deliv / SN_SPACE;
  deliv_sn := rx_deliv % SN_SPACE;
  if sn + PDCP_WINDOW < deliv_sn then
    return (hfn + 1) * SN_SPACE + sn;
  elsif sn >= deliv_sn + PDCP_WINDOW then
    return hfn * SN_SPACE + sn - SN_SPACE;
  else
    return hfn * SN_SPACE + sn;
  endif;
end;

function ChunkTotal(chunks: ChunkSet): 0..CHUNKS;
var
  total: 0..CHUNKS;
begin
  total := 0;
  for c: Chunk do
    if chunks[c] then total := total + 1; endif;
  endfor;
  return total;
end;

function SharedInUse(): 0..CHUNKS;
var
  total: 0..CHUNKS;
begin
  total := 0;
  for k: Carrier do
    if used[k] > QUOTA then total := total + used[k] - QUOTA; endif;
  endfor;
  return total;
end;

function SharedNeed(k: Carrier; need: 0..CHUNKS): 0..CHUNKS;
var
  own_free: 0..QUOTA;
begin
  if used[k] >= QUOTA then own_free := 0; else own_free := QUOTA - used[k]; endif;
  if need > own_free then return need - own_free; else return 0; endif;
end;

function CanGrant(position: 0..CARRIERS-1): boolean;
var
  k: Carrier;
  need: 0..CHUNKS;
begin
  k := waiting[position].carrier;
  need := waiting[position].need;
  if SharedNeed(k, need) > SHARED - SharedInUse() then return false; endif;

  -- shared chunks go to the oldest waiting reservation first
  if position > 0 & SharedNeed(k, need) > 0 then return false; endif;
  return true;
end;

function LowestParked(): Count;
var
  lowest: Count;
begin
  lowest := 31;
  for k: Carrier do
    if store[k].valid & store[k].count < lowest then lowest := store[k].count; endif;
  endfor;
  return lowest;
end;

function Stored(count: Count): boolean;
begin
  return window[count % WINDOW].valid & window[count % WINDOW].count = count;
end;

function ParkedElsewhere(k: Carrier; count: Count): boolean;
begin
  return exists j: Carrier do j != k & store[j].valid & store[j].count = count endexists;
end;

-- chunk_alloc returns a PDU's chunks to the free list and its carrier
procedure PushFree(k: Carrier; chunks: ChunkSet);
begin
  for c: Chunk do
    if chunks[c] then
      if free_chunk[c] then error "chunk freed twice"; endif;
      if used[k] = 0 then error "chunk freed from a carrier that owns none"; endif;
      free_chunk[c] := true;
      undefine chunk_data[c];
      used[k] := used[k] - 1;
    endif;
  endfor;
end;

-- A copy may be dropped only when its COUNT is already delivered, held,
-- or was skipped by t-Reordering.
procedure Discard(k: Carrier; count: Count; desc: Descriptor);
begin
  if !(released[desc.index] | skipped[desc.index] | Stored(count) | ParkedElsewhere(k, count)) then
    error "good PDU discarded";
  endif;
  if !desc.forwarded then
    PushFree(k, desc.chunks);
  endif;
end;

procedure UpdateTimer();
begin
  if timer_running & rx_deliv >= rx_reord then
    timer_running := false;
    undefine rx_reord;
  endif;
  if !timer_running & rx_deliv < rx_next then
    rx_reord := rx_next;
    timer_running := true;
  endif;
end;

procedure Received(count: Count);
begin
  if count >= rx_next then rx_next := count + 1; endif;
  UpdateTimer();
end;

procedure Insert(k: Carrier; count: Count; desc: Descriptor);
var
  slot: Slot;
begin
  slot := count % WINDOW;
  if window[slot].valid then error "window slot holds another COUNT"; endif;
  window[slot].valid := true;
  window[slot].count := count;
  window[slot].carrier := k;
  window[slot].desc := desc;
end;

procedure Advance();
begin
  rx_deliv := rx_deliv + 1;
  for k: Carrier do
    if store[k].valid then store[k].recheck := true; endif;
  endfor;
  if walk_active & rx_deliv >= walk_target then
    walk_active := false;
    undefine walk_target;
  endif;
  UpdateTimer();
end;

procedure ClearStore(k: Carrier);
begin
  store[k].valid := false;
  store[k].recheck := false;
  undefine store[k].count;
  undefine store[k].desc;
end;

function WindowEmpty(): boolean;
begin
  return forall s: Slot do !window[s].valid endforall;
end;

function Drained(): boolean;
begin
  return next_send = PDUS
       & (forall k: Carrier do
            port_state[k] = PORT_IDLE & !grant[k].valid
            & queue_count[k] = 0 & !store[k].valid
            & (forall i: Index do air[k][i] = AIR_NONE endforall)
          endforall)
       & waiting_count = 0 & !release.valid
       & WindowEmpty() & !timer_running & !walk_active;
end;

-- places that can hold chunk c
function Holders(c: Chunk): 0..16;
var
  total: 0..16;
begin
  total := 0;
  if free_chunk[c] then total := total + 1; endif;
  for k: Carrier do
    if port_state[k] = PORT_WRITTEN & port_desc[k].chunks[c] then total := total + 1; endif;
    if grant[k].valid & grant[k].chunks[c] then total := total + 1; endif;
    for q: 0..QUEUE_DEPTH-1 do
      if q < queue_count[k] & !queue[k][q].forwarded & queue[k][q].chunks[c] then total := total + 1; endif;
    endfor;
    if store[k].valid & !store[k].desc.forwarded & store[k].desc.chunks[c] then total := total + 1; endif;
  endfor;
  for s: Slot do
    if window[s].valid & !window[s].desc.forwarded & window[s].desc.chunks[c] then total := total + 1; endif;
  endfor;
  if release.valid & release.desc.chunks[c] then total := total + 1; endif;
  return total;
end;

-- The sender puts every COUNT on the air at once, and the HARQ rule
-- below limits how far a carrier reorders them. At most one COUNT is
-- duplicated, and a second duplicate request is sent on carrier 1 alone.
procedure Send(requested: Route);
var
  route: Route;
begin
  route := requested;
  if route = DATA_BOTH | route = FWD_C0_DATA_C1 then
    if duplicated then route := DATA_C1; endif;
    duplicated := true;
  endif;
  switch route
    case DATA_C0: air[0][next_send] := AIR_DATA;
    case DATA_C1: air[1][next_send] := AIR_DATA;
    case DATA_BOTH: air[0][next_send] := AIR_DATA; air[1][next_send] := AIR_DATA;
    case FWD_C0_DATA_C1: air[0][next_send] := AIR_FWD; air[1][next_send] := AIR_DATA;
    else
  endswitch;
  sent[next_send] := route != LOST;
  next_send := next_send + 1;
end;

-- The last COUNT is never lost, since a loss after the last arrival opens
-- no hole.
ruleset r0: Route; r1: Route; r2: Route; r3: Route; r4: DeliveredRoute do
startstate
begin
  next_send := 0;
  duplicated := false;
  for k: Carrier do
    for i: Index do air[k][i] := AIR_NONE; endfor;
    port_state[k] := PORT_IDLE;
    undefine port_desc[k];
    grant[k].valid := false;
    undefine grant[k].chunks;
    used[k] := 0;
    queue_count[k] := 0;
    undefine queue[k];
    store[k].valid := false;
    store[k].recheck := false;
    undefine store[k].count;
    undefine store[k].desc;
  endfor;
  for c: Chunk do free_chunk[c] := true; endfor;
  undefine chunk_data;
  waiting_count := 0;
  undefine waiting;

  rx_deliv := BASE;
  rx_next := BASE;
  undefine rx_reord;
  timer_running := false;
  walk_active := false;
  undefine walk_target;
  for s: Slot do
    window[s].valid := false;
    undefine window[s].count;
    undefine window[s].carrier;
    undefine window[s].desc;
  endfor;
  release.valid := false;
  undefine release.count;
  undefine release.carrier;
  undefine release.desc;

  for i: Index do
    sent[i] := false;
    released[i] := false;
    skipped[i] := false;
  endfor;
  undefine last_released;
  any_released := false;

  Send(r0);
  Send(r1);
  Send(r2);
  Send(r3);
  switch r4
    case LAST_C0: Send(DATA_C0);
    case LAST_C1: Send(DATA_C1);
    case LAST_BOTH: Send(DATA_BOTH);
    else Send(FWD_C0_DATA_C1);
  endswitch;
end;
end;

-- A reservation joins the allocator's waiting list in age order.
procedure Reserve(k: Carrier; need: 0..CHUNKS);
begin
  for w: 0..CARRIERS-1 do
    if w < waiting_count & waiting[w].carrier = k then
      error "second reservation from one port";
    endif;
  endfor;
  waiting[waiting_count].carrier := k;
  waiting[waiting_count].need := need;
  waiting_count := waiting_count + 1;
end;

-- Line ports

-- A HARQ retransmission lets the next PDU of carrier 0 overtake one earlier
-- PDU, so its port opens the lowest or the second lowest PDU pending.
-- Carrier 1 delivers in order.
function PendingRank(k: Carrier; i: Index): 0..PDUS;
var
  rank: 0..PDUS;
begin
  rank := 0;
  for j: Index do
    if j < i & air[k][j] != AIR_NONE then rank := rank + 1; endif;
  endfor;
  return rank;
end;

ruleset k: Carrier; i: Index do
  rule "port opens PDU"
    port_state[k] = PORT_IDLE & air[k][i] != AIR_NONE & PendingRank(k, i) <= 1 - k
    & (air[k][i] = AIR_DATA | queue_count[k] < QUEUE_DEPTH)
  ==>
  var
    desc: Descriptor;
  begin
    desc.index := i;
    desc.sn := (BASE + i) % SN_SPACE;
    if air[k][i] = AIR_FWD then
      desc.forwarded := true;
      undefine desc.chunks;
      queue[k][queue_count[k]] := desc;
      queue_count[k] := queue_count[k] + 1;
    else
      desc.forwarded := false;
      undefine desc.chunks;
      port_desc[k] := desc;
      port_state[k] := PORT_RESERVING;
      Reserve(k, PduChunks(i));
    endif;
    air[k][i] := AIR_NONE;
  end;
end;

ruleset k: Carrier do
  rule "port takes grant"
    grant[k].valid
  ==>
  begin
    switch port_state[k]
      case PORT_RESERVING:
        port_desc[k].chunks := grant[k].chunks;
        for c: Chunk do
          if grant[k].chunks[c] then chunk_data[c] := port_desc[k].index; endif;
        endfor;
        port_state[k] := PORT_WRITTEN;
        grant[k].valid := false;
        undefine grant[k].chunks;
      else
        error "grant at a port that is not reserving";
    endswitch;
  end;

  rule "port writes last line"
    port_state[k] = PORT_WRITTEN & queue_count[k] < QUEUE_DEPTH
  ==>
  begin
    queue[k][queue_count[k]] := port_desc[k];
    queue_count[k] := queue_count[k] + 1;
    undefine port_desc[k];
    port_state[k] := PORT_IDLE;
  end;
end;

-- Chunk allocator

ruleset position: 0..CARRIERS-1 do
  rule "allocator grants reservation"
    position < waiting_count & CanGrant(position)
  ==>
  var
    k: Carrier;
    need: 0..CHUNKS;
    chunks: ChunkSet;
  begin
    k := waiting[position].carrier;
    need := waiting[position].need;
    for c: Chunk do
      chunks[c] := false;
      if need > 0 & free_chunk[c] then
        chunks[c] := true;
        free_chunk[c] := false;
        need := need - 1;
      endif;
    endfor;
    assert need = 0 "quota allowed a grant beyond the free chunks";
    used[k] := used[k] + waiting[position].need;
    if grant[k].valid then error "second grant to one port"; endif;
    grant[k].valid := true;
    grant[k].chunks := chunks;

    for w: 0..CARRIERS-2 do
      if w >= position & w + 1 < waiting_count then waiting[w] := waiting[w + 1]; endif;
    endfor;
    waiting_count := waiting_count - 1;
    undefine waiting[waiting_count];
  end;
end;

-- count_derive and window insert

ruleset k: Carrier do
  rule "count_derive takes queue head"
    queue_count[k] > 0
    & !(DeriveCount(queue[k][0].sn) >= rx_deliv + WINDOW & store[k].valid)
  ==>
  var
    desc: Descriptor;
    count: Count;
  begin
    desc := queue[k][0];
    for q: 0..QUEUE_DEPTH-1 do
      if q + 1 < queue_count[k] then queue[k][q] := queue[k][q + 1]; endif;
    endfor;
    queue_count[k] := queue_count[k] - 1;
    undefine queue[k][queue_count[k]];

    count := DeriveCount(desc.sn);
    if count != BASE + desc.index then error "RCVD_COUNT derived wrongly"; endif;

    if count < rx_deliv | Stored(count) then
      Discard(k, count, desc);
    elsif count >= rx_deliv + WINDOW then
      store[k].valid := true;
      store[k].recheck := false;
      store[k].count := count;
      store[k].desc := desc;
      Received(count);
    else
      Insert(k, count, desc);
      Received(count);
    endif;
  end;

  rule "recheck parked descriptor"
    store[k].valid & store[k].recheck
  ==>
  var
    count: Count;
    desc: Descriptor;
  begin
    count := store[k].count;
    desc := store[k].desc;
    if count < rx_deliv | Stored(count) then
      ClearStore(k);
      Discard(k, count, desc);
    elsif count < rx_deliv + WINDOW then
      ClearStore(k);
      Insert(k, count, desc);
    else
      store[k].recheck := false;
    endif;
  end;
end;

-- Release

rule "release step"
  window[rx_deliv % WINDOW].valid
  & (window[rx_deliv % WINDOW].desc.forwarded | !release.valid)
==>
var
  slot: Slot;
  index: Index;
begin
  slot := rx_deliv % WINDOW;
  if window[slot].count != rx_deliv then error "window slot holds another COUNT at release"; endif;
  index := window[slot].desc.index;
  if released[index] then error "COUNT released twice"; endif;
  if any_released & last_released >= rx_deliv then error "COUNT order broken"; endif;
  released[index] := true;
  last_released := rx_deliv;
  any_released := true;

  if !window[slot].desc.forwarded then
    release.valid := true;
    release.count := rx_deliv;
    release.carrier := window[slot].carrier;
    release.desc := window[slot].desc;
  endif;
  window[slot].valid := false;
  undefine window[slot].count;
  undefine window[slot].carrier;
  undefine window[slot].desc;
  Advance();
end;

rule "t-Reordering skip step"
  !window[rx_deliv % WINDOW].valid & walk_active
  & (CLAMP_AT_EXPIRY_ONLY | rx_deliv < LowestParked())
==>
begin
  if exists k: Carrier do store[k].valid & store[k].count = rx_deliv endexists then
    error "t-Reordering skipped a parked PDU";
  endif;
  if rx_deliv - BASE < PDUS then skipped[rx_deliv - BASE] := true; endif;
  Advance();
end;

rule "t-Reordering expires"
  timer_running
==>
var
  target: Count;
begin
  target := Min(rx_reord, LowestParked());
  walk_active := target > rx_deliv;
  if walk_active then walk_target := target; else undefine walk_target; endif;
  if target < rx_next then
    rx_reord := rx_next;
  else
    timer_running := false;
    undefine rx_reord;
  endif;
end;

-- Egress

rule "egress reads PDU"
  release.valid
==>
begin
  if release.count != BASE + release.desc.index then error "egress got another COUNT's descriptor"; endif;
  if ChunkTotal(release.desc.chunks) != PduChunks(release.desc.index) then error "egress got a wrong chunk list"; endif;
  for c: Chunk do
    if release.desc.chunks[c] then
      if free_chunk[c] then error "egress reads a free chunk"; endif;
      if chunk_data[c] != release.desc.index then error "egress read another PDU's data"; endif;
    endif;
  endfor;
  PushFree(release.carrier, release.desc.chunks);
  release.valid := false;
  undefine release.count;
  undefine release.carrier;
  undefine release.desc;
end;

rule "drained"
  Drained()
==>
begin
end;

-- Checks

invariant "every chunk has exactly one holder"
  forall c: Chunk do Holders(c) = 1 endforall;

invariant "chunks in use plus free equal the total"
  used[0] + used[1] + (ChunkTotal(free_chunk)) = CHUNKS;

invariant "carrier stays inside quota and shared pool"
  forall k: Carrier do used[k] <= QUOTA + SHARED endforall
  & SharedInUse() <= SHARED;

invariant "drained means every sent COUNT released or skipped"
  Drained() ->
    forall i: Index do !sent[i] | released[i] | skipped[i] endforall;
