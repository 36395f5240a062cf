const
  CLUSTERS: 2;
  LANES: 2;
  BUCKET_DEPTH: 2;
  WORDS: 2;
  CREDITS: 2;
  SEQUENCES: 2;

  -- design rules, each changed by one variant run
  SAME_LANE_MAY_QUEUE_CLUSTER: false;
  READ_IN_FLIGHT_BLOCKS_CLUSTER: true;
  COUNTER_TAKES_BOTH_RETURNS: true;

  -- inputs that a shorter run may turn off
  REGISTER_ACCESSES: true;
  DROPPED_WORDS: true;

type
  cluster_t: 0..CLUSTERS-1;
  lane_t: 0..LANES-1;
  bank_t: 0..LANES-1;
  sequence_t: 0..SEQUENCES-1;
  word_index_t: 0..WORDS-1;
  credit_t: 0..CREDITS;
  depth_t: 0..BUCKET_DEPTH;

  -- a record as it sits in a bucket; its cluster is the bucket's
  entry_t: record
    sequence: sequence_t;
    bank: bank_t;
  end;

  held_record_t: record
    full: boolean;
    cluster: cluster_t;
    entry: entry_t;
  end;

  current_t: record
    full: boolean;
    cluster: cluster_t;
    sequence: sequence_t;
    bank: bank_t;
    word: word_index_t;
  end;

  word_t: record
    valid: boolean;
    cluster: cluster_t;
    sequence: sequence_t;
    word: word_index_t;
    last: boolean;
  end;

  bucket_t: record
    count: depth_t;
    entry: array [0..BUCKET_DEPTH-1] of entry_t;
  end;

  read_t: record
    valid: boolean;
    lane: lane_t;
    cluster: cluster_t;
    entry: entry_t;
  end;

var
  -- bucket sorter and dispatcher
  bucket: array [cluster_t] of bucket_t;
  bucket_read: read_t;

  -- fan-out lanes
  current: array [lane_t] of current_t;
  next: array [lane_t] of held_record_t;

  -- bank arbiters
  priority: array [bank_t] of lane_t;

  -- bank read and sec-ded stages, then the cluster port register
  bank_stage: array [lane_t] of word_t;
  port_stage: array [lane_t] of word_t;

  -- credit counters and the clusters
  counter: array [cluster_t] of credit_t;
  held: array [cluster_t] of credit_t;

  -- checker
  created: array [cluster_t] of sequence_t;
  expect_sequence: array [cluster_t] of sequence_t;
  expect_word: array [cluster_t] of word_index_t;

function lane_holds(l: lane_t; c: cluster_t): boolean;
begin
  return (current[l].full & current[l].cluster = c) |
         (next[l].full & next[l].cluster = c) |
         (READ_IN_FLIGHT_BLOCKS_CLUSTER & bucket_read.valid & bucket_read.lane = l & bucket_read.cluster = c);
end;

function lane_free(l: lane_t): boolean;
begin
  return !next[l].full & !(bucket_read.valid & bucket_read.lane = l);
end;

-- the lane that would take the head record of bucket c, or LANES for none
function dispatch_lane(c: cluster_t): 0..LANES;
var owner: 0..LANES;
begin
  if bucket[c].count = 0 then
    return LANES;
  end;
  owner := LANES;
  for l: lane_t do
    if lane_holds(l, c) then
      owner := l;
    end;
  end;
  if owner != LANES then
    if SAME_LANE_MAY_QUEUE_CLUSTER & lane_free(owner) &
       forall other: lane_t do other = owner | !lane_holds(other, c) end then
      return owner;
    end;
    return LANES;
  end;
  for l: lane_t do
    if lane_free(l) then
      return l;
    end;
  end;
  return LANES;
end;

procedure check_word(w: word_t);
var c: cluster_t;
begin
  c := w.cluster;
  if w.sequence != expect_sequence[c] | w.word != expect_word[c] then
    error "word out of order, repeated or lost";
  end;
  if w.last then
    expect_sequence[c] := (expect_sequence[c] + 1) % SEQUENCES;
    expect_word[c] := 0;
  else
    expect_word[c] := expect_word[c] + 1;
  end;
end;

function drained(): boolean;
begin
  return !bucket_read.valid &
    (forall c: cluster_t do
       bucket[c].count = 0 & counter[c] = CREDITS & expect_sequence[c] = created[c] & expect_word[c] = 0
     end) &
    (forall l: lane_t do !current[l].full & !next[l].full end);
end;

function in_flight(c: cluster_t): 0..2 * LANES;
var n: 0..2 * LANES;
begin
  n := 0;
  for l: lane_t do
    if bank_stage[l].valid & bank_stage[l].cluster = c then
      n := n + 1;
    end;
    if port_stage[l].valid & port_stage[l].cluster = c then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
end;

startstate "reset"
begin
  for c: cluster_t do
    undefine bucket[c];
    bucket[c].count := 0;
    counter[c] := CREDITS;
    held[c] := 0;
    created[c] := 0;
    expect_sequence[c] := 0;
    expect_word[c] := 0;
  end;
  undefine bucket_read;
  bucket_read.valid := false;
  for l: lane_t do
    undefine current[l];
    current[l].full := false;
    undefine next[l];
    next[l].full := false;
    clear_word(bank_stage[l]);
    clear_word(port_stage[l]);
  end;
  for b: bank_t do
    priority[b] := 0;
  end;
end;

-- one rule is one clock cycle; the parameters are the inputs of that cycle.
-- arrival 0 is none, else it encodes cluster and first bank. a record for a
-- full bucket is not offered, which covers the input fifo's head-of-line wait.
-- register_bank LANES is no register access, drop LANES is no dropped word,
-- pick CLUSTERS is no bucket read.
ruleset arrival: 0..CLUSTERS*LANES;
        register_bank: 0..LANES;
        credit_mask: 0..3;
        drop: 0..LANES;
        pick: 0..CLUSTERS do
rule "clock cycle"
  (arrival = 0 | bucket[(arrival - 1) % CLUSTERS].count < BUCKET_DEPTH) &
  (REGISTER_ACCESSES | register_bank = LANES) &
  (drop = LANES | (DROPPED_WORDS & bank_stage[drop].valid)) &
  (forall c: cluster_t do ((credit_mask >> c) & 1) = 0 | held[c] > 0 end) &
  (pick = CLUSTERS -> forall c: cluster_t do dispatch_lane(c) = LANES end) &
  (pick != CLUSTERS -> dispatch_lane(pick) != LANES)
==>
var
  grant: array [lane_t] of boolean;
  winner: 0..LANES;
  returned: array [cluster_t] of 0..2;
  reserved: array [cluster_t] of 0..1;
  target: 0..LANES;
  finishing: boolean;
  code: 0..CLUSTERS*LANES;
  c: cluster_t;
  incoming: held_record_t;
  read_lane: 0..LANES;
  read_entry: entry_t;
  quiet: boolean;
  bucket_before: array [cluster_t] of bucket_t;
  read_before: read_t;
  current_before: array [lane_t] of current_t;
  next_before: array [lane_t] of held_record_t;
  bank_stage_before: array [lane_t] of word_t;
  port_stage_before: array [lane_t] of word_t;
  counter_before: array [cluster_t] of credit_t;
  held_before: array [cluster_t] of credit_t;
begin
  -- with no input and every credit returned at once, a cycle that changes
  -- nothing in a busy pipeline is a deadlock; arbiter pointers move only on a
  -- grant, so a livelock would also have to change nothing
  quiet := arrival = 0 & register_bank = LANES & drop = LANES &
           forall c: cluster_t do (((credit_mask >> c) & 1) = 1) = (held[c] > 0) end;
  if quiet then
    bucket_before := bucket;
    read_before := bucket_read;
    current_before := current;
    next_before := next;
    bank_stage_before := bank_stage;
    port_stage_before := port_stage;
    counter_before := counter;
    held_before := held;
  end;

  -- dispatcher decision on this cycle's registers
  read_lane := LANES;
  undefine read_entry;
  if pick != CLUSTERS then
    read_lane := dispatch_lane(pick);
    read_entry := bucket[pick].entry[0];
  end;

  -- bank arbitration
  for l: lane_t do
    grant[l] := false;
  end;
  for b: bank_t do
    if register_bank != b then
      winner := LANES;
      for k: lane_t do
        if winner = LANES then
          alias l: (priority[b] + k) % LANES do
            if current[l].full & current[l].bank = b & counter[current[l].cluster] > 0 then
              winner := l;
            end;
          end;
        end;
      end;
      if winner != LANES then
        grant[winner] := true;
        priority[b] := (winner + 1) % LANES;
      end;
    end;
  end;

  -- scatter collision check at the port register
  for l: lane_t do
    for k: lane_t do
      if l < k & port_stage[l].valid & port_stage[k].valid & port_stage[l].cluster = port_stage[k].cluster then
        error "two lanes drive one cluster port";
      end;
    end;
  end;

  -- cluster port and credit return
  for c: cluster_t do
    returned[c] := 0;
    reserved[c] := 0;
    if ((credit_mask >> c) & 1) = 1 then
      returned[c] := 1;
      held[c] := held[c] - 1;
    end;
  end;
  for l: lane_t do
    if port_stage[l].valid then
      if held[port_stage[l].cluster] = CREDITS then
        error "more beats outstanding than credits";
      end;
      held[port_stage[l].cluster] := held[port_stage[l].cluster] + 1;
    end;
  end;

  -- sec-ded stage into the port register
  for l: lane_t do
    port_stage[l] := bank_stage[l];
    if bank_stage[l].valid then
      check_word(bank_stage[l]);
      if drop = l then
        returned[bank_stage[l].cluster] := returned[bank_stage[l].cluster] + 1;
        clear_word(port_stage[l]);
      end;
    end;
  end;

  -- granted words enter the bank read stage
  for l: lane_t do
    clear_word(bank_stage[l]);
    if grant[l] then
      bank_stage[l].valid := true;
      bank_stage[l].cluster := current[l].cluster;
      bank_stage[l].sequence := current[l].sequence;
      bank_stage[l].word := current[l].word;
      bank_stage[l].last := current[l].word = WORDS - 1;
      reserved[current[l].cluster] := 1;
    end;
  end;

  -- credit counters
  for c: cluster_t do
    if !COUNTER_TAKES_BOTH_RETURNS & returned[c] = 2 then
      returned[c] := 1;
    end;
    if counter[c] + returned[c] - reserved[c] > CREDITS then
      error "credit counter passes its reset value";
    end;
    counter[c] := counter[c] + returned[c] - reserved[c];
  end;

  -- lanes advance, then take the returning bucket read
  undefine incoming;
  incoming.full := false;
  target := LANES;
  if bucket_read.valid then
    incoming.full := true;
    incoming.cluster := bucket_read.cluster;
    incoming.entry := bucket_read.entry;
    target := bucket_read.lane;
  end;
  for l: lane_t do
    finishing := !current[l].full | (grant[l] & current[l].word = WORDS - 1);
    if grant[l] & !finishing then
      current[l].word := current[l].word + 1;
      current[l].bank := (current[l].bank + 1) % LANES;
    end;
    if finishing then
      undefine current[l];
      current[l].full := false;
      if next[l].full then
        current[l].full := true;
        current[l].cluster := next[l].cluster;
        current[l].sequence := next[l].entry.sequence;
        current[l].bank := next[l].entry.bank;
        current[l].word := 0;
        undefine next[l];
        next[l].full := false;
      end;
    end;
    if target = l then
      if !current[l].full then
        current[l].full := true;
        current[l].cluster := incoming.cluster;
        current[l].sequence := incoming.entry.sequence;
        current[l].bank := incoming.entry.bank;
        current[l].word := 0;
      else
        if next[l].full then
          error "bucket read returned to a full lane";
        end;
        next[l] := incoming;
      end;
    end;
  end;

  -- dispatcher reads one bucket head, visible to the lane next cycle
  undefine bucket_read;
  bucket_read.valid := false;
  if pick != CLUSTERS then
    bucket_read.valid := true;
    bucket_read.cluster := pick;
    bucket_read.lane := read_lane;
    bucket_read.entry := read_entry;
  end;

  -- bucket write, full judged at the start of the cycle, then the read pops
  if arrival != 0 then
    code := arrival - 1;
    c := code % CLUSTERS;
    alias b: bucket[c] do
      b.entry[b.count].bank := code / CLUSTERS;
      b.entry[b.count].sequence := created[c];
      b.count := b.count + 1;
    end;
    created[c] := (created[c] + 1) % SEQUENCES;
  end;
  if pick != CLUSTERS then
    alias b: bucket[pick] do
      for i := 0 to BUCKET_DEPTH - 2 do
        b.entry[i] := b.entry[i + 1];
      end;
      b.count := b.count - 1;
      for i := 0 to BUCKET_DEPTH - 1 do
        if i >= b.count then
          undefine b.entry[i];
        end;
      end;
    end;
  end;

  if quiet & !drained() &
     bucket = bucket_before & bucket_read = read_before & current = current_before &
     next = next_before & bank_stage = bank_stage_before & port_stage = port_stage_before &
     counter = counter_before & held = held_before then
    error "pipeline deadlock";
  end;
end;
end;

invariant "no two lanes serve one cluster"
  forall l: lane_t do forall k: lane_t do
    l = k | !current[l].full | !current[k].full | current[l].cluster != current[k].cluster
  end end;

invariant "credits are conserved"
  forall c: cluster_t do counter[c] + held[c] + in_flight(c) = CREDITS end;
