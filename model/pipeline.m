-- Partition pipeline cycle by cycle

const
  WINDOW : 3;
  SATURATED : 3;
  DELAY_MIN : 0;
  DELAY_MAX : 3;

  -- Each of these is true in the design. Setting one to false rebuilds the
  -- model with that safeguard removed, and the run must then fail.
  LINK_TO_YOUNGEST : true;
  IGNORE_READ_WHEN_LINKED : true;
  LOAD_FROM_WRITE_REGISTER : true;
  LOWEST_COUNTS_FORWARDED : true;
  DROP_KEEPS_BASE : true;

type
  slot_t : scalarset(WINDOW);
  rank_t : 0..WINDOW-1;
  session_t : 0..1;
  length_t : 1..2;
  count_t : 0..SATURATED;
  sum_t : 0..SATURATED + 2 * (WINDOW - 1);
  delay_t : 0..DELAY_MAX;
  stage_t : enum { S_READ, S_QUEUE, S_FOLDED, S_SLICE, S_DONE, S_COMMITTED };
  response_t : enum { R_NONE, R_FORWARD, R_DROP };

  write_t : record
    valid : boolean;
    owner : slot_t;
    session : session_t;
    value : count_t;
    enable : boolean;
  end;

  gate_t : record
    lowest : sum_t;
    highest : sum_t;
  end;

  entry_t : record
    valid : boolean;
    rank : rank_t;
    session : session_t;
    length : length_t;
    stage : stage_t;
    linked : boolean;
    predecessor : slot_t;
    base_valid : boolean;
    base : count_t;
    session_over : boolean;
    forward : boolean;
    delay : delay_t;
  end;

var
  entry : array [slot_t] of entry_t;
  sram : array [session_t] of count_t;

  -- write register, loaded at commit and written two edges later
  write : write_t;

  -- bounds registered for the entry at the gate
  gate : gate_t;

  -- descriptor ready given for the next even edge and the one after
  promise_near : boolean;
  promise_far : boolean;

  slot_odd : boolean;

  -- sequential model of the session counters
  reference : array [session_t] of count_t;

-- Helpers

-- Session 1 keeps the reset threshold of all ones.
function threshold(s : session_t) : count_t;
begin
  if s = 0 then
    return 2;
  else
    return SATURATED;
  endif;
end;

function saturate(value : sum_t) : count_t;
begin
  if value > SATURATED then
    return SATURATED;
  else
    return value;
  endif;
end;

function occupancy() : 0..WINDOW;
var n : 0..WINDOW;
begin
  n := 0;
  for x : slot_t do
    if entry[x].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function response_at(k : rank_t; r0 : response_t; r1 : response_t; r2 : response_t) : response_t;
begin
  if k = 0 then
    return r0;
  elsif k = 1 then
    return r1;
  else
    return r2;
  endif;
end;

procedure free_entry(x : slot_t);
begin
  undefine entry[x];
  entry[x].valid := false;
end;

-- Start after reset

startstate
begin
  for x : slot_t do
    free_entry(x);
  endfor;
  for s : session_t do
    sram[s] := 0;
    reference[s] := 0;
  endfor;
  undefine write;
  write.valid := false;
  undefine gate;
  promise_near := false;
  promise_far := false;
  slot_odd := false;
end;

-- A slice response can come only for a waiting entry and within the delay
-- bounds, and must come once the entry has waited the longest delay.
function responses_allowed(r0 : response_t; r1 : response_t; r2 : response_t) : boolean;
var waiting : boolean;
begin
  for k : rank_t do
    waiting := false;
    for x : slot_t do
      if entry[x].valid then
        if entry[x].rank = k & entry[x].stage = S_SLICE then
          waiting := true;
          if entry[x].delay < DELAY_MIN & response_at(k, r0, r1, r2) != R_NONE then
            return false;
          endif;
          if entry[x].delay = DELAY_MAX & response_at(k, r0, r1, r2) = R_NONE then
            return false;
          endif;
        endif;
      endif;
    endfor;
    if !waiting & response_at(k, r0, r1, r2) != R_NONE then
      return false;
    endif;
  endfor;
  return true;
end;

-- One clock edge

-- The parameters are the inputs at this edge: a descriptor from the top
-- (none, or its session and length), verdict ready, and a slice response
-- for the entry of each age rank.
ruleset descriptor : 0..4; ready : boolean; r0 : response_t; r1 : response_t; r2 : response_t do
  rule "clock edge"
    (descriptor = 0 | (!slot_odd & promise_near))
    & (!ready | !slot_odd)
    & responses_allowed(r0, r1, r2)
  ==>
  var old : array [slot_t] of entry_t;
  var old_sram : array [session_t] of count_t;
  var old_write : write_t;
  var old_gate : gate_t;
  var have : boolean;
  var commit : slot_t;
  var at_gate : slot_t;
  var first : slot_t;
  var link : slot_t;
  var latest : count_t;
  var forwarded_sum : 0..4;
  var pending_sum : 0..4;
  var expected : count_t;
  var result : count_t;
  var forwarded : boolean;
  var s : session_t;
  var response : response_t;
  var arrive : boolean;
  var session : session_t;
  var length : length_t;
  var slot : slot_t;
  begin
    arrive := descriptor != 0;
    if arrive then
      session := (descriptor - 1) / 2;
      length := (descriptor - 1) % 2 + 1;
    endif;

    -- keep the state before the edge
    old := entry;
    old_sram := sram;
    old_write := write;
    old_gate := gate;

    -- load bases from the write register
    for y : slot_t do
      if old[y].valid then
        if old[y].stage != S_COMMITTED & !old[y].base_valid & (old[y].stage != S_READ | old[y].linked) then
          assert old[y].linked "entry past its read has no base and no link";
          if old[old[y].predecessor].stage = S_COMMITTED & LOAD_FROM_WRITE_REGISTER then
            assert old_write.valid & old_write.owner = old[y].predecessor
              "write register does not hold the committed predecessor";
            entry[y].base := old_write.value;
            entry[y].base_valid := true;
          endif;
        endif;
      endif;
    endfor;

    -- take slice responses
    for y : slot_t do
      if old[y].valid then
        if old[y].stage = S_SLICE then
          response := response_at(old[y].rank, r0, r1, r2);
          if response = R_NONE then
            entry[y].delay := old[y].delay + 1;
          else
            entry[y].stage := S_DONE;
            entry[y].forward := response = R_FORWARD;
            undefine entry[y].delay;
          endif;
        endif;
      endif;
    endfor;

    if !slot_odd then
      -- write the SRAM from the write register
      if old_write.valid then
        assert old[old_write.owner].valid & old[old_write.owner].stage = S_COMMITTED
          "write register owner is not a committed entry";
        if old_write.enable then
          sram[old_write.session] := old_write.value;
        endif;
        undefine write;
        write.valid := false;
      endif;

      -- commit the oldest entry
      have := false;
      for y : slot_t do
        if old[y].valid & old[y].stage != S_COMMITTED then
          if !have then
            commit := y;
            have := true;
          elsif old[y].rank < old[commit].rank then
            commit := y;
          endif;
        endif;
      endfor;
      if have & ready then
        if old[commit].stage = S_DONE then
          assert old[commit].rank = (old_write.valid ? 1 : 0) "commit out of arrival order";
          assert old[commit].base_valid "commit without a base";
          s := old[commit].session;

          -- compare with the sequential model
          assert old[commit].base = reference[s] "base differs from the sequential count";
          if old[commit].session_over then
            assert reference[s] >= threshold(s) "gate dropped a descriptor that the sequential order forwards";
          else
            assert reference[s] < threshold(s) "gate passed a descriptor that the sequential order drops";
          endif;
          forwarded := !old[commit].session_over & old[commit].forward;
          if forwarded then
            expected := saturate(reference[s] + old[commit].length);
            result := saturate(old[commit].base + old[commit].length);
          else
            expected := reference[s];
            if DROP_KEEPS_BASE then
              result := old[commit].base;
            else
              result := saturate(old[commit].base + old[commit].length);
            endif;
          endif;
          assert result = expected "committed count differs from the sequential count";
          reference[s] := expected;

          entry[commit].stage := S_COMMITTED;
          undefine entry[commit].length;
          undefine entry[commit].base;
          undefine entry[commit].base_valid;
          undefine entry[commit].session_over;
          undefine entry[commit].forward;
          write.valid := true;
          write.owner := commit;
          write.session := s;
          write.value := result;
          write.enable := forwarded;

          -- forward on the commit bus
          for y : slot_t do
            if old[y].valid then
              if old[y].stage != S_COMMITTED & !old[y].base_valid & old[y].linked then
                if old[y].predecessor = commit then
                  entry[y].base := result;
                  entry[y].base_valid := true;
                endif;
              endif;
            endif;
          endfor;
        endif;
      endif;

      -- decide at the gate
      for y : slot_t do
        if old[y].valid then
          if old[y].stage = S_FOLDED then
            if old_gate.highest < threshold(old[y].session) then
              entry[y].stage := S_SLICE;
              entry[y].session_over := false;
              entry[y].delay := 0;
            elsif old_gate.lowest >= threshold(old[y].session) then
              entry[y].stage := S_DONE;
              entry[y].session_over := true;
              entry[y].forward := false;
            else
              entry[y].stage := S_QUEUE;
            endif;
            undefine gate;
          endif;
        endif;
      endfor;

      -- take a descriptor into a free slot
      if arrive then
        have := false;
        for y : slot_t do
          if !old[y].valid then
            slot := y;
            have := true;
          endif;
        endfor;
        assert have "descriptor accepted with the window full";
        have := false;
        for y : slot_t do
          if old[y].valid then
            if old[y].session = session then
              if !have then
                link := y;
                have := true;
              elsif LINK_TO_YOUNGEST & old[y].rank > old[link].rank then
                link := y;
              elsif !LINK_TO_YOUNGEST & old[y].rank < old[link].rank then
                link := y;
              endif;
            endif;
          endif;
        endfor;
        entry[slot].valid := true;
        entry[slot].rank := 0;
        for y : slot_t do
          if old[y].valid then
            entry[slot].rank := entry[slot].rank + 1;
          endif;
        endfor;
        entry[slot].session := session;
        entry[slot].length := length;
        entry[slot].stage := S_READ;
        entry[slot].linked := have;
        entry[slot].base_valid := false;
        if have then
          entry[slot].predecessor := link;
          if old[link].stage = S_COMMITTED & LOAD_FROM_WRITE_REGISTER then
            entry[slot].base := old_write.value;
            entry[slot].base_valid := true;
          endif;
        endif;
      endif;

      promise_near := promise_far;
      promise_far := false;

    else
      -- read the SRAM
      for y : slot_t do
        if old[y].valid then
          if old[y].stage = S_READ then
            if !old[y].linked | !IGNORE_READ_WHEN_LINKED then
              entry[y].base := old_sram[old[y].session];
              entry[y].base_valid := true;
            endif;
            entry[y].stage := S_QUEUE;
          endif;
        endif;
      endfor;

      -- fold pending lengths for the first entry at the gate
      have := false;
      for y : slot_t do
        if old[y].valid then
          if old[y].stage = S_FOLDED then
            have := true;
          endif;
        endif;
      endfor;
      if !have then
        for y : slot_t do
          if old[y].valid then
            if old[y].stage = S_QUEUE then
              if !have then
                at_gate := y;
                have := true;
              elsif old[y].rank < old[at_gate].rank then
                at_gate := y;
              endif;
            endif;
          endif;
        endfor;
      else
        have := false;
      endif;
      if have then
        s := old[at_gate].session;
        forwarded_sum := 0;
        pending_sum := 0;
        latest := 0;
        have := false;
        for y : slot_t do
          if old[y].valid then
            if old[y].rank < old[at_gate].rank & old[y].session = s & old[y].stage != S_COMMITTED then
              assert old[y].stage = S_SLICE | old[y].stage = S_DONE "older entry has not passed the gate";
              if !have then
                first := y;
                have := true;
              elsif old[y].rank < old[first].rank then
                first := y;
              endif;
              if old[y].stage = S_DONE then
                if old[y].forward & LOWEST_COUNTS_FORWARDED then
                  forwarded_sum := forwarded_sum + old[y].length;
                endif;
              else
                pending_sum := pending_sum + old[y].length;
              endif;
            endif;
          endif;
        endfor;
        if have then
          assert old[first].base_valid "oldest uncommitted entry of the session has no base";
          latest := old[first].base;
        else
          assert old[at_gate].base_valid "entry at the gate has no base";
          latest := old[at_gate].base;
        endif;
        gate.lowest := latest + forwarded_sum;
        gate.highest := latest + forwarded_sum + pending_sum;
        entry[at_gate].stage := S_FOLDED;
      endif;

      -- give descriptor ready for three edges ahead
      promise_far := WINDOW - occupancy() - (promise_near ? 1 : 0) >= 1;
    endif;

    -- free the entry written at this edge
    if !slot_odd & old_write.valid then
      for y : slot_t do
        if entry[y].valid & y != old_write.owner then
          if entry[y].stage != S_COMMITTED & !entry[y].base_valid & entry[y].linked then
            assert entry[y].predecessor != old_write.owner "entry lost its predecessor before taking its base";
          endif;
          entry[y].rank := entry[y].rank - 1;
        endif;
      endfor;
      free_entry(old_write.owner);
    endif;

    -- forget links that are no longer needed
    for y : slot_t do
      if entry[y].valid then
        if entry[y].stage != S_COMMITTED & entry[y].stage != S_READ & entry[y].base_valid then
          undefine entry[y].linked;
          undefine entry[y].predecessor;
        endif;
      endif;
    endfor;

    slot_odd := !slot_odd;
  end;
endruleset;

-- Checks

invariant "write register holds the only committed entry"
  forall x : slot_t do
    (entry[x].valid & entry[x].stage = S_COMMITTED) -> (write.valid & write.owner = x)
  endforall;

invariant "sequential model matches the SRAM once the window is empty"
  (forall x : slot_t do !entry[x].valid endforall & !write.valid)
  -> forall s : session_t do sram[s] = reference[s] endforall;

liveness "window drains"
  forall x : slot_t do !entry[x].valid endforall;
