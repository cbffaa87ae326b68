-- Window pipeline, one core cycle per rule firing

const
  CARRIERS: 2;
  PDUS: 3;            -- per carrier script
  BASE: 30;           -- SN wraps from 31 to 0 between COUNT 31 and 32
  OFFSETS: 10;        -- COUNTs BASE .. BASE+OFFSETS-1
  WINDOW: 4;          -- stands for 32
  SN_SPACE: 32;
  PDCP_WINDOW: 16;
  BANKS: 2;
  LINES_PER_CHUNK: 2;
  CHUNKS: 3;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 2;
  SCENARIOS: 5;
  STALL_LIMIT: 4;

  -- Set to true to run the insert as first written: the read-modify-write
  -- sees the release's clear of its bit but tests against RX_DELIV before
  -- the release advances it.
  BYPASS_AS_WRITTEN: false;

  -- Set to true to let count_derive pass an out-of-window descriptor into
  -- the insert stage while its carrier's store is taken, so that the insert
  -- stage waits for the store.
  PARK_WAIT_IN_PIPE: false;

  -- Set to true to let a t-Reordering skip step pass the COUNT that sits in
  -- the insert stage.
  SKIP_PASSES_INSERT: false;

  -- Set to true to take the upper window bound from RX_DELIV after this
  -- cycle's release step.
  UPPER_AFTER_STEP: false;

type
  Carrier: 0..CARRIERS-1;
  Offset: 0..OFFSETS-1;
  Count: 0..63;
  Sn: 0..SN_SPACE-1;
  Slot: 0..WINDOW-1;
  Bank: 0..BANKS-1;
  Chunk: 0..CHUNKS-1;
  Line: 0..LINES_PER_CHUNK-1;
  Step: 0..PDUS;

  Pdu: record
    present: boolean;
    offset: Offset;
    lines: 0..LINES_PER_CHUNK;   -- 0 is a forwarded descriptor
  end;

  -- offset is a ghost naming the PDU for the checks
  Descriptor: record
    offset: Offset;
    sn: Sn;
    carrier: Carrier;
    forwarded: boolean;
    chunk: Chunk;
    lines: 0..LINES_PER_CHUNK;
  end;

  Tag: record
    offset: Offset;
    line: Line;
  end;

  FifoEntry: record
    bank: Bank;
    row: Chunk;
    tag: Tag;
    last: boolean;
    desc: Descriptor;
  end;

  Stage: record
    valid: boolean;
    parked_source: boolean;
    count: Count;
    desc: Descriptor;
  end;

var
  scenario: 0..SCENARIOS-1;

  -- line sources
  step: array [Carrier] of Step;
  source_open: array [Carrier] of boolean;
  source_line: array [Carrier] of Line;
  source_desc: array [Carrier] of Descriptor;

  -- write crossbar and banks
  fifo_count: array [Carrier] of 0..FIFO_DEPTH;
  fifo: array [Carrier] of array [0..FIFO_DEPTH-1] of FifoEntry;
  bank: array [Bank] of array [Chunk] of Tag;

  -- free list and chunks
  free_count: 0..CHUNKS;
  free_list: array [0..CHUNKS-1] of Chunk;

  -- descriptor queues, count_derive, insert
  queue_count: array [Carrier] of 0..QUEUE_DEPTH;
  queue: array [Carrier] of array [0..QUEUE_DEPTH-1] of Descriptor;
  derive: Stage;
  insert: Stage;
  store: array [Carrier] of record valid: boolean; recheck: boolean; count: Count; desc: Descriptor; end;
  sent: array [Offset] of boolean;

  -- window state
  rx_deliv: Count;
  rx_next: Count;
  rx_reord: Count;
  timer_running: boolean;
  walk_active: boolean;
  walk_target: Count;
  bitmap: array [Slot] of boolean;
  regfile: array [Slot] of record count: Count; desc: Descriptor; end;

  -- release read and egress
  read_valid: boolean;
  read_count: Count;
  read_desc: Descriptor;
  release: record valid: boolean; count: Count; desc: Descriptor; end;
  egress: record valid: boolean; line: Line; count: Count; desc: Descriptor; end;
  discard: record valid: boolean; desc: Descriptor; end;

  -- ghosts
  released: array [Offset] of boolean;
  skipped: array [Offset] of boolean;
  last_released: Count;
  any_released: boolean;
  stall_cycles: 0..STALL_LIMIT;

-- Scenarios: each carrier's PDUs in line port order
function Script(s: 0..SCENARIOS-1; k: Carrier; p: 0..PDUS-1): Pdu;
var
  pdu: Pdu;
begin
  pdu.present := true;
  pdu.lines := 1;
  switch s
    -- duplicates near their release, and COUNT 4 in the slot of COUNT 0
    case 0:
      if k = 0 then
        switch p case 0: pdu.offset := 0; case 1: pdu.offset := 1; else pdu.present := false; endswitch;
      else
        switch p case 0: pdu.offset := 0; case 1: pdu.offset := 4; else pdu.offset := 1; endswitch;
      endif;
    -- same-carrier reordering, a two-line PDU and a forwarded COUNT
    case 1:
      if k = 0 then
        switch p case 0: pdu.offset := 1; pdu.lines := 2; case 1: pdu.offset := 0; else pdu.offset := 2; pdu.lines := 0; endswitch;
      else
        switch p case 0: pdu.offset := 3; case 1: pdu.offset := 2; pdu.lines := 2; else pdu.offset := 5; endswitch;
      endif;
    -- a whole window lost, parked PDUs and a late COUNT racing the skip
    case 2:
      if k = 0 then
        switch p case 0: pdu.offset := 4; case 1: pdu.offset := 5; else pdu.offset := 6; endswitch;
      else
        switch p case 0: pdu.offset := 5; case 1: pdu.offset := 3; else pdu.offset := 4; endswitch;
      endif;
    -- a second parked COUNT a whole window past the first
    case 4:
      if k = 0 then
        switch p case 0: pdu.offset := 4; case 1: pdu.offset := 8; else pdu.offset := 9; endswitch;
      else
        switch p case 0: pdu.offset := 5; case 1: pdu.offset := 9; else pdu.present := false; endswitch;
      endif;
    -- one hole, later COUNTs held in the window
    else
      if k = 0 then
        switch p case 0: pdu.offset := 1; case 1: pdu.offset := 2; pdu.lines := 2; else pdu.offset := 0; endswitch;
      else
        switch p case 0: pdu.offset := 3; case 1: pdu.offset := 4; pdu.lines := 0; else pdu.present := false; endswitch;
      endif;
  endswitch;
  if !pdu.present then
    undefine pdu.offset;
    undefine pdu.lines;
  endif;
  return pdu;
end;

function Min(a: Count; b: Count): Count;
begin
  if a < b then return a; else return b; endif;
end;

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

function BankOf(chunk: Chunk; line: Line): Bank;
begin
  return (chunk + line) % BANKS;
end;

function LowestParked(): Count;
var
  lowest: Count;
begin
  lowest := 63;
  for k: Carrier do
    if store[k].valid & store[k].count < lowest then lowest := store[k].count; endif;
  endfor;
  return lowest;
end;

function SourceDone(k: Carrier): boolean;
var
  pdu: Pdu;
begin
  if step[k] = PDUS then return true; endif;
  pdu := Script(scenario, k, step[k]);
  return !pdu.present;
end;

function Drained(): boolean;
begin
  return (forall k: Carrier do
            SourceDone(k) & !source_open[k] & fifo_count[k] = 0
            & queue_count[k] = 0 & !store[k].valid
          endforall)
       & !derive.valid & !insert.valid & !read_valid & !release.valid
       & !egress.valid & !discard.valid
       & (forall s: Slot do !bitmap[s] endforall)
       & !timer_running & !walk_active;
end;

-- places that can own chunk c
function Holders(c: Chunk): 0..20;
var
  total: 0..20;
begin
  total := 0;
  for f: 0..CHUNKS-1 do
    if f < free_count & free_list[f] = c then total := total + 1; endif;
  endfor;
  for k: Carrier do
    if source_open[k] & source_desc[k].chunk = c then total := total + 1; endif;
    for f: 0..FIFO_DEPTH-1 do
      if f < fifo_count[k] & fifo[k][f].last & fifo[k][f].desc.chunk = c then total := total + 1; endif;
    endfor;
    for q: 0..QUEUE_DEPTH-1 do
      if q < queue_count[k] & !queue[k][q].forwarded & queue[k][q].chunk = c then total := total + 1; endif;
    endfor;
    if store[k].valid & !store[k].desc.forwarded & store[k].desc.chunk = c then total := total + 1; endif;
  endfor;
  if derive.valid & !derive.parked_source & !derive.desc.forwarded & derive.desc.chunk = c then total := total + 1; endif;
  if insert.valid & !insert.parked_source & !insert.desc.forwarded & insert.desc.chunk = c then total := total + 1; endif;
  for s: Slot do
    if bitmap[s] & !regfile[s].desc.forwarded & regfile[s].desc.chunk = c then total := total + 1; endif;
  endfor;
  if read_valid & !read_desc.forwarded & read_desc.chunk = c then total := total + 1; endif;
  if release.valid & release.desc.chunk = c then total := total + 1; endif;
  if egress.valid & egress.desc.chunk = c then total := total + 1; endif;
  if discard.valid & discard.desc.chunk = c then total := total + 1; endif;
  return total;
end;

procedure CheckDiscard(desc: Descriptor; other_copy: boolean);
begin
  if !(released[desc.offset] | skipped[desc.offset] | other_copy) then
    error "good PDU discarded";
  endif;
end;

ruleset s: 0..SCENARIOS-1 do
startstate
var
  pdu: Pdu;
begin
  scenario := s;
  for k: Carrier do
    step[k] := 0;
    source_open[k] := false;
    undefine source_line[k];
    undefine source_desc[k];
    fifo_count[k] := 0;
    undefine fifo[k];
    queue_count[k] := 0;
    undefine queue[k];
    store[k].valid := false;
    store[k].recheck := false;
    undefine store[k].count;
    undefine store[k].desc;
  endfor;
  undefine bank;
  free_count := CHUNKS;
  for c: Chunk do free_list[c] := c; endfor;
  derive.valid := false;
  derive.parked_source := false;
  undefine derive.count;
  undefine derive.desc;
  insert := derive;

  rx_deliv := BASE;
  rx_next := BASE;
  undefine rx_reord;
  timer_running := false;
  walk_active := false;
  undefine walk_target;
  for t: Slot do bitmap[t] := false; endfor;
  undefine regfile;

  read_valid := false;
  undefine read_count;
  undefine read_desc;
  release.valid := false;
  undefine release.count;
  undefine release.desc;
  egress.valid := false;
  undefine egress.line;
  undefine egress.count;
  undefine egress.desc;
  discard.valid := false;
  undefine discard.desc;

  for o: Offset do
    sent[o] := false;
  endfor;
  for k: Carrier do
    for p: 0..PDUS-1 do
      pdu := Script(s, k, p);
      if pdu.present then sent[pdu.offset] := true; endif;
    endfor;
  endfor;
  for o: Offset do
    released[o] := false;
    skipped[o] := false;
  endfor;
  undefine last_released;
  any_released := false;
  stall_cycles := 0;
end;
end;

function InFlight(k: Carrier): boolean;
begin
  return (derive.valid & derive.desc.carrier = k) | (insert.valid & insert.desc.carrier = k);
end;

ruleset offer0: boolean; offer1: boolean; expire: boolean do
  rule "core cycle"
    !Drained()
  ==>
  var
    offer: array [Carrier] of boolean;
    progress: boolean;
    deliv: Count;
    next_deliv: Count;
    bank_busy: array [Bank] of boolean;
    free_push: array [0..1] of Chunk;
    free_pushes: 0..2;
    egress_done: boolean;
    release_step: boolean;
    skip_step: boolean;
    read_slot_now: Slot;
    read_moves: boolean;
    release_taken: boolean;
    insert_done: boolean;
    write_slot: Slot;
    write_row: boolean;
    lower: Count;
    upper: Count;
    count: Count;
    slot: Slot;
    bit: boolean;
    other_copy: boolean;
    k: Carrier;
    desc: Descriptor;
    entry: FifoEntry;
    pdu: Pdu;
    target: Count;
    received: boolean;
    received_count: Count;
    dispatched: boolean;
  begin
    offer[0] := offer0;
    offer[1] := offer1;
    progress := false;
    deliv := rx_deliv;
    for b: Bank do bank_busy[b] := false; endfor;
    free_pushes := 0;
    undefine free_push;

    -- egress reads one line, and its bank is closed to writes this cycle
    egress_done := false;
    if egress.valid then
      bank_busy[BankOf(egress.desc.chunk, egress.line)] := true;
      if isundefined(bank[BankOf(egress.desc.chunk, egress.line)][egress.desc.chunk].offset) then
        error "egress read a line not yet written";
      endif;
      if bank[BankOf(egress.desc.chunk, egress.line)][egress.desc.chunk].offset != egress.desc.offset
       | bank[BankOf(egress.desc.chunk, egress.line)][egress.desc.chunk].line != egress.line then
        error "egress read another PDU's line";
      endif;
      progress := true;
      if egress.line + 1 = egress.desc.lines then
        egress_done := true;
        free_push[free_pushes] := egress.desc.chunk;
        free_pushes := free_pushes + 1;
      endif;
    endif;

    -- chunk_alloc takes the discard request
    if discard.valid then
      free_push[free_pushes] := discard.desc.chunk;
      free_pushes := free_pushes + 1;
      discard.valid := false;
      undefine discard.desc;
      progress := true;
    endif;

    -- write crossbar, carrier 0 first on a shared bank
    for j: Carrier do
      if fifo_count[j] > 0 then
        entry := fifo[j][0];
        if !bank_busy[entry.bank] & (!entry.last | queue_count[j] < QUEUE_DEPTH) then
          bank_busy[entry.bank] := true;
          bank[entry.bank][entry.row] := entry.tag;
          if entry.last then
            queue[j][queue_count[j]] := entry.desc;
            queue_count[j] := queue_count[j] + 1;
          endif;
          for f: 0..FIFO_DEPTH-1 do
            if f + 1 < fifo_count[j] then fifo[j][f] := fifo[j][f + 1]; endif;
          endfor;
          fifo_count[j] := fifo_count[j] - 1;
          undefine fifo[j][fifo_count[j]];
          progress := true;
        endif;
      endif;
    endfor;

    -- line sources
    for j: Carrier do
      if offer[j] & !source_open[j] & !SourceDone(j) then
        pdu := Script(scenario, j, step[j]);
        if pdu.lines = 0 then
          if queue_count[j] < QUEUE_DEPTH then
            desc.offset := pdu.offset;
            desc.sn := (BASE + pdu.offset) % SN_SPACE;
            desc.carrier := j;
            desc.forwarded := true;
            undefine desc.chunk;
            desc.lines := 0;
            queue[j][queue_count[j]] := desc;
            queue_count[j] := queue_count[j] + 1;
            step[j] := step[j] + 1;
            progress := true;
          endif;
        elsif free_count > 0 then
          source_desc[j].offset := pdu.offset;
          source_desc[j].sn := (BASE + pdu.offset) % SN_SPACE;
          source_desc[j].carrier := j;
          source_desc[j].forwarded := false;
          source_desc[j].chunk := free_list[0];
          source_desc[j].lines := pdu.lines;
          for f: 0..CHUNKS-1 do
            if f + 1 < free_count then free_list[f] := free_list[f + 1]; endif;
          endfor;
          free_count := free_count - 1;
          undefine free_list[free_count];
          source_open[j] := true;
          source_line[j] := 0;
          progress := true;
        endif;
      elsif offer[j] & source_open[j] & fifo_count[j] < FIFO_DEPTH then
        entry.bank := BankOf(source_desc[j].chunk, source_line[j]);
        entry.row := source_desc[j].chunk;
        entry.tag.offset := source_desc[j].offset;
        entry.tag.line := source_line[j];
        entry.last := source_line[j] + 1 = source_desc[j].lines;
        if entry.last then
          entry.desc := source_desc[j];
          source_open[j] := false;
          undefine source_line[j];
          undefine source_desc[j];
          step[j] := step[j] + 1;
        else
          undefine entry.desc;
          source_line[j] := source_line[j] + 1;
        endif;
        fifo[j][fifo_count[j]] := entry;
        fifo_count[j] := fifo_count[j] + 1;
        progress := true;
      endif;
    endfor;

    -- release read register to the release register, forwarded COUNTs dropped
    read_moves := false;
    release_taken := release.valid & (!egress.valid | egress_done);
    if read_valid then
      if read_desc.forwarded then
        read_moves := true;
      elsif !release.valid | release_taken then
        read_moves := true;
      endif;
    endif;

    -- release step or t-Reordering skip step, from the bitmap at cycle start
    release_step := false;
    skip_step := false;
    read_slot_now := deliv % WINDOW;
    if bitmap[read_slot_now] & (!read_valid | read_moves) then
      release_step := true;
    elsif !bitmap[read_slot_now] & walk_active & deliv < walk_target & deliv < LowestParked()
        & (SKIP_PASSES_INSERT | !(insert.valid & insert.count = deliv)) then
      skip_step := true;
    endif;
    if release_step | skip_step then next_deliv := deliv + 1; else next_deliv := deliv; endif;

    -- read-modify-write of the bitmap
    insert_done := false;
    write_row := false;
    received := false;
    undefine write_slot;
    if insert.valid then
      count := insert.count;
      desc := insert.desc;
      k := desc.carrier;
      slot := count % WINDOW;
      bit := bitmap[slot] & !(release_step & read_slot_now = slot);
      if BYPASS_AS_WRITTEN then lower := deliv; else lower := next_deliv; endif;
      if UPPER_AFTER_STEP then upper := next_deliv + WINDOW; else upper := deliv + WINDOW; endif;
      other_copy := (bitmap[slot] & regfile[slot].count = count)
                    | (skip_step & count = deliv)
                    | exists j: Carrier do j != k & store[j].valid & store[j].count = count endexists;
      if count < lower | (bit & count < upper) then
        if desc.forwarded | !discard.valid then
          CheckDiscard(desc, other_copy);
          if !desc.forwarded then
            discard.valid := true;
            discard.desc := desc;
          endif;
          if insert.parked_source then
            store[k].valid := false;
            store[k].recheck := false;
            undefine store[k].count;
            undefine store[k].desc;
          endif;
          insert_done := true;
        endif;
      elsif count >= upper then
        if insert.parked_source then
          insert_done := true;
        elsif !store[k].valid then
          store[k].valid := true;
          store[k].recheck := false;
          store[k].count := count;
          store[k].desc := desc;
          received := true;
          received_count := count;
          insert_done := true;
        endif;
      else
        if insert.parked_source then
          store[k].valid := false;
          store[k].recheck := false;
          undefine store[k].count;
          undefine store[k].desc;
        else
          received := true;
          received_count := count;
        endif;
        write_row := true;
        write_slot := slot;
        insert_done := true;
      endif;
    endif;
    if insert_done then progress := true; endif;

    -- egress takes the release register, the read register refills it
    if release_taken then
      egress.valid := true;
      egress.line := 0;
      egress.count := release.count;
      egress.desc := release.desc;
      release.valid := false;
      undefine release.count;
      undefine release.desc;
      progress := true;
    elsif egress_done then
      egress.valid := false;
      undefine egress.line;
      undefine egress.count;
      undefine egress.desc;
    elsif egress.valid then
      egress.line := egress.line + 1;
    endif;
    if read_moves then
      if !read_desc.forwarded then
        release.valid := true;
        release.count := read_count;
        release.desc := read_desc;
      endif;
      read_valid := false;
      undefine read_count;
      undefine read_desc;
      progress := true;
    endif;

    if release_step then
      if write_row & write_slot = read_slot_now then
        error "regfile row read and written at one edge";
      endif;
      if regfile[read_slot_now].count != deliv then
        error "window row holds another COUNT at release";
      endif;
      if released[regfile[read_slot_now].desc.offset] then error "COUNT released twice"; endif;
      if any_released & last_released >= deliv then error "COUNT order broken"; endif;
      released[regfile[read_slot_now].desc.offset] := true;
      last_released := deliv;
      any_released := true;
      bitmap[read_slot_now] := false;
      read_valid := true;
      read_count := deliv;
      read_desc := regfile[read_slot_now].desc;
      progress := true;
    endif;
    if skip_step then
      if exists j: Carrier do store[j].valid & store[j].count = deliv endexists then
        error "t-Reordering skipped a parked PDU";
      endif;
      if insert.valid & insert.count = deliv then
        error "t-Reordering skipped the PDU in the insert stage";
      endif;
      if deliv - BASE < OFFSETS then skipped[deliv - BASE] := true; endif;
      progress := true;
    endif;

    -- regfile write port lands at the end of the cycle, set wins over clear
    if write_row then
      if bitmap[write_slot] then error "insert into a taken window row"; endif;
      bitmap[write_slot] := true;
      regfile[write_slot].count := count;
      regfile[write_slot].desc := desc;
    endif;

    -- RX_DELIV, rechecks and the walk
    rx_deliv := next_deliv;
    if next_deliv != deliv then
      for j: Carrier do
        if store[j].valid then store[j].recheck := true; endif;
      endfor;
      if walk_active & next_deliv >= walk_target then
        walk_active := false;
        undefine walk_target;
      endif;
    endif;
    if received & received_count >= rx_next then rx_next := received_count + 1; endif;

    -- count_derive into the insert stage
    if insert_done then
      insert.valid := false;
      insert.parked_source := false;
      undefine insert.count;
      undefine insert.desc;
    endif;
    if derive.valid & !insert.valid then
      insert := derive;
      derive.valid := false;
      derive.parked_source := false;
      undefine derive.count;
      undefine derive.desc;
    endif;

    -- count_derive takes a parked recheck first, then the queue heads
    if !derive.valid then
      dispatched := false;
      for j: Carrier do
        if !dispatched & store[j].valid & store[j].recheck & !InFlight(j) then
          derive.valid := true;
          derive.parked_source := true;
          derive.count := store[j].count;
          derive.desc := store[j].desc;
          store[j].recheck := false;
          dispatched := true;
        endif;
      endfor;
      for j: Carrier do
        if !dispatched & queue_count[j] > 0 then
          count := DeriveCount(queue[j][0].sn);
          if count != BASE + queue[j][0].offset then error "RCVD_COUNT derived wrongly"; endif;
          if PARK_WAIT_IN_PIPE
           | count < rx_deliv + WINDOW
           | (!store[j].valid & !InFlight(j)) then
            derive.valid := true;
            derive.parked_source := false;
            derive.count := count;
            derive.desc := queue[j][0];
            for q: 0..QUEUE_DEPTH-1 do
              if q + 1 < queue_count[j] then queue[j][q] := queue[j][q + 1]; endif;
            endfor;
            queue_count[j] := queue_count[j] - 1;
            undefine queue[j][queue_count[j]];
            dispatched := true;
          endif;
        endif;
      endfor;
      if dispatched then progress := true; endif;
    endif;

    -- chunk_alloc pushes freed chunks onto the tail of the free list
    for f: 0..1 do
      if f < free_pushes then
        free_list[free_count] := free_push[f];
        free_count := free_count + 1;
      endif;
    endfor;

    -- t-Reordering per TS 38.323, a parked PDU counts as received
    if expire & timer_running then
      target := Min(rx_reord, LowestParked());
      if target > rx_deliv then
        walk_active := true;
        walk_target := target;
        progress := true;
      endif;
      if target < rx_next then
        rx_reord := rx_next;
      else
        timer_running := false;
        undefine rx_reord;
      endif;
    endif;
    if timer_running & rx_deliv >= rx_reord then
      timer_running := false;
      undefine rx_reord;
    endif;
    if !timer_running & rx_deliv < rx_next then
      rx_reord := rx_next;
      timer_running := true;
    endif;

    -- deadlock watch, counted only while every input pushes
    if progress then
      stall_cycles := 0;
    elsif (offer0 | SourceDone(0)) & (offer1 | SourceDone(1)) & (expire | !timer_running) then
      stall_cycles := stall_cycles + 1;
    endif;
  end;
end;

rule "drained"
  Drained()
==>
begin
end;

-- Checks

invariant "every chunk has exactly one holder"
  forall c: Chunk do Holders(c) = 1 endforall;

invariant "pipeline keeps moving"
  stall_cycles < STALL_LIMIT;

invariant "drained means every sent COUNT released or skipped"
  Drained() -> forall o: Offset do !sent[o] | released[o] | skipped[o] endforall;
