-- Edge store gather and write pipeline

const
  BANKS : 3;
  WORDS : 2;
  BYTES : 2;
  THRESHOLD : 4;
  BYPASS : 1;
  DELAY_TAKEN : 1;
  COMMIT_IN_G2 : 1;
  MERGE_AHEAD : 1;
  GATHERS : 1;
  MAX_STALL : 15;

type
  bank_t : 0..BANKS-1;
  word_t : 0..WORDS-1;
  byte_t : 0..BYTES-1;
  count_t : 0..BANKS;
  stall_t : 0..MAX_STALL;
  kind_t : enum { NONE, GATHER, NEW };
  entry_state_t : enum { EMPTY, PENDING, COMMITTED };
  stage_t : enum { IDLE, COMPOSE, G2, G3, G4, G5 };

  -- A flag is true when that copy of a vertex holds its last written value
  flags_t : array [byte_t] of boolean;

  edge_t : record
    kind : kind_t;
    word : word_t;
    byte : byte_t;
  end;

  block_t : array [bank_t] of edge_t;

  entry_t : record
    state : entry_state_t;
    word : word_t;
    data : flags_t;
  end;

var
  memory : array [bank_t] of array [word_t] of flags_t;
  entry : array [bank_t] of entry_t;

  g1_ready : boolean;

  stage : stage_t;
  compose_next : count_t;
  pipe : block_t;
  taken_valid : boolean;
  taken_bank : bank_t;
  read_data : array [bank_t] of flags_t;

  -- The commit planned for this cycle, and the entries that will be pending
  -- when the next cycle starts, from which the next commit is planned
  commit_planned : boolean;
  commit_bank : bank_t;
  candidate : array [bank_t] of boolean;

  allowed_stall : count_t;
  stall : stall_t;

function pending_count() : count_t;
var
  count : count_t;
begin
  count := 0;
  for b : bank_t do
    if entry[b].state = PENDING then
      count := count + 1;
    end;
  end;
  return count;
end;

function same_word(b : bank_t; w : word_t) : boolean;
begin
  if entry[b].state = EMPTY then
    return false;
  end;
  return entry[b].word = w;
end;

procedure clear_pipe();
begin
  stage := IDLE;
  undefine compose_next;
  undefine pipe;
  undefine read_data;
  taken_valid := false;
  undefine taken_bank;
end;

procedure cycle(plan : boolean; p : bank_t);
var
  word : flags_t;
  departs : boolean;
  commit : boolean;
  c : bank_t;
  merged : array [bank_t] of boolean;
begin
  -- Check the planned commit against the entries
  if commit_planned then
    if entry[commit_bank].state != PENDING then
      error "the write port commits an entry that is not pending";
    end;
  elsif pending_count() > 0 & (COMMIT_IN_G2 = 1 | stage != G2) then
    error "a pending entry waits through a cycle without a commit";
  end;

  commit := commit_planned;
  c := 0;
  if commit_planned then
    c := commit_bank;
  end;

  -- Read the banks of the gather
  if stage = G2 then
    for b : bank_t do
      if pipe[b].kind != NONE then
        if commit & b = c then
          if DELAY_TAKEN = 1 then
            taken_valid := true;
            taken_bank := b;
          else
            -- The port writes this cycle, so the read returns nothing usable
            for y : byte_t do
              read_data[b][y] := false;
            end;
          end;
        else
          read_data[b] := memory[b][pipe[b].word];
        end;
      end;
    end;
  elsif stage = G3 & taken_valid then
    if commit & c = taken_bank then
      error "commit collides with the delayed read of the taken bank";
    end;
    read_data[taken_bank] := memory[taken_bank][pipe[taken_bank].word];
  end;

  -- Commit one pending entry
  if commit then
    memory[c][entry[c].word] := entry[c].data;
    entry[c].state := COMMITTED;
  end;

  -- Compare with the write buffer, then merge new vertices
  for b : bank_t do
    merged[b] := false;
  end;
  if stage = G5 then
    for b : bank_t do
      if pipe[b].kind != NONE then
        word := read_data[b];
        if BYPASS = 1 & same_word(b, pipe[b].word) then
          word := entry[b].data;
        end;

        if pipe[b].kind = GATHER then
          assert word[pipe[b].byte] "gather returned a stale vertex";
        else
          if entry[b].state = PENDING & entry[b].word != pipe[b].word then
            error "merge into a pending entry of another word";
          end;
          memory[b][pipe[b].word][pipe[b].byte] := false;
          word[pipe[b].byte] := true;
          entry[b].state := PENDING;
          entry[b].word := pipe[b].word;
          entry[b].data := word;
          merged[b] := true;
        end;
      end;
    end;

    if pending_count() > THRESHOLD then
      allowed_stall := pending_count() - THRESHOLD;
    else
      allowed_stall := 0;
    end;
  end;

  -- Let the block in G1 leave
  departs := false;
  if g1_ready & (stage = IDLE | stage = G5) then
    if pending_count() <= THRESHOLD then
      departs := true;
    else
      stall := stall + 1;
      assert stall <= allowed_stall "block waits at G1 longer than the pending entries take to commit";
    end;
  end;

  -- Advance the stages
  switch stage
    case G2:
      stage := G3;
    case G3:
      stage := G4;
      taken_valid := false;
      undefine taken_bank;
    case G4:
      stage := G5;
    case G5:
      clear_pipe();
  end;

  -- The leaving block chooses its edges before the next cycle
  if departs then
    clear_pipe();
    stage := COMPOSE;
    compose_next := 0;
    g1_ready := false;
    stall := 0;
  end;

  -- Plan the next commit, and add the entries that become pending in it
  -- The block now in G5 merges in the next cycle. With MERGE_AHEAD = 0 its
  -- merges join only after the merge, and with COMMIT_IN_G2 = 0 nothing is
  -- planned for a G2 cycle.
  if plan & (COMMIT_IN_G2 = 1 | stage != COMPOSE) then
    candidate[p] := false;
    commit_planned := true;
    commit_bank := p;
  else
    commit_planned := false;
    undefine commit_bank;
  end;
  for b : bank_t do
    if MERGE_AHEAD = 1 then
      if stage = G5 then
        if pipe[b].kind = NEW then
          candidate[b] := true;
        end;
      end;
    elsif merged[b] then
      candidate[b] := true;
    end;
  end;
end;

startstate "reset"
begin
  for b : bank_t do
    for w : word_t do
      for y : byte_t do
        memory[b][w][y] := true;
      end;
    end;
    entry[b].state := EMPTY;
    undefine entry[b].word;
    undefine entry[b].data;
  end;
  g1_ready := false;
  clear_pipe();
  commit_planned := false;
  undefine commit_bank;
  for b : bank_t do
    candidate[b] := false;
  end;
  allowed_stall := 0;
  stall := 0;
end;

-- Clock cycles. Each commits the entry planned in the cycle before and plans
-- the next commit from any candidate, which covers the design's order (banks
-- of the blocks in G1 and G2 first, then the lowest bank).
ruleset p : bank_t do
  rule "cycle that plans a commit"
    stage != COMPOSE & candidate[p]
  ==>
  begin
    cycle(true, p);
  end;
end;

rule "cycle that plans no commit"
  stage != COMPOSE & forall b : bank_t do !candidate[b] end
==>
begin
  cycle(false, 0);
end;

-- Record arrival
rule "record arrives"
  !g1_ready
==>
begin
  g1_ready := true;
end;

procedure next_edge();
begin
  if compose_next = BANKS - 1 then
    stage := G2;
    undefine compose_next;
  else
    compose_next := compose_next + 1;
  end;
end;

rule "edge without vertex"
  stage = COMPOSE
==>
begin
  pipe[compose_next].kind := NONE;
  undefine pipe[compose_next].word;
  undefine pipe[compose_next].byte;
  next_edge();
end;

ruleset k : kind_t; w : word_t; y : byte_t do
  rule "edge with vertex"
    stage = COMPOSE & k != NONE & (k = NEW | GATHERS = 1)
  ==>
  begin
    pipe[compose_next].kind := k;
    pipe[compose_next].word := w;
    pipe[compose_next].byte := y;
    next_edge();
  end;
end;

-- Properties
invariant "every last written vertex is in memory or a pending entry"
  forall b : bank_t do
    forall w : word_t do
      forall y : byte_t do
        memory[b][w][y]
        | (entry[b].state = PENDING & entry[b].word = w & entry[b].data[y])
      end
    end
  end;

invariant "memory equals the shadow when the pipeline is empty"
  (!g1_ready & stage = IDLE & pending_count() = 0)
  ->
  forall b : bank_t do
    forall w : word_t do
      forall y : byte_t do
        memory[b][w][y]
      end
    end
  end;

liveness "the pipeline can drain"
  !g1_ready & stage = IDLE & pending_count() = 0;
