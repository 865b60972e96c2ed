-- DDR5 command protocol between scheduler, PHY and DRAM

const
  -- window of two rows; with three the run passes five minutes
  NE: 2;
  NBG: 2;
  NBA: 2;
  NR: 2;
  BURSTS: 2;

  -- timing in cycles, scaled down
  T_RCD: 1;
  T_RP: 1;
  T_RAS: 2;
  T_RTP: 1;
  T_RFC: 2;
  T_RL: 2;
  T_REFI: 12;
  OWED_MAX: 4;

  -- cycles that a PHY update or a controller update may last, and within which
  -- the engine must grant a PHY update; a command reaches the DRAM one cycle after issue
  PHY_HOLD: 3;
  RESP_MAX: T_RL + 4;

  -- tags that read_return holds
  TAGS: 3;

  -- with work pending and the PHY quiet, a READ or REFab must follow within STALL_MAX cycles
  STALL_MAX: 12;

  -- true: a core reset may come while the PHY is updating
  RESET_IN_UPDATE: false;

  -- core resets and PHY updates in one run
  RESETS_MAX: 1;
  UPDATES_MAX: 1;

type
  entry_t: scalarset(NE);
  bg_t: scalarset(NBG);
  ba_t: scalarset(NBA);
  row_t: scalarset(NR);
  off_t: 0..BURSTS-1;
  cnt_t: 0..15;
  cmd_t: enum { NONE, ACT, RD, PRE, PREAB, REFAB };
  phase_t: enum { RESET_WAIT, NORMAL, DRAIN, FIRE_PREAB, WAIT_RP, FIRE_REFAB, WAIT_RFC };

  entry_r: record
    valid: boolean;
    bg: bg_t;
    ba: ba_t;
    row: row_t;
    off: off_t;
    started: boolean;
    done: array [off_t] of boolean;
  end;

  bank_r: record
    open: boolean;
    row: row_t;
    cnt_a: cnt_t;
    cnt_b: cnt_t;
  end;

  msg_r: record
    valid: boolean;
    cmd: cmd_t;
    bg: bg_t;
    ba: ba_t;
    row: row_t;
    slot: entry_t;
    off: off_t;
    epoch: boolean;
  end;

  data_r: record
    valid: boolean;
    row: row_t;
    slot: entry_t;
    off: off_t;
    epoch: boolean;
  end;

  dram_bank_r: record
    open: boolean;
    row: row_t;
    s_act: cnt_t;
    s_rd: cnt_t;
    s_pre: cnt_t;
  end;

var
  -- scheduler
  e: array [entry_t] of entry_r;
  b: array [bg_t] of array [ba_t] of bank_r;
  phase: phase_t;
  phase_cnt: cnt_t;
  accepting: boolean;
  refi: cnt_t;
  owed: 0..OWED_MAX+1;
  init_start: boolean;
  phyupd_ack: boolean;
  phy_stop: boolean;
  ctrlupd_req: boolean;
  ctrl_cnt: cnt_t;
  epoch: boolean;
  stall: 0..STALL_MAX;

  -- read_return tag FIFO
  tag: array [0..TAGS-1] of data_r;

  -- DFI command register and read data pipeline
  chan: msg_r;
  rdpipe: array [0..T_RL-1] of data_r;

  -- PHY
  init_complete: boolean;
  phyupd_req: boolean;
  hold: 0..PHY_HOLD;
  resp: 0..RESP_MAX;
  d_live: boolean;
  resets: 0..RESETS_MAX;
  updates: 0..UPDATES_MAX;
  ctrlupd_ack: boolean;

  -- DRAM
  d: array [bg_t] of array [ba_t] of dram_bank_r;
  d_ref: cnt_t;
  d_owed: 0..OWED_MAX+1;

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

function tags_used(): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for k: 0..TAGS-1 do
    if tag[k].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function locked(g: bg_t; a: ba_t): boolean;
begin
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
      if e[i].started then return true; endif;
    endif;
  endfor;
  return false;
end;

function issue_ok(): boolean;
begin
  return init_complete & !phy_stop & !phyupd_ack & !ctrlupd_req & !ctrlupd_ack
         & (phase = NORMAL | phase = DRAIN);
end;

-- Sequencer may commit to PREab or REFab for the next cycle
function seq_ok(): boolean;
begin
  return init_complete & !phyupd_req & !phy_stop & !phyupd_ack
         & !ctrlupd_req & !ctrlupd_ack & ctrl_cnt = 0;
end;

-- Scheduler rules for one entry command
function may_issue(c: cmd_t; i: entry_t): boolean;
begin
  if !e[i].valid | !issue_ok() then
    return false;
  endif;
  alias x: b[e[i].bg][e[i].ba] do
    switch c
    case ACT:
      return phase = NORMAL & !x.open & x.cnt_a = 0;
    case RD:
      if !x.open then return false; endif;
      return x.row = e[i].row & x.cnt_a = 0 & tags_used() < TAGS
             & (phase = NORMAL | e[i].started);
    case PRE:
      if !x.open then return false; endif;
      return phase = NORMAL & x.row != e[i].row & x.cnt_b = 0 & !locked(e[i].bg, e[i].ba);
    else
      return false;
    endswitch;
  endalias;
end;

function any_issue(): boolean;
begin
  return exists i: entry_t do may_issue(ACT, i) | may_issue(RD, i) | may_issue(PRE, i) endexists;
end;

procedure clear_entry(i: entry_t);
begin
  e[i].valid := false;
  undefine e[i].bg;
  undefine e[i].ba;
  undefine e[i].row;
  undefine e[i].off;
  undefine e[i].started;
  undefine e[i].done;
end;

procedure clear_msg();
begin
  chan.valid := false;
  undefine chan.cmd;
  undefine chan.bg;
  undefine chan.ba;
  undefine chan.row;
  undefine chan.slot;
  undefine chan.off;
  undefine chan.epoch;
end;

procedure clear_data(var x: data_r);
begin
  x.valid := false;
  undefine x.row;
  undefine x.slot;
  undefine x.off;
  undefine x.epoch;
end;

-- Scheduler state after a core reset; the DRAM, PHY and data in flight keep theirs
procedure core_reset();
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
    endfor;
  endfor;
  for k: 0..TAGS-1 do
    clear_data(tag[k]);
  endfor;
  clear_msg();
  phase := RESET_WAIT;
  phase_cnt := max2(max2(T_RFC, T_RAS), T_RL);
  accepting := false;
  refi := 0;
  owed := 0;
  init_start := true;
  phyupd_ack := false;
  phy_stop := false;
  ctrlupd_req := false;
  ctrl_cnt := 0;
  stall := 0;
end;

-- DRAM receives one command; a command that a bank's state does not expect is an error
procedure dram_receive(m: msg_r);
begin
  if !m.valid then
    return;
  endif;
  assert d_ref >= T_RFC "command inside tRFC";
  assert !(phyupd_req & phyupd_ack) "command while the PHY updates";
  assert !ctrlupd_ack "command while a controller update runs";
  assert init_complete "command before the PHY is initialised";
  switch m.cmd
  case ACT:
    alias x: d[m.bg][m.ba] do
      assert !x.open "ACT to an open bank";
      assert x.s_pre >= T_RP "tRP";
      x.open := true;
      x.row := m.row;
      x.s_act := 0;
    endalias;
  case RD:
    alias x: d[m.bg][m.ba] do
      assert x.open "READ to a closed bank";
      assert x.row = m.row "READ to a bank open to another row";
      assert x.s_act >= T_RCD "tRCD";
      x.s_rd := 0;
    endalias;
    rdpipe[T_RL-1].valid := true;
    rdpipe[T_RL-1].row := m.row;
    rdpipe[T_RL-1].slot := m.slot;
    rdpipe[T_RL-1].off := m.off;
    rdpipe[T_RL-1].epoch := m.epoch;
  case PRE:
    alias x: d[m.bg][m.ba] do
      assert x.open "PRE to a closed bank";
      assert x.s_act >= T_RAS "tRAS";
      assert x.s_rd >= T_RTP "tRTP";
      x.open := false;
      undefine x.row;
      x.s_pre := 0;
    endalias;
  case PREAB:
    for y: bg_t do
      for z: ba_t do
        if d[y][z].open then
          assert d[y][z].s_act >= T_RAS "tRAS at PREab";
          assert d[y][z].s_rd >= T_RTP "tRTP at PREab";
        endif;
        d[y][z].open := false;
        undefine d[y][z].row;
        d[y][z].s_pre := 0;
      endfor;
    endfor;
  case REFAB:
    for y: bg_t do
      for z: ba_t do
        assert !d[y][z].open "REFab with a bank open";
        assert d[y][z].s_pre >= T_RP "tRP before REFab";
      endfor;
    endfor;
    d_ref := 0;
    d_live := true;
    if d_owed > 0 then
      d_owed := d_owed - 1;
    endif;
  endswitch;
end;

-- read_return takes one beat pair; untagged data is dropped
procedure data_arrive(x: data_r);
begin
  if !x.valid then
    return;
  endif;
  if !tag[0].valid then
    return;
  endif;
  assert x.epoch = tag[0].epoch & x.slot = tag[0].slot & x.off = tag[0].off
    "read data matched to the wrong tag";
  assert x.row = tag[0].row "read data from the wrong row";
  for k: 0..TAGS-2 do
    tag[k] := tag[k+1];
  endfor;
  clear_data(tag[TAGS-1]);
end;

startstate
begin
  core_reset();
  for y: bg_t do
    for z: ba_t do
      d[y][z].open := false;
      undefine d[y][z].row;
      d[y][z].s_act := T_RAS;
      d[y][z].s_rd := T_RTP;
      d[y][z].s_pre := T_RP;
    endfor;
  endfor;
  d_ref := T_RFC;
  d_owed := 0;
  d_live := false;
  for k: 0..T_RL-1 do
    clear_data(rdpipe[k]);
  endfor;
  epoch := false;
  init_complete := false;
  phyupd_req := false;
  hold := 0;
  resp := 0;
  ctrlupd_ack := false;
  resets := 0;
  updates := 0;
end;

-- One clock cycle; c and i are the scheduler's choice of entry command
ruleset c: cmd_t; i: entry_t do
  rule "cycle"
    !(((phyupd_req & phyupd_ack) | ctrlupd_ack) & hold = PHY_HOLD) &
    ((c = NONE & !any_issue()) | (c != NONE & may_issue(c, i)))
  ==>
  var
    m: msg_r;
    issued: cmd_t;
    n: 0..TAGS;
  begin
    -- Move read data one stage; the DRAM takes last cycle's command
    data_arrive(rdpipe[0]);
    for k: 0..T_RL-2 do
      rdpipe[k] := rdpipe[k+1];
    endfor;
    clear_data(rdpipe[T_RL-1]);
    dram_receive(chan);

    -- DRAM time
    for y: bg_t do
      for z: ba_t do
        d[y][z].s_act := sat(d[y][z].s_act, T_RAS);
        d[y][z].s_rd := sat(d[y][z].s_rd, T_RTP);
        d[y][z].s_pre := sat(d[y][z].s_pre, T_RP);
      endfor;
    endfor;
    d_ref := sat(d_ref, T_RFC);
    if (phyupd_req & phyupd_ack) | ctrlupd_ack then
      hold := hold + 1;
    else
      hold := 0;
    endif;
    if phyupd_req & !phyupd_ack then
      assert resp < RESP_MAX "PHY update request not answered";
      resp := resp + 1;
    else
      resp := 0;
    endif;

    -- Scheduler: command of this cycle
    issued := c;
    if phase = FIRE_PREAB then
      issued := PREAB;
    elsif phase = FIRE_REFAB then
      issued := REFAB;
    endif;
    clear_msg();
    if issued != NONE then
      chan.valid := true;
      chan.cmd := issued;
      if c != NONE then
        chan.bg := e[i].bg;
        chan.ba := e[i].ba;
        chan.row := e[i].row;
      endif;
    endif;

    -- Scheduler: timers
    for y: bg_t do
      for z: ba_t do
        b[y][z].cnt_a := dec(b[y][z].cnt_a);
        b[y][z].cnt_b := dec(b[y][z].cnt_b);
      endfor;
    endfor;

    switch issued
    case ACT:
      alias x: b[e[i].bg][e[i].ba] do
        x.open := true;
        x.row := e[i].row;
        x.cnt_a := T_RCD;
        x.cnt_b := T_RAS;
      endalias;
      e[i].started := true;
    case RD:
      alias x: b[e[i].bg][e[i].ba] do
        x.cnt_b := max2(x.cnt_b, T_RTP);
      endalias;
      chan.slot := i;
      chan.off := e[i].off;
      chan.epoch := epoch;
      n := tags_used();
      tag[n].valid := true;
      tag[n].row := e[i].row;
      tag[n].slot := i;
      tag[n].off := e[i].off;
      tag[n].epoch := epoch;
      assert !e[i].done[e[i].off] "burst read twice";
      e[i].started := true;
      e[i].done[e[i].off] := true;
      if e[i].off = BURSTS - 1 then
        clear_entry(i);
      else
        e[i].off := e[i].off + 1;
      endif;
    case PRE:
      alias x: b[e[i].bg][e[i].ba] do
        x.open := false;
        undefine x.row;
        x.cnt_a := T_RP;
        x.cnt_b := 0;
      endalias;
    case PREAB:
      for y: bg_t do
        for z: ba_t do
          b[y][z].open := false;
          undefine b[y][z].row;
          b[y][z].cnt_a := T_RP;
          b[y][z].cnt_b := 0;
        endfor;
      endfor;
    endswitch;

    -- Scheduler: refresh and reset sequencer
    if issued = REFAB & owed > 0 then
      owed := owed - 1;
    endif;
    switch phase
    case RESET_WAIT:
      if phase_cnt > 0 then
        phase_cnt := phase_cnt - 1;
      elsif seq_ok() then
        phase := FIRE_PREAB;
      endif;
    case NORMAL:
      if owed > 0 then phase := DRAIN; endif;
    case DRAIN:
      if issued = NONE & !any_started() & seq_ok()
         & forall y: bg_t do forall z: ba_t do !b[y][z].open | b[y][z].cnt_b = 0 endforall endforall then
        phase := FIRE_PREAB;
      endif;
    case FIRE_PREAB:
      phase := WAIT_RP;
      phase_cnt := T_RP - 1;
    case WAIT_RP:
      if phase_cnt > 1 then
        phase_cnt := phase_cnt - 1;
      elsif seq_ok() then
        phase := FIRE_REFAB;
      endif;
    case FIRE_REFAB:
      phase := WAIT_RFC;
      phase_cnt := T_RFC - 1;
    case WAIT_RFC:
      if phase_cnt > 0 then
        phase_cnt := phase_cnt - 1;
      endif;
      if phase_cnt = 0 & !ctrlupd_req & !ctrlupd_ack & ctrl_cnt = 0 & issued != REFAB then
        if owed > 0 then
          phase := DRAIN;
        else
          phase := NORMAL;
        endif;
        accepting := true;
      endif;
    endswitch;
    if phase = NORMAL | phase = DRAIN then
      phase_cnt := 0;
    endif;

    -- Controller update window: from the cycle after REFab reaches the DRAM until tRFC ends
    if ctrl_cnt > 0 then
      ctrl_cnt := ctrl_cnt - 1;
      ctrlupd_req := ctrl_cnt > 0;
    endif;
    if issued = REFAB then
      ctrl_cnt := T_RFC;
    endif;

    -- Initialisation handshake
    if init_start & init_complete then
      init_start := false;
    endif;

    -- PHY update handshake
    if phyupd_req & !phyupd_ack then
      phy_stop := true;
      if issued = NONE & !chan.valid & tags_used() = 0
         & phase != FIRE_PREAB & phase != FIRE_REFAB then
        phyupd_ack := true;
      endif;
    elsif !phyupd_req & phyupd_ack then
      phyupd_ack := false;
    elsif !phyupd_req & !phyupd_ack then
      phy_stop := false;
    endif;

    -- Refresh falls due every T_REFI cycles once the post-reset refresh is done; the
    -- DRAM's count of owed refreshes survives a core reset
    if accepting then
      if refi = T_REFI - 1 then
        refi := 0;
        owed := owed + 1;
        if d_live then
          d_owed := d_owed + 1;
          assert d_owed <= OWED_MAX "more than four refreshes owed";
        endif;
      else
        refi := refi + 1;
      endif;
    endif;

    -- Count cycles without progress while work waits and the PHY is quiet
    if issued = RD | issued = REFAB | phy_stop | ctrlupd_req | ctrlupd_ack
       | !init_complete | phase = RESET_WAIT
       | (owed = 0 & forall j: entry_t do !e[j].valid endforall) then
      stall := 0;
    else
      assert stall < STALL_MAX "no READ or REFab for STALL_MAX cycles with work pending";
      stall := stall + 1;
    endif;
  end;
endruleset;

ruleset s: entry_t; pg: bg_t; pa: ba_t; pr: row_t do
  rule "row arrives"
    accepting & !e[s].valid
  ==>
  begin
    e[s].valid := true;
    e[s].bg := pg;
    e[s].ba := pa;
    e[s].row := pr;
    e[s].off := 0;
    e[s].started := false;
    for o: off_t do
      e[s].done[o] := false;
    endfor;
  end;
endruleset;

rule "core reset"
  resets < RESETS_MAX & (RESET_IN_UPDATE | !phyupd_req)
==>
begin
  resets := resets + 1;
  core_reset();
  epoch := !epoch;
end;

rule "PHY completes initialisation"
  init_start & !init_complete
==>
begin
  init_complete := true;
end;

rule "PHY requests an update"
  updates < UPDATES_MAX & init_complete & !phyupd_req & !phyupd_ack
  & !ctrlupd_req & !ctrlupd_ack
==>
begin
  updates := updates + 1;
  phyupd_req := true;
end;

rule "PHY ends the update"
  phyupd_req & phyupd_ack
==>
begin
  phyupd_req := false;
end;

rule "PHY takes the controller update"
  ctrlupd_req & !ctrlupd_ack
==>
begin
  ctrlupd_ack := true;
end;

rule "PHY ends the controller update"
  ctrlupd_ack & !ctrlupd_req
==>
begin
  ctrlupd_ack := false;
end;

invariant "bank belief matches the DRAM once the DFI register is empty"
  !chan.valid & phase != RESET_WAIT & phase != FIRE_PREAB ->
    forall y: bg_t do forall z: ba_t do
      b[y][z].open = d[y][z].open & (b[y][z].open -> b[y][z].row = d[y][z].row)
    endforall endforall;
