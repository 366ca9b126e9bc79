const
  NODES: 5;
  SLOTS: 3;
  ENTRIES: 3;

type
  node_t: 0..NODES-1;
  bank_t: 0..1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  size_t: 0..NODES;
  count_t: 0..NODES;

  -- size 0 marks a labelled root, whose label is then in thr
  word_t: record
    parent: node_t;
    size: size_t;
    thr: node_t;
  end;

  lane_state_t: enum {IDLE, REQUEST, WAIT, FOUND};

  slot_r: record
    state: lane_state_t;
    node: node_t;
    start: node_t;
    delay: 0..2;
    size: size_t;
    thr: node_t;
  end;

  access_r: record
    valid: boolean;
    write: boolean;
    node: node_t;
    word: word_t;
  end;

  read_r: record
    valid: boolean;
    node: node_t;
    word: word_t;
  end;

  entry_r: record
    valid: boolean;
    node: node_t;
    word: word_t;
    dirty: boolean;
    hold: 0..1;
  end;

  commit_bc_r: record
    valid: boolean;
    node: node_t;
    size: size_t;
    thr: node_t;
  end;

  machine_t: record
    memory: array [node_t] of word_t;
    slot: array [slot_t] of slot_r;
    access: array [bank_t] of access_r;
    macro: array [bank_t] of read_r;
    data: array [bank_t] of read_r;
    table: array [entry_t] of entry_r;
    commit_bc: commit_bc_r;
    fetched: count_t;
    committed: count_t;
    region: array [node_t] of node_t;
    label: array [node_t] of node_t;
  end;

var
  m: machine_t;

-- HELPERS

function bank_of(n: node_t): bank_t;
begin
  return n % 2;
end;

function root_of(var s: machine_t; n: node_t): node_t;
var
  r: node_t;
begin
  r := n;
  for i: node_t do
    r := s.memory[r].parent;
  end;
  return r;
end;

procedure clear_slot(var s: slot_r);
begin
  undefine s;
  s.state := IDLE;
end;

procedure reset_machine(var s: machine_t);
begin
  for b: bank_t do
    undefine s.access[b];
    undefine s.macro[b];
    undefine s.data[b];
    s.access[b].valid := false;
    s.macro[b].valid := false;
    s.data[b].valid := false;
  end;
  for i: slot_t do
    clear_slot(s.slot[i]);
  end;
  for e: entry_t do
    undefine s.table[e];
    s.table[e].valid := false;
  end;
  undefine s.commit_bc;
  s.commit_bc.valid := false;
  s.fetched := 0;
  s.committed := 0;
  undefine s.label;
end;

-- A clean entry holds a root word equal to the bank's and may be dropped at any time.
function clean(var s: machine_t; e: entry_t): boolean;
begin
  if !s.table[e].valid then
    return false;
  end;
  return !s.table[e].dirty & s.table[e].hold = 0;
end;

function drained(var s: machine_t): boolean;
begin
  if s.committed != NODES then
    return false;
  end;
  for e: entry_t do
    if s.table[e].valid & !clean(s, e) then
      return false;
    end;
  end;
  for b: bank_t do
    if s.access[b].valid | s.macro[b].valid | s.data[b].valid then
      return false;
    end;
  end;
  return !s.commit_bc.valid;
end;

-- START

-- Any parent function; nodes on a cycle become roots, so every forest of five nodes is reached.
ruleset p0: node_t; p1: node_t; p2: node_t; p3: node_t; p4: node_t do
startstate "forest"
  m.memory[0].parent := p0;
  m.memory[1].parent := p1;
  m.memory[2].parent := p2;
  m.memory[3].parent := p3;
  m.memory[4].parent := p4;
  for n: node_t do
    if root_of(m, n) != m.memory[root_of(m, n)].parent then
      m.memory[n].parent := n;
    end;
  end;
  for n: node_t do
    m.region[n] := n;
    m.memory[n].size := 0;
    undefine m.memory[n].thr;
  end;
  for n: node_t do
    for i: node_t do
      if root_of(m, i) = root_of(m, n) & i < m.region[n] then
        m.region[n] := i;
      end;
    end;
    m.memory[root_of(m, n)].size := m.memory[root_of(m, n)].size + 1;
    m.memory[root_of(m, n)].thr := 0;
  end;
  for n: node_t do
    if m.memory[n].parent != n then
      m.memory[n].size := 1;
      m.memory[n].thr := 0;
    end;
  end;
  reset_machine(m);
end;
end;

-- ONE CLOCK CYCLE

ruleset arrive: boolean do
rule "cycle"
  !drained(m)
  & (arrive -> (m.fetched < NODES))
  & (arrive -> m.slot[m.fetched % SLOTS].state = IDLE)
==>
var
  n: machine_t;
  forward: array [bank_t] of word_t;
  want_read: array [slot_t] of boolean;
  granted: boolean;
  head: slot_t;
  s: slot_t;
  b: bank_t;
  root: node_t;
  stall: boolean;
  free_count: 0..ENTRIES;
  done: boolean;
  where: entry_t;
  forward_hit: array [bank_t] of boolean;
  parent_hit: boolean;
  present: boolean;
begin
  n := m;
  head := m.committed % SLOTS;

  -- forwarding of returning reads
  for k: bank_t do
    forward_hit[k] := false;
    if m.data[k].valid then
      forward[k] := m.data[k].word;
      for e: entry_t do
        if m.table[e].valid then
          if m.table[e].node = m.data[k].node then
            forward[k] := m.table[e].word;
            forward_hit[k] := true;
          end;
        end;
      end;
    else
      undefine forward[k];
    end;
  end;

  -- lanes
  for i: slot_t do
    want_read[i] := false;
    alias lo: m.slot[i] do
    alias ln: n.slot[i] do
      if lo.state = REQUEST then
        want_read[i] := true;
      elsif lo.state = WAIT then
        if lo.delay = 0 then
          b := bank_of(lo.node);
          assert m.data[b].valid & m.data[b].node = lo.node "read data lost";
          undefine ln.delay;
          if forward[b].parent = lo.node then
            ln.state := FOUND;
            ln.size := forward[b].size;
            ln.thr := forward[b].thr;
          else
            ln.node := forward[b].parent;
            -- a parent that the table holds as a root needs no read
            parent_hit := false;
            for e: entry_t do
              if m.table[e].valid then
                if m.table[e].node = forward[b].parent & m.table[e].word.parent = forward[b].parent then
                  parent_hit := true;
                  ln.state := FOUND;
                  ln.size := m.table[e].word.size;
                  ln.thr := m.table[e].word.thr;
                end;
              end;
            end;
            if !parent_hit then
              ln.state := REQUEST;
              want_read[i] := true;
            end;
          end;
        else
          ln.delay := lo.delay - 1;
        end;
      elsif lo.state = FOUND then
        if m.commit_bc.valid & lo.node = m.commit_bc.node then
          ln.size := m.commit_bc.size;
          ln.thr := m.commit_bc.thr;
        end;
      end;
    end;
    end;
  end;

  -- table hold countdown
  for e: entry_t do
    if m.table[e].valid & m.table[e].hold > 0 then
      n.table[e].hold := m.table[e].hold - 1;
    end;
  end;

  -- bank arbitration: table first, then lanes oldest first
  for k: bank_t do
    granted := false;
    undefine n.access[k];
    n.access[k].valid := false;
    for e: entry_t do
      if !granted & m.table[e].valid then
        if m.table[e].dirty & bank_of(m.table[e].node) = k then
          granted := true;
          n.access[k].valid := true;
          n.access[k].write := true;
          n.access[k].node := m.table[e].node;
          n.access[k].word := m.table[e].word;
          n.table[e].dirty := false;
          n.table[e].hold := 1;
        end;
      end;
    end;
    for age: slot_t do
      s := (head + age) % SLOTS;
      if !granted & want_read[s] then
        if bank_of(n.slot[s].node) = k then
          granted := true;
          n.access[k].valid := true;
          n.access[k].write := false;
          n.access[k].node := n.slot[s].node;
          n.slot[s].state := WAIT;
          n.slot[s].delay := 2;
        end;
      end;
    end;
  end;

  -- commit: retire the head in index order, the first of a region writes its label
  undefine n.commit_bc;
  n.commit_bc.valid := false;
  if m.slot[head].state = FOUND then
    alias hs: m.slot[head] do
      root := hs.node;
      stall := m.commit_bc.valid & m.commit_bc.node = root;
      free_count := 0;
      for e: entry_t do
        if !m.table[e].valid | clean(m, e) then
          free_count := free_count + 1;
        end;
      end;
      if hs.size != 0 & free_count < 2 then
        stall := true;
      end;
      if !stall then
        assert hs.start = m.committed "retire out of order";
        if hs.size = 0 then
          n.label[hs.start] := hs.thr;
        else
          n.label[hs.start] := hs.start;
          done := false;
          for e: entry_t do
            if !done & m.table[e].valid then
              if m.table[e].node = root then
                where := e;
                done := true;
              end;
            end;
          end;
          for e: entry_t do
            if !done & !m.table[e].valid then
              where := e;
              done := true;
              n.table[e].hold := 0;
            end;
          end;
          for e: entry_t do
            if !done & clean(m, e) then
              where := e;
              done := true;
              n.table[e].hold := 0;
            end;
          end;
          n.table[where].valid := true;
          n.table[where].node := root;
          n.table[where].word.parent := root;
          n.table[where].word.size := 0;
          n.table[where].word.thr := hs.start;
          n.table[where].dirty := true;
          n.commit_bc.valid := true;
          n.commit_bc.node := root;
          n.commit_bc.size := 0;
          n.commit_bc.thr := hs.start;
        end;
        assert n.label[hs.start] = m.region[hs.start] "label is not the lowest index of the region";
        clear_slot(n.slot[head]);
        n.committed := m.committed + 1;
      end;
    end;
  end;

  -- one read of a root a cycle fills a free entry, unless a commit writes that node now
  done := false;
  for k: bank_t do
    if !done & m.data[k].valid then
      if !forward_hit[k] & forward[k].parent = m.data[k].node then
        present := false;
        for e: entry_t do
          if n.table[e].valid then
            if n.table[e].node = m.data[k].node then
              present := true;
            end;
          end;
        end;
        for e: entry_t do
          if !done & !present & !n.table[e].valid then
            done := true;
            n.table[e].valid := true;
            n.table[e].node := m.data[k].node;
            n.table[e].word := forward[k];
            n.table[e].dirty := false;
            n.table[e].hold := 0;
          end;
        end;
      end;
    end;
  end;

  -- banks: data register, macro, input register
  for k: bank_t do
    n.data[k] := m.macro[k];
    undefine n.macro[k];
    n.macro[k].valid := false;
    if m.access[k].valid then
      if m.access[k].write then
        n.memory[m.access[k].node] := m.access[k].word;
      else
        n.macro[k].valid := true;
        n.macro[k].node := m.access[k].node;
        n.macro[k].word := m.memory[m.access[k].node];
      end;
    end;
  end;

  -- next node
  if arrive then
    s := m.fetched % SLOTS;
    n.slot[s].state := REQUEST;
    n.slot[s].node := m.fetched;
    n.slot[s].start := m.fetched;
    n.fetched := m.fetched + 1;
  end;

  m := n;
end;
end;

-- END OF A RUN

rule "check and restart"
  drained(m)
==>
var
  c: size_t;
begin
  for i: node_t do
    assert m.label[i] = m.region[i] "final label differs";
  end;
  for i: node_t do
    if m.memory[i].parent = i then
      c := 0;
      for j: node_t do
        if m.region[j] = m.region[i] then
          c := c + 1;
        end;
      end;
      m.memory[i].size := c;
      m.memory[i].thr := 0;
    end;
  end;
  for e: entry_t do
    undefine m.table[e];
    m.table[e].valid := false;
  end;
  reset_machine(m);
end;

liveness "every run can finish"
  drained(m);
