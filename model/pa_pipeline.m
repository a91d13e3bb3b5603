-- Germander-PA release and bank pipeline

const
  BATCHES : 3;
  TAGS : 2;
  ASSEMBLERS : 2;
  REGIONS : 4;
  VERTICES : 2;
  STRAYS : 1;
  STAGING : 2;
  HEADERS : 2;
  REQUESTS : 2;
  RETIRED : 3;

  -- Fault for the negative runs, 0 for none. 1 frees regions at done alone,
  -- 2 frees a staging register at the write grant, 3 pulses done once every
  -- fetch is issued instead of returned.
  FAULT : 0;

  -- life of a batch, in order
  P_WAIT : 0;
  P_OFFERED : 1;
  P_ACCEPTED : 2;
  P_RELEASED : 3;
  P_DONE : 4;
  P_FREED : 5;

  -- fetches of one batch: its own vertices, then those of the batch before
  FETCHES : 2 * VERTICES;

type
  batch_t : 0..BATCHES-1;
  index_t : 0..BATCHES;
  tag_t : 0..TAGS-1;
  assembler_t : 0..ASSEMBLERS-1;
  region_t : 0..REGIONS-1;
  vertex_t : 0..VERTICES-1;
  count_t : 1..VERTICES;
  phase_t : P_WAIT..P_FREED;
  fetch_t : 0..FETCHES;

  regions_t : array [vertex_t] of region_t;
  mask_t : array [vertex_t] of boolean;

  info_t : record
    count : count_t;
    refs_prev : boolean;
    region : regions_t;
  end;

  window_t : record
    valid : boolean;
    complete : boolean;
    written : boolean;
    batch : batch_t;
  end;

  table_t : record
    open : boolean;
    batch : batch_t;
    arrived : mask_t;
  end;

  staged_t : record
    batch : batch_t;
    vertex : vertex_t;
    closes : boolean;
  end;

  request_t : record
    batch : batch_t;
    vertex : vertex_t;
  end;

  -- one forwarded bank operation (edges 1 and 2)
  operation_t : record
    valid : boolean;
    write : boolean;
    requester : assembler_t;
    batch : batch_t;
    vertex : vertex_t;
  end;

  retired_t : record
    batch : batch_t;
    done : boolean;
  end;

  slot_t : record
    valid : boolean;
    batch : index_t;
    vertex : vertex_t;
  end;

  pipe_t : record
    valid : boolean;
    tag : tag_t;
  end;

var
  -- front end and cluster
  offered : index_t;
  info : array [batch_t] of info_t;
  sent : array [batch_t] of mask_t;
  strays : 0..STRAYS;

  -- reorder
  window : array [tag_t] of window_t;
  head : tag_t;
  tail : tag_t;
  used : 0..TAGS;
  free : array [region_t] of boolean;
  deal : assembler_t;
  released : index_t;
  dispatch_fill : array [assembler_t] of 0..HEADERS;
  dispatch : array [assembler_t] of array [0..HEADERS-1] of batch_t;
  retired_fill : array [assembler_t] of 0..RETIRED;
  retired : array [assembler_t] of array [0..RETIRED-1] of retired_t;
  free_next : index_t;

  -- completion and done routing, source and destination registers
  complete_source : pipe_t;
  complete_target : pipe_t;
  done_source : array [assembler_t] of boolean;
  done_target : array [assembler_t] of boolean;

  -- slice return writer and banks
  table : array [tag_t] of table_t;
  staged_fill : 0..STAGING;
  staged : array [0..STAGING-1] of staged_t;
  request_source : boolean;
  request_target : boolean;
  memory : array [region_t] of slot_t;

  -- top arbiter and fetch pipeline
  pending : 0..STAGING;
  turn : assembler_t;
  queue_fill : array [assembler_t] of 0..REQUESTS;
  queue : array [assembler_t] of array [0..REQUESTS-1] of request_t;
  forwarded : operation_t;
  read_register : operation_t;

  -- assemblers
  busy : array [assembler_t] of boolean;
  current : array [assembler_t] of batch_t;
  issued : array [assembler_t] of fetch_t;
  outstanding : array [assembler_t] of fetch_t;
  expected : array [assembler_t] of 0..BATCHES+ASSEMBLERS-1;

  -- reference state for the checks
  phase : array [batch_t] of phase_t;
  owner : array [region_t] of index_t;
  parked : boolean;

-- Queries

function free_count() : 0..REGIONS;
var total : 0..REGIONS;
begin
  total := 0;
  for r : region_t do
    if free[r] then
      total := total + 1;
    end;
  end;
  return total;
end;

function all_sent(batch : batch_t) : boolean;
begin
  return forall v : vertex_t do v >= info[batch].count | sent[batch][v] end;
end;

function fetch_total(batch : batch_t) : fetch_t;
begin
  if info[batch].refs_prev & batch > 0 then
    return info[batch].count + info[batch - 1].count;
  end;
  return info[batch].count;
end;

function stray_allowed(tag : tag_t) : boolean;
begin
  return forall b : batch_t do
    b % TAGS != tag
    | phase[b] = P_WAIT
    | phase[b] >= P_RELEASED
    | (phase[b] = P_ACCEPTED & all_sent(b))
  end;
end;

function writes_on_the_way() : 0..STAGING+4;
var total : 0..STAGING+4;
begin
  total := pending;
  if request_source then total := total + 1; end;
  if request_target then total := total + 1; end;
  if forwarded.valid & forwarded.write then total := total + 1; end;
  if read_register.valid & read_register.write then total := total + 1; end;
  return total;
end;

function finished() : boolean;
begin
  return offered = BATCHES
    & (forall b : batch_t do phase[b] >= P_DONE end)
    & (forall b : batch_t do b = BATCHES - 1 | phase[b] = P_FREED end)
    & (forall a : assembler_t do !done_source[a] & !done_target[a] end);
end;

-- Reorder freeing

procedure free_regions(batch : batch_t);
begin
  for v : vertex_t do
    if v < info[batch].count then
      assert owner[info[batch].region[v]] = batch "region freed by a batch that does not own it";
      assert !free[info[batch].region[v]] "region freed twice";
      free[info[batch].region[v]] := true;
      owner[info[batch].region[v]] := BATCHES;
      undefine memory[info[batch].region[v]];
      memory[info[batch].region[v]].valid := false;
    end;
  end;
  phase[batch] := P_FREED;
end;

procedure pop_retired(assembler : assembler_t);
begin
  for i : 0..RETIRED-2 do
    if i + 1 < retired_fill[assembler] then
      retired[assembler][i] := retired[assembler][i + 1];
    end;
  end;
  retired_fill[assembler] := retired_fill[assembler] - 1;
  undefine retired[assembler][retired_fill[assembler]];
end;

-- One clock cycle. The parameters are the inputs of the cycle: a descriptor
-- offer, a return (a batch's vertex, a stray tag, or none), the connectivity
-- write of the oldest batch, and an assembler held by setup.

ruleset offer : 0..2*VERTICES; source : 0..BATCHES+TAGS; vertex : vertex_t;
        flush : boolean; hold : 0..ASSEMBLERS do
  rule "clock"
    (offer = 0 | (offered < BATCHES & (offered = 0 | phase[offered - 1] >= P_ACCEPTED)))
    & (source < BATCHES + TAGS | vertex = 0)
    & (source = BATCHES + TAGS | staged_fill < STAGING)
    & (!flush | exists t : tag_t do window[t].valid & !window[t].written end)
    & (hold = 0 | busy[hold - 1])
    & (source >= BATCHES | (phase[source] >= P_ACCEPTED & phase[source] < P_FREED & vertex < info[source].count))
    & (source >= BATCHES | !sent[source][vertex] | (strays > 0 & offered <= source + TAGS))
    & (source < BATCHES | source = BATCHES + TAGS | (strays > 0 & stray_allowed(source - BATCHES)))
  ==>
  var outstanding_start : array [assembler_t] of fetch_t;
      dispatch_start : array [assembler_t] of 0..HEADERS;
      busy_start : array [assembler_t] of boolean;
      operation : operation_t;
      slot : slot_t;
      batch : batch_t;
      next : batch_t;
      region : region_t;
      taken : 0..VERTICES;
      tag : tag_t;
      granted : boolean;
      queue_start : array [assembler_t] of 0..REQUESTS;
  begin
    -- sample the state that later stages must see as registered
    queue_start := queue_fill;
    for a : assembler_t do
      outstanding_start[a] := outstanding[a];
      dispatch_start[a] := dispatch_fill[a];
      busy_start[a] := busy[a];
    end;

    -- allocate the offered descriptor
    if offered > 0 then
      batch := offered - 1;
      if phase[batch] = P_OFFERED & used < TAGS & free_count() >= info[batch].count then
        taken := 0;
        for r : region_t do
          if free[r] & taken < info[batch].count then
            assert owner[r] = BATCHES "free region has an owner";
            info[batch].region[taken] := r;
            free[r] := false;
            owner[r] := batch;
            taken := taken + 1;
          end;
        end;
        assert tail = batch % TAGS "tag is not the descriptor count";
        assert !window[tail].valid "tag given to two batches";
        if table[tail].open then
          error "allocation for an open tag";
        end;
        window[tail].valid := true;
        window[tail].complete := false;
        window[tail].written := false;
        window[tail].batch := batch;
        table[tail].open := true;
        table[tail].batch := batch;
        for v : vertex_t do
          table[tail].arrived[v] := false;
        end;
        tail := (tail + 1) % TAGS;
        used := used + 1;
        phase[batch] := P_ACCEPTED;
      end;
    end;

    -- free the regions of the batch at the free pointer
    if free_next + 1 < BATCHES then
      batch := free_next;
      next := free_next + 1;
      if retired_fill[batch % ASSEMBLERS] > 0 then
        assert retired[batch % ASSEMBLERS][0].batch = batch "retired queues out of API order";
        if retired[batch % ASSEMBLERS][0].done then
          if FAULT = 1 then
            free_regions(batch);
            pop_retired(batch % ASSEMBLERS);
            free_next := free_next + 1;
          elsif retired_fill[next % ASSEMBLERS] > 0 then
            if retired[next % ASSEMBLERS][0].done | !info[next].refs_prev then
              free_regions(batch);
              pop_retired(batch % ASSEMBLERS);
              free_next := free_next + 1;
            end;
          end;
        end;
      end;
    end;

    -- release the head batch
    if used > 0 then
      if window[head].valid & window[head].complete & window[head].written
         & dispatch_start[deal] < HEADERS then
        batch := window[head].batch;
        assert batch = released "release out of API order";
        if retired_fill[deal] >= RETIRED then
          error "retired queue overflow";
        end;
        dispatch[deal][dispatch_fill[deal]] := batch;
        dispatch_fill[deal] := dispatch_fill[deal] + 1;
        retired[deal][retired_fill[deal]].batch := batch;
        retired[deal][retired_fill[deal]].done := false;
        retired_fill[deal] := retired_fill[deal] + 1;
        undefine window[head];
        window[head].valid := false;
        head := (head + 1) % TAGS;
        used := used - 1;
        deal := (deal + 1) % ASSEMBLERS;
        released := released + 1;
        phase[batch] := P_RELEASED;
      end;
    end;

    -- record done against the oldest retired batch of each assembler
    for a : assembler_t do
      if done_target[a] then
        granted := false;
        for i : 0..RETIRED-1 do
          if !granted & i < retired_fill[a] then
            if !retired[a][i].done then
              retired[a][i].done := true;
              granted := true;
            end;
          end;
        end;
        if !granted then
          error "done with no batch dispatched";
        end;
      end;
      done_target[a] := done_source[a];
      done_source[a] := false;
    end;

    -- record a completion
    if complete_target.valid then
      tag := complete_target.tag;
      if !window[tag].valid then
        error "complete for a free window entry";
      end;
      if window[tag].complete then
        error "complete repeated";
      end;
      window[tag].complete := true;
    end;
    complete_target := complete_source;
    undefine complete_source;
    complete_source.valid := false;

    -- bank cycle (edge 3)
    operation := read_register;
    if operation.valid & operation.write then
      if staged_fill = 0 then
        error "write grant without a staged vertex";
      end;
      batch := staged[0].batch;
      region := info[batch].region[staged[0].vertex];
      assert owner[region] = batch "slot written outside its batch's regions";
      assert phase[batch] = P_ACCEPTED "slot written while its batch is not open";
      memory[region].valid := true;
      memory[region].batch := batch;
      memory[region].vertex := staged[0].vertex;
      if staged[0].closes then
        tag := batch % TAGS;
        undefine table[tag];
        table[tag].open := false;
        complete_source.valid := true;
        complete_source.tag := tag;
      end;
      if FAULT != 2 then
        for i : 0..STAGING-2 do
          if i + 1 < staged_fill then
            staged[i] := staged[i + 1];
          end;
        end;
        staged_fill := staged_fill - 1;
        undefine staged[staged_fill];
      end;
    elsif operation.valid then
      batch := operation.batch;
      region := info[batch].region[operation.vertex];
      slot := memory[region];
      assert phase[batch] >= P_RELEASED "slot read before its batch was released";
      assert owner[region] = batch "slot read after its region was freed";
      assert slot.valid "read of a slot never written";
      assert slot.batch = batch & slot.vertex = operation.vertex "vertex read is not the one returned";
      outstanding[operation.requester] := outstanding[operation.requester] - 1;
    end;

    -- slice read register (edge 2)
    read_register := forwarded;

    -- arbiter output (edge 1), a pending write wins the cycle
    undefine forwarded;
    forwarded.valid := false;
    if pending > 0 then
      forwarded.valid := true;
      forwarded.write := true;
      pending := pending - 1;
      if FAULT = 2 then
        for i : 0..STAGING-2 do
          if i + 1 < staged_fill then
            staged[i] := staged[i + 1];
          end;
        end;
        staged_fill := staged_fill - 1;
        undefine staged[staged_fill];
      end;
    else
      granted := false;
      for step : 0..ASSEMBLERS-1 do
        if !granted & queue_start[(turn + step) % ASSEMBLERS] > 0 then
          granted := true;
          forwarded.valid := true;
          forwarded.write := false;
          forwarded.requester := (turn + step) % ASSEMBLERS;
          forwarded.batch := queue[forwarded.requester][0].batch;
          forwarded.vertex := queue[forwarded.requester][0].vertex;
          for i : 0..REQUESTS-2 do
            if i + 1 < queue_fill[forwarded.requester] then
              queue[forwarded.requester][i] := queue[forwarded.requester][i + 1];
            end;
          end;
          queue_fill[forwarded.requester] := queue_fill[forwarded.requester] - 1;
          undefine queue[forwarded.requester][queue_fill[forwarded.requester]];
          turn := (forwarded.requester + 1) % ASSEMBLERS;
        end;
      end;
    end;

    -- write requests cross to the arbiter through two registers
    if request_target then
      pending := pending + 1;
    end;
    request_target := request_source;
    request_source := false;

    -- return writer: tag check on the fourth beat
    if source < BATCHES + TAGS then
      if source < BATCHES then
        tag := source % TAGS;
        if sent[source][vertex] then
          strays := strays - 1;
        end;
        sent[source][vertex] := true;
      else
        tag := source - BATCHES;
        strays := strays - 1;
      end;
      if table[tag].open then
        batch := table[tag].batch;
        if vertex < info[batch].count & !table[tag].arrived[vertex] then
          assert source = batch "return taken as a vertex of another batch";
          table[tag].arrived[vertex] := true;
          staged[staged_fill].batch := batch;
          staged[staged_fill].vertex := vertex;
          staged[staged_fill].closes :=
            forall v : vertex_t do v >= info[batch].count | table[tag].arrived[v] end;
          staged_fill := staged_fill + 1;
          request_source := true;
        end;
      end;
    end;

    -- assemblers
    for a : assembler_t do
      if busy_start[a] then
        batch := current[a];
        if issued[a] = fetch_total(batch)
           & (outstanding_start[a] = 0 | FAULT = 3) then
          done_source[a] := true;
          busy[a] := false;
          undefine current[a];
          undefine issued[a];
          phase[batch] := P_DONE;
        elsif hold != a + 1 & issued[a] < fetch_total(batch) & queue_start[a] < REQUESTS then
          if issued[a] < info[batch].count then
            queue[a][queue_fill[a]].batch := batch;
            queue[a][queue_fill[a]].vertex := issued[a];
          else
            queue[a][queue_fill[a]].batch := batch - 1;
            queue[a][queue_fill[a]].vertex := issued[a] - info[batch].count;
          end;
          queue_fill[a] := queue_fill[a] + 1;
          issued[a] := issued[a] + 1;
          outstanding[a] := outstanding[a] + 1;
        end;
      elsif dispatch_start[a] > 0 then
        batch := dispatch[a][0];
        if batch != expected[a] then
          error "assembler got its batches out of order";
        end;
        expected[a] := expected[a] + ASSEMBLERS;
        for i : 0..HEADERS-2 do
          if i + 1 < dispatch_fill[a] then
            dispatch[a][i] := dispatch[a][i + 1];
          end;
        end;
        dispatch_fill[a] := dispatch_fill[a] - 1;
        undefine dispatch[a][dispatch_fill[a]];
        busy[a] := true;
        current[a] := batch;
        issued[a] := 0;
      end;
    end;

    -- connectivity write of the oldest unwritten batch
    if flush then
      granted := false;
      for step : 0..TAGS-1 do
        tag := (head + step) % TAGS;
        if !granted & window[tag].valid then
          if phase[window[tag].batch] = P_ACCEPTED & !window[tag].written then
            window[tag].written := true;
            granted := true;
          end;
        end;
      end;
    end;

    -- descriptor offered for the next cycle
    if offer > 0 then
      info[offered].count := (offer - 1) % VERTICES + 1;
      info[offered].refs_prev := offer > VERTICES;
      for v : vertex_t do
        sent[offered][v] := false;
      end;
      phase[offered] := P_OFFERED;
      offered := offered + 1;
    end;
  end;
end;

-- Toggle a flag once every batch is finished. The checker reports any other
-- state in which every cycle leaves the state unchanged as a deadlock.
rule "all batches finished"
  finished()
==>
begin
  parked := !parked;
end;

startstate "reset"
begin
  offered := 0;
  undefine info;
  undefine sent;
  strays := STRAYS;

  for t : tag_t do
    undefine window[t];
    window[t].valid := false;
    undefine table[t];
    table[t].open := false;
  end;
  head := 0;
  tail := 0;
  used := 0;
  for r : region_t do
    free[r] := true;
    owner[r] := BATCHES;
    undefine memory[r];
    memory[r].valid := false;
  end;
  deal := 0;
  released := 0;
  free_next := 0;
  for a : assembler_t do
    dispatch_fill[a] := 0;
    undefine dispatch[a];
    retired_fill[a] := 0;
    undefine retired[a];
    done_source[a] := false;
    done_target[a] := false;
    queue_fill[a] := 0;
    undefine queue[a];
    busy[a] := false;
    undefine current[a];
    undefine issued[a];
    outstanding[a] := 0;
    expected[a] := a;
  end;

  undefine complete_source;
  complete_source.valid := false;
  undefine complete_target;
  complete_target.valid := false;
  staged_fill := 0;
  undefine staged;
  request_source := false;
  request_target := false;
  pending := 0;
  turn := 0;
  undefine forwarded;
  forwarded.valid := false;
  undefine read_register;
  read_register.valid := false;

  for b : batch_t do
    phase[b] := P_WAIT;
  end;
  parked := false;
end;

-- Checks

invariant "every staged vertex has exactly one write on its way"
  FAULT = 2 | writes_on_the_way() = staged_fill;

invariant "free mask matches region ownership"
  forall r : region_t do free[r] = (owner[r] = BATCHES) end;

