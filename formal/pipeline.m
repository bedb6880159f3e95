const
  DEPTH: 4;
  POSTED_CREDITS: 2;

type
  queue_t: enum { pc, np };
  choice_t: enum { none, posted, nonposted };
  phase_t: enum { grant_cycle, accept_cycle };
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  tag_t: 0..7;
  order_t: 0..7;
  credit_t: 0..2;
  age_t: 0..2;

  content_t: record
    tag: tag_t;
    order: order_t;
  end;

  summary_t: record
    valid: boolean;
    data: content_t;
  end;

  input_t: record
    valid: boolean;
    queue: queue_t;
    tag: tag_t;
  end;

  load_t: record
    valid: boolean;
    queue: queue_t;
    data: content_t;
  end;

  buffer_t: record
    valid: boolean;
    queue: queue_t;
    slot: slot_t;
    data: content_t;
  end;

  read_t: record
    valid: boolean;
    queue: queue_t;
    slot: slot_t;
    refill: boolean;
    popped: content_t;
    behind: content_t;
    granted: tag_t;
  end;

  grant_t: record
    valid: boolean;
    queue: queue_t;
  end;

  pop_t: record
    valid: boolean;
    queue: queue_t;
    granted: tag_t;
  end;

  update_t: record
    valid: boolean;
    amount: credit_t;
  end;

  state_t: record
    -- ingress queue
    input: input_t;
    count: array [queue_t] of count_t;
    read_pointer: array [queue_t] of slot_t;
    np_enqueue: order_t;
    np_grant: order_t;
    full: array [queue_t] of boolean;
    load: load_t;
    buffer: buffer_t;
    read: read_t;
    ram: array [queue_t] of array [slot_t] of content_t;

    -- matcher and credit tracker
    phase: phase_t;
    head: array [queue_t] of summary_t;
    next: array [queue_t] of summary_t;
    grant: grant_t;
    pop: pop_t;
    credit: credit_t;
    update_port: update_t;
    update_tracker: update_t;

    -- reference
    arrivals: array [queue_t] of tag_t;
    first: array [queue_t] of tag_t;
    queued: array [queue_t] of count_t;
    young: input_t;
    since_pop: array [queue_t] of age_t;
    ahead: array [tag_t] of count_t;
    held: credit_t;
  end;

var
  now: state_t;

function queue_of(c: choice_t): queue_t;
begin
  if c = nonposted then return np; else return pc; endif;
end;

function eligible(s: state_t; q: queue_t): boolean;
begin
  if !s.head[q].valid | (q = pc & s.credit = 0) then return false; endif;
  if q = np & s.head[pc].valid then
    return s.head[pc].data.order != s.np_grant;
  endif;
  return true;
end;

function aged(s: state_t; q: queue_t): count_t;
begin
  if s.young.valid & s.young.queue = q then
    return s.queued[q] - 1;
  endif;
  return s.queued[q];
end;

procedure place(var s: state_t; q: queue_t; d: content_t);
begin
  if !s.head[q].valid then
    s.head[q].valid := true;
    s.head[q].data := d;
  elsif !s.next[q].valid then
    s.next[q].valid := true;
    s.next[q].data := d;
  else
    error "summary load with head and next both valid";
  endif;
end;

procedure ram_write(var s: state_t; read: boolean; read_queue: queue_t; read_slot: slot_t;
                    q: queue_t; slot: slot_t; d: content_t);
begin
  if read then
    assert !(q = read_queue & slot % 2 = read_slot % 2) "same-word read and write reached the SRAM";
  endif;
  s.ram[q][slot] := d;
end;

startstate
begin
  undefine now;
  now.input.valid := false;
  now.np_enqueue := 0;
  now.np_grant := 0;
  now.load.valid := false;
  now.buffer.valid := false;
  now.read.valid := false;
  now.phase := grant_cycle;
  now.grant.valid := false;
  now.pop.valid := false;
  now.update_port.valid := false;
  now.update_tracker.valid := false;
  now.young.valid := false;
  now.credit := POSTED_CREDITS;
  now.held := 0;
  for q: queue_t do
    now.count[q] := 0;
    now.read_pointer[q] := 0;
    now.full[q] := false;
    now.head[q].valid := false;
    now.next[q].valid := false;
    now.arrivals[q] := 0;
    now.first[q] := 0;
    now.queued[q] := 0;
    now.since_pop[q] := 2;
  endfor;
end;

ruleset arrival: choice_t; granted: choice_t; update: boolean do
  rule "cycle"
    (arrival = none | (!now.full[queue_of(arrival)]
                       & !(now.input.valid & now.count[now.input.queue] = DEPTH)))
    & (granted = none | (now.phase = grant_cycle & eligible(now, queue_of(granted))))
    & (!update | now.held > 0)
  ==>
  var s: state_t;
      t: state_t;
      q: queue_t;
      slot: slot_t;
      accept: boolean;
      popping: boolean;
      write: boolean;
      write_queue: queue_t;
      write_slot: slot_t;
      write_data: content_t;
      refill_data: content_t;
      read_queue: queue_t;
      read_slot: slot_t;
  begin
    s := now;
    t := now;

    -- accept: promote next, register the pop, charge credits
    accept := s.phase = accept_cycle & s.grant.valid;
    if accept then
      q := s.grant.queue;
      assert s.head[q].valid "accepted queue has no head";
      t.head[q] := s.next[q];
      undefine t.next[q];
      t.next[q].valid := false;
      t.pop.valid := true;
      t.pop.queue := q;
      t.pop.granted := s.head[q].data.tag;
      if q = pc then
        t.credit := s.credit - 1;
        t.held := s.held + 1;
      endif;
      t.queued[q] := s.queued[q] - 1;
      t.first[q] := (s.first[q] + 1) % 8;
      t.since_pop[q] := 0;
      if q = np then
        assert s.ahead[s.head[q].data.tag] = 0 "non-posted granted before an earlier posted or completion";
        undefine t.ahead[s.head[q].data.tag];
        t.np_grant := (s.np_grant + 1) % 8;
      else
        for n: count_t do
          if n < s.queued[np] then
            if t.ahead[(s.first[np] + n) % 8] > 0 then
              t.ahead[(s.first[np] + n) % 8] := t.ahead[(s.first[np] + n) % 8] - 1;
            endif;
          endif;
        endfor;
      endif;
    else
      undefine t.pop;
      t.pop.valid := false;
    endif;
    for r: queue_t do
      if !(accept & r = s.grant.queue) & s.since_pop[r] < 2 then
        t.since_pop[r] := s.since_pop[r] + 1;
      endif;
    endfor;

    -- posted update pipeline, added together with the charge
    if s.update_tracker.valid then
      t.credit := t.credit + s.update_tracker.amount;
    endif;
    t.update_tracker := s.update_port;
    if update then
      t.update_port.valid := true;
      t.update_port.amount := s.held;
      t.held := 0;
      if accept & s.grant.queue = pc then
        t.held := 1;
      endif;
    else
      undefine t.update_port;
      t.update_port.valid := false;
    endif;

    -- pop seen by the ingress, read address straight from the pop register
    popping := s.pop.valid;
    read_queue := pc;
    read_slot := 0;
    if popping then
      q := s.pop.queue;
      slot := s.read_pointer[q];
      read_queue := q;
      read_slot := slot;
      t.read.valid := true;
      t.read.queue := q;
      t.read.slot := slot;
      t.read.refill := s.count[q] >= 3;
      t.read.granted := s.pop.granted;
      if isundefined(s.ram[q][slot].tag) then
        error "dispatch read a slot that the SRAM does not hold yet";
      endif;
      t.read.popped := s.ram[q][slot];
      if t.read.refill & !isundefined(s.ram[q][(slot + 2) % DEPTH].tag) then
        t.read.behind := s.ram[q][(slot + 2) % DEPTH];
      else
        undefine t.read.behind;
      endif;
      undefine t.ram[q][slot];
      t.read_pointer[q] := (slot + 1) % DEPTH;
      t.count[q] := s.count[q] - 1;
    else
      undefine t.read;
      t.read.valid := false;
    endif;

    -- input register to the queue, with the head-load message
    write := s.input.valid;
    if write then
      q := s.input.queue;
      assert s.count[q] < DEPTH "input register blocked by a full queue";
      write_queue := q;
      write_slot := (s.read_pointer[q] + s.count[q]) % DEPTH;
      write_data.tag := s.input.tag;
      if q = pc then
        write_data.order := s.np_enqueue;
      else
        undefine write_data.order;
        t.np_enqueue := (s.np_enqueue + 1) % 8;
        t.ahead[s.input.tag] := t.queued[pc];
      endif;
      t.count[q] := t.count[q] + 1;
      t.queued[q] := t.queued[q] + 1;

      -- a pop seen in the same cycle already counts as gone
      if s.count[q] - (popping & read_queue = q ? 1 : 0) <= 1 then
        t.load.valid := true;
        t.load.queue := q;
        t.load.data := write_data;
      else
        undefine t.load;
        t.load.valid := false;
      endif;
      t.young.valid := true;
      t.young.queue := q;
    else
      undefine t.load;
      t.load.valid := false;
      undefine t.young;
      t.young.valid := false;
    endif;

    -- one write port: the buffered write goes first unless its word is being read
    if s.buffer.valid & !(popping & s.buffer.queue = read_queue
                          & s.buffer.slot % 2 = read_slot % 2) then
      ram_write(t, popping, read_queue, read_slot,
                s.buffer.queue, s.buffer.slot, s.buffer.data);
      if write then
        t.buffer.valid := true;
        t.buffer.queue := write_queue;
        t.buffer.slot := write_slot;
        t.buffer.data := write_data;
      else
        undefine t.buffer;
        t.buffer.valid := false;
      endif;
    elsif write then
      if popping & write_queue = read_queue & write_slot % 2 = read_slot % 2 then
        if s.buffer.valid then
          error "write buffer needs a second entry";
        endif;
        t.buffer.valid := true;
        t.buffer.queue := write_queue;
        t.buffer.slot := write_slot;
        t.buffer.data := write_data;
      else
        ram_write(t, popping, read_queue, read_slot, write_queue, write_slot, write_data);
      endif;
    endif;

    -- read data: dispatch and the refill, forwarded from the write buffer
    if s.read.valid then
      assert s.read.popped.tag = s.read.granted "dispatched descriptor is not the granted one";
      if s.read.refill then
        if s.buffer.valid & s.buffer.queue = s.read.queue
           & s.buffer.slot = (s.read.slot + 2) % DEPTH then
          refill_data := s.buffer.data;
        else
          if isundefined(s.read.behind.tag) then
            error "refill read a slot that the SRAM does not hold yet";
          endif;
          refill_data := s.read.behind;
        endif;
        place(t, s.read.queue, refill_data);
      endif;
    endif;

    -- head-load message one edge after the write
    if s.load.valid then
      place(t, s.load.queue, s.load.data);
    endif;

    -- match sequencing
    if s.phase = grant_cycle then
      t.phase := accept_cycle;
      if granted != none then
        t.grant.valid := true;
        t.grant.queue := queue_of(granted);
      else
        undefine t.grant;
        t.grant.valid := false;
      endif;
    else
      t.phase := grant_cycle;
      undefine t.grant;
      t.grant.valid := false;
    endif;

    -- link layer
    if arrival != none then
      q := queue_of(arrival);
      t.input.valid := true;
      t.input.queue := q;
      t.input.tag := s.arrivals[q];
      t.arrivals[q] := (s.arrivals[q] + 1) % 8;
    else
      undefine t.input;
      t.input.valid := false;
    endif;

    -- ing_full counts the descriptor that the input register holds after this edge
    for r: queue_t do
      t.full[r] := t.count[r] + (t.input.valid & t.input.queue = r ? 1 : 0) >= DEPTH;
    endfor;


    now := t;
  end;
endruleset;

invariant "head summary is the oldest descriptor"
  forall q: queue_t do
    now.head[q].valid -> now.queued[q] >= 1 & now.head[q].data.tag = now.first[q]
  endforall;

invariant "next summary is the second descriptor"
  forall q: queue_t do
    now.next[q].valid ->
      now.head[q].valid & now.queued[q] >= 2 & now.next[q].data.tag = (now.first[q] + 1) % 8
  endforall;

invariant "head summary valid one cycle after the write"
  forall q: queue_t do
    aged(now, q) >= 1 -> now.head[q].valid
  endforall;

invariant "next summary valid two cycles after a pop"
  forall q: queue_t do
    aged(now, q) >= 2 & now.since_pop[q] = 2 -> now.next[q].valid
  endforall;

invariant "ingress count matches the queue"
  forall q: queue_t do
    now.count[q] = now.queued[q] + (now.pop.valid & now.pop.queue = q ? 1 : 0)
  endforall;

invariant "posted credits conserved"
  now.credit + now.held
    + (now.update_port.valid ? now.update_port.amount : 0)
    + (now.update_tracker.valid ? now.update_tracker.amount : 0)
    = POSTED_CREDITS;
