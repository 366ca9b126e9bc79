const
  NODES: 4;
  SLOTS: 2;
  EDGES: 4;
  ENTRIES: 3;
  STAGES: 3;       -- threshold pipeline registers after the commit

type
  node_t: 0..NODES-1;
  bank_t: 0..1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..1;
  entry_t: 0..ENTRIES-1;
  stage_t: 0..STAGES-1;
  size_t: 1..NODES;
  rank_t: 0..3;
  count_t: 0..EDGES;

  word_t: record
    parent: node_t;
    size: size_t;
    rank: rank_t;
  end;

  lane_state_t: enum {IDLE, REQUEST, WAIT, FOUND};

  lane_r: record
    state: lane_state_t;
    node: node_t;
    start: node_t;
    delay: 0..2;
    deep: boolean;
    compress: boolean;
    size: size_t;
    rank: rank_t;
    pending: boolean;
  end;

  slot_r: record
    busy: boolean;
    seq: 0..EDGES-1;
    accept: boolean;
    slow: boolean;
    lane: array [lane_t] of lane_r;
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
    pending: boolean;
    dirty: boolean;
    hold: 0..1;
  end;

  commit_bc_r: record
    valid: boolean;
    loser: node_t;
    winner: node_t;
    size: size_t;
    rank: rank_t;
    pending: boolean;
  end;

  thr_r: record
    valid: boolean;
    node: node_t;
    size: size_t;
    entry: entry_t;
  end;

  machine_t: record
    memory: array [node_t] of word_t;
    slot: array [slot_t] of slot_r;
    access: array [bank_t] of access_r;
    macro: array [bank_t] of read_r;
    data: array [bank_t] of read_r;
    table: array [entry_t] of entry_r;
    commit_bc: commit_bc_r;
    thr_bc: thr_r;
    thr_pipe: array [stage_t] of thr_r;
    fetched: count_t;
    committed: count_t;
    reference: array [node_t] of node_t;
  end;

var
  m: machine_t;

-- HELPERS

function bank_of(n: node_t): bank_t;
begin
  return n % 2;
end;

function view(var s: machine_t; n: node_t): word_t;
var
  w: word_t;
begin
  w := s.memory[n];
  for e: entry_t do
    if s.table[e].valid then
      if s.table[e].node = n then
        w := s.table[e].word;
      end;
    end;
  end;
  return w;
end;

function view_size(var s: machine_t; n: node_t): size_t;
var
  w: word_t;
begin
  w := view(s, n);
  return w.size;
end;

function view_rank(var s: machine_t; n: node_t): rank_t;
var
  w: word_t;
begin
  w := view(s, n);
  return w.rank;
end;

function view_root(var s: machine_t; n: node_t): node_t;
var
  r: node_t;
  w: word_t;
begin
  r := n;
  for i: node_t do
    w := view(s, r);
    r := w.parent;
  end;
  w := view(s, r);
  assert w.parent = r "cycle in the node words";
  return r;
end;

function memory_root(var s: machine_t; n: node_t): node_t;
var
  r: node_t;
begin
  r := n;
  for i: node_t do
    r := s.memory[r].parent;
  end;
  assert s.memory[r].parent = r "cycle in the banks";
  return r;
end;

function component_size(var s: machine_t; n: node_t): size_t;
var
  c: 0..NODES;
begin
  c := 0;
  for i: node_t do
    if s.reference[i] = s.reference[n] then
      c := c + 1;
    end;
  end;
  return c;
end;

procedure clear_lane(var l: lane_r);
begin
  undefine l;
  l.state := IDLE;
end;

procedure clear_slot(var s: slot_r);
begin
  undefine s;
  s.busy := false;
  for l: lane_t do
    clear_lane(s.lane[l]);
  end;
end;

procedure reset_machine(var s: machine_t);
begin
  undefine s;
  for n: node_t do
    s.memory[n].parent := n;
    s.memory[n].size := 1;
    s.memory[n].rank := 0;
    s.reference[n] := n;
  end;
  for i: slot_t do
    clear_slot(s.slot[i]);
  end;
  for b: bank_t do
    s.access[b].valid := false;
    s.macro[b].valid := false;
    s.data[b].valid := false;
  end;
  for e: entry_t do
    s.table[e].valid := false;
  end;
  s.commit_bc.valid := false;
  s.thr_bc.valid := false;
  for t: stage_t do
    s.thr_pipe[t].valid := false;
  end;
  s.fetched := 0;
  s.committed := 0;
end;

-- A clean entry holds a root word equal to the bank's and may be dropped at any time.
function clean(var s: machine_t; e: entry_t): boolean;
begin
  if !s.table[e].valid then
    return false;
  end;
  return !s.table[e].dirty & !s.table[e].pending & s.table[e].hold = 0;
end;

function drained(var s: machine_t): boolean;
begin
  if s.committed != EDGES then
    return false;
  end;
  for e: entry_t do
    if s.table[e].valid & !clean(s, e) then
      return false;
    end;
  end;
  for t: stage_t do
    if s.thr_pipe[t].valid then
      return false;
    end;
  end;
  for b: bank_t do
    if s.access[b].valid | s.macro[b].valid | s.data[b].valid then
      return false;
    end;
  end;
  return !s.commit_bc.valid & !s.thr_bc.valid;
end;

-- Write a root's new word into the table: update the node's entry, else take a free one, else a clean one.
procedure table_write(var old: machine_t; var nxt: machine_t; var taken: array [entry_t] of boolean;
                      n: node_t; w: word_t; pending: boolean; var where: entry_t);
var
  done: boolean;
begin
  done := false;
  for e: entry_t do
    if !done & old.table[e].valid then
      if old.table[e].node = n then
        where := e;
        done := true;
      end;
    end;
  end;
  for e: entry_t do
    if !done & !old.table[e].valid & !taken[e] then
      where := e;
      done := true;
    end;
  end;
  for e: entry_t do
    if !done & clean(old, e) & !taken[e] then
      where := e;
      done := true;
      nxt.table[e].hold := 0;
    end;
  end;
  assert done "no table entry";
  taken[where] := true;
  nxt.table[where].valid := true;
  nxt.table[where].node := n;
  nxt.table[where].word := w;
  nxt.table[where].pending := pending;
  nxt.table[where].dirty := true;
  if !old.table[where].valid then
    nxt.table[where].hold := 0;
  end;
end;

-- The newest node words form a forest whose trees are the committed partition.
function consistent(var s: machine_t): boolean;
var
  root: array [node_t] of node_t;
  other: node_t;
begin
  for i: node_t do
    root[i] := view_root(s, i);
    other := memory_root(s, i);
  end;
  for i: node_t do
    for j: node_t do
      if (root[i] = root[j]) != (s.reference[i] = s.reference[j]) then
        return false;
      end;
    end;
    if view_size(s, root[i]) != component_size(s, i) then
      return false;
    end;
  end;
  return true;
end;

-- START

startstate "reset"
begin
  reset_machine(m);
end;

-- ONE CLOCK CYCLE

ruleset u: node_t; v: node_t; accept: boolean; slow: boolean; arrive: boolean do
rule "cycle"
  !drained(m)
  & (arrive -> (u < v & m.fetched < EDGES))
  & (!arrive -> (u = 0 & v = 0 & !accept & !slow))
  & (arrive -> !m.slot[m.fetched % SLOTS].busy)
==>
var
  n: machine_t;
  forward: array [bank_t] of word_t;
  forward_pending: array [bank_t] of boolean;
  forward_hit: array [bank_t] of boolean;
  fill_done: boolean;
  parent_hit: boolean;
  present: boolean;
  want_read: array [slot_t] of array [lane_t] of boolean;
  want_write: array [slot_t] of array [lane_t] of boolean;
  granted: boolean;
  head: slot_t;
  s: slot_t;
  b: bank_t;
  a_root: node_t;
  b_root: node_t;
  winner: node_t;
  loser: node_t;
  stall: boolean;
  free_count: 0..ENTRIES;
  taken: array [entry_t] of boolean;
  w_word: word_t;
  l_word: word_t;
  w_entry: entry_t;
  l_entry: entry_t;
  low: node_t;
  high: node_t;
  compress_word: word_t;
begin
  n := m;
  head := m.committed % SLOTS;

  -- forwarding of returning reads
  for k: bank_t do
    forward_pending[k] := false;
    forward_hit[k] := false;
    if m.data[k].valid then
      forward[k] := m.data[k].word;
      for e: entry_t do
        if m.table[e].valid then
          if m.table[e].node = m.data[k].node then
            forward[k] := m.table[e].word;
            forward_pending[k] := m.table[e].pending;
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
    for l: lane_t do
      want_read[i][l] := false;
      want_write[i][l] := false;
      if m.slot[i].busy then
        alias lo: m.slot[i].lane[l] do
        alias ln: n.slot[i].lane[l] do
          switch lo.state
          case REQUEST:
            want_read[i][l] := true;
          case WAIT:
            if lo.delay = 0 then
              b := bank_of(lo.node);
              assert m.data[b].valid "read data missing";
              assert m.data[b].node = lo.node "read data of another node";
              if forward[b].parent = lo.node then
                ln.state := FOUND;
                undefine ln.delay;
                ln.size := forward[b].size;
                ln.rank := forward[b].rank;
                ln.pending := forward_pending[b];
                ln.compress := lo.deep;
              else
                if lo.node != lo.start then
                  ln.deep := true;
                end;
                ln.node := forward[b].parent;
                undefine ln.delay;
                -- a parent that the table holds as a root needs no read
                parent_hit := false;
                for e: entry_t do
                  if m.table[e].valid then
                    if m.table[e].node = forward[b].parent & m.table[e].word.parent = forward[b].parent then
                      parent_hit := true;
                      ln.state := FOUND;
                      ln.size := m.table[e].word.size;
                      ln.rank := m.table[e].word.rank;
                      ln.pending := m.table[e].pending;
                      ln.compress := ln.deep;
                    end;
                  end;
                end;
                if !parent_hit then
                  ln.state := REQUEST;
                  want_read[i][l] := true;
                end;
              end;
            else
              ln.delay := lo.delay - 1;
            end;
          case FOUND:
            want_write[i][l] := lo.compress;
            if m.commit_bc.valid & (lo.node = m.commit_bc.loser | lo.node = m.commit_bc.winner) then
              ln.node := m.commit_bc.winner;
              ln.size := m.commit_bc.size;
              ln.rank := m.commit_bc.rank;
              ln.pending := m.commit_bc.pending;
            elsif m.thr_bc.valid & lo.pending then
              if lo.node = m.thr_bc.node & lo.size = m.thr_bc.size then
                ln.pending := false;
              end;
            end;
          else
          end;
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
        if m.table[e].dirty & !m.table[e].pending & bank_of(m.table[e].node) = k then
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
      for l: lane_t do
        if !granted & want_read[s][l] then
          if bank_of(n.slot[s].lane[l].node) = k then
            granted := true;
            n.access[k].valid := true;
            n.access[k].write := false;
            n.access[k].node := n.slot[s].lane[l].node;
            n.slot[s].lane[l].state := WAIT;
            n.slot[s].lane[l].delay := 2;
          end;
        end;
        if !granted & want_write[s][l] then
          if bank_of(m.slot[s].lane[l].start) = k then
            granted := true;
            compress_word.parent := m.slot[s].lane[l].node;
            compress_word.size := 1;
            compress_word.rank := 0;
            n.access[k].valid := true;
            n.access[k].write := true;
            n.access[k].node := m.slot[s].lane[l].start;
            n.access[k].word := compress_word;
            n.slot[s].lane[l].compress := false;
          end;
        end;
      end;
    end;
  end;

  -- threshold results
  undefine n.thr_bc;
  n.thr_bc.valid := false;
  if m.thr_pipe[STAGES - 1].valid then
    alias t: m.thr_pipe[STAGES - 1] do
      if m.table[t.entry].valid then
        if m.table[t.entry].node = t.node & m.table[t.entry].pending & m.table[t.entry].word.size = t.size then
          n.table[t.entry].pending := false;
        end;
      end;
      n.thr_bc := t;
      undefine n.thr_bc.entry;
    end;
  end;
  for t: stage_t do
    if t > 0 then
      n.thr_pipe[t] := m.thr_pipe[t - 1];
    end;
  end;
  undefine n.thr_pipe[0];
  n.thr_pipe[0].valid := false;

  -- commit
  undefine n.commit_bc;
  n.commit_bc.valid := false;
  if m.slot[head].busy then
    alias hs: m.slot[head] do
    if hs.lane[0].state = FOUND & hs.lane[1].state = FOUND & !hs.lane[0].compress & !hs.lane[1].compress then
      a_root := hs.lane[0].node;
      b_root := hs.lane[1].node;
      stall := false;
      if m.commit_bc.valid then
        if a_root = m.commit_bc.loser | a_root = m.commit_bc.winner | b_root = m.commit_bc.loser | b_root = m.commit_bc.winner then
          stall := true;
        end;
      end;
      if a_root != b_root & hs.slow & (hs.lane[0].pending | hs.lane[1].pending) then
        stall := true;
      end;
      free_count := 0;
      for e: entry_t do
        if !m.table[e].valid | clean(m, e) then
          free_count := free_count + 1;
        end;
      end;
      if a_root != b_root & hs.accept & free_count < 2 then
        stall := true;
      end;
      if !stall then
        assert hs.seq = m.committed "commit out of order";
        assert a_root = view_root(m, hs.lane[0].start) "stale root at commit";
        assert b_root = view_root(m, hs.lane[1].start) "stale root at commit";
        assert hs.lane[0].size = view_size(m, a_root) "stale size at commit";
        assert hs.lane[1].size = view_size(m, b_root) "stale size at commit";
        assert hs.lane[0].rank = view_rank(m, a_root) "stale rank at commit";
        assert hs.lane[1].rank = view_rank(m, b_root) "stale rank at commit";
        assert (a_root = b_root) = (m.reference[hs.lane[0].start] = m.reference[hs.lane[1].start]) "partition differs from sequential union-find";
        if a_root != b_root & hs.accept then
          if hs.lane[0].rank > hs.lane[1].rank | (hs.lane[0].rank = hs.lane[1].rank & a_root < b_root) then
            winner := a_root;
            loser := b_root;
            w_word.rank := hs.lane[0].rank;
            l_word.size := hs.lane[1].size;
            l_word.rank := hs.lane[1].rank;
          else
            winner := b_root;
            loser := a_root;
            w_word.rank := hs.lane[1].rank;
            l_word.size := hs.lane[0].size;
            l_word.rank := hs.lane[0].rank;
          end;
          if hs.lane[0].rank = hs.lane[1].rank & w_word.rank < 3 then
            w_word.rank := w_word.rank + 1;
          end;
          w_word.parent := winner;
          w_word.size := hs.lane[0].size + hs.lane[1].size;
          l_word.parent := winner;
          -- entries of the two roots are never taken as clean victims for the other
          for e: entry_t do
            taken[e] := false;
            if m.table[e].valid then
              taken[e] := m.table[e].node = loser | m.table[e].node = winner;
            end;
          end;
          table_write(m, n, taken, loser, l_word, false, l_entry);
          table_write(m, n, taken, winner, w_word, true, w_entry);
          n.thr_pipe[0].valid := true;
          n.thr_pipe[0].node := winner;
          n.thr_pipe[0].size := w_word.size;
          n.thr_pipe[0].entry := w_entry;
          n.commit_bc.valid := true;
          n.commit_bc.loser := loser;
          n.commit_bc.winner := winner;
          n.commit_bc.size := w_word.size;
          n.commit_bc.rank := w_word.rank;
          n.commit_bc.pending := true;
          low := m.reference[hs.lane[0].start];
          high := m.reference[hs.lane[1].start];
          if high < low then
            low := m.reference[hs.lane[1].start];
            high := m.reference[hs.lane[0].start];
          end;
          for i: node_t do
            if m.reference[i] = high then
              n.reference[i] := low;
            end;
          end;
        end;
        clear_slot(n.slot[head]);
        n.committed := m.committed + 1;
      end;
    end;
    end;
  end;

  -- one read of a root a cycle fills a free entry, unless a commit writes that node now
  fill_done := false;
  for k: bank_t do
    if !fill_done & m.data[k].valid then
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
          if !fill_done & !present & !n.table[e].valid then
            fill_done := true;
            n.table[e].valid := true;
            n.table[e].node := m.data[k].node;
            n.table[e].word := forward[k];
            n.table[e].pending := false;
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

  -- new edge
  if arrive then
    s := m.fetched % SLOTS;
    n.slot[s].busy := true;
    n.slot[s].seq := m.fetched;
    n.slot[s].accept := accept;
    n.slot[s].slow := slow;
    for l: lane_t do
      alias ln: n.slot[s].lane[l] do
        ln.state := REQUEST;
        if l = 0 then
          ln.node := u;
        else
          ln.node := v;
        end;
        ln.start := ln.node;
        ln.deep := false;
        ln.compress := false;
      end;
    end;
    n.fetched := m.fetched + 1;
  end;

  m := n;
end;
end;

-- END OF A RUN

rule "check and restart"
  drained(m)
==>
begin
  for i: node_t do
    for j: node_t do
      assert (memory_root(m, i) = memory_root(m, j)) = (m.reference[i] = m.reference[j]) "final partition differs";
    end;
    assert m.memory[memory_root(m, i)].size = component_size(m, i) "final region size differs";
  end;
  reset_machine(m);
end;

-- PROPERTIES

invariant "node words form a forest that matches the committed partition"
  consistent(m);
