-- Germander-PA message ordering

const
  BATCHES : 4;
  TAGS : 2;
  SLICES : 2;
  ASSEMBLERS : 2;
  REGIONS : 4;
  VERTICES : 2;
  DEPTH : 2;
  STRAYS : 1;

  -- Fault for the negative runs, 0 for none. 1 frees regions at done alone,
  -- 2 frees them at the next release whatever its refs_prev, 3 lets a cluster
  -- repeat a vertex after its tag has been given again, 4 sends entries that
  -- name the batch before while refs_prev is clear.
  FAULT : 0;

  -- life of a batch, in order
  P_WAIT : 0;
  P_OFFERED : 1;
  P_ALLOCATED : 2;
  P_ACCEPTED : 3;
  P_RELEASED : 4;
  P_DONE : 5;
  P_FREED : 6;

type
  batch_t : 0..BATCHES-1;
  index_t : 0..BATCHES;
  turn_t : 0..BATCHES+ASSEMBLERS-1;
  tag_t : 0..TAGS-1;
  slice_t : scalarset(SLICES);
  assembler_t : 0..ASSEMBLERS-1;
  region_t : 0..REGIONS-1;
  vertex_t : 0..VERTICES-1;
  count_t : 1..VERTICES;
  fill_t : 0..DEPTH;
  position_t : 0..DEPTH-1;

  -- one slot per region, so vertex v lives in region[v]
  regions_t : array [vertex_t] of region_t;
  mask_t : array [vertex_t] of boolean;

  phase_t : P_WAIT..P_FREED;
  retire_t : enum { R_NONE, R_RELEASED, R_DONE, R_FREED };

  descriptor_t : record
    slice : slice_t;
    count : count_t;
    refs_prev : boolean;
  end;

  -- batch fields are ghost data that travel with a message for the checks
  alloc_t : record
    tag : tag_t;
    region : regions_t;
    count : count_t;
    batch : batch_t;
  end;

  header_t : record
    batch : batch_t;
    slice : slice_t;
    region : regions_t;
    count : count_t;
    reads_prev : boolean;
    prev_slice : slice_t;
    prev_region : regions_t;
  end;

  alloc_link_t : record
    fill : fill_t;
    entry : array [position_t] of alloc_t;
  end;

  tag_link_t : record
    fill : fill_t;
    entry : array [position_t] of tag_t;
  end;

  header_link_t : record
    fill : fill_t;
    entry : array [position_t] of header_t;
  end;

  window_t : record
    valid : boolean;
    complete : boolean;
    written : boolean;
    batch : batch_t;
    slice : slice_t;
    region : regions_t;
    count : count_t;
    refs_prev : boolean;
    prev_slice : slice_t;
    prev_region : regions_t;
  end;

  retired_t : record
    state : retire_t;
    slice : slice_t;
    region : regions_t;
    count : count_t;
    refs_prev : boolean;
  end;

  table_t : record
    open : boolean;
    batch : batch_t;
    region : regions_t;
    count : count_t;
    arrived : mask_t;
  end;

  slot_t : record
    valid : boolean;
    batch : index_t;
    vertex : vertex_t;
  end;

var
  -- front end and clusters
  offered : index_t;
  descriptor : array [batch_t] of descriptor_t;
  sent : array [batch_t] of mask_t;
  strays : 0..STRAYS;

  -- reorder
  waiting_ack : boolean;
  window : array [tag_t] of window_t;
  head : tag_t;
  tail : tag_t;
  used : 0..TAGS;
  free : array [slice_t] of array [region_t] of boolean;
  last_valid : boolean;
  last_slice : slice_t;
  last_region : regions_t;
  deal : assembler_t;
  released : index_t;
  retired : array [batch_t] of retired_t;
  done_next : array [assembler_t] of turn_t;

  -- links
  alloc_link : array [slice_t] of alloc_link_t;
  ack_link : array [slice_t] of fill_t;
  complete_link : array [slice_t] of tag_link_t;
  dispatch_link : array [assembler_t] of header_link_t;
  done_link : array [assembler_t] of fill_t;

  -- slices
  table : array [slice_t] of array [tag_t] of table_t;
  memory : array [slice_t] of array [region_t] of slot_t;

  -- assemblers
  expected : array [assembler_t] of turn_t;

  -- reference state for the checks
  phase : array [batch_t] of phase_t;
  owner : array [slice_t] of array [region_t] of index_t;
  tag_owner : array [tag_t] of index_t;

-- Link procedures

procedure push_alloc(var link : alloc_link_t; message : alloc_t);
begin
  assert link.fill < DEPTH "alloc link overflow";
  link.entry[link.fill] := message;
  link.fill := link.fill + 1;
end;

procedure pop_alloc(var link : alloc_link_t);
begin
  for i : position_t do
    if i + 1 < link.fill then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.fill := link.fill - 1;
  undefine link.entry[link.fill];
end;

procedure push_tag(var link : tag_link_t; tag : tag_t);
begin
  assert link.fill < DEPTH "tag link overflow";
  link.entry[link.fill] := tag;
  link.fill := link.fill + 1;
end;

procedure pop_tag(var link : tag_link_t);
begin
  for i : position_t do
    if i + 1 < link.fill then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.fill := link.fill - 1;
  undefine link.entry[link.fill];
end;

procedure push_header(var link : header_link_t; message : header_t);
begin
  assert link.fill < DEPTH "dispatch link overflow";
  link.entry[link.fill] := message;
  link.fill := link.fill + 1;
end;

procedure pop_header(var link : header_link_t);
begin
  for i : position_t do
    if i + 1 < link.fill then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.fill := link.fill - 1;
  undefine link.entry[link.fill];
end;

-- Queries

function free_count(slice : slice_t) : 0..REGIONS;
var total : 0..REGIONS;
begin
  total := 0;
  for r : region_t do
    if free[slice][r] then
      total := total + 1;
    end;
  end;
  return total;
end;

function all_sent(batch : batch_t) : boolean;
begin
  return forall v : vertex_t do v >= descriptor[batch].count | sent[batch][v] end;
end;

-- A stray return is dropped only if no batch of that cluster can hold the
-- tag, so the clusters send one only while that holds.
function stray_allowed(slice : slice_t; tag : tag_t) : boolean;
begin
  return forall b : batch_t do
    b % TAGS != tag
    | phase[b] = P_WAIT
    | descriptor[b].slice != slice
    | phase[b] >= P_RELEASED
    | (phase[b] = P_ACCEPTED & all_sent(b))
  end;
end;

-- A repeat of a vertex is dropped only while its tag has not been given
-- again, so it must reach the core before the descriptor that reuses the tag.
function repeat_allowed(batch : batch_t) : boolean;
begin
  return FAULT = 3 | offered <= batch + TAGS;
end;

function finished() : boolean;
begin
  return offered = BATCHES
    & (forall b : batch_t do phase[b] = P_DONE | phase[b] = P_FREED end)
    & (forall b : batch_t do b = BATCHES - 1 | phase[b] = P_FREED end);
end;

-- Slice return writer

procedure slice_return(slice : slice_t; tag : tag_t; vertex : vertex_t; source : index_t);
var region : region_t;
begin
  if table[slice][tag].open
     & vertex < table[slice][tag].count
     & !table[slice][tag].arrived[vertex] then
    -- check the write against the owner of the region
    region := table[slice][tag].region[vertex];
    assert source = table[slice][tag].batch "return written into another batch";
    assert owner[slice][region] = table[slice][tag].batch "slot written outside its batch's regions";
    assert phase[table[slice][tag].batch] = P_ACCEPTED "slot written while its batch is not open";
    memory[slice][region].valid := true;
    memory[slice][region].batch := source;
    memory[slice][region].vertex := vertex;
    table[slice][tag].arrived[vertex] := true;

    -- close the tag once every vertex is written
    if forall v : vertex_t do v >= table[slice][tag].count | table[slice][tag].arrived[v] end then
      push_tag(complete_link[slice], tag);
      undefine table[slice][tag];
      table[slice][tag].open := false;
    end;
  end;
end;

-- Regions of a batch go back to the free mask

procedure free_regions(batch : batch_t);
var slice : slice_t;
begin
  slice := retired[batch].slice;
  for v : vertex_t do
    if v < retired[batch].count then
      assert owner[slice][retired[batch].region[v]] = batch "region freed by a batch that does not own it";
      assert !free[slice][retired[batch].region[v]] "region freed twice";
      free[slice][retired[batch].region[v]] := true;
      owner[slice][retired[batch].region[v]] := BATCHES;
      undefine memory[slice][retired[batch].region[v]];
      memory[slice][retired[batch].region[v]].valid := false;
    end;
  end;
  undefine retired[batch];
  retired[batch].state := R_FREED;
  undefine sent[batch];
  phase[batch] := P_FREED;
end;

-- Front end

ruleset slice : slice_t; count : count_t; refs_prev : boolean do
  rule "descriptor offered"
    offered < BATCHES
    & (offered = 0 | phase[offered - 1] >= P_ACCEPTED)
  ==>
  begin
    descriptor[offered].slice := slice;
    descriptor[offered].count := count;
    descriptor[offered].refs_prev := refs_prev;
    for v : vertex_t do
      sent[offered][v] := false;
    end;
    phase[offered] := P_OFFERED;
    offered := offered + 1;
  end;
end;

-- Reorder intake

rule "allocation sent"
  offered > 0
  & phase[offered - 1] = P_OFFERED
  & !waiting_ack
  & used < TAGS
  & free_count(descriptor[offered - 1].slice) >= descriptor[offered - 1].count
  & alloc_link[descriptor[offered - 1].slice].fill < DEPTH
==>
var batch : batch_t;
    slice : slice_t;
    message : alloc_t;
    taken : 0..VERTICES;
begin
  batch := offered - 1;
  slice := descriptor[batch].slice;

  -- take the lowest free regions
  taken := 0;
  for r : region_t do
    if free[slice][r] & taken < descriptor[batch].count then
      assert owner[slice][r] = BATCHES "free region has an owner";
      message.region[taken] := r;
      free[slice][r] := false;
      owner[slice][r] := batch;
      taken := taken + 1;
    end;
  end;

  -- give the tail tag
  assert tail = batch % TAGS "tag is not the descriptor count";
  assert tag_owner[tail] = BATCHES "tag given to two batches";
  tag_owner[tail] := batch;
  message.tag := tail;
  message.count := descriptor[batch].count;
  message.batch := batch;

  -- record the window entry
  window[tail].valid := true;
  window[tail].complete := false;
  window[tail].written := false;
  window[tail].batch := batch;
  window[tail].slice := slice;
  window[tail].region := message.region;
  window[tail].count := descriptor[batch].count;
  window[tail].refs_prev := descriptor[batch].refs_prev;
  if last_valid then
    window[tail].prev_slice := last_slice;
    window[tail].prev_region := last_region;
  end;
  last_valid := true;
  last_slice := slice;
  last_region := message.region;

  tail := (tail + 1) % TAGS;
  used := used + 1;
  waiting_ack := true;
  phase[batch] := P_ALLOCATED;
  push_alloc(alloc_link[slice], message);
end;

ruleset slice : slice_t do
  rule "acknowledge received, last beat taken"
    ack_link[slice] > 0
  ==>
  var batch : batch_t;
  begin
    ack_link[slice] := ack_link[slice] - 1;
    if !waiting_ack then
      error "acknowledge with no allocation outstanding";
    end;
    batch := offered - 1;
    if descriptor[batch].slice != slice then
      error "acknowledge from the wrong slice";
    end;
    waiting_ack := false;
    -- The staging register flushes the last connectivity word a cycle later.
    -- That delay is in the pipeline model, so the message model takes it as
    -- written with the last beat.
    window[batch % TAGS].written := true;
    phase[batch] := P_ACCEPTED;
  end;
end;

ruleset slice : slice_t do
  rule "complete received"
    complete_link[slice].fill > 0
  ==>
  var tag : tag_t;
  begin
    tag := complete_link[slice].entry[0];
    pop_tag(complete_link[slice]);
    if !window[tag].valid then
      error "complete for a free window entry";
    end;
    if window[tag].slice != slice | window[tag].complete then
      error "complete not expected for this tag";
    end;
    window[tag].complete := true;
  end;
end;

-- Release

rule "batch released"
  used > 0
  & window[head].complete
  & window[head].written
  & dispatch_link[deal].fill < DEPTH
==>
var batch : batch_t;
    header : header_t;
begin
  batch := window[head].batch;
  assert batch = released "release out of API order";
  assert phase[batch] = P_ACCEPTED "released batch was not accepted";

  header.batch := batch;
  header.slice := window[head].slice;
  header.region := window[head].region;
  header.count := window[head].count;
  header.reads_prev := (window[head].refs_prev | FAULT = 4) & batch > 0;
  if batch > 0 then
    header.prev_slice := window[head].prev_slice;
    header.prev_region := window[head].prev_region;
  end;
  push_header(dispatch_link[deal], header);

  retired[batch].state := R_RELEASED;
  retired[batch].slice := window[head].slice;
  retired[batch].region := window[head].region;
  retired[batch].count := window[head].count;
  retired[batch].refs_prev := window[head].refs_prev;

  undefine window[head];
  window[head].valid := false;
  tag_owner[head] := BATCHES;
  head := (head + 1) % TAGS;
  used := used - 1;
  deal := (deal + 1) % ASSEMBLERS;
  released := released + 1;
  phase[batch] := P_RELEASED;
end;

ruleset assembler : assembler_t do
  rule "done received"
    done_link[assembler] > 0
  ==>
  var batch : turn_t;
  begin
    done_link[assembler] := done_link[assembler] - 1;

    -- match the oldest retired batch of this assembler
    batch := done_next[assembler];
    if batch >= BATCHES then
      error "done with no batch dispatched";
    end;
    if retired[batch].state != R_RELEASED then
      error "done with no batch dispatched";
    end;
    retired[batch].state := R_DONE;
    done_next[assembler] := batch + ASSEMBLERS;

    if FAULT = 1 then
      free_regions(batch);
    end;
  end;
end;

-- Region freeing

ruleset batch : batch_t do
  rule "regions freed"
    FAULT != 1
    & retired[batch].state = R_DONE
    & batch + 1 < BATCHES
  ==>
  begin
    if retired[batch + 1].state = R_DONE | retired[batch + 1].state = R_FREED then
      free_regions(batch);
    elsif retired[batch + 1].state = R_RELEASED & (!retired[batch + 1].refs_prev | FAULT = 2) then
      free_regions(batch);
    end;
  end;
end;

-- Slices

ruleset slice : slice_t do
  rule "allocation recorded"
    alloc_link[slice].fill > 0
    & ack_link[slice] < DEPTH
  ==>
  var message : alloc_t;
  begin
    message := alloc_link[slice].entry[0];
    pop_alloc(alloc_link[slice]);
    if table[slice][message.tag].open then
      error "allocation for an open tag";
    end;
    table[slice][message.tag].open := true;
    table[slice][message.tag].batch := message.batch;
    table[slice][message.tag].region := message.region;
    table[slice][message.tag].count := message.count;
    for v : vertex_t do
      table[slice][message.tag].arrived[v] := false;
    end;
    ack_link[slice] := ack_link[slice] + 1;
  end;
end;

-- Cluster returns

ruleset batch : batch_t; vertex : vertex_t do
  rule "vertex returned"
    phase[batch] = P_ACCEPTED
    & vertex < descriptor[batch].count
    & !sent[batch][vertex]
    & complete_link[descriptor[batch].slice].fill < DEPTH
  ==>
  begin
    sent[batch][vertex] := true;
    slice_return(descriptor[batch].slice, batch % TAGS, vertex, batch);
  end;

  rule "vertex returned again"
    strays > 0
    & phase[batch] >= P_ACCEPTED
    & phase[batch] < P_FREED
    & vertex < descriptor[batch].count
    & sent[batch][vertex]
    & repeat_allowed(batch)
    & complete_link[descriptor[batch].slice].fill < DEPTH
  ==>
  begin
    strays := strays - 1;
    slice_return(descriptor[batch].slice, batch % TAGS, vertex, batch);
  end;
end;

ruleset slice : slice_t; tag : tag_t; vertex : vertex_t do
  rule "return for an unknown tag"
    strays > 0
    & stray_allowed(slice, tag)
  ==>
  begin
    strays := strays - 1;
    slice_return(slice, tag, vertex, BATCHES);
  end;
end;

-- Assemblers

ruleset assembler : assembler_t do
  rule "batch assembled"
    dispatch_link[assembler].fill > 0
    & done_link[assembler] < DEPTH
  ==>
  var header : header_t;
      slot : slot_t;
      previous : batch_t;
      holder : index_t;
  begin
    header := dispatch_link[assembler].entry[0];
    pop_header(dispatch_link[assembler]);
    if header.batch != expected[assembler] then
      error "assembler got its batches out of order";
    end;
    expected[assembler] := expected[assembler] + ASSEMBLERS;

    -- fetch the batch's own vertices
    for v : vertex_t do
      if v < header.count then
        slot := memory[header.slice][header.region[v]];
        assert phase[header.batch] >= P_RELEASED "slot read before its batch was released";
        assert owner[header.slice][header.region[v]] = header.batch "slot read outside its batch's regions";
        assert slot.valid "read of a slot never written";
        assert slot.batch = header.batch & slot.vertex = v "vertex read is not the one returned";
      end;
    end;

    -- fetch the back references
    if header.reads_prev then
      previous := header.batch - 1;
      for v : vertex_t do
        if v < descriptor[previous].count then
          slot := memory[header.prev_slice][header.prev_region[v]];
          holder := owner[header.prev_slice][header.prev_region[v]];
          assert holder = BATCHES | phase[holder] >= P_RELEASED "slot read before its batch was released";

          -- The vertex is unspecified when refs_prev is clear, so only its
          -- slot is checked.
          if descriptor[header.batch].refs_prev then
            assert holder = previous "back reference to a freed region";
            assert slot.valid "back reference to a slot never written";
            assert slot.batch = previous & slot.vertex = v "back reference read a reused slot";
          end;
        end;
      end;
    end;

    phase[header.batch] := P_DONE;
    done_link[assembler] := done_link[assembler] + 1;
  end;
end;

-- End of the run

rule "all batches finished"
  finished()
==>
begin
end;

startstate "reset"
begin
  offered := 0;
  undefine descriptor;
  undefine sent;
  strays := STRAYS;

  waiting_ack := false;
  for t : tag_t do
    undefine window[t];
    window[t].valid := false;
    tag_owner[t] := BATCHES;
  end;
  head := 0;
  tail := 0;
  used := 0;
  last_valid := false;
  undefine last_slice;
  undefine last_region;
  deal := 0;
  released := 0;
  for b : batch_t do
    undefine retired[b];
    retired[b].state := R_NONE;
    phase[b] := P_WAIT;
  end;
  for a : assembler_t do
    done_next[a] := a;
    expected[a] := a;
    undefine dispatch_link[a];
    dispatch_link[a].fill := 0;
    done_link[a] := 0;
  end;

  for s : slice_t do
    undefine alloc_link[s];
    alloc_link[s].fill := 0;
    ack_link[s] := 0;
    undefine complete_link[s];
    complete_link[s].fill := 0;
    for r : region_t do
      free[s][r] := true;
      owner[s][r] := BATCHES;
      undefine memory[s][r];
      memory[s][r].valid := false;
    end;
    for t : tag_t do
      undefine table[s][t];
      table[s][t].open := false;
    end;
  end;
end;

-- Checks

invariant "free mask matches region ownership"
  forall s : slice_t do forall r : region_t do
    free[s][r] = (owner[s][r] = BATCHES)
  end end;

invariant "window count matches the live tags"
  used = (tail + TAGS - head) % TAGS
  | (used = TAGS & head = tail);

liveness "every batch done and its regions returned"
  finished();
