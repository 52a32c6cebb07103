-- ----------------------------------------------------------------------------
-- sweep_bank.m  Sweep, merge and broadcast on one reach bank
-- ----------------------------------------------------------------------------

const
  -- Run options
  MARK_SET_WINS      : true;
  HOLD_UPDATES       : true;

  -- Sizes
  BLOCKS             : 2;
  LINKS              : 2;
  EVENT_LINK         : 1;

  -- Input budgets
  UPDATES            : 3;
  EVENTS             : 3;

  -- Two sweeps, the evaluation stage and the holder
  QUIET_CYCLES       : 2 * BLOCKS * LINKS + 2;

type
  Block         : 0 .. BLOCKS - 1;
  Link          : 0 .. LINKS - 1;
  Position      : 0 .. BLOCKS * LINKS - 1;
  Status        : enum { Unreachable, Reachable, Congested };
  EventKind     : enum { NoEvent, LinkDown, LinkUp, Resend };

  -- 0 for no update, else the block and a reachable bit. Congested states
  -- are left to the message model, which holds the merge.
  Offer         : 0 .. 2 * BLOCKS;

  Entry : record
    valid : boolean;
    block : Block;
    state : Status;
  end;

var
  -- Bank and crossbar
  bank           : array [Block] of array [Link] of Status;
  mask           : array [Link] of boolean;
  stage          : array [Link] of Entry;

  -- Zero pass
  zero_active    : boolean;
  zero_link      : Link;
  zero_block     : Block;

  -- Sweep and merge
  position       : Position;
  accumulator    : Status;
  evaluate       : Entry;
  sent           : array [Block] of Status;
  mark           : array [Block] of boolean;
  holder         : Entry;

  -- Check state
  expected       : array [Block] of array [Link] of Status;
  delivered      : array [Block] of Status;
  updates_left   : 0 .. UPDATES;
  events_left    : 0 .. EVENTS;
  quiet          : 0 .. QUIET_CYCLES;

-- ----------------------------------------------------------------------------
-- Merge
-- ----------------------------------------------------------------------------

function combine(x : Status; y : Status) : Status;
begin
  if x = Reachable | y = Reachable then
    return Reachable;
  elsif x = Congested | y = Congested then
    return Congested;
  endif;
  return Unreachable;
end;

function word(k : Block; l : Link) : Status;
begin
  if mask[l] then return bank[k][l]; endif;
  return Unreachable;
end;

function result(k : Block) : Status;
var r : Status;
begin
  r := Unreachable;
  for l : Link do
    r := combine(r, word(k, l));
  endfor;
  return r;
end;

-- ----------------------------------------------------------------------------
-- Crossbar input
-- ----------------------------------------------------------------------------

-- An update is offered only when upd_ready is high. With the hold, none
-- is offered on a link in the cycle that its link-down or link-up is taken.
function offer_allowed(l : Link; offer : Offer; event : EventKind) : boolean;
begin
  if offer = 0 then
    return true;
  endif;
  return updates_left > 0
         & mask[l]
         & !stage[l].valid
         & (!HOLD_UPDATES | l != EVENT_LINK
            | event = NoEvent | event = Resend);
end;

procedure take_update(var next_stage : array [Link] of Entry;
                      l : Link; offer : Offer);
begin
  if offer != 0 then
    updates_left := updates_left - 1;
    next_stage[l].valid := true;
    next_stage[l].block := (offer - 1) / 2;
    if (offer - 1) % 2 = 1 then
      next_stage[l].state := Reachable;
    else
      next_stage[l].state := Unreachable;
    endif;
    expected[next_stage[l].block][l] := next_stage[l].state;
  endif;
end;

startstate "both links up after initialisation"
begin
  for k : Block do
    for l : Link do
      bank[k][l] := Unreachable;
      expected[k][l] := Unreachable;
    endfor;
    sent[k] := Unreachable;
    mark[k] := false;
    delivered[k] := Unreachable;
  endfor;
  for l : Link do
    mask[l] := true;
    undefine stage[l];
    stage[l].valid := false;
  endfor;

  zero_active := false;
  undefine zero_link;
  undefine zero_block;

  position := 0;
  undefine accumulator;
  undefine evaluate;
  evaluate.valid := false;
  undefine holder;
  holder.valid := false;

  updates_left := UPDATES;
  events_left := EVENTS;
  quiet := 0;
end;

-- ----------------------------------------------------------------------------
-- One core_clk cycle
-- ----------------------------------------------------------------------------

-- Each rule is one cycle with its inputs: the update offered on each link
-- (0 none, else block and reachable bit), an event taken from the queue of
-- EVENT_LINK, the arbiter grant and bc_ready of every link.
ruleset offer_0 : Offer; offer_1 : Offer; event : EventKind; grant : Link;
        ready : boolean do
  rule "cycle"
    -- grant chosen only when both links wait
    ((stage[0].valid & stage[1].valid) | grant = 0)
    & offer_allowed(0, offer_0, event)
    & offer_allowed(1, offer_1, event)
    & (offer_0 = 0 | offer_1 = 0 | updates_left > 1)

    -- one event at a time, never during a zero pass
    & (event = NoEvent
       | (events_left > 0
          & !zero_active
          & (event != LinkDown | mask[EVENT_LINK])
          & (event != LinkUp | !mask[EVENT_LINK])))
  ==>
  var
    port_used   : boolean;
    word_read   : Status;
    k           : Block;
    l           : Link;
    set_marks   : boolean;
    clear_mark  : boolean;
    taken_block : Block;
    next_stage  : array [Link] of Entry;
    next_eval   : Entry;
    next_holder : Entry;
  begin
    next_stage := stage;
    undefine next_eval;
    next_eval.valid := false;
    next_holder := holder;
    set_marks := false;
    clear_mark := false;
    undefine taken_block;

    -- Bank port: zero pass, then crossbar write, then sweep read
    port_used := true;
    if zero_active then
      bank[zero_block][zero_link] := Unreachable;
      if zero_block = BLOCKS - 1 then
        zero_active := false;
        mask[zero_link] := true;
        set_marks := true;
        undefine zero_link;
        undefine zero_block;
      else
        zero_block := zero_block + 1;
      endif;
    elsif stage[grant].valid then
      bank[stage[grant].block][grant] := stage[grant].state;
      undefine next_stage[grant];
      next_stage[grant].valid := false;
    elsif stage[1 - grant].valid then
      bank[stage[1 - grant].block][1 - grant] := stage[1 - grant].state;
      undefine next_stage[1 - grant];
      next_stage[1 - grant].valid := false;
    else
      port_used := false;
    endif;

    -- Sweep read, held by any bank write
    if !port_used then
      k := position / LINKS;
      l := position % LINKS;
      word_read := word(k, l);
      if l = 0 then
        accumulator := word_read;
      else
        accumulator := combine(accumulator, word_read);
      endif;
      if l = LINKS - 1 then
        next_eval.valid := true;
        next_eval.block := k;
        next_eval.state := accumulator;
        undefine accumulator;
      endif;
      if position = BLOCKS * LINKS - 1 then
        position := 0;
      else
        position := position + 1;
      endif;
    endif;

    -- Evaluation and take into the holder
    if evaluate.valid then
      k := evaluate.block;
      if (evaluate.state != sent[k] | mark[k]) & !holder.valid then
        next_holder := evaluate;
        sent[k] := evaluate.state;
        clear_mark := true;
        taken_block := k;
      endif;
    endif;

    -- Broadcast to every link
    if holder.valid & ready then
      delivered[holder.block] := holder.state;
      undefine next_holder;
      next_holder.valid := false;
    endif;

    -- Event from the queue
    switch event
    case LinkDown:
      mask[EVENT_LINK] := false;
      undefine next_stage[EVENT_LINK];
      next_stage[EVENT_LINK].valid := false;
    case LinkUp:
      zero_active := true;
      zero_link := EVENT_LINK;
      zero_block := 0;
      for b : Block do
        expected[b][EVENT_LINK] := Unreachable;
      endfor;
    case Resend:
      set_marks := true;
    endswitch;
    if event != NoEvent then
      events_left := events_left - 1;
    endif;

    -- Re-send register
    if set_marks then
      for b : Block do
        mark[b] := true;
      endfor;
    endif;
    if clear_mark & !(set_marks & MARK_SET_WINS) then
      mark[taken_block] := false;
    endif;

    -- Updates taken into the crossbar
    take_update(next_stage, 0, offer_0);
    take_update(next_stage, 1, offer_1);

    stage := next_stage;
    evaluate := next_eval;
    holder := next_holder;

    if offer_0 != 0 | offer_1 != 0 | event != NoEvent | !ready then
      quiet := 0;
    elsif quiet < QUIET_CYCLES then
      quiet := quiet + 1;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "update kept across zero pass"
  forall l : Link do
    (mask[l] & !stage[l].valid & !(zero_active & zero_link = l))
    -> forall k : Block do bank[k][l] = expected[k][l] endforall
  endforall;

invariant "changed block broadcast"
  quiet = QUIET_CYCLES
  -> forall k : Block do delivered[k] = result(k) endforall;
