const
  -- FAULT selects a broken protocol to show that the checks catch it:
  --   0  the protocol of the interface specification
  --   1  no xb_release, the top frees a port on a last flit while another
  --      partition requests it, the owner decides on its own xb_wanted
  --   2  a lock of a port that is not the current port is kept on demand
  --   3  the partition takes xb_grant and xb_credit after its release
  --      without waiting to see xb_grant low
  -- GHOST_CHECKS false leaves out the check of the partition's view of its
  -- locks, so that a faulted run goes on to the error that it causes at the
  -- top or the port
  -- PROGRESS adds the check that every sector is sent from every reachable
  -- state, which is run with one buffer per port to stay within five minutes
  FAULT: 0;
  PROGRESS: false;
  GHOST_CHECKS: true;
  PARTITIONS: 2;
  PORTS: 2;
  SECTORS: 3;
  MAX_FLITS: 2;
  BUFFERS: 2;
  WINDOW: 4;
  DEPTH: 6;
  HELD: BUFFERS + 2;

type
  part_t: scalarset(PARTITIONS);
  port_t: scalarset(PORTS);
  index_t: 0..SECTORS - 1;

  kind_t: enum { REQ, REL, FLIT, GRANT_ON, GRANT_OFF, WANT_ON, WANT_OFF, CREDIT };

  msg_t: record
    kind: kind_t;
    port: port_t;
    index: index_t;
    last: boolean;
    release: boolean;
  end;

  chan_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH - 1] of msg_t;
  end;

  link_t: record
    req: boolean;
    grant: boolean;
    releasing: boolean;
    wanted: boolean;
    credits: 0..HELD;
  end;

  partition_t: record
    head: 0..SECTORS;
    history: array [index_t] of port_t;
    open: boolean;
    flits: 0..MAX_FLITS;
    link: array [port_t] of link_t;
  end;

  lock_state_t: enum { FREE, GAP, OWNED };

  lock_t: record
    state: lock_state_t;
    owner: part_t;
    served: boolean;
    previous: part_t;
    req: array [part_t] of boolean;
    wanted_sent: array [part_t] of boolean;
    counter: 0..BUFFERS;
    forwarded: 0..BUFFERS;
  end;

  network_t: record
    buffered: 0..BUFFERS;
    open: boolean;
    source: part_t;
    delivered: array [part_t] of -1..SECTORS - 1;
  end;

var
  part: array [part_t] of partition_t;
  up: array [part_t] of chan_t;
  down: array [part_t] of chan_t;
  lock: array [port_t] of lock_t;
  net: array [port_t] of network_t;
  done: array [part_t] of 0..SECTORS;

procedure send(var c: chan_t; m: msg_t);
begin
  if c.count = DEPTH then
    error "link queue overflow";
  end;
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure pop(var c: chan_t);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < c.count then
      c.slot[i] := c.slot[i + 1];
    end;
  end;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure send_simple(var c: chan_t; k: kind_t; m: port_t);
var x: msg_t;
begin
  undefine x;
  x.kind := k;
  x.port := m;
  send(c, x);
end;

function has_current(p: part_t): boolean;
begin
  return part[p].head < SECTORS;
end;

function current(p: part_t): port_t;
begin
  return part[p].history[part[p].head];
end;

function has_next(p: part_t): boolean;
begin
  return part[p].head + 1 < SECTORS;
end;

function next_port(p: part_t): port_t;
begin
  return part[p].history[part[p].head + 1];
end;

function owns(p: part_t; m: port_t): boolean;
begin
  return part[p].link[m].grant & !part[p].link[m].releasing;
end;

function needs(p: part_t; m: port_t): boolean;
begin
  return (has_current(p) & current(p) = m) | (has_next(p) & next_port(p) = m);
end;

function wanted_by_other(m: port_t; p: part_t): boolean;
begin
  return exists q: part_t do q != p & lock[m].req[q] end;
end;

-- requests for the current and the next port
procedure request(p: part_t);
begin
  for m: port_t do
    if needs(p, m) & !part[p].link[m].req & !part[p].link[m].grant then
      part[p].link[m].req := true;
      send_simple(up[p], REQ, m);
    end;
  end;
end;

procedure update_wanted(m: port_t);
begin
  for p: part_t do
    if lock[m].wanted_sent[p] != wanted_by_other(m, p) then
      lock[m].wanted_sent[p] := !lock[m].wanted_sent[p];
      if lock[m].wanted_sent[p] then
        send_simple(down[p], WANT_ON, m);
      else
        send_simple(down[p], WANT_OFF, m);
      end;
    end;
  end;
end;

-- the top frees a port and returns the unused forwarded credits
procedure free_port(m: port_t; p: part_t);
begin
  lock[m].state := GAP;
  lock[m].served := true;
  lock[m].previous := p;
  undefine lock[m].owner;
  lock[m].req[p] := false;
  lock[m].counter := lock[m].counter + lock[m].forwarded;
  lock[m].forwarded := 0;
  send_simple(down[p], GRANT_OFF, m);
  update_wanted(m);
end;

-- partition side of a release
procedure leave(p: part_t; m: port_t);
begin
  part[p].link[m].req := false;
  part[p].link[m].credits := 0;
  if FAULT != 3 then
    part[p].link[m].releasing := true;
  end;
end;

-- bit p * SECTORS + i of the sequence number selects the port of sector i
-- of partition p, the first and the second port in declaration order
procedure choose_sequences(sequence: 0..(1 << (PARTITIONS * SECTORS)) - 1);
var bit: 0..PARTITIONS * SECTORS;
    first: boolean;
begin
  bit := 0;
  for p: part_t do
    for i: index_t do
      first := true;
      for m: port_t do
        if first = (((sequence >> bit) & 1) = 0) then
          part[p].history[i] := m;
        end;
        first := false;
      end;
      bit := bit + 1;
    end;
  end;
end;

-- every sector sequence of both partitions, all sectors queued from the start
ruleset sequence: 0..(1 << (PARTITIONS * SECTORS)) - 1 do
startstate
  for p: part_t do
    part[p].head := 0;
    part[p].open := false;
    part[p].flits := 0;
    for m: port_t do
      part[p].link[m].req := false;
      part[p].link[m].grant := false;
      part[p].link[m].releasing := false;
      part[p].link[m].wanted := false;
      part[p].link[m].credits := 0;
    end;
    up[p].count := 0;
    undefine up[p].slot;
    down[p].count := 0;
    undefine down[p].slot;
    done[p] := 0;
  end;
  for m: port_t do
    lock[m].state := FREE;
    undefine lock[m].owner;
    lock[m].served := false;
    undefine lock[m].previous;
    for p: part_t do
      lock[m].req[p] := false;
      lock[m].wanted_sent[p] := false;
      net[m].delivered[p] := -1;
    end;
    lock[m].counter := BUFFERS;
    lock[m].forwarded := 0;
    net[m].buffered := 0;
    net[m].open := false;
    undefine net[m].source;
  end;
  choose_sequences(sequence);
  for p: part_t do
    request(p);
  end;
end;
end;

-- partition issues one flit per sector
ruleset p: part_t do
  rule "partition issues flit"
    has_current(p) & owns(p, current(p)) & part[p].link[current(p)].credits > 0
    & up[p].count + PORTS < DEPTH
  ==>
  var m: port_t;
      x: msg_t;
      ends: boolean;
  begin
    m := current(p);
    if part[p].open then
      part[p].flits := part[p].flits + 1;
    else
      part[p].open := true;
      part[p].flits := 1;
    end;
    ends := part[p].flits = MAX_FLITS | !has_next(p);
    if has_next(p) then
      ends := ends | next_port(p) != m;
    end;
    x.kind := FLIT;
    x.port := m;
    x.index := part[p].head;
    x.last := ends;
    x.release := ends & part[p].link[m].wanted & FAULT != 1;
    send(up[p], x);
    part[p].link[m].credits := part[p].link[m].credits - 1;
    if ends then
      part[p].open := false;
      part[p].flits := 0;
      if part[p].link[m].wanted then
        leave(p, m);
      end;
    end;
    part[p].head := part[p].head + 1;
    request(p);
  end;
end;

-- release on demand of a lock that is not the current port
ruleset p: part_t; m: port_t do
  rule "partition releases idle lock"
    FAULT != 2 & owns(p, m) & part[p].link[m].wanted & !(has_current(p) & current(p) = m)
    & up[p].count < DEPTH
  ==>
  begin
    send_simple(up[p], REL, m);
    leave(p, m);
  end;
end;

-- partition receives from the top
ruleset p: part_t do
  rule "partition receives"
    down[p].count > 0 & up[p].count + PORTS <= DEPTH
  ==>
  var x: msg_t;
      m: port_t;
  begin
    x := down[p].slot[0];
    m := x.port;
    pop(down[p]);
    switch x.kind
    case GRANT_ON:
      if !part[p].link[m].req | part[p].link[m].grant | part[p].link[m].releasing then
        error "grant rise not expected";
      end;
      part[p].link[m].grant := true;
    case GRANT_OFF:
      if FAULT = 1 | FAULT = 3 then
        if !part[p].link[m].grant then
          error "grant fall not expected";
        end;
        if !part[p].link[m].releasing & FAULT = 1 then
          part[p].link[m].req := false;
          part[p].link[m].credits := 0;
        end;
      elsif !part[p].link[m].grant | !part[p].link[m].releasing then
        error "grant fall not expected";
      end;
      part[p].link[m].grant := false;
      part[p].link[m].releasing := false;
      request(p);
    case WANT_ON:
      if part[p].link[m].wanted then
        error "wanted rise not expected";
      end;
      part[p].link[m].wanted := true;
    case WANT_OFF:
      if !part[p].link[m].wanted then
        error "wanted fall not expected";
      end;
      part[p].link[m].wanted := false;
    case CREDIT:
      if part[p].link[m].releasing then
      elsif !part[p].link[m].grant then
        error "credit for a port not owned";
      else
        if part[p].link[m].credits = HELD then
          error "partition credit count overflow";
        end;
        part[p].link[m].credits := part[p].link[m].credits + 1;
      end;
    else
      error "message kind not expected at partition";
    end;
  end;
end;

-- top receives from a partition
ruleset p: part_t do
  rule "top receives"
    up[p].count > 0 & forall q: part_t do down[q].count + 2 <= DEPTH end
  ==>
  var x: msg_t;
      m: port_t;
  begin
    x := up[p].slot[0];
    m := x.port;
    pop(up[p]);
    switch x.kind
    case REQ:
      if lock[m].req[p] then
        error "request not expected";
      end;
      lock[m].req[p] := true;
      update_wanted(m);
    case REL:
      if lock[m].state != OWNED | lock[m].owner != p then
        error "release from a partition that does not own the port";
      end;
      free_port(m, p);
    case FLIT:
      if lock[m].state != OWNED | lock[m].owner != p then
        error "flit from a partition without the lock";
      end;
      if lock[m].forwarded = 0 then
        error "flit without a forwarded credit";
      end;
      lock[m].forwarded := lock[m].forwarded - 1;

      -- return port checks
      if net[m].open & net[m].source != p then
        error "packets interleaved on a return port";
      end;
      if net[m].buffered = BUFFERS then
        error "flit into a full network buffer";
      end;
      for i: index_t do
        if i > net[m].delivered[p] & i < x.index & part[p].history[i] = m then
          error "flit lost or out of order";
        end;
      end;
      if x.index <= net[m].delivered[p] then
        error "flit out of order";
      end;
      net[m].delivered[p] := x.index;
      net[m].buffered := net[m].buffered + 1;
      done[p] := done[p] + 1;
      if x.last then
        net[m].open := false;
        undefine net[m].source;
      else
        net[m].open := true;
        net[m].source := p;
      end;

      if x.release then
        free_port(m, p);
      elsif FAULT = 1 & x.last & wanted_by_other(m, p) then
        free_port(m, p);
      end;
    else
      error "message kind not expected at top";
    end;
  end;
end;

-- the one free cycle after a release
ruleset m: port_t do
  rule "port free cycle ends"
    lock[m].state = GAP
  ==>
  begin
    lock[m].state := FREE;
  end;
end;

-- round-robin grant, starting after the previous owner
ruleset m: port_t; p: part_t do
  rule "top grants lock"
    lock[m].state = FREE & lock[m].req[p] & down[p].count < DEPTH
    & (!lock[m].served | p != lock[m].previous
       | !exists q: part_t do q != p & lock[m].req[q] end)
  ==>
  begin
    lock[m].state := OWNED;
    lock[m].owner := p;
    send_simple(down[p], GRANT_ON, m);
  end;
end;

ruleset m: port_t do
  rule "top forwards credit"
    lock[m].state = OWNED & lock[m].counter > 0 & lock[m].forwarded < WINDOW
    & down[lock[m].owner].count < DEPTH
  ==>
  begin
    lock[m].counter := lock[m].counter - 1;
    lock[m].forwarded := lock[m].forwarded + 1;
    send_simple(down[lock[m].owner], CREDIT, m);
  end;
end;

-- return network
ruleset m: port_t do
  rule "network returns credit"
    net[m].buffered > 0
  ==>
  begin
    net[m].buffered := net[m].buffered - 1;
    lock[m].counter := lock[m].counter + 1;
  end;
end;

-- the end state, so that a stuck state is a deadlock
rule "every sector sent"
  forall p: part_t do done[p] = SECTORS end
==>
begin
end;

invariant "at most one owner per port"
  forall m: port_t do
    forall p: part_t do
      forall q: part_t do
        p = q | !(owns(p, m) & owns(q, m))
      end
    end
  end;

invariant "owner seen by the partition holds the lock at the top"
  !GHOST_CHECKS |
  forall m: port_t do
    forall p: part_t do
      !owns(p, m) | (lock[m].state = OWNED & lock[m].owner = p)
    end
  end;

invariant "credit conservation at the top"
  forall m: port_t do
    lock[m].counter + lock[m].forwarded + net[m].buffered = BUFFERS
  end;

ruleset p: part_t do
  liveness "every sector of the partition can still be sent"
    !PROGRESS | done[p] = SECTORS;
end;

cover "partition holds the locks of both ports"
  exists p: part_t do forall m: port_t do owns(p, m) end end;

cover "forwarded credit in flight to a releasing partition"
  exists p: part_t do exists m: port_t do
    part[p].link[m].releasing
    & exists i: 0..DEPTH - 1 do
        i < down[p].count & down[p].slot[i].kind = CREDIT & down[p].slot[i].port = m
      end
  end end;

-- a partition releases only on demand and a request is held until granted
invariant "a released port goes to another partition first"
  forall m: port_t do
    !(lock[m].state = OWNED & lock[m].served & lock[m].owner = lock[m].previous)
  end;

cover "lock kept after a packet that ended on MAX_FLITS"
  exists p: part_t do
    part[p].head = MAX_FLITS & part[p].history[0] = part[p].history[1]
    & owns(p, part[p].history[0])
  end;
