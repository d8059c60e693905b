-- =============================================================================
--  bridge_pipe.m   Cycle model of the slave-FIFO port and FX3
-- =============================================================================

const
  K_RPT         : 0;
  K_RSP         : 1;
  K_CMD         : 2;
  RMAX          : 2;       -- longest report, words
  RPT_DEPTH     : 10;      -- report socket, words
  THRESHOLD     : 8;       -- FLAGA high below this many free words
  PER_WORD      : false;   -- test FLAGA before every word, not only word 0
  RSP_DEPTH     : 8;
  RSP_THRESHOLD : 8;
  CMD_DEPTH     : 2;
  FLAG_LATENCY  : 3;
  CORE_DELAY    : 2;
  PKT_IDLE      : 3;
  BOUND         : 40;

type
  occ_t    : 0..RPT_DEPTH;
  rocc_t   : 0..RSP_DEPTH;
  cocc_t   : 0..CMD_DEPTH;
  idx_t    : 0..3;
  len_t    : 1..RMAX;
  wait_t   : 0..BOUND;
  addr_t   : enum { A_RPT, A_RSP, A_CMD };
  kind_t   : 0..2;
  tok_t    : 0..23;
  state_t  : enum { E_IDLE, E_RPT, E_RSP1, E_CMD_OE, E_CMD_RD0, E_CMD_RD1,
                    E_CMD_WAIT, E_HOLD };
  hist_t   : 1..FLAG_LATENCY;

var
  -- fabric registers of the port
  state      : state_t;
  widx       : idx_t;
  rlen       : len_t;
  cwait      : 0..7;
  o_wr       : boolean;
  o_rd       : boolean;
  o_oe       : boolean;
  o_sloe     : boolean;
  o_pktend   : boolean;
  o_a        : addr_t;
  o_tok      : tok_t;
  dirty      : boolean;
  idle_cnt   : 0..PKT_IDLE;
  outstanding: boolean;
  rsp_pending: boolean;
  core_cnt   : 0..CORE_DELAY;
  core_busy  : boolean;
  rst_req    : boolean;
  rst_used   : boolean;

  -- IOLOGIC output registers, which are the pins
  p_wr       : boolean;
  p_rd       : boolean;
  p_oe       : boolean;
  p_sloe     : boolean;
  p_pktend   : boolean;
  p_a        : addr_t;
  p_tok      : tok_t;
  oe_prev    : boolean;

  -- IOLOGIC input registers
  fa_q       : boolean;
  fb_q       : boolean;
  fc_q       : boolean;
  dq_q       : tok_t;

  -- FX3
  occ        : occ_t;
  occ_h      : array [hist_t] of occ_t;
  rocc       : rocc_t;
  rocc_h     : array [hist_t] of rocc_t;
  cocc       : cocc_t;
  cocc_h     : array [hist_t] of cocc_t;
  a_smp      : addr_t;
  rd_s1      : tok_t;
  rd_s2      : tok_t;
  rd_s3      : tok_t;
  fx3_drive  : boolean;
  fx3_prev   : boolean;
  cmd_rd_idx : 0..1;

  -- host and checks
  exp_rpt    : idx_t;
  exp_rsp    : 0..1;
  rsp_head   : 0..1;
  host_busy  : boolean;
  host_wait  : wait_t;
  rst_wait   : wait_t;
  rpt_moved  : boolean;

-- -----------------------------------------------------------------------------
--  Helpers
-- -----------------------------------------------------------------------------
-- Bus words are tokens, kind * 8 + index * 2 + last.
function tok(k : kind_t; i : idx_t; l : boolean) : tok_t;
begin
  if l then return k * 8 + i * 2 + 1; else return k * 8 + i * 2; endif;
end;

function tk_kind(t : tok_t) : kind_t;
begin
  return t / 8;
end;

function tk_idx(t : tok_t) : idx_t;
begin
  return (t % 8) / 2;
end;

function tk_last(t : tok_t) : boolean;
begin
  return t % 2 = 1;
end;

function flaga(o : occ_t) : boolean;
begin
  return RPT_DEPTH - o < THRESHOLD;
end;

function flagb(o : rocc_t) : boolean;
begin
  return RSP_DEPTH - o < RSP_THRESHOLD;
end;

function flagc(o : cocc_t) : boolean;
begin
  return o < 2;
end;

procedure mv(var d : tok_t; var s : tok_t);
begin
  if isundefined(s) then undefine d; else d := s; endif;
end;

procedure idle_outputs();
begin
  o_wr := false;
  o_rd := false;
  o_pktend := false;
  undefine o_tok;
end;

-- A reset drops whatever the port or core holds of the host's command, and
-- the host then times out.
procedure drop_command();
begin
  if outstanding | rsp_pending | core_busy then
    host_busy := false;
    host_wait := 0;
  endif;
  outstanding := false;
  rsp_pending := false;
  core_busy := false;
  undefine core_cnt;
end;

-- -----------------------------------------------------------------------------
--  Start
-- -----------------------------------------------------------------------------
startstate
begin
  state := E_IDLE;
  undefine widx;
  undefine rlen;
  undefine cwait;
  o_wr := false; o_rd := false; o_oe := true; o_sloe := false;
  o_pktend := false; o_a := A_RPT; undefine o_tok;
  dirty := false; idle_cnt := 0;
  outstanding := false; rsp_pending := false;
  core_busy := false; undefine core_cnt;
  rst_req := false;
  rst_used := false;

  p_wr := false; p_rd := false; p_oe := true; p_sloe := false;
  p_pktend := false; p_a := A_RPT; undefine p_tok; oe_prev := true;

  fa_q := false; fb_q := false; fc_q := true; undefine dq_q;

  occ := 0; rocc := 0; cocc := 0;
  for h : hist_t do occ_h[h] := 0; rocc_h[h] := 0; cocc_h[h] := 0; end;
  a_smp := A_RPT;
  undefine rd_s1; undefine rd_s2; undefine rd_s3;
  fx3_drive := false; fx3_prev := false;
  cmd_rd_idx := 0;

  exp_rpt := 0; exp_rsp := 0; rsp_head := 0;
  host_busy := false; host_wait := 0; rst_wait := 0;
  rpt_moved := false;
end;

-- -----------------------------------------------------------------------------
--  One IFCLK edge
-- -----------------------------------------------------------------------------
ruleset drain : boolean; cmd_in : boolean; avail : boolean; len : len_t;
        rst : boolean do
rule "edge"
  (len = 1 | avail)
==>
var
  n_occ  : occ_t;
  n_rocc : rocc_t;
  n_cocc : cocc_t;
  pop    : tok_t;
  dq_pin : tok_t;
  fa_pin : boolean;
  fb_pin : boolean;
  fc_pin : boolean;
  o_fa   : boolean;
  o_fb   : boolean;
  o_fc   : boolean;
  o_dq   : tok_t;
  started: boolean;
begin
  -- bus contention in the cycle just ended
  assert !((p_oe | oe_prev) & (fx3_drive | fx3_prev)) "DQ driven by both sides";

  -- FX3 samples the pins
  n_occ := occ;
  n_rocc := rocc;
  n_cocc := cocc;
  undefine pop;
  rpt_moved := false;

  if p_wr | p_rd | p_pktend then
    assert p_a = a_smp "address changed with a strobe";
  endif;
  assert !(p_wr & p_rd) "write and read together";

  if p_wr then
    assert p_oe & !fx3_drive "write without driving DQ";
    assert p_a != A_CMD "write to the command socket";
    if p_a = A_RPT then
      assert occ < RPT_DEPTH "word written to a full report socket";
      assert tk_kind(p_tok) = K_RPT & tk_idx(p_tok) = exp_rpt "report word lost, repeated or interleaved";
      n_occ := occ + 1;
      rpt_moved := true;
      if tk_last(p_tok) then exp_rpt := 0; else exp_rpt := exp_rpt + 1; endif;
    else
      assert rocc < RSP_DEPTH "word written to a full response socket";
      assert tk_kind(p_tok) = K_RSP & tk_idx(p_tok) = exp_rsp "response word lost or repeated";
      n_rocc := rocc + 1;
      exp_rsp := 1 - exp_rsp;
    endif;
  endif;

  if p_rd then
    assert p_a = A_CMD "read from a write socket";
    assert cocc > 0 "read from an empty command socket";
    pop := tok(K_CMD, cmd_rd_idx, cmd_rd_idx = 1);
    cmd_rd_idx := 1 - cmd_rd_idx;
    n_cocc := cocc - 1;
  endif;

  if p_pktend then
    assert p_a = A_RPT | p_a = A_RSP "PKTEND on the command socket";
  endif;

  -- host side of the FX3
  if drain & occ > 0 then n_occ := n_occ - 1; endif;
  if rocc > 0 then
    n_rocc := n_rocc - 1;
    if rsp_head = 1 then
      host_busy := false;
      host_wait := 0;
    endif;
    rsp_head := 1 - rsp_head;
  endif;
  if cmd_in & !host_busy & cocc + 2 <= CMD_DEPTH then
    n_cocc := n_cocc + 2;
    host_busy := true;
    host_wait := 0;
  endif;

  -- pins seen by the port's IOLOGIC at this edge
  fa_pin := flaga(occ_h[FLAG_LATENCY]);
  fb_pin := flagb(rocc_h[FLAG_LATENCY]);
  fc_pin := flagc(cocc_h[FLAG_LATENCY]);
  if fx3_drive & !isundefined(rd_s3) then
    mv(dq_pin, rd_s3);
  else
    undefine dq_pin;
  endif;

  -- FX3 flag history and read pipeline
  for h := FLAG_LATENCY to 2 by -1 do
    occ_h[h] := occ_h[h-1];
    rocc_h[h] := rocc_h[h-1];
    cocc_h[h] := cocc_h[h-1];
  end;
  occ_h[1] := occ;
  rocc_h[1] := rocc;
  cocc_h[1] := cocc;
  occ := n_occ;
  rocc := n_rocc;
  cocc := n_cocc;
  a_smp := p_a;
  mv(rd_s3, rd_s2);
  mv(rd_s2, rd_s1);
  mv(rd_s1, pop);
  fx3_prev := fx3_drive;
  fx3_drive := p_sloe;

  -- IOLOGIC registers
  o_fa := fa_q; o_fb := fb_q; o_fc := fc_q; mv(o_dq, dq_q);
  fa_q := fa_pin; fb_q := fb_pin; fc_q := fc_pin; mv(dq_q, dq_pin);
  oe_prev := p_oe;
  p_wr := o_wr; p_rd := o_rd; p_oe := o_oe; p_sloe := o_sloe;
  p_pktend := o_pktend; p_a := o_a; mv(p_tok, o_tok);

  -- core side of the command FIFOs
  if core_busy then
    if core_cnt = 0 then
      core_busy := false;
      undefine core_cnt;
      rsp_pending := true;
    else
      core_cnt := core_cnt - 1;
    endif;
  endif;

  -- one reset request per run, taken at the next boundary
  if rst & !rst_used then
    rst_req := true;
    rst_used := true;
    rst_wait := 0;
    if core_busy then
      -- the command FIFOs flush at once
      host_busy := false;
      host_wait := 0;
      core_busy := false;
      undefine core_cnt;
      outstanding := false;
    endif;
  endif;

  -- port state machine, on the registered flags
  started := false;
  switch state
  case E_HOLD:
    idle_outputs();
    drop_command();
    rst_req := false;
    state := E_IDLE;

  case E_IDLE:
    idle_outputs();
    if rst_req then
      state := E_HOLD;
    elsif rsp_pending & !o_fb then
      if o_a != A_RSP then
        o_a := A_RSP;
      else
        o_wr := true;
        o_tok := tok(K_RSP, 0, false);
        state := E_RSP1;
      endif;
    elsif !outstanding & !rsp_pending & !o_fc then
      o_oe := false;
      o_a := A_CMD;
      state := E_CMD_OE;
    elsif avail & !o_fa then
      if o_a != A_RPT then
        o_a := A_RPT;
      else
        o_wr := true;
        o_tok := tok(K_RPT, 0, len = 1);
        dirty := true;
        idle_cnt := 0;
        started := true;
        if len > 1 then
          widx := 1;
          rlen := len;
          state := E_RPT;
        endif;
      endif;
    elsif dirty & idle_cnt = PKT_IDLE then
      if o_a != A_RPT then
        o_a := A_RPT;
      else
        o_pktend := true;
        dirty := false;
        idle_cnt := 0;
      endif;
    endif;
    if dirty & !started & idle_cnt < PKT_IDLE then
      idle_cnt := idle_cnt + 1;
    endif;

  case E_RPT:
    if PER_WORD & o_fa then
      o_wr := false;
      undefine o_tok;
    else
      o_wr := true;
      o_tok := tok(K_RPT, widx, widx = rlen - 1);
      if widx = rlen - 1 then
        undefine widx;
        undefine rlen;
        state := E_IDLE;
      else
        widx := widx + 1;
      endif;
    endif;

  case E_RSP1:
    o_wr := true;
    o_pktend := true;
    o_tok := tok(K_RSP, 1, true);
    rsp_pending := false;
    outstanding := false;
    state := E_IDLE;

  case E_CMD_OE:
    o_sloe := true;
    state := E_CMD_RD0;

  case E_CMD_RD0:
    o_rd := true;
    state := E_CMD_RD1;

  case E_CMD_RD1:
    o_rd := true;
    cwait := 0;
    state := E_CMD_WAIT;

  case E_CMD_WAIT:
    o_rd := false;
    if cwait = 4 then
      assert !isundefined(o_dq) "command word 0 not on DQ";
      assert tk_kind(o_dq) = K_CMD & tk_idx(o_dq) = 0 "command word 0 misaligned";
      o_sloe := false;
    elsif cwait = 5 then
      assert !isundefined(o_dq) "command word 1 not on DQ";
      assert tk_kind(o_dq) = K_CMD & tk_idx(o_dq) = 1 "command word 1 misaligned";
      if rst_req then
        host_busy := false;
        host_wait := 0;
      else
        outstanding := true;
        core_busy := true;
        core_cnt := CORE_DELAY;
      endif;
    elsif cwait = 6 then
      o_oe := true;
    endif;
    if cwait = 6 then
      undefine cwait;
      state := E_IDLE;
    else
      cwait := cwait + 1;
    endif;
  endswitch;

  -- bounded waits
  if host_busy & host_wait < BOUND then host_wait := host_wait + 1; endif;
  if rst_req & rst_wait < BOUND then rst_wait := rst_wait + 1; endif;
  if !rst_req then rst_wait := 0; endif;
end;
end;

-- -----------------------------------------------------------------------------
--  Properties
-- -----------------------------------------------------------------------------
invariant "register access completes while reports are stalled"
  host_wait < BOUND;

invariant "bridge reset reaches a boundary"
  rst_wait < BOUND;

liveness "reports can always move"
  rpt_moved;
