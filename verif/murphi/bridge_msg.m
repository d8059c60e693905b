-- =============================================================================
--  bridge_msg.m   Message model of report export and register traffic
-- =============================================================================

const
  NSEQ         : 4;       -- reports numbered in one run
  OB_CAP       : 3;       -- ordered buffer, words
  SOCK_CAP     : 2;       -- report socket, words
  MAXLEN       : 2;       -- longest report, words
  NCMD         : 2;       -- register commands in one run
  START_CHECK  : true;    -- start a report only when all of it fits
  AT_BOUNDARY  : true;    -- take a bridge reset only between transfers

type
  seq_t    : 0..NSEQ-1;
  seqc_t   : 0..NSEQ;
  len_t    : 1..MAXLEN;
  widx_t   : 0..MAXLEN-1;
  obn_t    : 0..OB_CAP;
  skn_t    : 0..SOCK_CAP;
  tag_t    : 0..NCMD-1;
  tagc_t   : 0..NCMD;
  status_t : enum { S_NONE, S_QUEUED, S_SENT, S_DROPPED, S_SEEN };
  bstate_t : enum { B_IDLE, B_RPT, B_CMD1, B_RSP1 };
  hmode_t  : enum { H_DRAIN, H_STALL, H_STALL_FOREVER };
  cword_t  : enum { C_W0, C_W1 };
  rword_t  : enum { R_W0, R_W1 };

  report_t : record seq : seq_t; len : len_t; end;
  word_t   : record seq : seq_t; idx : widx_t; last : boolean; end;
  cmsg_t   : record kind : cword_t; tag : tag_t; end;
  rmsg_t   : record kind : rword_t; tag : tag_t; end;

var
  -- report sources and ordered buffer
  staged    : array [0..1] of len_t;
  made      : seqc_t;
  next_seq  : seqc_t;
  drops     : seqc_t;
  status    : array [seq_t] of status_t;
  ob        : array [0..OB_CAP-1] of report_t;
  ob_n      : obn_t;
  ob_words  : obn_t;

  -- bridge port
  bstate    : bstate_t;
  cur       : report_t;
  widx      : widx_t;
  cmd_tag   : tag_t;
  rsp_tag   : tag_t;
  out_tag   : tag_t;
  outstanding : boolean;
  stopped   : boolean;
  rst_req   : boolean;
  rst_used  : boolean;

  -- command and response FIFOs, and the register master
  c2r_valid : boolean;
  c2r_tag   : tag_t;
  r2b_valid : boolean;
  r2b_tag   : tag_t;

  -- FX3 sockets
  sock      : array [0..SOCK_CAP-1] of word_t;
  sk_n      : skn_t;
  csock     : array [0..1] of cmsg_t;
  ck_n      : 0..2;
  rsock     : array [0..1] of rmsg_t;
  rk_n      : 0..2;

  -- host
  hmode     : hmode_t;
  h_next    : seqc_t;
  h_idx     : widx_t;
  h_cur     : seq_t;
  h_out     : boolean;
  h_tag     : tag_t;
  h_w0      : boolean;
  h_lost    : boolean;
  tags_sent : tagc_t;

-- -----------------------------------------------------------------------------
--  Helpers
-- -----------------------------------------------------------------------------
function fits(l : len_t) : boolean;
begin
  return SOCK_CAP - sk_n >= l;
end;

function dropped_count() : seqc_t;
var n : seqc_t;
begin
  n := 0;
  for s : seq_t do
    if status[s] = S_DROPPED then n := n + 1; endif;
  end;
  return n;
end;

procedure ob_pop();
begin
  ob_words := ob_words - ob[0].len;
  for i := 1 to OB_CAP-1 do
    if i < ob_n then ob[i-1] := ob[i]; endif;
  end;
  ob_n := ob_n - 1;
  undefine ob[ob_n];
end;

procedure put_word(s : seq_t; i : widx_t; l : boolean);
begin
  assert sk_n < SOCK_CAP "report word written to a full socket";
  sock[sk_n].seq := s;
  sock[sk_n].idx := i;
  sock[sk_n].last := l;
  sk_n := sk_n + 1;
end;

-- The command, wherever it is held inside the port or the core, is dropped,
-- so the host's request will time out.
procedure lose_command(t : tag_t);
begin
  if h_out then
    if h_tag = t then h_lost := true; endif;
  endif;
end;

-- -----------------------------------------------------------------------------
--  Start
-- -----------------------------------------------------------------------------
startstate
begin
  undefine staged;
  made := 0; next_seq := 0; drops := 0;
  for s : seq_t do status[s] := S_NONE; end;
  undefine ob; ob_n := 0; ob_words := 0;
  bstate := B_IDLE; undefine cur; undefine widx;
  undefine cmd_tag; undefine rsp_tag; undefine out_tag;
  outstanding := false; stopped := false;
  rst_req := false; rst_used := false;
  c2r_valid := false; undefine c2r_tag;
  r2b_valid := false; undefine r2b_tag;
  undefine sock; sk_n := 0;
  undefine csock; ck_n := 0;
  undefine rsock; rk_n := 0;
  hmode := H_DRAIN; h_next := 0; h_idx := 0; undefine h_cur;
  h_out := false; undefine h_tag; h_w0 := false; h_lost := false;
  tags_sent := 0;
end;

-- -----------------------------------------------------------------------------
--  Report sources and admission
-- -----------------------------------------------------------------------------
ruleset src : 0..1; l : len_t do
  rule "source stages a report"
    isundefined(staged[src]) & made < NSEQ
  ==>
  begin
    staged[src] := l;
    made := made + 1;
  end;
end;

-- A report is admitted whole or dropped, and takes a number either way.
ruleset src : 0..1 do
  rule "admission"
    !isundefined(staged[src])
  ==>
  var l : len_t;
  begin
    l := staged[src];
    if ob_words + l <= OB_CAP then
      ob[ob_n].seq := next_seq;
      ob[ob_n].len := l;
      ob_n := ob_n + 1;
      ob_words := ob_words + l;
      status[next_seq] := S_QUEUED;
    else
      status[next_seq] := S_DROPPED;
      drops := drops + 1;
    endif;
    next_seq := next_seq + 1;
    undefine staged[src];
  end;
end;

-- -----------------------------------------------------------------------------
--  Bridge port
-- -----------------------------------------------------------------------------
rule "port starts a report"
  bstate = B_IDLE & ob_n > 0 & !stopped & !rst_req &
  (START_CHECK -> fits(ob[0].len)) & (!START_CHECK -> sk_n < SOCK_CAP)
==>
begin
  cur := ob[0];
  ob_pop();
  assert status[cur.seq] = S_QUEUED "report started twice";
  status[cur.seq] := S_SENT;
  put_word(cur.seq, 0, cur.len = 1);
  if cur.len > 1 then
    widx := 1;
    bstate := B_RPT;
  else
    undefine cur;
  endif;
end;

rule "port writes a report word"
  bstate = B_RPT & (START_CHECK | sk_n < SOCK_CAP)
==>
begin
  put_word(cur.seq, widx, widx = cur.len - 1);
  if widx = cur.len - 1 then
    undefine cur;
    undefine widx;
    bstate := B_IDLE;
  else
    widx := widx + 1;
  endif;
end;

rule "export timeout"
  ob_n > 0 & !stopped & !fits(ob[0].len)
==>
begin
  stopped := true;
end;

rule "report flag returns"
  stopped & ob_n > 0 & fits(ob[0].len)
==>
begin
  stopped := false;
end;

rule "port reads command word 0"
  bstate = B_IDLE & ck_n > 0 & !outstanding & !r2b_valid & !rst_req
==>
begin
  switch csock[0].kind
  case C_W0:
    cmd_tag := csock[0].tag;
  else
    error "command word 1 where word 0 was expected";
  endswitch;
  csock[0] := csock[1];
  undefine csock[1];
  ck_n := ck_n - 1;
  bstate := B_CMD1;
end;

rule "port reads command word 1"
  bstate = B_CMD1 & ck_n > 0
==>
begin
  if csock[0].kind != C_W1 | csock[0].tag != cmd_tag then
    error "command word 0 where word 1 was expected";
  endif;
  undefine csock[0];
  ck_n := 0;
  if rst_req then
    lose_command(cmd_tag);
  else
    assert !c2r_valid "command FIFO overrun";
    c2r_valid := true;
    c2r_tag := cmd_tag;
    out_tag := cmd_tag;
    outstanding := true;
  endif;
  undefine cmd_tag;
  bstate := B_IDLE;
end;

rule "register master runs a command"
  c2r_valid & !r2b_valid
==>
begin
  r2b_valid := true;
  r2b_tag := c2r_tag;
  c2r_valid := false;
  undefine c2r_tag;
end;

rule "port writes response word 0"
  bstate = B_IDLE & r2b_valid & rk_n = 0 & !rst_req
==>
begin
  rsp_tag := r2b_tag;
  r2b_valid := false;
  undefine r2b_tag;
  rsock[0].kind := R_W0;
  rsock[0].tag := rsp_tag;
  rk_n := 1;
  bstate := B_RSP1;
end;

rule "port writes response word 1"
  bstate = B_RSP1 & rk_n < 2
==>
begin
  rsock[rk_n].kind := R_W1;
  rsock[rk_n].tag := rsp_tag;
  rk_n := rk_n + 1;
  undefine rsp_tag;
  outstanding := false;
  undefine out_tag;
  bstate := B_IDLE;
end;

-- -----------------------------------------------------------------------------
--  Bridge reset
-- -----------------------------------------------------------------------------
-- The command and response FIFOs flush as soon as the reset is asserted.
rule "bridge reset asserted"
  !rst_used
==>
begin
  rst_req := true;
  rst_used := true;
  if c2r_valid then lose_command(c2r_tag); endif;
  if r2b_valid then lose_command(r2b_tag); endif;
  c2r_valid := false; undefine c2r_tag;
  r2b_valid := false; undefine r2b_tag;
end;

-- Queued reports are flushed and counted, and numbering continues.
rule "bridge reset taken"
  rst_req & (AT_BOUNDARY -> bstate = B_IDLE)
==>
begin
  while ob_n > 0 do
    status[ob[0].seq] := S_DROPPED;
    drops := drops + 1;
    ob_pop();
  end;
  if outstanding then lose_command(out_tag); endif;
  outstanding := false;
  undefine out_tag;
  undefine cur; undefine widx; undefine cmd_tag; undefine rsp_tag;
  bstate := B_IDLE;
  stopped := false;
  rst_req := false;
end;

-- -----------------------------------------------------------------------------
--  Host
-- -----------------------------------------------------------------------------
rule "host stalls"
  hmode = H_DRAIN
==>
begin
  hmode := H_STALL;
end;

rule "host resumes"
  hmode = H_STALL
==>
begin
  hmode := H_DRAIN;
end;

rule "host stops for good"
  hmode != H_STALL_FOREVER
==>
begin
  hmode := H_STALL_FOREVER;
end;

rule "host reads a report word"
  hmode = H_DRAIN & sk_n > 0
==>
var w : word_t;
begin
  w := sock[0];
  for i := 1 to SOCK_CAP-1 do
    if i < sk_n then sock[i-1] := sock[i]; endif;
  end;
  sk_n := sk_n - 1;
  undefine sock[sk_n];

  if h_idx = 0 then
    if w.idx != 0 then error "report split, word arrived without its start"; endif;
    if w.seq < h_next then error "sequence number not increasing"; endif;
    for s : seq_t do
      if s >= h_next & s < w.seq & status[s] != S_DROPPED then
        error "gap not counted as a drop";
      endif;
    end;
    assert status[w.seq] = S_SENT "report seen that was never sent";
    h_cur := w.seq;
    h_next := w.seq + 1;
  else
    if w.seq != h_cur | w.idx != h_idx then
      error "report interleaved or cut";
    endif;
  endif;

  if w.last then
    status[w.seq] := S_SEEN;
    h_idx := 0;
    undefine h_cur;
  else
    h_idx := h_idx + 1;
  endif;
end;

rule "host sends a command"
  !h_out & tags_sent < NCMD & ck_n = 0
==>
begin
  h_tag := tags_sent;
  csock[0].kind := C_W0; csock[0].tag := h_tag;
  csock[1].kind := C_W1; csock[1].tag := h_tag;
  ck_n := 2;
  tags_sent := tags_sent + 1;
  h_out := true;
  h_w0 := false;
  h_lost := false;
end;

rule "host reads a response word"
  rk_n > 0
==>
var m : rmsg_t;
begin
  m := rsock[0];
  if rk_n = 2 then rsock[0] := rsock[1]; endif;
  rk_n := rk_n - 1;
  undefine rsock[rk_n];

  if !h_out | h_lost | m.tag != h_tag then
    error "response the host does not expect";
  endif;
  switch m.kind
  case R_W0:
    if h_w0 then error "response word 0 twice"; endif;
    h_w0 := true;
  case R_W1:
    if !h_w0 then error "response word 1 without word 0"; endif;
    h_w0 := false;
    h_out := false;
    undefine h_tag;
  endswitch;
end;

rule "host times out a lost command"
  h_out & h_lost
==>
begin
  h_out := false;
  h_lost := false;
  h_w0 := false;
  undefine h_tag;
end;

-- The run ends when everything is out, or when the host has stopped for good
-- with every register access answered.
rule "run complete"
  made = NSEQ & isundefined(staged[0]) & isundefined(staged[1]) &
  bstate = B_IDLE & !h_out & tags_sent = NCMD & !rst_req & rk_n = 0 &
  ((ob_n = 0 & sk_n = 0) | hmode = H_STALL_FOREVER)
==>
begin
end;

-- -----------------------------------------------------------------------------
--  Properties
-- -----------------------------------------------------------------------------
invariant "drop counter matches the dropped numbers"
  drops = dropped_count();

invariant "host never sees a number ahead of admission"
  h_next <= next_seq;

liveness "register access completes, host stalled or not"
  !h_out;

liveness "bridge reset is taken"
  !rst_req;

liveness "every report is delivered or counted"
  hmode = H_STALL_FOREVER |
  (made = NSEQ & next_seq = NSEQ & ob_n = 0 & sk_n = 0 & bstate = B_IDLE &
   (forall s : seq_t do status[s] = S_DROPPED | status[s] = S_SEEN end));
