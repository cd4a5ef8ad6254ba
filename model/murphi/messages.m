-- Slice message flow

-- Every rule firing is one core_clk edge. The header path is cut down to
-- LATENCY registers from the accepting edge to the queue write and the queues
-- to DEPTH = LATENCY + 4 entries, the same spare as 8 and 12 in the slice.
const
  LATENCY: 4;
  DEPTH: 8;
  BANKS: 2;
  BANK_STAGES: LATENCY - 3;

type
  mark_t: 0..2;
  bank_t: 0..BANKS-1;
  count_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  stage_t: 1..BANK_STAGES;

  -- marks 1 and 2 go to at most two headers, in that order; every other
  -- header carries 0, so loss, duplication or reordering of any header
  -- shows on some choice of marked headers
  header_t: record
    valid: boolean;
    mark: mark_t;
    bank: bank_t;
  end;

  result_t: record
    valid: boolean;
    mark: mark_t;
    export: boolean;
  end;

  queue_t: record
    count: count_t;
    data: array [index_t] of mark_t;
  end;

  due_t: enum { UNKNOWN, OWED, NOT_DUE, DELIVERED };

var
  hdr_ready: boolean;
  header_reg: header_t;
  steer_reg: header_t;
  bank_pipe: array [bank_t] of array [stage_t] of result_t;
  merge_reg: result_t;
  verdicts: queue_t;
  exports: queue_t;

  -- checker
  issued: mark_t;
  seen_verdict: mark_t;
  export_due: array [1..2] of due_t;
  steady: boolean;
  ready_edge: boolean;


procedure clear_header(var slot: header_t);
begin
  slot.valid := false;
  undefine slot.mark;
  undefine slot.bank;
end;

procedure clear_result(var slot: result_t);
begin
  slot.valid := false;
  undefine slot.mark;
  undefine slot.export;
end;

procedure clear_queue(var queue: queue_t);
begin
  queue.count := 0;
  undefine queue.data;
end;

procedure push(var queue: queue_t; mark: mark_t);
begin
  assert queue.count < DEPTH "queue overflow";
  queue.data[queue.count] := mark;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: index_t do
    if i + 1 < queue.count then
      queue.data[i] := queue.data[i + 1];
    else
      undefine queue.data[i];
    end;
  end;
  queue.count := queue.count - 1;
end;

function in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  if header_reg.valid then n := n + 1; end;
  if steer_reg.valid then n := n + 1; end;
  for b: bank_t do
    for s: stage_t do
      if bank_pipe[b][s].valid then n := n + 1; end;
    end;
  end;
  if merge_reg.valid then n := n + 1; end;
  return n;
end;

function empty(): boolean;
begin
  return in_flight() = 0 & verdicts.count = 0 & exports.count = 0;
end;

procedure reset_all();
begin
  hdr_ready := true;
  clear_header(header_reg);
  clear_header(steer_reg);
  for b: bank_t do
    for s: stage_t do
      clear_result(bank_pipe[b][s]);
    end;
  end;
  clear_result(merge_reg);
  clear_queue(verdicts);
  clear_queue(exports);
  issued := 0;
  seen_verdict := 0;
  for k: 1..2 do
    export_due[k] := UNKNOWN;
  end;
  steady := true;
  ready_edge := false;
end;


startstate "reset"
  reset_all();
end;


-- the core reset drops everything in flight, marked headers included
rule "core reset"
  !empty() | issued > 0
==>
  reset_all();
end;


ruleset hdr_valid: boolean; vrd_ready: boolean; exp_ready: boolean;
        marked: boolean; bank: bank_t; export: boolean do
rule "edge"
  (hdr_ready | !hdr_valid)
  & (!marked | (hdr_valid & issued < 2))
  & (bank = 0 | steer_reg.valid)
  & (!export | steer_reg.valid)
==>
var
  result: result_t;
  results: 0..BANKS;
  vcount: 0..DEPTH + LATENCY + 1;
  ecount: 0..DEPTH + LATENCY + 1;
begin
  -- readiness history
  if !(vrd_ready & exp_ready) then
    steady := false;
  end;
  ready_edge := vrd_ready & exp_ready;

  -- verdict transfer
  if verdicts.count > 0 & vrd_ready then
    if verdicts.data[0] > 0 then
      assert verdicts.data[0] = seen_verdict + 1 "verdict lost, repeated or out of order";
      seen_verdict := verdicts.data[0];
    end;
    pop(verdicts);
  end;

  -- export transfer
  if exports.count > 0 & exp_ready then
    if exports.data[0] > 0 then
      assert export_due[exports.data[0]] = OWED "export not owed or repeated";
      if exports.data[0] = 2 then
        assert export_due[1] != OWED "export out of order";
      end;
      export_due[exports.data[0]] := DELIVERED;
    end;
    pop(exports);
  end;

  -- merge register into the queues
  if merge_reg.valid then
    push(verdicts, merge_reg.mark);
    if merge_reg.export then
      push(exports, merge_reg.mark);
    end;
  end;

  -- merge of the bank outputs
  results := 0;
  clear_result(result);
  for b: bank_t do
    if bank_pipe[b][BANK_STAGES].valid then
      results := results + 1;
      result := bank_pipe[b][BANK_STAGES];
    end;
  end;
  assert results <= 1 "two bank results in one cycle";
  merge_reg := result;

  -- bank pipelines
  for b: bank_t do
    for s: stage_t do
      if s < BANK_STAGES then
        bank_pipe[b][BANK_STAGES - s + 1] := bank_pipe[b][BANK_STAGES - s];
      end;
    end;
    clear_result(bank_pipe[b][1]);
  end;

  -- request to the steered bank, which decides about the export
  if steer_reg.valid then
    bank_pipe[steer_reg.bank][1].valid := true;
    bank_pipe[steer_reg.bank][1].mark := steer_reg.mark;
    bank_pipe[steer_reg.bank][1].export := export;
    if steer_reg.mark > 0 then
      assert export_due[steer_reg.mark] = UNKNOWN "header reached a bank twice";
      export_due[steer_reg.mark] := (export ? OWED : NOT_DUE);
    end;
  end;

  -- steering
  steer_reg := header_reg;
  if header_reg.valid then
    steer_reg.bank := bank;
  end;

  -- header accept
  if hdr_valid & hdr_ready then
    header_reg.valid := true;
    if marked then
      issued := issued + 1;
      header_reg.mark := issued;
    else
      header_reg.mark := 0;
    end;
    undefine header_reg.bank;
  else
    clear_header(header_reg);
  end;

  -- credits for the next cycle
  vcount := in_flight() + verdicts.count;
  ecount := in_flight() + exports.count;
  hdr_ready := vcount + 1 <= DEPTH & ecount + 1 <= DEPTH;
end;
end;


invariant "readies high keep hdr_ready high"
  steady -> hdr_ready;

invariant "one edge with readies high raises hdr_ready"
  ready_edge -> hdr_ready;

invariant "no loss once drained"
  empty() -> (seen_verdict = issued
              & forall k: 1..2 do export_due[k] != OWED end);

invariant "credits bound the queues"
  in_flight() + verdicts.count <= DEPTH & in_flight() + exports.count <= DEPTH;

liveness "can drain"
  empty();
