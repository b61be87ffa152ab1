const
  -- FAULT selects a broken protocol to show that the checks catch it:
  --   0  the protocol of the interface specification
  --   1  the partition counts xb_credit after its release, before it has
  --      seen xb_grant low
  --   2  ret_link_up is low for fewer cycles than the network takes to stop
  --      the credit pulses that it launched before the link fell
  -- GHOST_CHECKS false leaves out the two credit ledgers, so that a faulted
  -- run goes on to the error that it causes at the ports
  FAULT: 0;
  GHOST_CHECKS: true;
  BUFFERS: 5;
  WINDOW: 4;
  MAX_FLITS: 2;
  RETURN_DELAY: 3;
  LINK_DOWN: RETURN_DELAY + 1;
  SHORT_LINK_DOWN: RETURN_DELAY - 1;
  PARTITIONS: 2;

type
  part_t: 0..PARTITIONS - 1;
  count_t: 0..BUFFERS;
  lock_state_t: enum { IDLE, REQUEST, OWNED, RELEASED };
  port_state_t: enum { FREE, OWNED_PORT };

  -- a pulse carries a ghost tag: stale once the credit has been taken back
  pulse_t: record
    valid: boolean;
    stale: boolean;
  end;

  partition_t: record
    grant_in: boolean;
    credit_in: pulse_t;
    wanted_in: boolean;
    lock: lock_state_t;
    busy: boolean;
    flits: 0..MAX_FLITS;
    held: 0..BUFFERS + 2;
    discarded: 0..BUFFERS + 2;
    req_out: boolean;
    release_out: boolean;
    valid_out: boolean;
    last_out: boolean;
  end;

  top_t: record
    state: port_state_t;
    owner: part_t;
    served: boolean;
    previous: part_t;
    credit_in: pulse_t;
    counter: 0..2 * BUFFERS + 2;
    unused: 0..WINDOW;
    credit_out: array [part_t] of pulse_t;
    wanted_out: array [part_t] of boolean;
    ret_valid: boolean;
    ret_last: boolean;
    ret_src: part_t;
  end;

  network_t: record
    link_seen: boolean;
    occupied: count_t;
    pending: count_t;
    granted: count_t;
    pipe: array [1..RETURN_DELAY] of pulse_t;
    pin: pulse_t;
    open: boolean;
    source: part_t;
  end;

var
  part: array [part_t] of partition_t;
  top: top_t;
  net: network_t;
  link_up: boolean;
  stretch: 0..LINK_DOWN;

procedure clear_pulse(var x: pulse_t);
begin
  x.valid := false;
  undefine x.stale;
end;

procedure reset_core();
begin
  for p: part_t do
    part[p].grant_in := false;
    clear_pulse(part[p].credit_in);
    part[p].wanted_in := false;
    part[p].lock := IDLE;
    part[p].busy := false;
    part[p].flits := 0;
    part[p].held := 0;
    part[p].discarded := 0;
    part[p].req_out := false;
    part[p].release_out := false;
    part[p].valid_out := false;
    part[p].last_out := false;
    clear_pulse(top.credit_out[p]);
    top.wanted_out[p] := false;
  end;
  top.state := FREE;
  undefine top.owner;
  top.served := false;
  undefine top.previous;
  clear_pulse(top.credit_in);
  top.counter := 0;
  top.unused := 0;
  top.ret_valid := false;
  undefine top.ret_last;
  undefine top.ret_src;
end;

function live(x: pulse_t): 0..1;
begin
  if x.valid & !x.stale then
    return 1;
  end;
  return 0;
end;

function live_pulses_in_network(): 0..RETURN_DELAY + 1;
var n: 0..RETURN_DELAY + 1;
begin
  n := live(net.pin);
  for k: 1..RETURN_DELAY do
    n := n + live(net.pipe[k]);
  end;
  return n;
end;

function ones(b: boolean): 0..1;
begin
  if b then
    return 1;
  end;
  return 0;
end;

startstate
  reset_core();
  link_up := false;
  stretch := LINK_DOWN;
  net.link_seen := false;
  net.occupied := 0;
  net.pending := BUFFERS;
  net.granted := 0;
  for k: 1..RETURN_DELAY do
    clear_pulse(net.pipe[k]);
  end;
  clear_pulse(net.pin);
  net.open := false;
  undefine net.source;
end;

-- One rule firing is one clock edge. Every register takes its next value
-- from the values before the edge, which are read from the copies old_*.
ruleset drain: boolean; launch: boolean; reset: boolean;
        arrive0: boolean; more0: boolean; arrive1: boolean; more1: boolean do
  rule "clock edge"
    (!drain | net.occupied > 0)
    & (!launch | (link_up & net.link_seen & net.pending > 0))
    & (!reset | stretch = 0)
  ==>
  var old_part: array [part_t] of partition_t;
      old_top: top_t;
      old_net: network_t;
      old_link_up: boolean;
      arrive: array [part_t] of boolean;
      more: array [part_t] of boolean;
      used: 0..1;
      release: boolean;
      forward: boolean;
      o: part_t;
      available: 0..BUFFERS + 3;
      last: boolean;
      down: 0..LINK_DOWN;
  begin
    old_part := part;
    old_top := top;
    old_net := net;
    old_link_up := link_up;
    arrive[0] := arrive0;
    arrive[1] := arrive1;
    more[0] := more0;
    more[1] := more1;

    -- network capture of the return register
    if old_top.ret_valid then
      if old_net.granted = 0 then
        error "flit into a full network buffer";
      end;
      if old_net.open & old_net.source != old_top.ret_src then
        error "packets interleaved on the return port";
      end;
      net.occupied := net.occupied + 1;
      net.granted := net.granted - 1;
      if old_top.ret_last then
        net.open := false;
        undefine net.source;
      else
        net.open := true;
        net.source := old_top.ret_src;
      end;
    end;

    -- network drain and credit return
    if drain then
      net.occupied := net.occupied - 1;
      net.pending := net.pending + 1;
    end;
    net.pin := old_net.pipe[RETURN_DELAY];
    for k := RETURN_DELAY to 2 by -1 do
      net.pipe[k] := old_net.pipe[k - 1];
    end;
    clear_pulse(net.pipe[1]);
    if launch then
      net.pending := net.pending - 1;
      net.granted := net.granted + 1;
      net.pipe[1].valid := true;
      net.pipe[1].stale := false;
    end;

    -- network takes back its credits when it sees the link fall
    if !old_link_up & old_net.link_seen then
      net.pending := BUFFERS - net.occupied;
      net.granted := 0;
      net.open := false;
      undefine net.source;
      for k: 1..RETURN_DELAY do
        if net.pipe[k].valid then
          net.pipe[k].stale := true;
        end;
      end;
      if net.pin.valid then
        net.pin.stale := true;
      end;
    end;
    net.link_seen := old_link_up;

    -- core reset and its stretch
    if reset then
      reset_core();
      link_up := false;
      if FAULT = 2 then
        stretch := SHORT_LINK_DOWN;
      else
        stretch := LINK_DOWN;
      end;
      return;
    end;
    if stretch > 0 then
      down := stretch - 1;
      stretch := down;
      if down = 0 then
        link_up := true;
      end;
      return;
    end;

    -- top credit input register, pulses ignored while the link is down
    if old_net.pin.valid & old_link_up then
      top.credit_in := old_net.pin;
    else
      clear_pulse(top.credit_in);
    end;

    -- top flit capture into the return register
    used := 0;
    top.ret_valid := false;
    undefine top.ret_last;
    undefine top.ret_src;
    for p: part_t do
      if old_part[p].release_out | old_part[p].valid_out then
        if old_top.state != OWNED_PORT | old_top.owner != p then
          error "flit or release from a partition without the lock";
        end;
      end;
      if old_part[p].valid_out then
        if old_top.unused = 0 then
          error "flit without a forwarded credit";
        end;
        used := 1;
        top.ret_valid := true;
        top.ret_last := old_part[p].last_out;
        top.ret_src := p;
      end;
    end;

    -- top forward decision, release and counter
    release := false;
    forward := false;
    if old_top.state = OWNED_PORT then
      o := old_top.owner;
      release := old_part[o].release_out;
      forward := !release & old_top.unused - used < WINDOW
                 & (old_top.counter > 0 | old_top.credit_in.valid);
    end;
    top.counter := old_top.counter + ones(old_top.credit_in.valid) - ones(forward);
    for p: part_t do
      clear_pulse(top.credit_out[p]);
    end;
    if release then
      top.counter := top.counter + old_top.unused - used;
      top.unused := 0;
      top.state := FREE;
      undefine top.owner;
      top.served := true;
      top.previous := o;
      part[o].discarded := 0;
    else
      top.unused := old_top.unused - used + ones(forward);
    end;
    if forward then
      top.credit_out[o].valid := true;
      top.credit_out[o].stale := false;
    end;

    -- round-robin grant after the one free cycle
    if old_top.state = FREE then
      for p: part_t do
        if old_part[p].req_out & top.state = FREE
           & (!old_top.served | p != old_top.previous | !old_part[1 - p].req_out) then
          top.state := OWNED_PORT;
          top.owner := p;
        end;
      end;
    end;

    for p: part_t do
      top.wanted_out[p] := old_part[1 - p].req_out;
    end;

    -- partition input registers
    for p: part_t do
      part[p].grant_in := old_top.state = OWNED_PORT & old_top.owner = p;
      part[p].credit_in := old_top.credit_out[p];
      if release & o = p & part[p].credit_in.valid then
        part[p].credit_in.stale := true;
      end;
      part[p].wanted_in := old_top.wanted_out[p];
    end;

    -- partition lock, issue and release
    for p: part_t do
      part[p].valid_out := false;
      part[p].last_out := false;
      part[p].release_out := false;
      if !old_part[p].busy & old_part[p].flits = 0 then
        part[p].busy := arrive[p];
      end;

      switch old_part[p].lock
      case IDLE:
        if old_part[p].credit_in.valid then
          error "credit while the lock is idle";
        end;
        if old_part[p].busy then
          part[p].lock := REQUEST;
        end;

      case REQUEST:
        if old_part[p].credit_in.valid then
          error "credit before the grant";
        end;
        if old_part[p].grant_in then
          part[p].lock := OWNED;
        end;

      case RELEASED:
        if FAULT = 1 & old_part[p].credit_in.valid then
          part[p].held := old_part[p].held + 1;
        end;
        if !old_part[p].grant_in then
          part[p].lock := IDLE;
        end;

      case OWNED:
        if !old_part[p].grant_in then
          error "grant fell while the lock is owned";
        end;
        available := old_part[p].held + ones(old_part[p].credit_in.valid);
        part[p].held := available;
        if old_part[p].busy & available > 0 then
          part[p].held := available - 1;
          part[p].valid_out := true;
          part[p].flits := old_part[p].flits + 1;
          last := part[p].flits = MAX_FLITS | !more[p];
          part[p].last_out := last;
          if last then
            part[p].flits := 0;
            part[p].busy := arrive[p];
            if old_part[p].wanted_in then
              part[p].release_out := true;
            end;
          end;
        elsif !old_part[p].busy & old_part[p].wanted_in then
          part[p].release_out := true;
        end;
        if part[p].release_out then
          part[p].lock := RELEASED;
          part[p].discarded := part[p].held;
          part[p].held := 0;
        end;
      end;

      part[p].req_out := part[p].lock = REQUEST | part[p].lock = OWNED;
    end;
  end;
end;

-- every credit is in exactly one place while the network sees the link as
-- the top drives it
invariant "credit conservation"
  (GHOST_CHECKS & (!net.link_seen | link_up)) ->
    net.pending + net.occupied + live_pulses_in_network() + ones(top.ret_valid)
    + live(top.credit_in) + top.counter + top.unused = BUFFERS;

invariant "no credit counted twice"
  !GHOST_CHECKS | forall p: part_t do
    live(top.credit_out[p]) + live(part[p].credit_in) + part[p].held
    + part[p].discarded + ones(part[p].valid_out)
    = (top.state = OWNED_PORT & top.owner = p ? top.unused : 0)
  end;

invariant "a partition that owns the lock holds it at the top"
  forall p: part_t do
    part[p].lock = OWNED -> (top.state = OWNED_PORT & top.owner = p)
  end;

cover "window of forwarded credits full"
  top.unused = WINDOW;

cover "forward from a registered pulse with the counter at zero"
  top.state = OWNED_PORT & top.counter = 0 & top.credit_in.valid & top.unused < WINDOW;

cover "forwarded credit in flight to a released partition"
  exists p: part_t do part[p].lock = RELEASED & part[p].credit_in.valid end;

cover "lock kept with credits between packets"
  exists p: part_t do part[p].lock = OWNED & !part[p].busy & part[p].held > 0 end;

cover "port handed over between partitions"
  exists p: part_t do part[p].lock = OWNED & part[p].flits = 0 & top.served & top.previous != p end;

-- a partition releases only on demand and a request is held until granted
invariant "a released port goes to another partition first"
  !(top.state = OWNED_PORT & top.served & top.owner = top.previous);

cover "old credit pulse at the pin while the link is down"
  !link_up & net.pin.valid & net.pin.stale;
