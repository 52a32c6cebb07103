-- ----------------------------------------------------------------------------
-- link_table.m  Link table messages between two units
-- ----------------------------------------------------------------------------

const
  -- Run options
  FIX_CRC_RESEND     : true;
  FIX_DOWNSTREAM     : true;
  FIX_HOLD_UPDATES   : true;
  CHECK_DRAIN        : true;

  -- Sizes. A 2-slot channel passes in about four minutes, too close to the
  -- five-minute limit, so the channel keeps one slot. One queue entry still
  -- overflows while the link is masked.
  CHANNEL_SLOTS      : 1;
  QUEUE_DEPTH        : 1;
  EVENT_DEPTH        : 2;
  BLOCKS             : 2;

  -- Fault and route budgets
  FAULTS             : 2;
  ROUTE_CHANGES      : 1;

type
  Unit          : enum { A, B };
  Block         : 0 .. BLOCKS - 1;
  Kind          : enum { Update, Request };
  Event         : enum { LinkDown, LinkUp, Resend };

  -- Reachable and congested bits of one group. The local flag is left out,
  -- so an unreachable group is never congested.
  Status        : enum { Unreachable, Reachable, Congested };

  Entry : record
    block : Block;
    state : Status;
  end;

  Message : record
    kind    : Kind;
    block   : Block;
    state   : Status;
    corrupt : boolean;
  end;

  Channel : record
    count : 0 .. CHANNEL_SLOTS;
    slot  : array [0 .. CHANNEL_SLOTS - 1] of Message;
  end;

  Receiver : record
    up          : boolean;
    queue_count : 0 .. QUEUE_DEPTH;
    queue       : array [0 .. QUEUE_DEPTH - 1] of Entry;
    event_count : 0 .. EVENT_DEPTH;
    events      : array [0 .. EVENT_DEPTH - 1] of Event;
  end;

  Top : record
    mask        : boolean;
    copy        : array [Block] of Status;
    sent        : array [Block] of Status;
    mark        : array [Block] of boolean;
    holder_full : boolean;
    holder      : Entry;
  end;

  Transmitter : record
    request   : boolean;
    has_block : boolean;
    block     : Entry;
    stalled   : boolean;
  end;

var
  receiver       : array [Unit] of Receiver;
  top            : array [Unit] of Top;
  transmitter    : array [Unit] of Transmitter;
  channel        : array [Unit] of Channel;
  route          : array [Block] of Status;
  faults_left    : 0 .. FAULTS;
  changes_left   : 0 .. ROUTE_CHANGES;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

function other(u : Unit) : Unit;
begin
  if u = A then return B; else return A; endif;
end;

-- Link B to A leads downstream at A, link A to B does not at B. With the
-- downstream rule B never reads its copy of A, and that copy runs the
-- mirror of the protocol checked here, so A sends its own table only when
-- B counts it.
function link_counted(u : Unit) : boolean;
begin
  return top[u].mask & (u = A | !FIX_DOWNSTREAM);
end;

function broadcasts(u : Unit) : boolean;
begin
  return u = B | !FIX_DOWNSTREAM;
end;

function merge(u : Unit; k : Block) : Status;
var
  link : Status;
  own  : Status;
begin
  link := Unreachable;
  if link_counted(u) then
    link := top[u].copy[k];
  endif;

  own := Unreachable;
  if u = B then
    own := route[k];
  endif;

  if link = Reachable | own = Reachable then
    return Reachable;
  elsif link = Congested | own = Congested then
    return Congested;
  endif;
  return Unreachable;
end;

-- ----------------------------------------------------------------------------
-- Event queue
-- ----------------------------------------------------------------------------

function marks_all_queued(u : Unit) : boolean;
begin
  return exists i : 0 .. EVENT_DEPTH - 1 do
           i < receiver[u].event_count & receiver[u].events[i] != LinkDown
         endexists;
end;

function link_change_queued(u : Unit) : boolean;
begin
  return exists i : 0 .. EVENT_DEPTH - 1 do
           i < receiver[u].event_count & receiver[u].events[i] != Resend
         endexists;
end;

procedure push_event(u : Unit; e : Event);
begin
  receiver[u].events[receiver[u].event_count] := e;
  receiver[u].event_count := receiver[u].event_count + 1;
end;

procedure post_down(u : Unit);
begin
  if receiver[u].event_count = EVENT_DEPTH then
    receiver[u].events[EVENT_DEPTH - 1] := LinkDown;
  else
    push_event(u, LinkDown);
  endif;
end;

-- A re-send event that finds the queue full is dropped. The assertion
-- holds that the queue then has only link-down events, so a link-up that
-- marks every block must follow.
procedure post_resend(u : Unit);
begin
  if !marks_all_queued(u) then
    if receiver[u].event_count = EVENT_DEPTH then
      assert (forall i : 0 .. EVENT_DEPTH - 1 do
                receiver[u].events[i] = LinkDown
              endforall)
        "re-send event dropped from a queue without link-down";
    else
      push_event(u, Resend);
    endif;
  endif;
end;

procedure pop_event(u : Unit);
begin
  for i : 0 .. EVENT_DEPTH - 1 do
    if i + 1 < receiver[u].event_count then
      receiver[u].events[i] := receiver[u].events[i + 1];
    endif;
  endfor;
  receiver[u].event_count := receiver[u].event_count - 1;
  undefine receiver[u].events[receiver[u].event_count];
end;

-- ----------------------------------------------------------------------------
-- Update queue and channel
-- ----------------------------------------------------------------------------

procedure flush_updates(u : Unit);
begin
  receiver[u].queue_count := 0;
  undefine receiver[u].queue;
end;

procedure pop_update(u : Unit);
begin
  for i : 0 .. QUEUE_DEPTH - 1 do
    if i + 1 < receiver[u].queue_count then
      receiver[u].queue[i] := receiver[u].queue[i + 1];
    endif;
  endfor;
  receiver[u].queue_count := receiver[u].queue_count - 1;
  undefine receiver[u].queue[receiver[u].queue_count];
end;

procedure pop_message(u : Unit);
begin
  for i : 0 .. CHANNEL_SLOTS - 1 do
    if i + 1 < channel[u].count then
      channel[u].slot[i] := channel[u].slot[i + 1];
    endif;
  endfor;
  channel[u].count := channel[u].count - 1;
  undefine channel[u].slot[channel[u].count];
end;

-- Channel u carries what unit u transmits. A pending request goes first.
procedure transmit(u : Unit);
var m : Message;
begin
  undefine m;
  m.corrupt := false;
  if transmitter[u].request then
    m.kind := Request;
    transmitter[u].request := false;
  else
    m.kind := Update;
    m.block := transmitter[u].block.block;
    m.state := transmitter[u].block.state;
    transmitter[u].has_block := false;
    undefine transmitter[u].block;
  endif;
  channel[u].slot[channel[u].count] := m;
  channel[u].count := channel[u].count + 1;
end;

-- ----------------------------------------------------------------------------
-- Reset and quiescence
-- ----------------------------------------------------------------------------

procedure reset_unit(u : Unit);
begin
  receiver[u].up := false;
  flush_updates(u);
  receiver[u].event_count := 0;
  undefine receiver[u].events;

  -- Masked bank words are never read and the zero pass rewrites them.
  top[u].mask := false;
  undefine top[u].copy;
  undefine top[u].sent;
  undefine top[u].mark;
  if broadcasts(u) then
    for k : Block do
      top[u].sent[k] := Unreachable;
      top[u].mark[k] := false;
    endfor;
  endif;
  top[u].holder_full := false;
  undefine top[u].holder;

  transmitter[u].request := false;
  transmitter[u].has_block := false;
  undefine transmitter[u].block;
  transmitter[u].stalled := false;
end;

procedure mark_all(u : Unit);
begin
  if broadcasts(u) then
    for k : Block do
      top[u].mark[k] := true;
    endfor;
  endif;
end;

function offered(u : Unit; k : Block) : boolean;
begin
  return broadcasts(u) & (top[u].mark[k] | merge(u, k) != top[u].sent[k]);
end;

function quiescent() : boolean;
begin
  return forall u : Unit do
           receiver[u].up
           & receiver[u].queue_count = 0
           & receiver[u].event_count = 0
           & !top[u].holder_full
           & !transmitter[u].request
           & !transmitter[u].has_block
           & !transmitter[u].stalled
           & channel[u].count = 0
           & forall k : Block do !offered(u, k) endforall
         endforall;
end;

startstate "both units leave core reset"
begin
  for u : Unit do
    reset_unit(u);
    channel[u].count := 0;
    undefine channel[u].slot;
  endfor;
  for k : Block do
    route[k] := Unreachable;
  endfor;
  route[0] := Reachable;
  faults_left := FAULTS;
  changes_left := ROUTE_CHANGES;
end;

ruleset u : Unit do

-- ----------------------------------------------------------------------------
-- Receive side
-- ----------------------------------------------------------------------------

  rule "link down"
    receiver[u].up & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    receiver[u].up := false;
    flush_updates(u);
    post_down(u);
  end;

  rule "link up"
    !receiver[u].up & receiver[u].event_count < EVENT_DEPTH
  ==>
  begin
    receiver[u].up := true;
    push_event(u, LinkUp);
    transmitter[u].request := true;
  end;

  rule "corrupt message"
    channel[other(u)].count > 0
    & !channel[other(u)].slot[0].corrupt
    & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    undefine channel[other(u)].slot[0];
    channel[other(u)].slot[0].corrupt := true;
  end;

  rule "receive message"
    channel[other(u)].count > 0
  ==>
  var m : Message;
  begin
    m := channel[other(u)].slot[0];
    pop_message(other(u));

    if !receiver[u].up then
      -- dropped while the link is down

    elsif m.corrupt then
      transmitter[u].request := true;
      if FIX_CRC_RESEND then
        post_resend(u);
      endif;

    elsif m.kind = Request then
      post_resend(u);

    elsif receiver[u].queue_count = QUEUE_DEPTH then
      transmitter[u].request := true;

    else
      receiver[u].queue[receiver[u].queue_count].block := m.block;
      receiver[u].queue[receiver[u].queue_count].state := m.state;
      receiver[u].queue_count := receiver[u].queue_count + 1;
    endif;
  end;

  rule "core reset"
    faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    reset_unit(u);
  end;

-- ----------------------------------------------------------------------------
-- Top
-- ----------------------------------------------------------------------------

  rule "take event"
    receiver[u].event_count > 0
  ==>
  var e : Event;
  begin
    e := receiver[u].events[0];
    pop_event(u);

    switch e
    case LinkDown:
      top[u].mask := false;
      undefine top[u].copy;
    case LinkUp:
      for k : Block do
        top[u].copy[k] := Unreachable;
      endfor;
      top[u].mask := true;
      mark_all(u);
    case Resend:
      mark_all(u);
    endswitch;
  end;

  -- The hold keeps upd_valid low while a link-down or link-up event of the
  -- link is still queued, because the mask bit still shows the old link.
  rule "write update"
    receiver[u].queue_count > 0
    & top[u].mask
    & (!FIX_HOLD_UPDATES | !link_change_queued(u))
  ==>
  begin
    top[u].copy[receiver[u].queue[0].block] := receiver[u].queue[0].state;
    pop_update(u);
  end;

  ruleset k : Block do
    rule "sweep takes block"
      !top[u].holder_full & offered(u, k)
    ==>
    begin
      top[u].holder_full := true;
      top[u].holder.block := k;
      top[u].holder.state := merge(u, k);
      top[u].sent[k] := merge(u, k);
      top[u].mark[k] := false;
    end;
  end;

  rule "broadcast"
    top[u].holder_full
    & (!transmitter[u].has_block | transmitter[u].stalled)
  ==>
  begin
    if !transmitter[u].stalled then
      transmitter[u].has_block := true;
      transmitter[u].block := top[u].holder;
    endif;
    top[u].holder_full := false;
    undefine top[u].holder;
  end;

-- ----------------------------------------------------------------------------
-- Transmit side
-- ----------------------------------------------------------------------------

  rule "send message"
    (transmitter[u].request | transmitter[u].has_block)
    & !transmitter[u].stalled
    & channel[u].count < CHANNEL_SLOTS
  ==>
  begin
    transmit(u);
  end;

  -- Only the table's own sender is stalled. A stall at A delays a request
  -- no more than a full channel does.
  rule "transmit stalls"
    u = B
    & (transmitter[u].request | transmitter[u].has_block)
    & !transmitter[u].stalled
    & faults_left > 0
  ==>
  begin
    faults_left := faults_left - 1;
    transmitter[u].stalled := true;
  end;

  rule "stalled message taken"
    transmitter[u].stalled
    & channel[u].count < CHANNEL_SLOTS
  ==>
  begin
    transmit(u);
    transmitter[u].stalled := false;
    post_resend(u);
  end;

end;

-- ----------------------------------------------------------------------------
-- Route change at B
-- ----------------------------------------------------------------------------

ruleset k : Block; status : Status do
  rule "route change"
    changes_left > 0 & route[k] != status
  ==>
  begin
    changes_left := changes_left - 1;
    route[k] := status;
  end;
end;

rule "quiescent"
  quiescent()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "table copy equals neighbour result"
  quiescent() ->
    forall u : Unit do
      broadcasts(other(u)) ->
        forall k : Block do
          top[u].copy[k] = merge(other(u), k)
        endforall
    endforall;

invariant "result follows the route"
  quiescent() ->
    forall u : Unit do
      forall k : Block do
        merge(u, k) = route[k]
      endforall
    endforall;

liveness "traffic drains"
  !CHECK_DRAIN | quiescent();
