-- Scheduler pick pipeline, cycle by cycle

const
  NE: 3;
  NBG: 2;
  NBA: 2;
  NR: 2;

  -- one bag, so that every row competes for the same bag and offset pairs
  NBAG: 1;
  BURSTS: 2;

  -- timing in cycles, scaled down; the four-activate window holds FAW_N ACTs
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 3;
  T_RTP: 2;
  T_CCD_S: 2;
  T_CCD_L: 3;
  T_RRD_S: 2;
  T_RRD_L: 3;
  T_FAW: 5;
  FAW_N: 2;
  T_RFC: 3;

  -- refresh falls due when the environment says so, with at most OWED_MAX owed
  OWED_MAX: 1;

  -- READs of one bag and burst offset stay SEP cycles (three READ slots) apart
  SEP: 6;

  -- true: count the separation in READ commands instead of cycles
  SEP_BY_COMMANDS: false;

  -- with work pending, a READ or REFab must follow within STALL_MAX cycles,
  -- and a drain for refresh ends within DRAIN_MAX commands
  STALL_MAX: 16;
  DRAIN_MAX: NE * BURSTS + 1;

  -- design rules; set one false to see the failure that it prevents
  LOCK_STARTED: true;
  DRAIN_HOLDS_UNSTARTED: true;

type
  entry_t: scalarset(NE);
  bg_t: scalarset(NBG);
  ba_t: scalarset(NBA);
  row_t: scalarset(NR);
  bag_t: scalarset(NBAG);
  rank_t: 0..NE-1;
  off_t: 0..BURSTS-1;
  cnt_t: 0..7;
  class_t: enum { HIT, MISS, CLOSED };
  cmd_t: enum { NONE, ACT, RD, PRE, CLOSE, PREAB, REFAB };
  fsm_t: enum { NORMAL, DRAIN, FIRE_PREAB, WAIT_RP, FIRE_REFAB, WAIT_RFC };

  entry_r: record
    valid: boolean;
    bg: bg_t;
    ba: ba_t;
    row: row_t;
    bag: bag_t;
    off: off_t;
    start: off_t;
    reading: boolean;
    started: boolean;
    cls: class_t;
    rank: rank_t;
    rdy_rd: boolean;
    rdy_act: boolean;
    rdy_pre: boolean;
    done: array [off_t] of boolean;
  end;

  bank_r: record
    open: boolean;
    row: row_t;
    cnt_a: cnt_t;
    cnt_b: cnt_t;
  end;

  hist_r: record
    valid: boolean;
    bag: bag_t;
    off: off_t;
    age: cnt_t;
  end;

  dram_bank_r: record
    open: boolean;
    row: row_t;
    s_act: cnt_t;
    s_rd: cnt_t;
    s_pre: cnt_t;
  end;

var
  e: array [entry_t] of entry_r;
  b: array [bg_t] of array [ba_t] of bank_r;
  ccd_s: cnt_t;
  ccd_l: array [bg_t] of cnt_t;
  rrd: array [bg_t] of cnt_t;
  faw: array [0..FAW_N-1] of cnt_t;
  h: array [0..1] of hist_r;
  close_rdy: boolean;
  close_bg: bg_t;
  close_ba: ba_t;
  owed: 0..OWED_MAX;
  drain_cmds: 0..DRAIN_MAX;
  stall: 0..STALL_MAX;
  fsm: fsm_t;
  fsm_cnt: cnt_t;

  -- reference DRAM and rule checker
  d: array [bg_t] of array [ba_t] of dram_bank_r;
  d_rd_any: cnt_t;
  d_act_any: cnt_t;
  d_rd_bg: array [bg_t] of cnt_t;
  d_act_bg: array [bg_t] of cnt_t;
  d_faw: array [0..FAW_N-1] of cnt_t;
  d_ref: cnt_t;
  d_key: array [bag_t] of array [off_t] of cnt_t;

function sat(x: cnt_t; limit: cnt_t): cnt_t;
begin
  if x >= limit then return limit; else return x + 1; endif;
end;

function dec(x: cnt_t): cnt_t;
begin
  if x = 0 then return 0; else return x - 1; endif;
end;

function max2(x: cnt_t; y: cnt_t): cnt_t;
begin
  if x > y then return x; else return y; endif;
end;

function hist_ok(bag: bag_t; off: off_t): boolean;
begin
  for k: 0..1 do
    if h[k].valid then
      if h[k].bag = bag & h[k].off = off then
        if SEP_BY_COMMANDS then
          return false;
        elsif h[k].age + 1 < SEP then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- First offset that a row which has not read yet may start at
function first_free(bag: bag_t): off_t;
begin
  for o: off_t do
    if o <= 2 & hist_ok(bag, o) then
      return o;
    endif;
  endfor;
  return 0;
end;

function any_free(bag: bag_t): boolean;
begin
  return exists o: off_t do o <= 2 & hist_ok(bag, o) endexists;
end;

function wanted(g: bg_t; a: ba_t): boolean;
begin
  return exists i: entry_t do e[i].valid & e[i].bg = g & e[i].ba = a endexists;
end;

function locked(g: bg_t; a: ba_t): boolean;
begin
  if !LOCK_STARTED then
    return false;
  endif;
  for i: entry_t do
    if e[i].valid then
      if e[i].started & e[i].bg = g & e[i].ba = a then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function any_started(): boolean;
begin
  for i: entry_t do
    if e[i].valid then
      if e[i].started then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function faw_ok_next(): boolean;
var n: 0..FAW_N;
begin
  n := 0;
  for k: 0..FAW_N-1 do
    if faw[k] > 1 then n := n + 1; endif;
  endfor;
  return n < FAW_N;
end;

-- Check one command against the reference DRAM
procedure check(cmd: cmd_t; g: entry_t);
begin
  if cmd != NONE then
    assert d_ref >= T_RFC "command inside tRFC";
  endif;
  switch cmd
  case ACT:
    alias x: d[e[g].bg][e[g].ba] do
      assert !x.open "ACT to an open bank";
      assert x.s_pre >= T_RP "tRP";
    endalias;
    assert d_act_any >= T_RRD_S "tRRD_S";
    assert d_act_bg[e[g].bg] >= T_RRD_L "tRRD_L";
    assert d_faw[0] >= T_FAW "tFAW";
  case RD:
    alias x: d[e[g].bg][e[g].ba] do
      assert x.open "READ to a closed bank";
      assert x.row = e[g].row "READ to a bank open to another row";
      assert x.s_act >= T_RCD "tRCD";
    endalias;
    assert d_rd_any >= T_CCD_S "tCCD_S";
    assert d_rd_bg[e[g].bg] >= T_CCD_L "tCCD_L";
    assert !e[g].done[e[g].off] "burst read twice";
    assert d_key[e[g].bag][e[g].off] >= SEP "bag and offset separation";
  case PRE:
    alias x: d[e[g].bg][e[g].ba] do
      assert x.open "PRE to a closed bank";
      assert x.s_act >= T_RAS "tRAS";
      assert x.s_rd >= T_RTP "tRTP";
    endalias;
  case CLOSE:
    alias x: d[close_bg][close_ba] do
      assert x.open "PRE to a closed bank";
      assert x.s_act >= T_RAS "tRAS";
      assert x.s_rd >= T_RTP "tRTP";
    endalias;
    assert !wanted(close_bg, close_ba) "PRE closes a bank that an entry wants";
  case PREAB:
    for y: bg_t do
      for z: ba_t do
        if d[y][z].open then
          assert d[y][z].s_act >= T_RAS "tRAS at PREab";
          assert d[y][z].s_rd >= T_RTP "tRTP at PREab";
        endif;
      endfor;
    endfor;
    assert !any_started() "PREab closes a started row";
  case REFAB:
    for y: bg_t do
      for z: ba_t do
        assert !d[y][z].open "REFab with a bank open";
        assert d[y][z].s_pre >= T_RP "tRP before REFab";
      endfor;
    endfor;
  endswitch;
end;

-- Advance the reference DRAM by one cycle with this command
procedure dram_step(cmd: cmd_t; g: entry_t);
begin
  for y: bg_t do
    for z: ba_t do
      d[y][z].s_act := sat(d[y][z].s_act, T_RAS);
      d[y][z].s_rd := sat(d[y][z].s_rd, T_RTP);
      d[y][z].s_pre := sat(d[y][z].s_pre, T_RP);
    endfor;
    d_rd_bg[y] := sat(d_rd_bg[y], T_CCD_L);
    d_act_bg[y] := sat(d_act_bg[y], T_RRD_L);
  endfor;
  d_rd_any := sat(d_rd_any, T_CCD_S);
  d_act_any := sat(d_act_any, T_RRD_S);
  for k: 0..FAW_N-1 do
    d_faw[k] := sat(d_faw[k], T_FAW);
  endfor;
  d_ref := sat(d_ref, T_RFC);
  for k: bag_t do
    for o: off_t do
      d_key[k][o] := sat(d_key[k][o], SEP);
    endfor;
  endfor;

  switch cmd
  case ACT:
    alias x: d[e[g].bg][e[g].ba] do
      x.open := true;
      x.row := e[g].row;
      x.s_act := 1;
    endalias;
    d_act_any := 1;
    d_act_bg[e[g].bg] := 1;
    for k: 0..FAW_N-2 do
      d_faw[k] := d_faw[k+1];
    endfor;
    d_faw[FAW_N-1] := 1;
  case RD:
    d[e[g].bg][e[g].ba].s_rd := 1;
    d_rd_any := 1;
    d_rd_bg[e[g].bg] := 1;
    d_key[e[g].bag][e[g].off] := 1;
  case PRE:
    alias x: d[e[g].bg][e[g].ba] do
      x.open := false;
      undefine x.row;
      x.s_pre := 1;
    endalias;
  case CLOSE:
    alias x: d[close_bg][close_ba] do
      x.open := false;
      undefine x.row;
      x.s_pre := 1;
    endalias;
  case PREAB:
    for y: bg_t do
      for z: ba_t do
        d[y][z].open := false;
        undefine d[y][z].row;
        d[y][z].s_pre := 1;
      endfor;
    endfor;
  case REFAB:
    d_ref := 1;
  endswitch;
end;

procedure clear_entry(i: entry_t);
begin
  e[i].valid := false;
  undefine e[i].bg;
  undefine e[i].ba;
  undefine e[i].row;
  undefine e[i].bag;
  undefine e[i].off;
  undefine e[i].start;
  undefine e[i].reading;
  undefine e[i].started;
  undefine e[i].cls;
  undefine e[i].rank;
  undefine e[i].done;
  e[i].rdy_rd := false;
  e[i].rdy_act := false;
  e[i].rdy_pre := false;
end;

-- One clock cycle of the scheduler without the arriving row. The arriving
-- row's bank (arrive, ag, aa) may not be chosen for closing. With choose,
-- cg, cb is the bank that the scheduler chooses to close next if that bank
-- qualifies; the rules choose every bank and none, which covers the RTL.
procedure step(due: boolean; arrive: boolean; ag: bg_t; aa: ba_t; choose: boolean; cg: bg_t; cb: ba_t);
var
  cmd: cmd_t;
  g: entry_t;
  found: boolean;
  any_ready: boolean;
  any_open: boolean;
  pre_ok_all: boolean;
  rp_ok_all: boolean;
  started_now: boolean;
  kill_rd: boolean;
  kill_act: boolean;
  kill_bank: boolean;
  block_all: boolean;
  draining: boolean;
  used: boolean;
  nrd: array [entry_t] of boolean;
  nact: array [entry_t] of boolean;
  npre: array [entry_t] of boolean;
  nfirst: array [entry_t] of off_t;
  nclose: boolean;
  retire: boolean;
  next: off_t;
begin
  -- Pick the oldest ready READ, then ACT, then PRE, then the close of an
  -- unwanted bank
  for i: entry_t do
    g := i;
  endfor;
  cmd := NONE;
  found := false;
  any_ready := close_rdy | exists i: entry_t do e[i].rdy_rd | e[i].rdy_act | e[i].rdy_pre endexists;
  if fsm = FIRE_PREAB then
    assert !any_ready "entry ready in the PREab cycle";
    cmd := PREAB;
  elsif fsm = FIRE_REFAB then
    assert !any_ready "entry ready in the REFab cycle";
    cmd := REFAB;
  else
    for i: entry_t do
      if e[i].rdy_rd then
        if !found then
          g := i;
          found := true;
        elsif e[i].rank < e[g].rank then
          g := i;
        endif;
      endif;
    endfor;
    if found then
      cmd := RD;
    else
      for i: entry_t do
        if e[i].rdy_act then
          if !found then
            g := i;
            found := true;
          elsif e[i].rank < e[g].rank then
            g := i;
          endif;
        endif;
      endfor;
      if found then
        cmd := ACT;
      else
        for i: entry_t do
          if e[i].rdy_pre then
            if !found then
              g := i;
              found := true;
            elsif e[i].rank < e[g].rank then
              g := i;
            endif;
          endif;
        endfor;
        if found then
          cmd := PRE;
        elsif close_rdy then
          cmd := CLOSE;
        endif;
      endif;
    endif;
  endif;

  check(cmd, g);
  dram_step(cmd, g);

  -- Count commands issued while draining for refresh
  if fsm != DRAIN then
    drain_cmds := 0;
  elsif cmd != NONE then
    assert drain_cmds < DRAIN_MAX "refresh drain does not end";
    drain_cmds := drain_cmds + 1;
  endif;

  -- Count cycles without progress while rows or a refresh wait
  if cmd = RD | cmd = REFAB | (owed = 0 & forall i: entry_t do !e[i].valid endforall) then
    stall := 0;
  else
    assert stall < STALL_MAX "no READ or REFab for STALL_MAX cycles with work pending";
    stall := stall + 1;
  endif;

  -- Compute next ready bits from this cycle's registers and command
  kill_rd := cmd = RD | cmd = PREAB | cmd = REFAB;
  kill_act := cmd = ACT | cmd = PREAB | cmd = REFAB;
  block_all := fsm = FIRE_PREAB | fsm = WAIT_RP | fsm = FIRE_REFAB | fsm = WAIT_RFC;
  draining := fsm = DRAIN;
  for i: entry_t do
    nrd[i] := false;
    nact[i] := false;
    npre[i] := false;
    if e[i].valid & !block_all then
      kill_bank := false;
      if cmd = ACT | cmd = RD | cmd = PRE then
        kill_bank := e[g].bg = e[i].bg & e[g].ba = e[i].ba;
      endif;
      if !kill_bank then
        alias x: b[e[i].bg][e[i].ba] do
          nrd[i] := !kill_rd & e[i].cls = HIT & x.cnt_a <= 1 & ccd_s <= 1
                    & ccd_l[e[i].bg] <= 1
                    & (e[i].reading -> hist_ok(e[i].bag, e[i].off))
                    & (!e[i].reading -> any_free(e[i].bag))
                    & (e[i].started | !draining | !DRAIN_HOLDS_UNSTARTED);
          nact[i] := !kill_act & e[i].cls = CLOSED & x.cnt_a <= 1
                     & rrd[e[i].bg] <= 1 & faw_ok_next() & !draining;
          npre[i] := e[i].cls = MISS & x.cnt_b <= 1 & !locked(e[i].bg, e[i].ba) & !draining;
        endalias;
      endif;
    endif;
  endfor;

  -- Choose the first offset of rows that have not read yet, and the bank
  -- to close next; neither depends on this cycle's command
  for i: entry_t do
    if e[i].valid then
      nfirst[i] := first_free(e[i].bag);
    else
      nfirst[i] := 0;
    endif;
  endfor;
  nclose := choose & b[cg][cb].open & b[cg][cb].cnt_b <= 1 & !wanted(cg, cb)
            & !(arrive & ag = cg & aa = cb) & !block_all & !draining & cmd != PREAB
            & !(cmd = CLOSE & close_bg = cg & close_ba = cb);

  -- Step the refresh sequencer
  started_now := any_started();
  any_open := exists y: bg_t do exists z: ba_t do b[y][z].open endexists endexists;
  pre_ok_all := forall y: bg_t do forall z: ba_t do !b[y][z].open | b[y][z].cnt_b <= 1 endforall endforall;
  rp_ok_all := forall y: bg_t do forall z: ba_t do b[y][z].cnt_a <= 1 endforall endforall;
  if cmd = REFAB then
    owed := owed - 1;
  endif;
  switch fsm
  case NORMAL:
    if owed > 0 then fsm := DRAIN; endif;
  case DRAIN:
    if !any_ready & !started_now & pre_ok_all then
      if any_open then
        fsm := FIRE_PREAB;
      elsif rp_ok_all then
        fsm := FIRE_REFAB;
      endif;
    endif;
  case FIRE_PREAB:
    fsm := WAIT_RP;
    fsm_cnt := T_RP - 2;
  case WAIT_RP:
    if fsm_cnt = 0 then
      fsm := FIRE_REFAB;
    else
      fsm_cnt := fsm_cnt - 1;
    endif;
  case FIRE_REFAB:
    fsm := WAIT_RFC;
    fsm_cnt := T_RFC - 2;
  case WAIT_RFC:
    if fsm_cnt = 0 & owed > 0 then
      fsm := DRAIN;
    elsif fsm_cnt = 0 then
      fsm := NORMAL;
    else
      fsm_cnt := fsm_cnt - 1;
    endif;
  endswitch;
  if fsm = NORMAL | fsm = DRAIN then
    fsm_cnt := 0;
  endif;
  if due then
    owed := owed + 1;
  endif;

  -- Count timers down
  for y: bg_t do
    for z: ba_t do
      b[y][z].cnt_a := dec(b[y][z].cnt_a);
      b[y][z].cnt_b := dec(b[y][z].cnt_b);
    endfor;
    ccd_l[y] := dec(ccd_l[y]);
    rrd[y] := dec(rrd[y]);
  endfor;
  ccd_s := dec(ccd_s);
  for k: 0..FAW_N-1 do
    faw[k] := dec(faw[k]);
  endfor;
  for k: 0..1 do
    if h[k].valid then
      if !SEP_BY_COMMANDS & h[k].age + 1 >= SEP then
        h[k].valid := false;
        undefine h[k].bag;
        undefine h[k].off;
        undefine h[k].age;
      elsif !SEP_BY_COMMANDS then
        h[k].age := h[k].age + 1;
      endif;
    endif;
  endfor;

  -- Apply the command to the bank table, entries and history
  retire := false;
  switch cmd
  case ACT:
    alias x: b[e[g].bg][e[g].ba] do
      x.open := true;
      x.row := e[g].row;
      x.cnt_a := T_RCD - 1;
      x.cnt_b := T_RAS - 1;
    endalias;
    e[g].started := true;
    for k: bg_t do
      if k = e[g].bg then
        rrd[k] := T_RRD_L - 1;
      else
        rrd[k] := max2(rrd[k], T_RRD_S - 1);
      endif;
    endfor;
    used := false;
    for k: 0..FAW_N-1 do
      if !used & faw[k] = 0 then
        faw[k] := T_FAW - 1;
        used := true;
      endif;
    endfor;
    assert used "no free four-activate slot";
    for i: entry_t do
      if e[i].valid then
        if e[i].bg = e[g].bg & e[i].ba = e[g].ba then
          if e[i].row = e[g].row then
            e[i].cls := HIT;
          else
            e[i].cls := MISS;
          endif;
        endif;
      endif;
    endfor;
  case RD:
    alias x: b[e[g].bg][e[g].ba] do
      x.cnt_b := max2(x.cnt_b, T_RTP - 1);
    endalias;
    ccd_s := T_CCD_S - 1;
    ccd_l[e[g].bg] := T_CCD_L - 1;
    h[1] := h[0];
    h[0].valid := true;
    h[0].bag := e[g].bag;
    h[0].off := e[g].off;
    h[0].age := 1;
    e[g].started := true;
    e[g].reading := true;
    e[g].done[e[g].off] := true;
    if e[g].off = BURSTS - 1 then
      next := 0;
    else
      next := e[g].off + 1;
    endif;
    if next = e[g].start then
      retire := true;
    else
      e[g].off := next;
    endif;
  case PRE:
    alias x: b[e[g].bg][e[g].ba] do
      x.open := false;
      undefine x.row;
      x.cnt_a := T_RP - 1;
      x.cnt_b := 0;
    endalias;
    for i: entry_t do
      if e[i].valid then
        if e[i].bg = e[g].bg & e[i].ba = e[g].ba then
          e[i].cls := CLOSED;
        endif;
      endif;
    endfor;
  case CLOSE:
    alias x: b[close_bg][close_ba] do
      x.open := false;
      undefine x.row;
      x.cnt_a := T_RP - 1;
      x.cnt_b := 0;
    endalias;
  case PREAB:
    for y: bg_t do
      for z: ba_t do
        b[y][z].open := false;
        undefine b[y][z].row;
        b[y][z].cnt_a := T_RP - 1;
        b[y][z].cnt_b := 0;
      endfor;
    endfor;
    for i: entry_t do
      if e[i].valid then
        e[i].cls := CLOSED;
      endif;
    endfor;
  endswitch;

  for i: entry_t do
    e[i].rdy_rd := nrd[i];
    e[i].rdy_act := nact[i];
    e[i].rdy_pre := npre[i];
    if e[i].valid & !e[i].reading then
      e[i].off := nfirst[i];
      e[i].start := nfirst[i];
    endif;
  endfor;

  close_rdy := nclose;
  if nclose then
    close_bg := cg;
    close_ba := cb;
  else
    undefine close_bg;
    undefine close_ba;
  endif;

  if retire then
    for o: off_t do
      assert e[g].done[o] "row retired with a burst unread";
    endfor;
    for i: entry_t do
      if e[i].valid then
        if e[i].rank > e[g].rank then
          e[i].rank := e[i].rank - 1;
        endif;
      endif;
    endfor;
    clear_entry(g);
  endif;
end;

startstate
begin
  for i: entry_t do
    clear_entry(i);
  endfor;
  for y: bg_t do
    for z: ba_t do
      b[y][z].open := false;
      undefine b[y][z].row;
      b[y][z].cnt_a := 0;
      b[y][z].cnt_b := 0;
      d[y][z].open := false;
      undefine d[y][z].row;
      d[y][z].s_act := T_RAS;
      d[y][z].s_rd := T_RTP;
      d[y][z].s_pre := T_RP;
    endfor;
    ccd_l[y] := 0;
    rrd[y] := 0;
    d_rd_bg[y] := T_CCD_L;
    d_act_bg[y] := T_RRD_L;
  endfor;
  ccd_s := 0;
  for k: 0..FAW_N-1 do
    faw[k] := 0;
    d_faw[k] := T_FAW;
  endfor;
  for k: 0..1 do
    h[k].valid := false;
    undefine h[k].bag;
    undefine h[k].off;
    undefine h[k].age;
  endfor;
  close_rdy := false;
  undefine close_bg;
  undefine close_ba;
  owed := 0;
  drain_cmds := 0;
  stall := 0;
  fsm := NORMAL;
  fsm_cnt := 0;
  d_rd_any := T_CCD_S;
  d_act_any := T_RRD_S;
  d_ref := T_RFC;
  for k: bag_t do
    for o: off_t do
      d_key[k][o] := SEP;
    endfor;
  endfor;
end;

-- Cycles without and with an arriving row; a row goes into a slot free at the start of the cycle
ruleset due: boolean do
  rule "cycle"
    !due | owed < OWED_MAX
  ==>
  var cg: bg_t; cb: ba_t;
  begin
    for y: bg_t do cg := y; endfor;
    for z: ba_t do cb := z; endfor;
    step(due, false, cg, cb, false, cg, cb);
  end;
endruleset;

ruleset due: boolean; cg: bg_t; cb: ba_t do
  rule "cycle choosing a bank to close"
    (!due | owed < OWED_MAX) & b[cg][cb].open & !wanted(cg, cb)
  ==>
  begin
    step(due, false, cg, cb, true, cg, cb);
  end;
endruleset;

-- A cycle with an arriving row chooses no bank to close, to keep the run short
ruleset due: boolean; s: entry_t; pg: bg_t; pa: ba_t; pr: row_t; pb: bag_t do
  rule "cycle with a new row"
    (!due | owed < OWED_MAX) & !e[s].valid
  ==>
  var n: rank_t;
  begin
    step(due, true, pg, pa, false, pg, pa);
    n := 0;
    for i: entry_t do
      if e[i].valid then n := n + 1; endif;
    endfor;
    e[s].valid := true;
    e[s].bg := pg;
    e[s].ba := pa;
    e[s].row := pr;
    e[s].bag := pb;
    e[s].off := 0;
    e[s].start := 0;
    e[s].reading := false;
    e[s].started := false;
    e[s].rank := n;
    for o: off_t do
      e[s].done[o] := false;
    endfor;
    if !b[pg][pa].open then
      e[s].cls := CLOSED;
    elsif b[pg][pa].row = pr then
      e[s].cls := HIT;
    else
      e[s].cls := MISS;
    endif;
  end;
endruleset;

invariant "class matches the bank table"
  forall i: entry_t do
    e[i].valid ->
      ((e[i].cls = CLOSED) = !b[e[i].bg][e[i].ba].open) &
      (e[i].cls = HIT -> b[e[i].bg][e[i].ba].row = e[i].row) &
      (e[i].cls = MISS -> b[e[i].bg][e[i].ba].row != e[i].row)
  endforall;

invariant "bank table matches the DRAM"
  forall y: bg_t do forall z: ba_t do
    b[y][z].open = d[y][z].open & (b[y][z].open -> b[y][z].row = d[y][z].row)
  endforall endforall;

invariant "a started row stays open"
  forall i: entry_t do
    (e[i].valid & e[i].started) ->
      (d[e[i].bg][e[i].ba].open & d[e[i].bg][e[i].ba].row = e[i].row)
  endforall;
