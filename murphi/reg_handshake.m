-- Register port handshake between the reg_clk front end and the core side

const
  FLAG_STAGES    : 2;      -- plain reg_clk flops behind the core-in-reset synchronizer
  ACK_STAGES     : 2;      -- plain reg_clk flops behind the acknowledge synchronizer
  MAX_STAGES     : 3;
  GATE_ON_FLAG   : true;   -- complete only on an acknowledge seen with the core out of reset
  HOLD_PAYLOAD   : true;   -- the request registers have no reset
  HOLD_RDATA     : true;   -- the core read-data register has no reset
  ACK_PIPE_RESET : true;   -- the register reset sets the acknowledge synchronizer and its stages
  ACK_RESET_VALUE : true;  -- to this value, so the front end waits for the core to drop it
  FLAG_PIPE_RESET : true;  -- the register reset sets the flag stages to "core in reset"
  CORE_RESET_LAG : 1;      -- core_clk edges on which the core still runs after its reset pin asserts

  CORE_RESET_MIN_REG  : 5; -- core reset length, reg_clk edges
  CORE_RESET_MIN_CORE : 4; -- core reset length, core_clk edges
  REG_RESET_MIN_REG   : 5; -- register reset length, reg_clk edges
  REG_RESET_MIN_CORE  : 6; -- register reset length, core_clk edges

  CORE_PER_REG   : 3;      -- fewest core_clk edges between two reg_clk edges (14 in the design)

  WINDOW         : 2;      -- reg_clk edges before the completing one in which a core reset can go unseen
  LATENCY_BOUND  : 13;     -- reg_clk edges from a request (or a reset's end) to its completion
  AGE_MAX        : 14;

  RESET_VALUE    : 1;
  RDATA_RESET    : 0;

type
  value_t  : 0..2;
  tag_t    : 0..1;
  count_t  : 0..2;
  age_t    : 0..AGE_MAX;
  stage_t  : 1..MAX_STAGES;

  -- the first flop of a synchronizer takes a changed input at the first or the second edge
  sync_t : record
    first  : boolean;
    second : boolean;
    late   : boolean;
  end;

  host_state_t : enum { H_IDLE, H_REQ, H_RELEASE };
  fe_state_t   : enum { FE_IDLE, FE_REQ, FE_DONE };
  core_state_t : enum { C_IDLE, C_BUSY, C_ACK };

var
  -- resets and clocks
  core_reset     : boolean;
  reg_reset      : boolean;
  core_reset_reg_edges  : 0..CORE_RESET_MIN_REG;
  core_reset_core_edges : 0..CORE_RESET_MIN_CORE;
  reg_reset_reg_edges   : 0..REG_RESET_MIN_REG;
  reg_reset_core_edges  : 0..REG_RESET_MIN_CORE;
  core_edges     : 0..CORE_PER_REG;

  -- host on reg_clk
  host_state : host_state_t;
  host_write : boolean;
  host_value : value_t;
  host_tag   : tag_t;

  -- front end on reg_clk
  fe_state   : fe_state_t;
  fe_req     : boolean;
  reg_ack    : boolean;
  reg_rdata  : value_t;
  fe_write   : boolean;
  fe_value   : value_t;
  fe_tag     : tag_t;
  fe_issued  : boolean;

  ack_sync   : sync_t;
  ack_pipe   : array [stage_t] of boolean;
  flag_sync  : sync_t;
  flag_pipe  : array [stage_t] of boolean;
  flag_late  : boolean;

  -- core side on core_clk
  req_sync   : sync_t;
  core_state : core_state_t;
  core_ack   : boolean;
  core_reset_lag : 0..CORE_RESET_LAG;
  core_reg   : value_t;
  core_rdata : value_t;

  -- checker state
  performed        : count_t;   -- performances of the front end's request since the last core reset
  reset_after_perf : boolean;   -- a core reset came after a performance of that request
  perf_in_reset    : boolean;   -- the last performance came after the core reset pin asserted
  reset_age        : age_t;     -- reg_clk edges since the last core reset asserted
  read_value       : value_t;   -- value the core read for that request
  wait_age         : age_t;     -- reg_clk edges that the host has waited since the later of its request and a reset

-- synchronizer helpers

function sync_out(s : sync_t) : boolean;
begin
  return s.second;
end;

procedure sync_step(var s : sync_t; d : boolean; take : boolean);
begin
  s.second := s.first;
  if d != s.first then
    if take | s.late then
      s.first := d;
      s.late := false;
    else
      s.late := true;
    endif;
  else
    s.late := false;
  endif;
end;

procedure sync_clear(var s : sync_t; v : boolean);
begin
  s.first := v;
  s.second := v;
  s.late := false;
end;

function ack_seen() : boolean;
begin
  if ACK_STAGES = 0 then
    return sync_out(ack_sync);
  endif;
  return ack_pipe[ACK_STAGES];
end;

function flag_seen() : boolean;
begin
  if FLAG_STAGES = 0 then
    return sync_out(flag_sync);
  endif;
  return flag_pipe[FLAG_STAGES];
end;

function age_step(a : age_t) : age_t;
begin
  if a < AGE_MAX then
    return a + 1;
  endif;
  return a;
end;

-- reset undone inside the window the front end cannot see
function within_window() : boolean;
begin
  return reset_after_perf & reset_age <= WINDOW;
end;

-- reg_clk edge: front end, its synchronizers and the host's view

ruleset take_ack : boolean; take_flag : boolean; take_flag_pipe : boolean do
rule "reg_clk edge"
  core_edges = CORE_PER_REG
==>
var
  ack_now  : boolean;
  flag_now : boolean;
  ack_before : boolean;
  flag_sync_before : boolean;
begin
  ack_now := ack_seen();
  flag_now := flag_seen();

  -- acknowledge synchronizer and its further stages
  ack_before := ack_seen();
  for i : stage_t do
    if MAX_STAGES + 1 - i <= ACK_STAGES & MAX_STAGES + 1 - i >= 2 then
      ack_pipe[MAX_STAGES + 1 - i] := ack_pipe[MAX_STAGES - i];
    endif;
  endfor;
  if ACK_STAGES >= 1 then
    ack_pipe[1] := sync_out(ack_sync);
  endif;
  sync_step(ack_sync, core_ack, take_ack);
  if reg_reset & ACK_PIPE_RESET then
    sync_clear(ack_sync, ACK_RESET_VALUE);
    for i : stage_t do
      if i <= ACK_STAGES then
        ack_pipe[i] := ACK_RESET_VALUE;
      endif;
    endfor;
  endif;

  -- The flag synchronizer is set at once by the core reset, so the first plain flop
  -- behind it can see its output change at any time and resolve either way.
  flag_sync_before := sync_out(flag_sync);
  for i : stage_t do
    if MAX_STAGES + 1 - i <= FLAG_STAGES & MAX_STAGES + 1 - i >= 2 then
      flag_pipe[MAX_STAGES + 1 - i] := flag_pipe[MAX_STAGES - i];
    endif;
  endfor;
  if FLAG_STAGES >= 1 then
    if flag_sync_before != flag_pipe[1] & !take_flag_pipe & !flag_late then
      flag_late := true;
    else
      flag_pipe[1] := flag_sync_before;
      flag_late := false;
    endif;
  endif;
  if core_reset then
    sync_clear(flag_sync, true);
  else
    sync_step(flag_sync, false, take_flag);
  endif;
  if reg_reset & FLAG_PIPE_RESET then
    for i : stage_t do
      if i <= FLAG_STAGES then
        flag_pipe[i] := true;
      endif;
    endfor;
    flag_late := false;
  endif;

  -- an acknowledge that rises where the front end expects none
  if !ack_before & ack_seen() & !reg_reset then
    assert fe_state = FE_REQ "acknowledge rises with no request outstanding";
  endif;

  -- front end
  if reg_reset then
    if reg_reset_reg_edges < REG_RESET_MIN_REG then
      reg_reset_reg_edges := reg_reset_reg_edges + 1;
    endif;
  else
    switch fe_state
    case FE_IDLE:
      if host_state = H_REQ & !ack_now then
        assert core_state = C_IDLE "new request reaches a core that is still busy with the last one";
        fe_state := FE_REQ;
        fe_req := true;
        fe_write := host_write;
        if host_write then
          fe_value := host_value;
        else
          undefine fe_value;
        endif;
        fe_tag := host_tag;
        fe_issued := true;
        performed := 0;
        reset_after_perf := false;
        perf_in_reset := false;
      endif;

    case FE_REQ:
      if ack_now & (!flag_now | !GATE_ON_FLAG) then
        fe_state := FE_DONE;
        fe_req := false;
        reg_ack := true;
        reg_rdata := core_rdata;

        -- completion checks
        assert host_state = H_REQ & fe_tag = host_tag "acknowledge for a request the host did not make";
        assert performed = 1 | (performed = 0 & within_window()) "request not performed exactly once";
        assert !perf_in_reset "completed on an acknowledge raised after the core reset asserted";
        if fe_write then
          assert core_reg = fe_value | within_window() "acknowledged write lost to a core reset";
        else
          assert reg_rdata = read_value | (within_window() & reg_rdata = RESET_VALUE) "read returns a value the register did not hold";
        endif;
      endif;

    case FE_DONE:
      if host_state = H_RELEASE then
        fe_state := FE_IDLE;
        reg_ack := false;
      endif;
    endswitch;
  endif;

  -- checker ages
  reset_age := age_step(reset_age);
  if ((host_state = H_REQ & !reg_ack) | (host_state = H_RELEASE & reg_ack)) & !reg_reset & !core_reset then
    wait_age := age_step(wait_age);
  else
    wait_age := 0;
  endif;
  assert wait_age < LATENCY_BOUND "request not completed within the latency bound";

  if core_reset & core_reset_reg_edges < CORE_RESET_MIN_REG then
    core_reset_reg_edges := core_reset_reg_edges + 1;
  endif;

  core_edges := 0;
end;
end;

-- core_clk edge: register block behind the crossing

ruleset take_req : boolean do
rule "core_clk edge"
  true
==>
var
  req_now : boolean;
begin
  if core_reset & core_reset_lag = CORE_RESET_LAG then
    sync_clear(req_sync, false);
    core_state := C_IDLE;
    core_ack := false;
    core_reg := RESET_VALUE;
    if !HOLD_RDATA then
      core_rdata := RDATA_RESET;
    endif;
    if performed > 0 then
      reset_after_perf := true;
    endif;
    performed := 0;
    if core_reset_core_edges < CORE_RESET_MIN_CORE then
      core_reset_core_edges := core_reset_core_edges + 1;
    endif;
  else
    -- The reset pin is registered once on its way to the register block, so the block
    -- runs normally on the first edges after the pin asserts.
    if core_reset then
      core_reset_lag := core_reset_lag + 1;
      if core_reset_core_edges < CORE_RESET_MIN_CORE then
        core_reset_core_edges := core_reset_core_edges + 1;
      endif;
    endif;
    req_now := sync_out(req_sync);
    sync_step(req_sync, fe_req, take_req);
    switch core_state
    case C_IDLE:
      if req_now then
        assert fe_issued "core performs a request that was never made";
        assert performed = 0 "request performed twice without a core reset between";
        performed := performed + 1;
        reset_after_perf := false;
        perf_in_reset := core_reset;
        if fe_write then
          core_reg := fe_value;
        else
          core_rdata := core_reg;
          read_value := core_reg;
        endif;
        core_state := C_BUSY;
      endif;
    case C_BUSY:
      -- a request that falls during the access is finished without an acknowledge
      if req_now then
        core_state := C_ACK;
        core_ack := true;
      else
        core_state := C_IDLE;
      endif;
    case C_ACK:
      if !req_now then
        core_state := C_IDLE;
        core_ack := false;
      endif;
    endswitch;
  endif;

  if reg_reset & reg_reset_core_edges < REG_RESET_MIN_CORE then
    reg_reset_core_edges := reg_reset_core_edges + 1;
  endif;
  if core_edges < CORE_PER_REG then
    core_edges := core_edges + 1;
  endif;
end;
end;

-- host requests

ruleset value : value_t do
rule "host writes"
  host_state = H_IDLE & !reg_ack & value != RESET_VALUE
==>
begin
  host_state := H_REQ;
  host_write := true;
  host_value := value;
  host_tag := 1 - host_tag;
  wait_age := 0;
end;
end;

rule "host reads"
  host_state = H_IDLE & !reg_ack
==>
begin
  host_state := H_REQ;
  host_write := false;
  undefine host_value;
  host_tag := 1 - host_tag;
  wait_age := 0;
end;

rule "host drops its request"
  host_state = H_REQ & reg_ack
==>
begin
  host_state := H_RELEASE;
  wait_age := 0;
end;

rule "host sees acknowledge fall"
  host_state = H_RELEASE & !reg_ack
==>
begin
  host_state := H_IDLE;
  undefine host_value;
  wait_age := 0;
end;

-- resets, asserted at any time, released on their own clock after the minimum length

rule "core reset asserts"
  !core_reset
==>
begin
  core_reset := true;
  core_reset_reg_edges := 0;
  core_reset_core_edges := 0;
  core_reset_lag := 0;
  sync_clear(flag_sync, true);
  reset_age := 0;
  wait_age := 0;
end;

rule "core reset releases"
  core_reset & core_reset_reg_edges = CORE_RESET_MIN_REG & core_reset_core_edges = CORE_RESET_MIN_CORE
==>
begin
  core_reset := false;
  core_reset_reg_edges := 0;
  core_reset_core_edges := 0;
  core_reset_lag := 0;
  wait_age := 0;
end;

rule "register reset asserts"
  !reg_reset
==>
begin
  reg_reset := true;
  reg_reset_reg_edges := 0;
  reg_reset_core_edges := 0;
  fe_state := FE_IDLE;
  fe_req := false;
  reg_ack := false;
  if !HOLD_PAYLOAD then
    fe_issued := false;
    fe_write := false;
    fe_value := RESET_VALUE;
  endif;
  reg_rdata := 0;
  host_state := H_IDLE;
  undefine host_value;
  wait_age := 0;
end;

rule "register reset releases"
  reg_reset & reg_reset_reg_edges = REG_RESET_MIN_REG & reg_reset_core_edges = REG_RESET_MIN_CORE
==>
begin
  reg_reset := false;
  reg_reset_reg_edges := 0;
  reg_reset_core_edges := 0;
  wait_age := 0;
end;

-- power-up: both resets asserted, synchronizer flops in any state

ruleset a0 : boolean; a1 : boolean; q0 : boolean; q1 : boolean; f0 : boolean do
startstate "power-up"
begin
  core_reset := true;
  reg_reset := true;
  core_reset_reg_edges := 0;
  core_reset_core_edges := 0;
  reg_reset_reg_edges := 0;
  reg_reset_core_edges := 0;
  core_edges := 0;

  host_state := H_IDLE;
  host_write := false;
  undefine host_value;
  host_tag := 0;

  fe_state := FE_IDLE;
  fe_req := false;
  reg_ack := false;
  reg_rdata := 0;
  fe_write := false;
  fe_value := RESET_VALUE;
  fe_tag := 0;
  fe_issued := false;

  ack_sync.first := a0;
  ack_sync.second := a1;
  ack_sync.late := false;
  for i : stage_t do
    ack_pipe[i] := false;
    flag_pipe[i] := false;
  endfor;
  if ACK_STAGES >= 1 then
    ack_pipe[1] := q0;
  endif;
  if ACK_STAGES >= 2 then
    ack_pipe[2] := q1;
  endif;
  sync_clear(flag_sync, true);
  if FLAG_STAGES >= 1 then
    flag_pipe[1] := f0;
  endif;
  flag_late := false;

  sync_clear(req_sync, false);
  core_state := C_IDLE;
  core_ack := false;
  core_reset_lag := CORE_RESET_LAG;
  core_reg := RESET_VALUE;
  core_rdata := RDATA_RESET;

  performed := 0;
  reset_after_perf := false;
  perf_in_reset := false;
  reset_age := AGE_MAX;
  read_value := RESET_VALUE;
  wait_age := 0;
end;
end;

invariant "acknowledge low during the register reset"
  reg_reset -> !reg_ack;

invariant "acknowledge only for the host's request"
  reg_ack -> (host_state = H_REQ | host_state = H_RELEASE);
