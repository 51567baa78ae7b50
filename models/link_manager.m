-- link_manager pipeline, one rule per clock cycle, at 7 cells and 2 priorities

const
  NC: 7;
  -- Five even cells and two odd ones, so that the even free list can hold two words
  -- within the run time. The balance rule counts from the reset difference, as the RTL does.
  EVEN: 5;
  NQ: 2;
  MAXC: 3;
  CD: 4;
  FILL_LOW: 0;
  -- a spill takes two cells from the back while allocation may take one from the front
  SPILL_AT: 3;
  WALK_MAX: 2;
  BLOCK_AT: 3;
  WQD: 3;
  -- cycles without a cell coming free while draining before it counts as a deadlock
  STALL_MAX: 12;
  -- admission lets at most this many cells be in use, so at most this many dropped frames wait
  USE_MAX: 3;
  -- cycles in a row that allocation may be withheld while a cell is free, taken by the
  -- first cell after reset on its way through the cache
  WITHHELD_MAX: 2;
  -- fault switches, all 0 for the design: BROKEN_WALK 1 returns a dropped frame's cells
  -- to the cache of its first cell's parity, READ_FIRST 1 lets reads pass queued link
  -- writes, BROKEN_PAIR 1 drops the second cell of a refill and 2 pushes it even while a
  -- release or walker push has the cache port
  BROKEN_WALK: 0;
  READ_FIRST: 0;
  BROKEN_PAIR: 0;

type
  -- Cells differ only in their parity, which is held in the state, so the verifier may
  -- fold together states that differ only in cell names.
  cell_t: scalarset(NC);
  par_t: 0..1;
  prio_t: 0..NQ-1;
  len_t: 1..MAXC;
  idx_t: 0..MAXC-1;
  -- A job word in a frame's last cell uses nc for the next dropped frame's first cell, nf for
  -- its second, and len and q for its cell count and priority.
  word_t: record nc: cell_t; nf: cell_t; len: len_t; q: prio_t; end;
  wqe_t: record cell: cell_t; w: word_t; end;
  kind_t: enum { K_FILL, K_HEAD, K_CHAIN, K_WALK };
  own_t: enum { O_HW, O_CACHE, O_LIST, O_PAIR, O_ALLOC, O_RX, O_QUEUED, O_REL, O_WALK };
  job_t: record c0: cell_t; c1: cell_t; n: len_t; last: cell_t; q: prio_t; end;

  st_t: record
    -- parity and link word of each cell
    cpar: array[cell_t] of par_t;
    mem: array[cell_t] of word_t;

    -- free cells
    hw: array[par_t] of 0..EVEN;
    cn: array[par_t] of 0..CD;
    ce: array[par_t] of array[0..CD-1] of cell_t;
    lhead: array[par_t] of cell_t;
    llen: array[par_t] of 0..EVEN;
    pop_busy: array[par_t] of boolean;
    pair_wait: array[par_t] of boolean;
    lpair: array[par_t] of cell_t;
    alloc_v: boolean;
    alloc_c: cell_t;
    pref: par_t;
    freed: array[par_t] of boolean;
    taken: array[par_t] of boolean;
    skew: -EVEN..EVEN;
    blk: array[par_t] of boolean;

    -- link memory traffic
    wn: array[par_t] of 0..WQD;
    we: array[par_t] of array[0..WQD-1] of wqe_t;
    rv: array[par_t] of boolean;
    rk: array[par_t] of kind_t;
    rq: array[par_t] of prio_t;
    rd: array[par_t] of word_t;
    chain_busy: boolean;

    -- priority lists
    f: array[prio_t] of 0..NC;
    hc: array[prio_t] of cell_t;
    hwd: array[prio_t] of word_t;
    hv: array[prio_t] of boolean;
    hp: array[prio_t] of boolean;
    tc: array[prio_t] of cell_t;
    twd: array[prio_t] of word_t;

    -- drop walker and the chain behind it
    jcnt: 0..USE_MAX;
    jmore: boolean;
    jtail: cell_t;
    jw: word_t;
    wbusy: boolean;
    wprio: prio_t;
    wcur: cell_t;
    wnxt: cell_t;
    wnv: boolean;
    wleft: len_t;
    wrb: boolean;
    wp: par_t;

    -- cell writer registers
    rx_open: boolean;
    rx_q: prio_t;
    rx_n: 0..MAXC;
    rx_c0: cell_t;
    rx_c1: cell_t;
    rx_cur: cell_t;
    lw_v: boolean;
    lw_cell: cell_t;
    lw_nxt: cell_t;
    cm_v: boolean;
    cm_q: prio_t;
    cm_c0: cell_t;
    cm_w: word_t;
    dr_v: boolean;
    dr: job_t;

    -- dequeue
    st_v: boolean;
    st_q: prio_t;
    ds_v: boolean;
    ds_q: prio_t;
    ds_c0: cell_t;
    ds_c1: cell_t;
    ds_len: len_t;
    dq_act: boolean;
    dq_q: prio_t;
    dq_c0: cell_t;
    dq_idx: idx_t;
    dq_left: len_t;
    dq_cur: cell_t;
    dq_nxt: cell_t;
    dq_nv: boolean;
    dq_n2: cell_t;
    dq_n2v: boolean;
    dq_cr: boolean;
    dq_cc: cell_t;
    rel_v: boolean;
    rel_c: cell_t;

    -- ghost state
    drain: boolean;
    stall: 0..STALL_MAX;
    withheld: 0..WITHHELD_MAX;
    own: array[cell_t] of own_t;
    used: 0..NC;
    gq: array[cell_t] of prio_t;
    gc0: array[cell_t] of cell_t;
    gidx: array[cell_t] of idx_t;
    gfn: array[prio_t] of 0..NC;
    gfe: array[prio_t] of array[0..NC-1] of cell_t;
    gdn: 0..USE_MAX;
    gde: array[0..USE_MAX-1] of cell_t;
    gdl: array[0..USE_MAX-1] of len_t;
  end;

var
  S: st_t;

function par(c: cell_t): par_t;
begin
  return S.cpar[c];
end;

function rdw(c: cell_t): word_t;
begin
  return S.mem[c];
end;

function count_own(o: own_t; p: par_t): 0..NC;
var k: 0..NC;
begin
  k := 0;
  for c: cell_t do
    if S.own[c] = o & S.cpar[c] = p then k := k + 1; end;
  end;
  return k;
end;

-- high-water cells of a parity are all alike, so any unused one stands for the next
function hw_cell(p: par_t): cell_t;
begin
  for c: cell_t do
    if S.own[c] = O_HW & S.cpar[c] = p then return c; end;
  end;
  error "no high-water cell left";
end;

function is_free(o: own_t): boolean;
begin
  return o = O_HW | o = O_CACHE | o = O_LIST | o = O_PAIR | o = O_ALLOC;
end;

function cells_of(p: par_t): 0..EVEN;
begin
  return (p = 0 ? EVEN : NC - EVEN);
end;

-- free even cells less free odd cells
function free_diff(): -EVEN..EVEN;
var k: -EVEN..EVEN;
begin
  k := 0;
  for c: cell_t do
    if is_free(S.own[c]) then
      if S.cpar[c] = 0 then k := k + 1; else k := k - 1; end;
    end;
  end;
  return k;
end;

function fill_rsp(p: par_t): boolean;
begin
  return S.rv[p] & S.rk[p] = K_FILL;
end;

-- every free cell is named once by the high-water range, a cache, a free list, the
-- second cell of a refill or the allocation register, and no other cell is named at all
function held_once(): boolean;
var
  k: array[cell_t] of 0..NC + 4;
  h: cell_t;
  w: word_t;
  n: 0..EVEN + 1;
  done: boolean;
begin
  for c: cell_t do
    if S.own[c] = O_HW then k[c] := 1; else k[c] := 0; end;
  end;
  if S.alloc_v then k[S.alloc_c] := k[S.alloc_c] + 1; end;
  for p: par_t do
    for i: 0..CD-1 do
      if i < S.cn[p] then k[S.ce[p][i]] := k[S.ce[p][i]] + 1; end;
    end;
    if S.pair_wait[p] then k[S.lpair[p]] := k[S.lpair[p]] + 1; end;
    done := S.llen[p] = 0;
    if fill_rsp(p) then
      if !isundefined(S.rd[p].nf) then k[S.rd[p].nf] := k[S.rd[p].nf] + 1; end;
      if !done & isundefined(S.rd[p].nc) then return false; end;
      if !done then h := S.rd[p].nc; end;
    elsif !done then
      if isundefined(S.lhead[p]) then return false; end;
      h := S.lhead[p];
    end;
    n := 0;
    while !done & n < S.llen[p] do
      k[h] := k[h] + 1;
      w := S.mem[h];
      if isundefined(w.nf) then return false; end;
      k[w.nf] := k[w.nf] + 1;
      n := n + 2;
      if n < S.llen[p] then
        if isundefined(w.nc) then return false; end;
        h := w.nc;
      end;
    end;
  end;
  for c: cell_t do
    if k[c] != (is_free(S.own[c]) ? 1 : 0) then return false; end;
  end;
  return true;
end;

-- walk of a free list in pairs from its head, or from the word of a refill still in
-- flight, over distinct free cells of its parity
function list_ok(p: par_t): boolean;
var
  seen: array[cell_t] of boolean;
  h: cell_t;
  w: word_t;
  n: 0..EVEN + 1;
begin
  if S.llen[p] % 2 != 0 then return false; end;
  if S.llen[p] = 0 then return true; end;
  for x: cell_t do seen[x] := false; end;
  if fill_rsp(p) then
    if isundefined(S.rd[p].nc) then return false; end;
    h := S.rd[p].nc;
  else
    if isundefined(S.lhead[p]) then return false; end;
    h := S.lhead[p];
  end;
  n := 0;
  while n < S.llen[p] do
    if S.own[h] != O_LIST | par(h) != p | seen[h] then return false; end;
    seen[h] := true;
    w := S.mem[h];
    if isundefined(w.nf) then return false; end;
    if S.own[w.nf] != O_LIST | par(w.nf) != p | seen[w.nf] then return false; end;
    seen[w.nf] := true;
    n := n + 2;
    if n < S.llen[p] then
      if isundefined(w.nc) then return false; end;
      h := w.nc;
    end;
  end;
  return true;
end;

function free_count(): 0..NC;
var k: 0..NC;
begin
  k := 0;
  for c: cell_t do
    if is_free(S.own[c]) then
      k := k + 1;
    end;
  end;
  return k;
end;

function free_cells(): 0..NC;
begin
  return NC - S.used;
end;

function drain_start(q: prio_t): boolean;
begin
  return S.f[q] > 0 & S.hv[q] & !S.ds_v & !S.st_v & forall r: prio_t do r < q -> !(S.f[r] > 0 & S.hv[r]) end;
end;

function drain_finish(): boolean;
begin
  return S.dq_act & !S.blk[par(S.dq_cur)] & (S.dq_left >= 2 -> S.dq_nv) & (S.dq_left >= 3 -> S.dq_n2v);
end;

function free_avail(): boolean;
begin
  return S.alloc_v;
end;

-- a cell's link word as it will be once its write queue has drained
function eff(c: cell_t): word_t;
var w: word_t;
begin
  w := S.mem[c];
  for i: 0..WQD-1 do
    if i < S.wn[par(c)] then
      if S.we[par(c)][i].cell = c then w := S.we[par(c)][i].w; end;
    end;
  end;
  return w;
end;

-- Walk of the cells waiting for the walker, in the order it will return them: the frame in
-- hand, the frames chained behind it through job words in last cells, and a drop not yet
-- taken. It names every cell held for the walker once, frame by frame in drop order, and the
-- chain ends at its tail register.
function chain_ok(): boolean;
var
  seen: array[cell_t] of boolean;
  n: 0..NC;
  fr: 0..USE_MAX;
  c: cell_t;
  second: cell_t;
  left: 0..MAXC;
  w: word_t;
  here: boolean;
  first: boolean;
  done: boolean;
begin
  if S.gdn != (S.wbusy ? S.jcnt + 1 : 0) + (S.dr_v ? 1 : 0) then return false; end;
  if S.jmore != (S.jcnt > 0) then return false; end;
  if !S.wbusy & S.jcnt > 0 then return false; end;
  for x: cell_t do seen[x] := false; end;
  n := 0;
  fr := 0;

  -- the walker's frame and the chain
  if S.wbusy then
    c := S.wcur;
    left := S.wleft;
    here := true;
    first := false;
    done := false;
    while !done do
      if S.own[c] != O_WALK | seen[c] then return false; end;
      if S.gc0[c] != S.gde[fr] | S.gidx[c] != S.gdl[fr] - left then return false; end;
      seen[c] := true;
      n := n + 1;
      if left >= 2 then
        if here & S.wnv then
          c := S.wnxt;
        elsif first then
          c := second;
        elsif S.gidx[c] = 0 then
          return false;
        else
          w := eff(c);
          if isundefined(w.nc) then return false; end;
          c := w.nc;
        end;
        left := left - 1;
        first := false;
      elsif fr = S.jcnt then
        if c != S.jtail then return false; end;
        done := true;
      else
        if here & S.wnv then
          w := S.jw;
          w.nc := S.wnxt;
        else
          w := eff(c);
        end;
        if isundefined(w.nc) | isundefined(w.len) | isundefined(w.q) then return false; end;
        fr := fr + 1;
        if w.nc != S.gde[fr] | w.len != S.gdl[fr] | w.q != S.gq[w.nc] then return false; end;
        if w.len >= 2 then
          if isundefined(w.nf) then return false; end;
          second := w.nf;
        end;
        c := w.nc;
        left := w.len;
        first := true;
      end;
      here := false;
    end;
    fr := fr + 1;
  end;

  -- a drop on its way to the walker
  if S.dr_v then
    c := S.dr.c0;
    left := S.dr.n;
    if S.gdl[fr] != left | S.gde[fr] != c | S.gq[c] != S.dr.q then return false; end;
    first := true;
    done := false;
    while !done do
      if S.own[c] != O_WALK | seen[c] then return false; end;
      if S.gc0[c] != S.gde[fr] | S.gidx[c] != S.gdl[fr] - left then return false; end;
      seen[c] := true;
      n := n + 1;
      if left >= 2 then
        if first then
          c := S.dr.c1;
        else
          w := eff(c);
          if isundefined(w.nc) then return false; end;
          c := w.nc;
        end;
        left := left - 1;
        first := false;
      else
        if c != S.dr.last then return false; end;
        done := true;
      end;
    end;
  end;

  return n = count_own(O_WALK, 0) + count_own(O_WALK, 1);
end;

-- cells named by the cell writer, the frame lists, dequeue and the walker are not free
function named_in_use(): boolean;
begin
  for q: prio_t do
    if S.f[q] > 0 then
      if S.own[S.tc[q]] != O_QUEUED then return false; end;
      if S.hv[q] | S.hp[q] then
        if S.own[S.hc[q]] != O_QUEUED then return false; end;
      end;
    end;
  end;
  if S.rx_open then
    if S.own[S.rx_c0] != O_RX | S.own[S.rx_cur] != O_RX then return false; end;
  end;
  if S.cm_v then
    if S.own[S.cm_c0] != O_QUEUED then return false; end;
  end;
  if S.ds_v then
    if S.own[S.ds_c0] != O_QUEUED then return false; end;
  end;
  if S.dq_act then
    if S.own[S.dq_cur] != O_QUEUED then return false; end;
    if S.dq_nv then
      if S.own[S.dq_nxt] != O_QUEUED then return false; end;
    end;
  end;
  if S.rel_v then
    if S.own[S.rel_c] != O_REL then return false; end;
  end;
  if S.wbusy then
    if S.own[S.wcur] != O_WALK | S.own[S.jtail] != O_WALK then return false; end;
  end;
  return true;
end;

procedure wq_push(var N: st_t; c: cell_t; w: word_t);
var p: par_t;
begin
  p := par(c);
  assert N.wn[p] < WQD "write queue overflow";
  N.we[p][N.wn[p]].cell := c;
  N.we[p][N.wn[p]].w := w;
  N.wn[p] := N.wn[p] + 1;
end;

procedure cache_push(var N: st_t; p: par_t; c: cell_t);
begin
  assert N.cn[p] < CD "free-cell cache overflow";
  N.ce[p][N.cn[p]] := c;
  N.cn[p] := N.cn[p] + 1;
  N.own[c] := O_CACHE;
  undefine N.mem[c];
  undefine N.gq[c];
  undefine N.gc0[c];
  undefine N.gidx[c];
end;

procedure cache_pop_front(var N: st_t; p: par_t);
begin
  for i: 0..CD-2 do
    if i + 1 < N.cn[p] then
      N.ce[p][i] := N.ce[p][i+1];
    else
      undefine N.ce[p][i];
    end;
  end;
  undefine N.ce[p][CD-1];
  N.cn[p] := N.cn[p] - 1;
end;

procedure cache_pop_back(var N: st_t; p: par_t);
begin
  N.cn[p] := N.cn[p] - 1;
  undefine N.ce[p][N.cn[p]];
end;

startstate
var k: 0..NC;
begin
  undefine S;
  k := 0;
  for c: cell_t do
    S.cpar[c] := (k < EVEN ? 0 : 1);
    k := k + 1;
  end;
  for p: par_t do
    S.hw[p] := 0;
    S.cn[p] := 0;
    S.llen[p] := 0;
    S.pop_busy[p] := false;
    S.pair_wait[p] := false;
    S.freed[p] := false;
    S.taken[p] := false;
    S.blk[p] := false;
    S.wn[p] := 0;
    S.rv[p] := false;
  end;
  S.alloc_v := false;
  S.pref := 0;
  S.skew := 0;
  S.chain_busy := false;
  for q: prio_t do
    S.f[q] := 0;
    S.hv[q] := false;
    S.hp[q] := false;
    S.gfn[q] := 0;
  end;
  S.jcnt := 0;
  S.jmore := false;
  S.wbusy := false;
  S.rx_open := false;
  S.lw_v := false;
  S.cm_v := false;
  S.dr_v := false;
  S.st_v := false;
  S.ds_v := false;
  S.dq_act := false;
  S.dq_cr := false;
  S.rel_v := false;
  for c: cell_t do
    S.own[c] := O_HW;
  end;
  S.drain := false;
  S.stall := 0;
  S.withheld := 0;
  S.used := 0;
  S.gdn := 0;
end;

-- ra: cell writer action (0 idle, 1 allocate, 2 allocate and commit, 3 commit,
--     4 drop the frame, 5 drop it and allocate the first cell of a new frame of rq,
--     6 as 5 and commit the new frame as one cell)
-- da: dequeue action (bit 0 starts a frame of dqq, bit 1 finishes the current cell)
-- A refused cell drops its frame at once, and the writer then only discards the rest of
-- the frame, which the link manager sees as idle cycles, so refusal and a bad frame end
-- are the same choice. A new sop cuts the open frame with 5 or 6.
ruleset ra: 0..6; rq: prio_t; da: 0..3; dqq: prio_t do
rule "cycle"
  (S.drain -> (free_cells() < NC & ra = (S.rx_open ? 4 : 0) & rq = 0 &
               (da % 2 = 1) = (exists q: prio_t do drain_start(q) end) &
               ((da % 2 = 1) -> drain_start(dqq)) &
               (da >= 2) = drain_finish())) &
  (ra = 0 -> rq = 0) &
  ((ra = 1 | ra = 2) -> (free_avail() & NC - free_cells() < USE_MAX &
                         (S.rx_open -> (S.rx_n < MAXC & rq = 0)))) &
  (ra = 3 -> (S.rx_open & rq = 0)) &
  (ra = 4 -> (S.rx_open & rq = 0)) &
  (ra >= 5 -> (S.rx_open & free_avail() & NC - free_cells() < USE_MAX)) &
  ((da % 2 = 1) -> (S.f[dqq] > 0 & S.hv[dqq] & !S.ds_v & !S.st_v)) &
  ((da % 2 = 0) -> dqq = 0) &
  ((da >= 2) -> (S.dq_act & !S.blk[par(S.dq_cur)] &
                 (S.dq_left >= 2 -> S.dq_nv) &
                 (S.dq_left >= 3 -> S.dq_n2v)))
==>
var
  N: st_t;
  take: boolean;
  start: boolean;
  wr: word_t;
  c: cell_t;
  pushed: array[par_t] of boolean;
  early: array[par_t] of boolean;
  alloc_pop: array[par_t] of boolean;
  c2: cell_t;
  walk_ret: boolean;
  job_next: boolean;
  busy: array[par_t] of boolean;
  done: boolean;
  f: 0..NC;
  cmq: boolean;
  stq: boolean;
  p: par_t;
begin
  N := S;
  take := (ra = 1 | ra = 2 | ra >= 5);
  start := (da % 2 = 1);

  -- allocation withheld while a cell is free
  if free_avail() | free_count() = 0 then
    N.withheld := 0;
  else
    assert S.withheld < WITHHELD_MAX "allocation withheld while a cell is free";
    N.withheld := S.withheld + 1;
  end;

  -- read responses
  for p: par_t do
    if S.rv[p] then
      switch S.rk[p]
        case K_FILL:
          if S.llen[p] > 0 then
            N.lhead[p] := S.rd[p].nc;
          else
            undefine N.lhead[p];
          end;
        case K_HEAD:
          N.hwd[S.rq[p]] := S.rd[p];
          N.hv[S.rq[p]] := true;
        case K_CHAIN:
          N.dq_n2 := S.rd[p].nc;
          N.dq_n2v := true;
          N.dq_cr := false;
          undefine N.dq_cc;
          N.chain_busy := false;
        case K_WALK:
          assert S.wbusy & S.wrb & !S.wnv "walker read data without a read";
          N.wnxt := S.rd[p].nc;
          N.wnv := true;
          N.wrb := false;
          if S.wleft = 1 then
            N.jw := S.rd[p];
            undefine N.jw.nc;
          end;
      end;
    end;
    N.rv[p] := false;
    undefine N.rk[p];
    undefine N.rq[p];
    undefine N.rd[p];
  end;

  -- dequeue: frame start into the descriptor slot
  if start then
    N.ds_v := true;
    N.ds_q := dqq;
    N.ds_c0 := S.hc[dqq];
    N.ds_len := S.hwd[dqq].len;
    if S.hwd[dqq].len >= 2 then
      N.ds_c1 := S.hwd[dqq].nc;
    else
      undefine N.ds_c1;
    end;
    assert S.gfn[dqq] > 0 & S.gfe[dqq][0] = S.hc[dqq] "frame started out of order";
    for i: 0..NC-2 do
      if i + 1 < S.gfn[dqq] then
        N.gfe[dqq][i] := S.gfe[dqq][i+1];
      else
        undefine N.gfe[dqq][i];
      end;
    end;
    undefine N.gfe[dqq][NC-1];
    N.gfn[dqq] := S.gfn[dqq] - 1;
  end;

  -- dequeue: finish the current cell and release it
  N.rel_v := false;
  undefine N.rel_c;
  done := !S.dq_act;
  if da >= 2 then
    c := S.dq_cur;
    assert S.own[c] = O_QUEUED "dequeued cell not owned by a queue";
    assert S.gq[c] = S.dq_q & S.gc0[c] = S.dq_c0 & S.gidx[c] = S.dq_idx
      "dequeued cell is not the one enqueued, or out of order";
    N.rel_v := true;
    N.rel_c := c;
    N.own[c] := O_REL;
    if S.dq_left = 1 then
      done := true;
      N.dq_act := false;
      undefine N.dq_q; undefine N.dq_c0; undefine N.dq_idx; undefine N.dq_left;
      undefine N.dq_cur; undefine N.dq_nxt; undefine N.dq_n2;
      N.dq_nv := false;
      N.dq_n2v := false;
    else
      N.dq_cur := S.dq_nxt;
      N.dq_idx := S.dq_idx + 1;
      N.dq_left := S.dq_left - 1;
      if S.dq_left - 1 >= 2 then
        N.dq_nxt := S.dq_n2;
        N.dq_nv := true;
      else
        undefine N.dq_nxt;
        N.dq_nv := false;
      end;
      undefine N.dq_n2;
      N.dq_n2v := false;
      if S.dq_left - 1 >= 3 then
        N.dq_cr := true;
        N.dq_cc := S.dq_n2;
      end;
    end;
  end;
  if done & S.ds_v then
    N.dq_act := true;
    N.dq_q := S.ds_q;
    N.dq_c0 := S.ds_c0;
    N.dq_idx := 0;
    N.dq_left := S.ds_len;
    N.dq_cur := S.ds_c0;
    N.dq_nv := S.ds_len >= 2;
    if S.ds_len >= 2 then N.dq_nxt := S.ds_c1; end;
    N.dq_n2v := false;
    undefine N.dq_n2;
    N.dq_cr := S.ds_len >= 3;
    if S.ds_len >= 3 then N.dq_cc := S.ds_c1; else undefine N.dq_cc; end;
    if !start then
      N.ds_v := false;
      undefine N.ds_q; undefine N.ds_c0; undefine N.ds_c1; undefine N.ds_len;
    end;
  end;

  -- intra-frame link write
  if S.lw_v then
    undefine wr;
    wr.nc := S.lw_nxt;
    wq_push(N, S.lw_cell, wr);
  end;

  -- per-priority lists: commit and start
  for q: prio_t do
    cmq := S.cm_v & S.cm_q = q;
    stq := S.st_v & S.st_q = q;
    f := S.f[q];
    if cmq & !stq then
      if f = 0 then
        N.hc[q] := S.cm_c0;
        N.hwd[q] := S.cm_w;
        N.hv[q] := true;
      else
        wr := S.twd[q];
        wr.nf := S.cm_c0;
        wq_push(N, S.tc[q], wr);
        if f = 1 then
          N.hwd[q].nf := S.cm_c0;
        end;
      end;
      N.tc[q] := S.cm_c0;
      N.twd[q] := S.cm_w;
      N.f[q] := f + 1;
    elsif stq & !cmq then
      if f = 1 then
        N.hv[q] := false;
        undefine N.hc[q]; undefine N.hwd[q];
        undefine N.tc[q]; undefine N.twd[q];
      elsif f = 2 then
        N.hc[q] := S.tc[q];
        N.hwd[q] := S.twd[q];
        N.hv[q] := true;
      else
        N.hc[q] := S.hwd[q].nf;
        undefine N.hwd[q];
        N.hv[q] := false;
        N.hp[q] := true;
      end;
      N.f[q] := f - 1;
    elsif stq & cmq then
      if f = 1 then
        N.hc[q] := S.cm_c0;
        N.hwd[q] := S.cm_w;
        N.hv[q] := true;
      elsif f = 2 then
        N.hc[q] := S.tc[q];
        N.hwd[q] := S.twd[q];
        N.hwd[q].nf := S.cm_c0;
        N.hv[q] := true;
      else
        wr := S.twd[q];
        wr.nf := S.cm_c0;
        wq_push(N, S.tc[q], wr);
        N.hc[q] := S.hwd[q].nf;
        undefine N.hwd[q];
        N.hv[q] := false;
        N.hp[q] := true;
      end;
      N.tc[q] := S.cm_c0;
      N.twd[q] := S.cm_w;
    end;
  end;

  -- cache push port: release, then walker, then high-water fill, then a refill's second cell
  for p: par_t do
    pushed[p] := false;
  end;
  if S.rel_v then
    assert S.own[S.rel_c] = O_REL "released cell not in flight";
    cache_push(N, par(S.rel_c), S.rel_c);
    N.used := N.used - 1;
    pushed[par(S.rel_c)] := true;
  end;
  -- The chain's last cell stays a cycle when a drop arrives, because the drop writes its job
  -- word into that cell's link word.
  walk_ret := false;
  job_next := false;
  if S.wbusy & ((S.wleft = 1 & !S.jmore & !S.dr_v) | S.wnv) then
    p := par(S.wcur);
    if BROKEN_WALK = 1 then p := S.wp; end;
    if !pushed[p] & S.cn[p] <= WALK_MAX then
      c := S.wcur;
      assert S.own[c] = O_WALK "walker returns a cell it does not hold";
      assert S.gdn > 0 & S.gc0[c] = S.gde[0] & S.gidx[c] = S.gdl[0] - S.wleft
        "walker returns a cell out of turn";
      assert S.gq[c] = S.wprio "walker returns a cell under the wrong priority";
      walk_ret := true;
      pushed[p] := true;
      cache_push(N, p, c);
      N.used := N.used - 1;
      if S.wleft = 1 then
        for i: 0..USE_MAX-2 do
          if i + 1 < S.gdn then
            N.gde[i] := S.gde[i+1];
            N.gdl[i] := S.gdl[i+1];
          else
            undefine N.gde[i];
            undefine N.gdl[i];
          end;
        end;
        undefine N.gde[USE_MAX-1];
        undefine N.gdl[USE_MAX-1];
        N.gdn := S.gdn - 1;
      end;
      if S.wleft = 1 & S.jmore then
        -- next frame of the chain, from the job word
        job_next := true;
        N.wcur := S.wnxt;
        N.wprio := S.jw.q;
        N.wleft := S.jw.len;
        N.wnv := S.jw.len >= 2;
        if S.jw.len >= 2 then N.wnxt := S.jw.nf; else undefine N.wnxt; end;
        N.wrb := false;
        undefine N.jw;
        if BROKEN_WALK = 1 then N.wp := par(S.wnxt); end;
      elsif S.wleft = 1 then
        N.wbusy := false;
        undefine N.wcur; undefine N.wnxt; undefine N.wleft; undefine N.wp;
        undefine N.wprio; undefine N.jtail;
        N.wnv := false;
      else
        N.wcur := S.wnxt;
        N.wleft := S.wleft - 1;
        undefine N.wnxt;
        N.wnv := false;
      end;
    end;
  end;
  for p: par_t do
    early[p] := pushed[p];
  end;
  for p: par_t do
    if !pushed[p] & S.cn[p] <= FILL_LOW & S.hw[p] < cells_of(p) then
      c := hw_cell(p);
      cache_push(N, p, c);
      N.hw[p] := S.hw[p] + 1;
      pushed[p] := true;
    end;
  end;
  for p: par_t do
    if fill_rsp(p) | S.pair_wait[p] then
      if S.pair_wait[p] then
        c := S.lpair[p];
      else
        c := S.rd[p].nf;
      end;
      assert S.own[c] = O_PAIR "second cell of a refill is not the one popped";
      if BROKEN_PAIR = 1 | (BROKEN_PAIR = 2 & early[p]) then
        N.pop_busy[p] := false;
        N.pair_wait[p] := false;
        undefine N.lpair[p];
      elsif !early[p] then
        assert !pushed[p] "two pushes into one cache";
        cache_push(N, p, c);
        pushed[p] := true;
        N.pop_busy[p] := false;
        N.pair_wait[p] := false;
        undefine N.lpair[p];
      else
        N.pair_wait[p] := true;
        N.lpair[p] := c;
      end;
    end;
  end;

  -- drops: an idle walker takes the frame at once, a busy one gets it chained
  if S.dr_v then
    if !S.wbusy then
      N.wbusy := true;
      N.wprio := S.dr.q;
      N.wcur := S.dr.c0;
      N.wleft := S.dr.n;
      N.wnv := S.dr.n >= 2;
      if S.dr.n >= 2 then N.wnxt := S.dr.c1; end;
      N.wrb := false;
      if BROKEN_WALK = 1 then N.wp := par(S.dr.c0); end;
    else
      assert !S.lw_v "job word and intra-frame link write in one cycle";
      assert S.own[S.jtail] = O_WALK "job word for a cell outside the chain";
      undefine wr;
      wr.nc := S.dr.c0;
      if S.dr.n >= 2 then wr.nf := S.dr.c1; end;
      wr.len := S.dr.n;
      wr.q := S.dr.q;
      wq_push(N, S.jtail, wr);
      if !job_next then N.jcnt := S.jcnt + 1; end;
      cover "two frames chained behind the walker" S.jcnt = 1;
    end;
    N.jtail := S.dr.last;
  elsif job_next then
    N.jcnt := S.jcnt - 1;
  end;
  N.jmore := (S.dr_v & S.wbusy) | (S.jmore & !(job_next & S.jcnt = 1));
  cover "chain's last cell held for a drop"
    S.wbusy & S.wleft = 1 & !S.jmore & S.dr_v & S.cn[par(S.wcur)] <= WALK_MAX;

  -- free-cell skew, a cycle late
  N.skew := S.skew + (S.freed[0] ? 1 : 0) - (S.freed[1] ? 1 : 0)
                   - (S.taken[0] ? 1 : 0) + (S.taken[1] ? 1 : 0);
  for p: par_t do
    N.freed[p] := early[p];
    N.taken[p] := take & par(S.alloc_c) = p;
  end;

  -- allocation register, alternating parity unless one leads by two
  for p: par_t do
    alloc_pop[p] := false;
  end;
  if take then
    c := S.alloc_c;
    assert S.own[c] = O_ALLOC "allocated cell not in the allocation register";
    N.own[c] := O_RX;
    N.used := N.used + 1;
  end;
  if !S.alloc_v | take then
    p := S.pref;
    if S.cn[p] = 0 then p := 1 - p; end;
    if S.cn[p] > 0 then
      N.alloc_v := true;
      N.alloc_c := S.ce[p][0];
      N.own[S.ce[p][0]] := O_ALLOC;
      if S.skew < -1 then
        N.pref := 1;
        cover "odd parity kept while it leads" p = 1;
      elsif S.skew > 1 then
        N.pref := 0;
        cover "even parity kept while it leads" p = 0;
      else
        N.pref := 1 - p;
      end;
      cache_pop_front(N, p);
      alloc_pop[p] := true;
    else
      N.alloc_v := false;
      undefine N.alloc_c;
    end;
  end;

  -- link memory arbitration, one access per macro
  for p: par_t do
    busy[p] := false;
    if S.wn[p] > 0 & !(READ_FIRST = 1 & ((S.dq_cr & !S.chain_busy & par(S.dq_cc) = p) |
                                        exists q: prio_t do S.hp[q] & par(S.hc[q]) = p end)) then
      N.mem[S.we[p][0].cell] := S.we[p][0].w;
      for i: 0..WQD-2 do
        if i + 1 < N.wn[p] then
          N.we[p][i] := N.we[p][i+1];
        else
          undefine N.we[p][i];
        end;
      end;
      undefine N.we[p][WQD-1];
      N.wn[p] := N.wn[p] - 1;
      busy[p] := true;
    end;
  end;
  for p: par_t do
    -- spill: the top two cells in one word, the lower one as the pair
    if !busy[p] & S.cn[p] >= SPILL_AT & !S.pop_busy[p] & !early[p] then
      assert !pushed[p] "cache push during a spill";
      assert !(alloc_pop[p] & S.cn[p] < 3) "spill takes the cell being allocated";
      c := S.ce[p][S.cn[p] - 1];
      c2 := S.ce[p][S.cn[p] - 2];
      undefine wr;
      if S.llen[p] > 0 then wr.nc := S.lhead[p]; end;
      wr.nf := c2;
      N.mem[c] := wr;
      N.lhead[p] := c;
      N.llen[p] := S.llen[p] + 2;
      N.own[c] := O_LIST;
      N.own[c2] := O_LIST;
      cache_pop_back(N, p);
      cache_pop_back(N, p);
      busy[p] := true;
    end;
    -- refill: the head cell now, its pair when the read data is back
    if !busy[p] & S.cn[p] <= FILL_LOW & S.hw[p] = cells_of(p) & S.llen[p] > 0 & !S.pop_busy[p] & !early[p] then
      assert S.own[S.lhead[p]] = O_LIST "free list head not free";
      assert !pushed[p] "two pushes into one cache";
      c2 := S.mem[S.lhead[p]].nf;
      assert S.own[c2] = O_LIST "paired cell on the free list not free";
      N.rv[p] := true;
      N.rk[p] := K_FILL;
      N.rd[p] := S.mem[S.lhead[p]];
      cache_push(N, p, S.lhead[p]);
      N.own[c2] := O_PAIR;
      N.llen[p] := S.llen[p] - 2;
      N.pop_busy[p] := true;
      busy[p] := true;
    end;
    if !busy[p] & S.dq_cr & !S.chain_busy & par(S.dq_cc) = p then
      N.rv[p] := true;
      N.rk[p] := K_CHAIN;
      N.rd[p] := rdw(S.dq_cc);
      N.chain_busy := true;
      busy[p] := true;
    end;
    -- a start with two more frames behind it reads the new head at once
    if !busy[p] & S.st_v & S.f[S.st_q] >= 3 & par(S.hwd[S.st_q].nf) = p then
      N.rv[p] := true;
      N.rk[p] := K_HEAD;
      N.rq[p] := S.st_q;
      N.rd[p] := rdw(S.hwd[S.st_q].nf);
      N.hp[S.st_q] := false;
      busy[p] := true;
    end;
    for q: prio_t do
      if !busy[p] & S.hp[q] & par(S.hc[q]) = p then
        N.rv[p] := true;
        N.rk[p] := K_HEAD;
        N.rq[p] := q;
        N.rd[p] := rdw(S.hc[q]);
        N.hp[q] := false;
        busy[p] := true;
      end;
    end;
    if !busy[p] & S.wbusy & !S.wnv & (S.wleft >= 2 | S.jmore) & !S.wrb & par(S.wcur) = p then
      assert !walk_ret "walker reads the cell it returns";
      for i: 0..WQD-1 do
        if i < S.wn[p] then
          assert S.we[p][i].cell != S.wcur "walker reads a link word before it is written";
        end;
      end;
      N.rv[p] := true;
      N.rk[p] := K_WALK;
      N.rd[p] := rdw(S.wcur);
      N.wrb := true;
      busy[p] := true;
    end;
  end;

  for p: par_t do
    N.blk[p] := N.cn[p] >= BLOCK_AT;
  end;

  -- cell writer
  N.lw_v := false; undefine N.lw_cell; undefine N.lw_nxt;
  N.cm_v := false; undefine N.cm_q; undefine N.cm_c0; undefine N.cm_w;
  N.dr_v := false; undefine N.dr;
  if ra >= 4 then
    N.dr_v := true;
    N.dr.c0 := S.rx_c0;
    N.dr.n := S.rx_n;
    if S.rx_n >= 2 then N.dr.c1 := S.rx_c1; end;
    N.dr.last := S.rx_cur;
    N.dr.q := S.rx_q;
    for x: cell_t do
      if S.own[x] = O_RX then
        N.own[x] := O_WALK;
        N.gc0[x] := S.rx_c0;
      end;
    end;
    N.gde[N.gdn] := S.rx_c0;
    N.gdl[N.gdn] := S.rx_n;
    N.gdn := N.gdn + 1;
  end;
  if take then
    c := S.alloc_c;
    if !S.rx_open | ra >= 5 then
      N.rx_open := true;
      N.rx_q := rq;
      N.rx_n := 1;
      N.rx_c0 := c;
      undefine N.rx_c1;
      N.gidx[c] := 0;
      N.gq[c] := rq;
    else
      if S.rx_n = 1 then
        N.rx_c1 := c;
      else
        N.lw_v := true;
        N.lw_cell := S.rx_cur;
        N.lw_nxt := c;
      end;
      N.rx_n := S.rx_n + 1;
      N.gidx[c] := S.rx_n;
      N.gq[c] := S.rx_q;
    end;
    N.rx_cur := c;
  end;
  if ra = 2 | ra = 3 | ra = 6 then
    N.cm_v := true;
    N.cm_q := N.rx_q;
    N.cm_c0 := N.rx_c0;
    undefine N.cm_w;
    N.cm_w.len := N.rx_n;
    if N.rx_n >= 2 then N.cm_w.nc := N.rx_c1; end;
    for x: cell_t do
      if N.own[x] = O_RX then
        N.own[x] := O_QUEUED;
        N.gc0[x] := N.rx_c0;
      end;
    end;
    N.gfe[N.rx_q][N.gfn[N.rx_q]] := N.rx_c0;
    N.gfn[N.rx_q] := N.gfn[N.rx_q] + 1;
    cover "commit in the cycle of a drop" ra = 6;
  end;
  if ra = 2 | ra = 3 | ra = 4 | ra = 6 then
    N.rx_open := false;
    undefine N.rx_q; undefine N.rx_n; undefine N.rx_c0; undefine N.rx_c1; undefine N.rx_cur;
    N.rx_n := 0;
  end;

  N.st_v := start;
  if start then N.st_q := dqq; else undefine N.st_q; end;

  if S.drain then
    if N.used >= S.used then
      assert S.stall + 1 < STALL_MAX "no cell comes free while draining";
      N.stall := S.stall + 1;
    else
      N.stall := 0;
    end;
  end;

  S := N;
end;
end;

-- deadlock: from any state, with the cell writer idle and dequeue taking every frame,
-- the buffer drains to all cells free
rule "drain"
  !S.drain
==>
begin
  S.drain := true;
  S.stall := 0;
end;

-- a drained buffer goes back to normal traffic, so that the verifier does not take the
-- end of a drain for a deadlock
rule "drained"
  S.drain & free_cells() = NC
==>
begin
  S.drain := false;
  S.stall := 0;
end;

-- ownership: each free cell is counted once, on the list, cache, refill or register that
-- holds it
invariant "free list length matches owners"
  forall p: par_t do
    count_own(O_LIST, p) = S.llen[p]
  end;

invariant "cache count matches owners"
  forall p: par_t do
    count_own(O_CACHE, p) = S.cn[p]
  end;

invariant "no cell twice in a cache"
  forall p: par_t do
    forall i: 0..CD-1 do
      forall j: 0..CD-1 do
        (i < S.cn[p] & j < S.cn[p] & i != j) -> S.ce[p][i] != S.ce[p][j]
      end
    end
  end;

invariant "cache entries are free and of their parity"
  forall p: par_t do
    forall i: 0..CD-1 do
      i < S.cn[p] -> (S.own[S.ce[p][i]] = O_CACHE & par(S.ce[p][i]) = p)
    end
  end;

invariant "allocation register holds a free cell"
  (S.alloc_v -> S.own[S.alloc_c] = O_ALLOC) &
  (count_own(O_ALLOC, 0) + count_own(O_ALLOC, 1) = (S.alloc_v ? 1 : 0));

invariant "high-water cells untouched"
  forall p: par_t do
    count_own(O_HW, p) = cells_of(p) - S.hw[p]
  end;

invariant "free list walk"
  forall p: par_t do
    list_ok(p)
  end;

-- the second cell of a refill is in the read data or parked until the port is free
invariant "refill pair held"
  forall p: par_t do
    count_own(O_PAIR, p) = (S.pop_busy[p] ? 1 : 0) &
    (S.pair_wait[p] -> (S.pop_busy[p] & !fill_rsp(p) & S.own[S.lpair[p]] = O_PAIR &
                        par(S.lpair[p]) = p)) &
    (fill_rsp(p) -> (!isundefined(S.rd[p].nf) & S.own[S.rd[p].nf] = O_PAIR &
                     par(S.rd[p].nf) = p))
  end;

invariant "every free cell held exactly once"
  held_once();

invariant "free-cell skew matches the free cells"
  S.skew + (S.freed[0] ? 1 : 0) - (S.freed[1] ? 1 : 0) - (S.taken[0] ? 1 : 0) +
    (S.taken[1] ? 1 : 0) = free_diff() - cells_of(0) + cells_of(1);

invariant "cells in use counted"
  S.used = NC - free_count();

invariant "drained buffer holds every cell free"
  (S.drain & free_cells() = NC) -> (!S.jmore & !S.wbusy & !S.dr_v & !S.dq_act & !S.ds_v & !S.rel_v);

-- drop chain: every dropped cell waits once, in drop order, and only for the walker
invariant "drop chain walk"
  chain_ok();

invariant "cells in use are not free"
  named_in_use();

-- a drop never withholds a cell: allocation is offered whenever the register holds one
invariant "allocation withheld with a cell in the register"
  S.alloc_v -> free_avail();

-- paths that must stay reachable
cover "second cell of a refill parked"
  S.pair_wait[0] | S.pair_wait[1];

cover "free list of two words"
  S.llen[0] = 4 | S.llen[1] = 4;

cover "frame of three cells walked with another chained"
  S.wbusy & S.jmore & S.gdl[0] = 3;
