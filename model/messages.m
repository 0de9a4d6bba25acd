-- Slice and maintenance messages

const
  -- Checked as one model, the product ran past five minutes, so it runs in
  -- three configurations. With CROSSING false, clears come straight from the
  -- core, no reset is modelled and each partition has two window slots. With
  -- CROSSING true, the fabric side, the core reset and reads are added and
  -- each partition has one slot. The fabric reset is added only with
  -- DESCRIPTORS false, where no descriptor is sent.
  CROSSING : false;
  DESCRIPTORS : true;
  FABRIC_RESET : CROSSING & !DESCRIPTORS;
  FALL_SPLIT : false;
  SLOTS : CROSSING ? 1 : 2;
  THRESHOLD : 1;
  CREDITS : 2;
  TRANSFERS : 3;

  -- Each of these is true in the design. Setting one to false rebuilds the
  -- model with that safeguard removed, and the run must then fail.
  HOLD_WAITS_FOR_RESPONSES : true;
  CLEAR_BEHIND_EARLY_REQUESTS : true;
  FABRIC_RESET_HANDSHAKE : true;
  HANDSHAKE_RUNS_THROUGH_RESET : true;
  FLUSH_SAMPLED_WITH_REQUEST : true;
  ACKNOWLEDGE_NEEDS_REQUEST_LOW : true;
  ACKNOWLEDGE_NEEDS_IDLE : true;
  SETTLE_AFTER_ACKNOWLEDGE_FALLS : true;
  REQUEST_DATA_KEPT : true;
  RESULT_KEPT : true;
  CORE_RESET_SEEN_FIRST : true;
  SLAVE_RELEASED_WITH_MASTER : true;
  DROP_TOLD_BY_ACKNOWLEDGE : true;

type
  partition_t : scalarset(2);

  -- Slice s lives in bank s, so one type names both.
  bank_t : scalarset(2);
  slot_t : 0..SLOTS-1;
  depth_t : 0..SLOTS;
  credit_t : 0..CREDITS;
  count_t : 0..THRESHOLD;
  transfer_t : scalarset(TRANSFERS);

  -- Forwarded, dropped and filtered verdicts retire alike, so one state holds them.
  entry_state_t : enum { FREE, QUEUED, SENT, DECIDED };

  entry_t : record
    state : entry_state_t;
    slice : bank_t;
    stale : boolean;
  end;

  request_t : record
    slot : slot_t;
    slice : bank_t;
    early : boolean;
  end;

  response_t : record
    slot : slot_t;
    over : boolean;
  end;

  partition_r : record
    entry : array [slot_t] of entry_t;
    oldest : slot_t;
    filter : array [bank_t] of boolean;
    hold_applied : boolean;
    credits : credit_t;
  end;

  crossbar_r : record
    request : array [0..CREDITS-1] of request_t;
    count : credit_t;
  end;

  lane_r : record
    response : array [slot_t] of response_t;
    count : depth_t;
    before_clear : depth_t;
  end;

  operation_kind_t : enum { READ_ENTRY, CLEAR_ENTRY };

  operation_t : record
    kind : operation_kind_t;
    slice : bank_t;
    transfer : transfer_t;
  end;

  fabric_state_t : enum { F_RESET, F_WAIT_BUSY, F_IDLE, F_WAIT, F_REQUEST, F_WAIT_DONE };
  handshake_t : enum { H_RAISE, H_DROP, H_DONE };
  core_state_t : enum { C_RESET, C_INIT, C_IDLE, C_READ, C_HOLD, C_DRAIN, C_DONE };

var
  -- partitions, crossbar and banks
  part : array [partition_t] of partition_r;
  crossbar : array [partition_t] of crossbar_r;
  lane : array [bank_t] of array [partition_t] of lane_r;
  count : array [bank_t] of count_t;
  round_robin : array [bank_t] of partition_t;
  filter_hold : boolean;

  -- AHB-Lite master, reset by the fabric reset pin
  fabric_pin : boolean;
  master_transfer : transfer_t;

  -- fabric side of the crossing
  fabric_state : fabric_state_t;
  fabric_transfer : transfer_t;
  request : boolean;
  request_data : operation_t;
  busy_seen : boolean;
  core_up_seen : boolean;
  handshake : handshake_t;
  flush : boolean;
  flush_ack_seen : boolean;

  -- core side of the crossing
  core_state : core_state_t;
  core_pin : boolean;
  busy : boolean;
  request_stage : boolean;
  request_seen : boolean;
  flush_stage : boolean;
  flush_seen : boolean;
  flush_ack : boolean;
  core_operation : operation_t;
  result : transfer_t;

  -- transfer bookkeeping for the checks
  active : array [transfer_t] of boolean;
  performed : array [transfer_t] of boolean;
  resets_allowed : boolean;

-- Helpers

function core_up() : boolean;
begin
  return !core_pin & core_state != C_RESET & core_state != C_INIT;
end;

-- Acknowledge as the controller computes it at its next edge
function acknowledge() : boolean;
begin
  if core_state = C_RESET then return false; endif;
  return flush_seen
         & (!ACKNOWLEDGE_NEEDS_REQUEST_LOW | !request_seen)
         & (!ACKNOWLEDGE_NEEDS_IDLE | core_state = C_IDLE | core_state = C_INIT);
end;

function is_free(t : transfer_t) : boolean;
begin
  if active[t] then return false; endif;
  if !isundefined(master_transfer) then
    if master_transfer = t then return false; endif;
  endif;
  if !isundefined(request_data.transfer) then
    if request_data.transfer = t then return false; endif;
  endif;
  if !isundefined(core_operation.transfer) then
    if core_operation.transfer = t then return false; endif;
  endif;
  if !isundefined(result) then
    if result = t then return false; endif;
  endif;
  return true;
end;

function slave_holds_phase() : boolean;
begin
  if isundefined(master_transfer) | isundefined(fabric_transfer) then
    return false;
  endif;
  return master_transfer = fabric_transfer;
end;

function other_slot(x : slot_t) : slot_t;
begin
  return SLOTS - 1 - x;
end;

procedure clear_entry(p : partition_t; x : slot_t);
begin
  part[p].entry[x].state := FREE;
  undefine part[p].entry[x].slice;
  undefine part[p].entry[x].stale;
end;

procedure reset_slices();
begin
  for p : partition_t do
    for x : slot_t do
      clear_entry(p, x);
    endfor;
    undefine part[p].oldest;
    for b : bank_t do
      part[p].filter[b] := false;
    endfor;
    part[p].hold_applied := false;
    part[p].credits := CREDITS;
    undefine crossbar[p].request;
    crossbar[p].count := 0;
  endfor;
  for b : bank_t do
    count[b] := 0;
    for p : partition_t do
      undefine lane[b][p].response;
      lane[b][p].count := 0;
      lane[b][p].before_clear := 0;
    endfor;
  endfor;
  filter_hold := false;
end;

procedure end_transfer();
begin
  active[fabric_transfer] := false;
  undefine fabric_transfer;
  undefine master_transfer;
  fabric_state := F_IDLE;
end;

-- Forget values that nothing reads any more, so that equal states compare equal.
procedure tidy();
begin
  if !request & !request_stage & !request_seen then
    undefine request_data;
  endif;
  for t : transfer_t do
    if is_free(t) then
      performed[t] := false;
    endif;
  endfor;
end;

-- Start after both resets

startstate
begin
  reset_slices();
  for b : bank_t do
    for p : partition_t do
      round_robin[b] := p;
    endfor;
  endfor;

  fabric_pin := false;
  undefine master_transfer;

  fabric_state := F_IDLE;
  undefine fabric_transfer;
  request := false;
  undefine request_data;
  busy_seen := false;
  core_up_seen := true;
  handshake := H_DONE;
  flush := false;
  flush_ack_seen := false;

  core_state := C_IDLE;
  core_pin := false;
  busy := false;
  request_stage := false;
  request_seen := false;
  flush_stage := false;
  flush_seen := false;
  flush_ack := false;
  undefine core_operation;
  undefine result;

  for t : transfer_t do
    active[t] := false;
    performed[t] := false;
  endfor;
  resets_allowed := CROSSING;
end;

-- Descriptor intake and verdicts

ruleset p : partition_t; s : bank_t; x : slot_t do
  rule "accept descriptor"
    DESCRIPTORS
    & core_up()
    & part[p].entry[x].state = FREE
    & (x = 0 | part[p].entry[0].state != FREE)
    & ((!part[p].hold_applied & part[p].filter[s]) | part[p].credits > 0)
  ==>
  begin
    part[p].entry[x].slice := s;
    part[p].entry[x].stale := false;
    if part[p].entry[other_slot(x)].state = FREE then
      part[p].oldest := x;
    endif;

    -- drop at the gate on a filter hit
    if !part[p].hold_applied & part[p].filter[s] then
      part[p].entry[x].state := DECIDED;
    else
      assert crossbar[p].count < CREDITS "slice request sent with the crossbar hold full";
      part[p].entry[x].state := QUEUED;
      part[p].credits := part[p].credits - 1;
      crossbar[p].request[crossbar[p].count].slot := x;
      crossbar[p].request[crossbar[p].count].slice := s;
      crossbar[p].request[crossbar[p].count].early := false;
      crossbar[p].count := crossbar[p].count + 1;
    endif;
  end;
endruleset;

ruleset p : partition_t do
  rule "retire verdict"
    !isundefined(part[p].oldest)
  ==>
  var x : slot_t;
  begin
    x := part[p].oldest;
    assert part[p].entry[x].state != FREE "oldest entry is free";
    if part[p].entry[x].state = DECIDED then
      clear_entry(p, x);
      if part[p].entry[other_slot(x)].state != FREE then
        part[p].oldest := other_slot(x);
      else
        undefine part[p].oldest;
      endif;
    endif;
  end;

  rule "apply filter hold"
    filter_hold & !part[p].hold_applied
  ==>
  begin
    for b : bank_t do
      part[p].filter[b] := false;
    endfor;
    part[p].hold_applied := true;
    for i : 0..CREDITS-1 do
      if i < crossbar[p].count then
        crossbar[p].request[i].early := true;
      endif;
    endfor;
  end;
endruleset;

-- Responses on the lanes

ruleset b : bank_t; p : partition_t do
  rule "receive response"
    lane[b][p].count > 0
  ==>
  var response : response_t;
  begin
    response := lane[b][p].response[0];
    assert part[p].entry[response.slot].state = SENT "response for an entry that is not waiting";
    assert part[p].entry[response.slot].slice = b "response on the lane of another bank";

    part[p].entry[response.slot].state := DECIDED;

    -- fill the filter unless held
    if response.over & !part[p].hold_applied then
      part[p].filter[b] := true;
    endif;

    -- pop the lane
    for i : slot_t do
      if i + 1 < SLOTS then
        lane[b][p].response[i] := lane[b][p].response[i + 1];
      endif;
    endfor;
    undefine lane[b][p].response[SLOTS - 1];
    lane[b][p].count := lane[b][p].count - 1;
    if lane[b][p].before_clear > 0 then
      lane[b][p].before_clear := lane[b][p].before_clear - 1;
    endif;
  end;
endruleset;

-- Crossbar grant and bank commit

function requests_bank(p : partition_t; b : bank_t) : boolean;
begin
  for i : 0..CREDITS-1 do
    if i < crossbar[p].count then
      if crossbar[p].request[i].slice = b then return true; endif;
    endif;
  endfor;
  return false;
end;

function early_for_bank(b : bank_t) : boolean;
begin
  for p : partition_t do
    for i : 0..CREDITS-1 do
      if i < crossbar[p].count then
        if crossbar[p].request[i].slice = b & crossbar[p].request[i].early then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

ruleset b : bank_t; p : partition_t do
  rule "grant slice request"
    core_up()
    & requests_bank(p, b)
    & (round_robin[b] = p
       | !exists q : partition_t do q != p & requests_bank(q, b) endexists)
  ==>
  var i : 0..CREDITS-1;
  var x : slot_t;
  begin
    -- take the oldest request of p for this bank
    i := 0;
    while crossbar[p].request[i].slice != b do
      i := i + 1;
    endwhile;
    x := crossbar[p].request[i].slot;
    for j : 0..CREDITS-2 do
      if j >= i then
        crossbar[p].request[j] := crossbar[p].request[j + 1];
      endif;
    endfor;
    undefine crossbar[p].request[CREDITS - 1];
    crossbar[p].count := crossbar[p].count - 1;
    assert part[p].credits < CREDITS "credit returned beyond the initial count";
    part[p].credits := part[p].credits + 1;

    -- an older request must not see a later state of the slice than a younger one
    assert part[p].entry[x].state = QUEUED "granted request has no queued entry";
    if part[p].entry[other_slot(x)].state != FREE & part[p].oldest = x then
      assert !(part[p].entry[other_slot(x)].slice = b & part[p].entry[other_slot(x)].stale)
        "younger descriptor decided before a slice clear that an older one follows";
    endif;

    -- decide and commit the slice
    if count[b] < THRESHOLD then
      count[b] := count[b] + 1;
    endif;
    assert lane[b][p].count < SLOTS "response lane overflow";
    lane[b][p].response[lane[b][p].count].slot := x;
    lane[b][p].response[lane[b][p].count].over := count[b] >= THRESHOLD;
    lane[b][p].count := lane[b][p].count + 1;
    part[p].entry[x].state := SENT;

    for q : partition_t do
      if q != p then
        round_robin[b] := q;
      endif;
    endfor;
  end;
endruleset;

-- AHB transfers on the fabric side

-- The master can issue as soon as the pin is released. The slave shows
-- HREADYOUT high and OKAY while idle and all through its reset, so the
-- phase is taken at once, and a slave still in reset ignores it.
ruleset t : transfer_t do
  rule "issue transfer"
    CROSSING
    & !fabric_pin & isundefined(master_transfer) & is_free(t)
    & (fabric_state = F_IDLE | fabric_state = F_RESET)
  ==>
  begin
    master_transfer := t;
    if fabric_state = F_IDLE then
      active[t] := true;
      performed[t] := false;
      fabric_transfer := t;
      fabric_state := F_WAIT;
    endif;
  end;
endruleset;

-- The slave holds the address fields from the address phase on. Nothing
-- reads them before the request rises, so the model picks them here.
ruleset kind : operation_kind_t; s : bank_t do
  rule "raise request"
    fabric_state = F_WAIT & handshake = H_DONE & core_up_seen & !busy_seen
  ==>
  begin
    request_data.kind := kind;
    request_data.slice := s;
    request_data.transfer := fabric_transfer;
    request := true;
    fabric_state := F_REQUEST;
  end;
endruleset;

rule "data phase ends without the slave"
  !isundefined(master_transfer) & !slave_holds_phase()
==>
begin
  error "transfer ended with OKAY and no operation";
end;

rule "request taken"
  fabric_state = F_REQUEST & core_up_seen & busy_seen
==>
begin
  request := false;
  fabric_state := F_WAIT_DONE;
end;

rule "transfer done"
  fabric_state = F_WAIT_DONE & core_up_seen & !busy_seen
==>
begin
  assert !isundefined(result) "transfer ended with no result";
  assert result = fabric_transfer "transfer ended with the result of another operation";
  assert performed[fabric_transfer] "transfer ended before its operation was done";
  undefine result;
  end_transfer();
  tidy();
end;

rule "core reset ends transfer"
  (fabric_state = F_WAIT | fabric_state = F_REQUEST | fabric_state = F_WAIT_DONE) & !core_up_seen
==>
begin
  request := false;
  end_transfer();
  tidy();
end;

rule "wait for busy low"
  fabric_state = F_WAIT_BUSY & !busy_seen
==>
begin
  fabric_state := F_IDLE;
end;

-- Core side of the crossing

rule "take request"
  core_state = C_IDLE & request_seen
==>
begin
  assert !isundefined(request_data.transfer) "request taken with cleared data";
  assert !performed[request_data.transfer] "operation taken a second time";
  flush_ack := acknowledge();
  core_operation := request_data;
  busy := true;
  if request_data.kind = READ_ENTRY then
    core_state := C_READ;
  else
    filter_hold := true;
    core_state := C_HOLD;
  endif;
end;

ruleset t : transfer_t; s : bank_t do
  rule "software starts clear"
    !CROSSING & core_state = C_IDLE & is_free(t)
  ==>
  begin
    core_operation.kind := CLEAR_ENTRY;
    core_operation.slice := s;
    core_operation.transfer := t;
    busy := true;
    filter_hold := true;
    core_state := C_HOLD;
  end;
endruleset;

rule "read entry"
  core_state = C_READ
==>
begin
  performed[core_operation.transfer] := true;
  result := core_operation.transfer;
  undefine core_operation;
  core_state := C_DONE;
end;

rule "enter clear in bank stream"
  core_state = C_HOLD
  & forall p : partition_t do part[p].hold_applied endforall
  & (!CLEAR_BEHIND_EARLY_REQUESTS | !early_for_bank(core_operation.slice))
==>
var b : bank_t;
begin
  b := core_operation.slice;
  count[b] := 0;
  assert !performed[core_operation.transfer] "operation done a second time";
  performed[core_operation.transfer] := true;

  -- mark descriptors already decided for this slice
  for p : partition_t do
    lane[b][p].before_clear := lane[b][p].count;
    for x : slot_t do
      if part[p].entry[x].state != FREE & part[p].entry[x].state != QUEUED then
        if part[p].entry[x].slice = b then
          part[p].entry[x].stale := true;
        endif;
      endif;
    endfor;
  endfor;
  core_state := C_DRAIN;
end;

rule "drop filter hold"
  core_state = C_DRAIN
  & (!HOLD_WAITS_FOR_RESPONSES
     | forall p : partition_t do lane[core_operation.slice][p].before_clear = 0 endforall)
==>
begin
  filter_hold := false;
  for p : partition_t do
    part[p].hold_applied := false;
  endfor;
  result := core_operation.transfer;
  undefine core_operation;
  core_state := C_DONE;
end;

rule "drop busy"
  core_state = C_DONE & !request_seen
==>
begin
  busy := false;
  core_state := C_IDLE;
  if !CROSSING then
    undefine result;
    tidy();
  endif;
end;

-- Synchronizers

-- Busy, the core state and the acknowledge each copy their source after an
-- unknown delay. The flops have no reset, so they keep following their
-- source through either reset.

rule "busy crosses"
  busy_seen != busy
==>
begin
  busy_seen := busy;
end;

rule "core state crosses"
  core_up_seen != core_up()
==>
begin
  core_up_seen := core_up();
end;

rule "acknowledge crosses"
  flush_ack_seen != flush_ack
==>
begin
  flush_ack_seen := flush_ack;
end;

-- The request and flush synchronizers have the same depth and one clock, so
-- the controller sees both sources as they were at one earlier edge. Each is
-- kept as two stages, and one rule advances both and updates the
-- acknowledge, as a core edge does. A single copy per crossing could never
-- show a request that is still in the first stage after the source fell.
ruleset sample_request : boolean; sample_flush : boolean do
  rule "core samples request and flush"
    (sample_request | sample_flush)
    & (!FLUSH_SAMPLED_WITH_REQUEST | (sample_request & sample_flush))
    & (request_stage != request | request_seen != request_stage
       | flush_stage != flush | flush_seen != flush_stage
       | flush_ack != acknowledge())
  ==>
  begin
    flush_ack := acknowledge();
    if sample_request then
      request_seen := request_stage;
      request_stage := request;
    endif;
    if sample_flush then
      flush_seen := flush_stage;
      flush_stage := flush;
    endif;
    tidy();
  end;
endruleset;

-- Core reset alone

rule "assert core reset"
  resets_allowed & !core_pin & core_state != C_RESET
==>
begin
  core_pin := true;
end;

rule "core enters reset"
  core_pin & core_state != C_RESET
==>
begin
  core_state := C_RESET;
  flush_ack := false;
  if !CORE_RESET_SEEN_FIRST then
    busy := false;
  endif;
  undefine core_operation;
  if !RESULT_KEPT then
    undefine result;
  endif;
  reset_slices();
  tidy();
end;

-- The slave needs busy low in two cycles running to end a transfer and
-- tests the core reset first, so busy cleared by the reset is never seen
-- before the reset itself.
rule "reset clears busy"
  core_state = C_RESET & busy
  & (!CORE_RESET_SEEN_FIRST | !core_up_seen)
==>
begin
  busy := false;
end;

rule "release core reset"
  core_pin & core_state = C_RESET & !busy
==>
begin
  core_pin := false;
  core_state := C_INIT;
end;

-- Initialization takes about 260 core cycles, long enough for the fabric to
-- end a waiting transfer, for the request to settle low, and for the flush
-- and the acknowledge to pass their synchronizers.
rule "initialization ends"
  core_state = C_INIT
  & !core_up_seen
  & fabric_state != F_REQUEST & fabric_state != F_WAIT_DONE
  & !request & !request_stage & !request_seen
  & flush_stage = flush & flush_seen = flush
  & flush_ack = acknowledge() & flush_ack_seen = flush_ack
==>
begin
  core_state := C_IDLE;
end;

-- Fabric reset alone

-- The pin resets the master and, at the first edge at which it is low, the
-- slave. Either ends the transfer, and the master starts no other while the
-- pin is low.
-- The pin can fall close to that edge, so a settled slave can clear settled
-- there and miss the rise of the flush until the next edge. With FALL_SPLIT
-- the reset then finds the flush low with settled low. The slave takes a
-- drop phase only from the acknowledge still seen high, so it raises the
-- flush at the next edge all the same.
ruleset split : boolean do
  rule "assert fabric reset"
    FABRIC_RESET & resets_allowed & fabric_state != F_RESET
    & (!split | (FALL_SPLIT & FABRIC_RESET_HANDSHAKE & handshake = H_DONE))
  ==>
  begin
    fabric_pin := true;
    undefine master_transfer;
    if !isundefined(fabric_transfer) then
      active[fabric_transfer] := false;
      undefine fabric_transfer;
    endif;
    if !REQUEST_DATA_KEPT then
      undefine request_data;
    endif;
    if split & (!DROP_TOLD_BY_ACKNOWLEDGE | flush_ack_seen) then
      handshake := H_DROP;
    elsif FABRIC_RESET_HANDSHAKE & (handshake != H_DROP | !HANDSHAKE_RUNS_THROUGH_RESET) then
      handshake := H_RAISE;
      flush := true;
    endif;
    fabric_state := F_RESET;
    tidy();
  end;
endruleset;

-- The reset raises the flush at the edge at which it clears the request, and
-- a core edge can catch the new flush with the old request. Clear the request
-- in a step of its own so that the controller can sample both high.
rule "reset clears request"
  fabric_state = F_RESET & request
==>
begin
  request := false;
  tidy();
end;

-- The slave must run from the first edge at which the master, reset by the
-- same pin, can sample an address phase.
procedure slave_leaves_reset();
begin
  if FABRIC_RESET_HANDSHAKE then
    fabric_state := F_IDLE;
  else
    fabric_state := F_WAIT_BUSY;
  endif;
end;

rule "release fabric reset"
  fabric_pin & fabric_state = F_RESET & !request
==>
begin
  fabric_pin := false;
  if SLAVE_RELEASED_WITH_MASTER then
    slave_leaves_reset();
  endif;
end;

rule "slave leaves reset late"
  !fabric_pin & fabric_state = F_RESET
==>
begin
  slave_leaves_reset();
end;

rule "acknowledge seen high"
  handshake = H_RAISE & fabric_state != F_RESET & flush_ack_seen
==>
begin
  flush := false;
  if SETTLE_AFTER_ACKNOWLEDGE_FALLS then
    handshake := H_DROP;
  else
    handshake := H_DONE;
  endif;
end;

-- A reset in the drop phase raises the flush again only once the phase has
-- ended. A flush cut short can still be in the core's synchronizer, and the
-- acknowledge that it raises there later would be taken for the answer to a
-- later flush. No request is raised in the drop phase, so there is nothing
-- new to flush.
rule "acknowledge seen low"
  handshake = H_DROP & !flush_ack_seen
==>
begin
  if fabric_state = F_RESET then
    handshake := H_RAISE;
    flush := true;
  else
    handshake := H_DONE;
  endif;
end;

rule "stop resets"
  resets_allowed
==>
begin
  resets_allowed := false;
end;

-- Checks

invariant "filter holds only slices at or over threshold"
  forall p : partition_t do
    forall b : bank_t do
      part[p].filter[b] -> count[b] >= THRESHOLD
    endforall
  endforall;

invariant "credits conserved"
  forall p : partition_t do
    part[p].credits + crossbar[p].count = CREDITS
  endforall;

invariant "busy while the core holds an operation"
  (core_state = C_READ | core_state = C_HOLD | core_state = C_DRAIN | core_state = C_DONE)
  -> busy;

invariant "busy low while the core is idle"
  (core_state = C_IDLE | core_state = C_INIT) -> !busy;

invariant "filter hold only during a clear"
  filter_hold = (core_state = C_HOLD | core_state = C_DRAIN);

invariant "one transfer active at a time"
  forall t : transfer_t do
    active[t] -> (!isundefined(fabric_transfer) & fabric_transfer = t)
  endforall;

liveness "descriptors and transfers finish"
  fabric_state = F_IDLE & core_state = C_IDLE
  & forall p : partition_t do
      forall x : slot_t do
        part[p].entry[x].state = FREE
      endforall
    endforall;

-- Only the configuration with the fabric reset can reach this.
cover "transfer taken while the flush handshake runs"
  !FABRIC_RESET | (fabric_state = F_WAIT & handshake != H_DONE);
