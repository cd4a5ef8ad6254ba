-- Bank pipeline

-- Every rule firing is one core_clk edge. A request is sampled into the
-- input register, reads its set at the next edge, is compared and decided
-- at the edge after, updated into the write register at the next one, and
-- written one edge later. A record keeps its key, valid bit, expected sequence
-- number, last-seen time and packet counter for the forward direction only.
-- Sequence numbers are one bit wide with a window of 0, lengths are zero,
-- and the packet counter exports at 2 instead of at bit 31.
const
  SETS: 1;
  WAYS: 2;
  FLOWS: 3;
  SEQS: 2;
  WINDOW: 0;
  TIMES: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  flow_t: scalarset(FLOWS);
  seq_t: 0..SEQS-1;
  time_t: 0..TIMES-1;
  count_t: 0..2;

  kind_t: enum { SYN, DATA };
  code_t: enum { PASS, NEW, MISS, OUT_OF_WINDOW };
  cause_t: enum { C_MISS, C_EVICT, C_OVERFLOW };

  header_t: record
    flow: flow_t;
    kind: kind_t;
    seq: seq_t;
    time: time_t;
  end;

  record_t: record
    valid: boolean;
    key: flow_t;
    expect: seq_t;
    seen: time_t;
    packets: count_t;
  end;

  set_data_t: array [way_t] of record_t;

  export_t: record
    valid: boolean;
    cause: cause_t;
    flow: record_t;
    miss: header_t;
  end;

  result_t: record
    code: code_t;
    way: way_t;
    export: export_t;
  end;

  address_t: record
    valid: boolean;
    set: set_t;
  end;

  -- decision register; expected fields are the shadow's, for the checks
  decision_t: record
    valid: boolean;
    header: header_t;
    set: set_t;
    way: way_t;
    hit: boolean;
    writes: boolean;
    flow: record_t;
    expected: result_t;
    expected_flow: record_t;
  end;

  write_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    writes: boolean;
    flow: record_t;
    expected_flow: record_t;
  end;

  copy_t: record
    valid: boolean;
    set: set_t;
    way: way_t;
    flow: record_t;
  end;

var
  sram: array [set_t] of set_data_t;
  input_reg: address_t;
  read_reg: address_t;
  read_data: set_data_t;
  decision_reg: decision_t;
  write_reg: write_t;
  copy_reg: copy_t;
  shadow: array [set_t] of set_data_t;


procedure clear_record(var flow: record_t);
begin
  flow.valid := false;
  undefine flow.key;
  undefine flow.expect;
  undefine flow.seen;
  undefine flow.packets;
end;

procedure clear_export(var export: export_t);
begin
  export.valid := false;
  undefine export.cause;
  undefine export.flow;
  undefine export.miss;
end;

function same_record(var a: record_t; var b: record_t): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.key = b.key & a.expect = b.expect
         & a.seen = b.seen & a.packets = b.packets;
end;

function same_header(var a: header_t; var b: header_t): boolean;
begin
  return a.flow = b.flow & a.kind = b.kind & a.seq = b.seq & a.time = b.time;
end;

function same_result(var a: result_t; var b: result_t): boolean;
begin
  if a.code != b.code | a.way != b.way | a.export.valid != b.export.valid then
    return false;
  end;
  if !a.export.valid then return true; end;
  if a.export.cause != b.export.cause then return false; end;
  if a.export.cause = C_MISS then
    return same_header(a.export.miss, b.export.miss);
  end;
  return same_record(a.export.flow, b.export.flow);
end;

function age(now: time_t; seen: time_t): time_t;
begin
  return (now + TIMES - seen) % TIMES;
end;

-- way for a header: hit way, else lowest invalid, else largest age
function pick_way(var ways: set_data_t; var header: header_t): way_t;
var
  way: way_t;
begin
  for w: way_t do
    if ways[w].valid & ways[w].key = header.flow then
      return w;
    end;
  end;
  for w: way_t do
    if !ways[w].valid then
      return w;
    end;
  end;
  way := 0;
  for w: way_t do
    if age(header.time, ways[w].seen) > age(header.time, ways[way].seen) then
      way := w;
    end;
  end;
  return way;
end;

function is_hit(var ways: set_data_t; var header: header_t): boolean;
begin
  return exists w: way_t do ways[w].valid & ways[w].key = header.flow end;
end;

-- signed offset in the small sequence space
function offset(seq: seq_t; expect: seq_t): -SEQS..SEQS;
var raw: 0..SEQS-1;
begin
  raw := (seq + SEQS - expect) % SEQS;
  if raw >= SEQS / 2 then
    return raw - SEQS;
  end;
  return raw;
end;

-- one header against its way, as processing one header at a time says;
-- flow is the way's record on entry and leaves as the record to store
procedure process(var header: header_t; hit: boolean; way: way_t;
                  var flow: record_t; var result: result_t);
var
  delta: -SEQS..SEQS;
  next: record_t;
begin
  result.way := way;
  clear_export(result.export);

  if hit then
    delta := offset(header.seq, flow.expect);
    if delta < -WINDOW | delta > WINDOW then
      flow.seen := header.time;
      result.code := OUT_OF_WINDOW;
      return;
    end;

    if delta >= 0 then
      flow.expect := (header.seq + (header.kind = DATA ? 0 : 1)) % SEQS;
    end;
    flow.seen := header.time;
    flow.packets := flow.packets + 1;
    result.code := PASS;
    if flow.packets = 2 then
      result.export.valid := true;
      result.export.cause := C_OVERFLOW;
      result.export.flow := flow;
      undefine result.export.miss;
      flow.packets := 0;
    end;
    return;
  end;

  if header.kind = SYN then
    if flow.valid then
      result.export.valid := true;
      result.export.cause := C_EVICT;
      result.export.flow := flow;
      undefine result.export.miss;
    end;
    next.valid := true;
    next.key := header.flow;
    next.expect := (header.seq + 1) % SEQS;
    next.seen := header.time;
    next.packets := 1;
    flow := next;
    result.code := NEW;
    return;
  end;

  result.code := MISS;
  result.way := 0;
  result.export.valid := true;
  result.export.cause := C_MISS;
  undefine result.export.flow;
  result.export.miss := header;
end;


startstate "reset"
  for s: set_t do
    for w: way_t do
      clear_record(sram[s][w]);
      clear_record(shadow[s][w]);
    end;
  end;
  input_reg.valid := false;
  undefine input_reg.set;
  read_reg.valid := false;
  undefine read_reg.set;
  undefine read_data;
  decision_reg.valid := false;
  undefine decision_reg.header;
  undefine decision_reg.set;
  undefine decision_reg.way;
  undefine decision_reg.hit;
  undefine decision_reg.writes;
  undefine decision_reg.flow;
  undefine decision_reg.expected;
  undefine decision_reg.expected_flow;
  write_reg.valid := false;
  undefine write_reg.set;
  undefine write_reg.way;
  undefine write_reg.writes;
  undefine write_reg.flow;
  undefine write_reg.expected_flow;
  copy_reg.valid := false;
  undefine copy_reg.set;
  undefine copy_reg.way;
  undefine copy_reg.flow;
end;


-- The header's fields are chosen at the edge at which it enters compare,
-- because the input and read stages use only its set. This keeps two
-- headers' fields in the state instead of four, to the same effect.
-- one edge; header holds the fields of the request that enters compare
procedure step(request: boolean; request_set: set_t; var header: header_t);
var
  ways: set_data_t;
  way: way_t;
  hit: boolean;
  flow_in: record_t;
  next_decision: decision_t;
  result: result_t;
begin
  -- compare with the three overrides, oldest first
  if read_reg.valid then
    ways := read_data;
    for w: way_t do
      if copy_reg.valid & copy_reg.set = read_reg.set & copy_reg.way = w then
        ways[w] := copy_reg.flow;
      end;
      if write_reg.valid & write_reg.writes
         & write_reg.set = read_reg.set & write_reg.way = w then
        ways[w] := write_reg.flow;
      end;
      if decision_reg.valid & decision_reg.writes
         & decision_reg.set = read_reg.set & decision_reg.way = w then
        undefine ways[w].expect;
        undefine ways[w].packets;
        ways[w].valid := true;
        ways[w].key := decision_reg.header.flow;
        ways[w].seen := decision_reg.header.time;
      end;
    end;
    hit := is_hit(ways, header);
    next_decision.valid := true;
    next_decision.header := header;
    next_decision.set := read_reg.set;
    next_decision.hit := hit;
    next_decision.writes := hit | header.kind = SYN;
    if hit | header.kind = SYN then
      way := pick_way(ways, header);
      next_decision.way := way;
      next_decision.flow := ways[way];
      if !ways[way].valid then
        clear_record(next_decision.flow);
      end;
    else
      next_decision.way := 0;
      undefine next_decision.flow;
    end;

    -- shadow, one header at a time
    hit := is_hit(shadow[read_reg.set], header);
    way := pick_way(shadow[read_reg.set], header);
    flow_in := shadow[read_reg.set][way];
    process(header, hit, way, flow_in, next_decision.expected);
    if hit | header.kind = SYN then
      shadow[read_reg.set][way] := flow_in;
      next_decision.expected_flow := flow_in;
    else
      undefine next_decision.expected_flow;
    end;
  else
    next_decision.valid := false;
    undefine next_decision.header;
    undefine next_decision.set;
    undefine next_decision.way;
    undefine next_decision.hit;
    undefine next_decision.writes;
    undefine next_decision.flow;
    undefine next_decision.expected;
    undefine next_decision.expected_flow;
  end;

  -- read; a write to the same set and way at this edge leaves the old
  -- data, which only the copy override may cover, so it is left undefined
  if input_reg.valid then
    read_data := sram[input_reg.set];
    if write_reg.valid & write_reg.writes & write_reg.set = input_reg.set then
      undefine read_data[write_reg.way];
    end;
  else
    undefine read_data;
  end;
  read_reg := input_reg;
  input_reg.valid := request;
  if request then
    input_reg.set := request_set;
  else
    undefine input_reg.set;
  end;

  -- write
  copy_reg.valid := write_reg.valid & write_reg.writes;
  if copy_reg.valid then
    assert same_record(write_reg.flow, write_reg.expected_flow) "stored record differs from one header at a time";
    sram[write_reg.set][write_reg.way] := write_reg.flow;
    copy_reg.set := write_reg.set;
    copy_reg.way := write_reg.way;
    copy_reg.flow := write_reg.flow;
  else
    undefine copy_reg.set;
    undefine copy_reg.way;
    undefine copy_reg.flow;
  end;

  -- update, taking the write register when the packet one older wrote this set and way
  if decision_reg.valid then
    flow_in := decision_reg.flow;
    if write_reg.valid & write_reg.writes
       & write_reg.set = decision_reg.set & write_reg.way = decision_reg.way then
      flow_in := write_reg.flow;
    end;
    process(decision_reg.header, decision_reg.hit, decision_reg.way, flow_in, result);
    assert same_result(result, decision_reg.expected) "result differs from one header at a time";
    write_reg.valid := true;
    write_reg.set := decision_reg.set;
    write_reg.way := result.way;
    write_reg.writes := decision_reg.writes;
    if decision_reg.writes then
      write_reg.flow := flow_in;
      write_reg.expected_flow := decision_reg.expected_flow;
    else
      undefine write_reg.flow;
      undefine write_reg.expected_flow;
    end;
  else
    write_reg.valid := false;
    undefine write_reg.set;
    undefine write_reg.way;
    undefine write_reg.writes;
    undefine write_reg.flow;
    undefine write_reg.expected_flow;
  end;

  decision_reg := next_decision;
end;


-- The fields are chosen at the edge at which a request enters compare,
-- because the input and read stages use only its set. This keeps two
-- requests' fields in the state instead of four, to the same effect.
ruleset request: boolean; request_set: set_t;
        flow: flow_t; kind: kind_t; seq: seq_t; time: time_t do
rule "edge, request enters compare"
  read_reg.valid & (request | request_set = 0)
==>
var header: header_t;
begin
  header.flow := flow;
  header.kind := kind;
  header.seq := seq;
  header.time := time;
  step(request, request_set, header);
end;
end;

ruleset request: boolean; request_set: set_t do
rule "edge"
  !read_reg.valid & (request | request_set = 0)
==>
var header: header_t;
begin
  undefine header;
  step(request, request_set, header);
end;
end;


invariant "table equals the shadow once no write is pending"
  (!decision_reg.valid & !write_reg.valid)
  -> forall s: set_t do forall w: way_t do same_record(sram[s][w], shadow[s][w]) end end;

invariant "stored counters stay below the export value"
  forall s: set_t do forall w: way_t do
    sram[s][w].valid -> sram[s][w].packets < 2
  end end;
