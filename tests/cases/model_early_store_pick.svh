// PROTOCOL MODEL: A STORE READ IN ITS WRITE CYCLE, IN THE MATCH STAGE OF AN OLDER LOAD OF ITS THREAD
// Load K of thread 1 misses on line X, and load L of thread 0 follows it to X one cycle later. As found, store S of
// thread 0 to L's doubleword is accepted with L and load M of thread 0 reads it one cycle after. S must wait for the
// fill of K's entry, so L merges and is written back without S, and M is forwarded S. In the variants S is accepted
// with K, so the drain picks thread 0 alone in L's cycle 1 and L2 takes S ahead of K's miss request. L then replays
// over S, or merges when it loads the next doubleword.
localparam logic [39:0] EARLY_LINE = 40'h00_0040_0000;
localparam logic [63:0] EARLY_LINE_DATA = 64'h1111_1111_1111_1111;
localparam logic [63:0] EARLY_STORE_DATA = 64'h2222_2222_2222_2222;
localparam logic [63:0] EARLY_NEXT_DATA = 64'h3333_3333_3333_3333;

function automatic void early_store_response(load_request request, longint planned, logic [1:0] status,
                                             string name, string what);
  if (request.record.status != status)
    case_fail($sformatf("%s: %s answered %s, expected %s", what, name, status_name(request.record.status),
                        status_name(status)));
  else if (request.record.responded != planned)
    case_fail($sformatf("%s: %s answered in cycle %0d, expected %0d", what, name, request.record.responded, planned));
endfunction

task automatic early_store_writeback(load_request request, logic [63:0] expected, string name, string what);
  wait_written_back(request);
  if (request.record.written_back && request.record.wb_data != expected)
    case_fail($sformatf("%s: %s written back with %016h, expected %016h", what, name, request.record.wb_data, expected));
endtask

task automatic early_store_pick(int variant);
  logic [39:0] loaded;
  load_request owner;
  load_request load;
  load_request younger;
  store_request store;
  miss_entry entry;
  longint at;
  longint store_at;
  longint latest;
  string what;
  what = variant == 0 ? "S with L" : variant == 1 ? "S with K" : "S with K, L on the next doubleword";
  loaded = variant == 2 ? EARLY_LINE + 8 : EARLY_LINE;

  // line X in L2 alone
  model.write_doubleword(EARLY_LINE[39:3], 8'hFF, EARLY_LINE_DATA);
  model.write_doubleword(EARLY_LINE[39:3] + 1, 8'hFF, EARLY_NEXT_DATA);
  l1_evict(line_of(EARLY_LINE));
  drain_chance = 100;
  miss_chance = 100;

  // K, S, L and M
  at = cycle + 4;
  store_at = variant == 0 ? at + 1 : at;
  owner = push_load(1, EARLY_LINE, 3, at);
  store = push_store(0, EARLY_LINE, 8'hFF, EARLY_STORE_DATA, store_at);
  load = push_load(0, loaded, 3, at + 1);
  younger = variant == 0 ? push_load(0, EARLY_LINE, 3, at + 2) : null;

  wait_resolved(owner);
  wait_resolved(load);
  if (younger != null) wait_resolved(younger);
  wait_accepted(store);
  if (!owner.resolved() || !load.resolved() || (younger != null && !younger.resolved()) || store.record == null) begin
    quiesce();
    return;
  end
  if (owner.record.accepted != at || load.record.accepted != at + 1 || store.record.accepted != store_at ||
      (younger != null && younger.record.accepted != at + 2)) begin
    case_fail($sformatf("%s: K, L and S accepted in cycles %0d, %0d and %0d, planned %0d, %0d and %0d", what,
                        owner.record.accepted, load.record.accepted, store.record.accepted, at, at + 1, store_at));
    quiesce();
    return;
  end

  // K allocates E
  early_store_response(owner, at + 4, MISS, "K", what);
  entry = owner.record.entry;
  if (owner.record.status != MISS || entry == null) begin
    quiesce();
    return;
  end

  // L, and M as found
  early_store_response(load, at + 5, variant == 1 ? REPLAY : MISS, "L", what);
  if (load.record.status == MISS && load.record.entry != entry) case_fail($sformatf("%s: L did not merge into E", what));
  if (younger != null) begin
    early_store_response(younger, at + 6, DATA, "M", what);
    if (younger.record.status == DATA && younger.record.data != EARLY_STORE_DATA)
      case_fail($sformatf("%s: M forwarded %016h, expected S", what, younger.record.data));
  end

  // E's request, and S against it
  wait_drained(store);
  wait_written_back(owner);
  if (store.record.drained < 0 || entry.presented < 0 || entry.last_beat < 0) begin
    quiesce();
    return;
  end
  if (variant == 0) begin
    if (entry.presented < at + 4 || entry.presented > at + 5)
      case_fail($sformatf("%s: E's request presented in cycle %0d, bound %0d to %0d", what, entry.presented, at + 4,
                          at + 5));
    if (store.record.first_presented < entry.last_beat + 3)
      case_fail($sformatf("%s: S presented in cycle %0d, less than three cycles after beat 3 of X in cycle %0d", what,
                          store.record.first_presented, entry.last_beat));
  end else begin
    latest = at + 5;
    if (store.record.drained + 2 > latest) latest = store.record.drained + 2;
    if (store.record.drained != at + 4)
      case_fail($sformatf("%s: S taken by L2 in cycle %0d, expected %0d", what, store.record.drained, at + 4));
    if (entry.presented <= store.record.drained || entry.presented > latest)
      case_fail($sformatf("%s: E's request presented in cycle %0d, S taken in %0d, bound %0d", what, entry.presented,
                          store.record.drained, latest));
  end

  // writebacks
  early_store_writeback(owner, variant == 0 ? EARLY_LINE_DATA : EARLY_STORE_DATA, "K", what);
  if (load.record.status == MISS)
    early_store_writeback(load, variant == 2 ? EARLY_NEXT_DATA : EARLY_LINE_DATA, "L", what);

  $display("early store pick, %s: L %s, E presented %0d and S taken %0d cycles after K, beat 3 of X %0d", what,
           status_name(load.record.status), entry.presented - at, store.record.drained - at, entry.last_beat - at);

  // S as committed for both threads, which is L reissued after its replay
  quiesce();
  read_back(0, EARLY_LINE, EARLY_STORE_DATA, what);
  read_back(1, EARLY_LINE, EARLY_STORE_DATA, what);
  quiesce();
endtask

task automatic case_model_early_store_pick();
  for (int variant = 0; variant < 3; variant++) early_store_pick(variant);
endtask
