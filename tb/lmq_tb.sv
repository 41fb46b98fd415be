`timescale 1ns/1ps

module lmq_tb;
  import lmq_ref_pkg::*;
  import lmq_tb_pkg::*;

  // ADDRESS REGIONS
  // Bits 39:36 of an address pick a region. Lines of the store and hit regions are in the bench's L1 from the start,
  // and every other line enters it only when a fill installs it or a test preloads it.
  localparam int REGION_STORE = 1;      // store traffic, in L1
  localparam int REGION_MISS = 2;       // absent from L1 until filled, never stored to by the workload
  localparam int REGION_HIT = 3;        // plain L1 hits
  localparam int REGION_SHARED = 4;     // stress pool, preloaded or evicted per line as the test sets it
  localparam int REGION_CASE = 5;       // directed cases, absent from L1 until filled

  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_STRESS = 2;
  localparam int GEN_THREAD0 = 3;
  localparam int GEN_LINE_STORES = 4;   // one thread stores the words of one line
  localparam int GEN_FORWARD_LOADS = 5; // one thread loads over its own youngest store in every cycle
  localparam int GEN_THREAD0_HITS = 6;  // thread 0 loads a plain L1 hit in every cycle

  // CLOCKS AND RESETS
  real period_ns = 1.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // DESIGN PORTS
  logic ld_valid = 1'b0;
  logic [2:0] ld_thread = '0;
  logic [39:0] ld_addr = '0;
  logic [1:0] ld_size = '0;
  logic [11:0] ld_tag = '0;
  logic ld_ready;
  logic st_valid = 1'b0;
  logic [2:0] st_thread = '0;
  logic [39:3] st_addr = '0;
  logic [7:0] st_be = '0;
  logic [63:0] st_data = '0;
  logic [7:0] st_ready;
  logic fwd_valid;
  logic [2:0] fwd_thread;
  logic [11:0] fwd_tag;
  logic [1:0] fwd_status;
  logic [63:0] fwd_data;
  logic l1_hit = 1'b0;
  logic [63:0] l1_data = '0;
  logic miss_valid;
  logic [4:0] miss_id;
  logic [39:6] miss_addr;
  logic miss_ready = 1'b0;
  logic fill_valid = 1'b0;
  logic [4:0] fill_id = '0;
  logic [1:0] fill_beat = '0;
  logic [127:0] fill_data = '0;
  logic drain_valid;
  logic [39:3] drain_addr;
  logic [7:0] drain_be;
  logic [63:0] drain_data;
  logic drain_poison;
  logic drain_ready = 1'b0;
  logic [7:0] wake_vector;
  logic wb_valid;
  logic [2:0] wb_thread;
  logic [11:0] wb_tag;
  logic [63:0] wb_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lmq dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .ld_valid    (ld_valid),
    .ld_thread   (ld_thread),
    .ld_addr     (ld_addr),
    .ld_size     (ld_size),
    .ld_tag      (ld_tag),
    .ld_ready    (ld_ready),
    .st_valid    (st_valid),
    .st_thread   (st_thread),
    .st_addr     (st_addr),
    .st_be       (st_be),
    .st_data     (st_data),
    .st_ready    (st_ready),
    .fwd_valid   (fwd_valid),
    .fwd_thread  (fwd_thread),
    .fwd_tag     (fwd_tag),
    .fwd_status  (fwd_status),
    .fwd_data    (fwd_data),
    .l1_hit      (l1_hit),
    .l1_data     (l1_data),
    .miss_valid  (miss_valid),
    .miss_id     (miss_id),
    .miss_addr   (miss_addr),
    .miss_ready  (miss_ready),
    .fill_valid  (fill_valid),
    .fill_id     (fill_id),
    .fill_beat   (fill_beat),
    .fill_data   (fill_data),
    .drain_valid (drain_valid),
    .drain_addr  (drain_addr),
    .drain_be    (drain_be),
    .drain_data  (drain_data),
    .drain_poison(drain_poison),
    .drain_ready (drain_ready),
    .wake_vector (wake_vector),
    .wb_valid    (wb_valid),
    .wb_thread   (wb_thread),
    .wb_tag      (wb_tag),
    .wb_data     (wb_data),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // BENCH STATE
  lmq_ref model = new();
  prng rng = new(64'd1);
  string test_name = "";
  longint cycle = 0;
  longint reg_cycle = 0;
  longint watchdog_limit = 100000;
  int next_tag = 0;
  bit core_reset_hold = 1'b1;
  bit reg_reset_hold = 1'b1;
  bit scan_mode_hold = 1'b0;

  // CORE AND L2 BEHAVIOUR THAT THE TESTS SET
  int drain_chance = 100;               // percent of cycles with drain_ready high
  int miss_chance = 100;                // percent of cycles with miss_ready high
  bit junk_idle = 1'b0;                 // random payloads on idle inputs
  int l2_delay_min = 2;
  int l2_delay_max = 6;
  int l2_order = 0;                     // 0 in order, 1 reversed, 2 random
  bit l2_shuffle = 1'b0;                // answer any ready line, not the oldest
  bit l2_hold = 1'b0;                   // lines requested now wait for a release
  longint drain_force_cycle = -1;       // drain_ready high in this one cycle whatever drain_chance says
  int drain_period = 0;                 // when set, drain_ready is high in the first drain_high_cycles of each period
  int drain_high_cycles = 0;
  int load_generator = GEN_OFF;
  int store_generator = GEN_OFF;
  bit reissue_replays = 1'b0;
  int reissue_chance = 70;              // a replayed load comes back with this chance, so replay chains die out
  int reissue_delay_max = 16;

  // L1 MODEL
  // A line is present when its region says so and no test has evicted it, or when a fill or a test installed it.
  // Installed lines keep their own copy, which drains write only while the line is present.
  bit l1_present_lines [logic [33:0]];
  logic [63:0] l1_copy [logic [36:0]];
  int l1_install_delay = 2;             // cycles from the last fill beat to the install, 0 to 2
  int l1_transient_max = 0;             // lines in l1_transient are evicted up to this many cycles after an install
  bit l1_transient [logic [33:0]];
  l2_line l1_waiting [$];               // lines that L2 took a request for and the L1 has not installed yet

  typedef struct {
    longint cycle;
    logic [33:0] line;
  } l1_eviction;
  l1_eviction l1_evictions [$];

  // QUEUES
  load_request load_queue [$];
  store_request store_queue [$];
  load_request reissue [$];
  l2_line l2_pending [$];
  l2_line l2_active = null;
  int l2_index = 0;

  typedef struct {
    longint cycle;
    bit hit;
    logic [63:0] data;
  } l1_result;
  l1_result l1_pipe [$];

  // MEASUREMENT
  longint window_start = -1;
  longint window_stop = -1;
  int window_loads = 0;
  int window_stores = 0;
  int window_beats = 0;
  int window_drains = 0;
  int replays_seen = 0;
  bit ready_trace [64];

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The register clock runs at 10 ns with an offset, so its edges never meet the core clock's.
  initial begin
    #3.1;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // HELPERS FOR ADDRESSES AND L1
  function automatic logic [39:0] address(int region, int line, int doubleword, int offset = 0);
    return {4'(region), 30'(line), 3'(doubleword), 3'(offset)};
  endfunction

  function automatic logic [33:0] line_of(logic [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic bit l1_present(logic [33:0] line);
    if (l1_present_lines.exists(line)) return l1_present_lines[line];
    return line[33:30] == 4'(REGION_STORE) || line[33:30] == 4'(REGION_HIT);
  endfunction

  function automatic logic [63:0] l1_read(logic [36:0] doubleword);
    if (l1_copy.exists(doubleword)) return l1_copy[doubleword];
    return model.read_doubleword(doubleword);
  endfunction

  function automatic void l1_evict(logic [33:0] line);
    l1_present_lines[line] = 1'b0;
    for (int i = 0; i < 8; i++) l1_copy.delete({line, 3'(i)});
  endfunction

  // A preload stands for a fill long before the test, so the copy is the line as L2 holds it now.
  function automatic void l1_preload(logic [33:0] line);
    l1_present_lines[line] = 1'b1;
    for (int i = 0; i < 8; i++) l1_copy[{line, 3'(i)}] = model.read_doubleword({line, 3'(i)});
  endfunction

  function automatic void l1_install(l2_line fill);
    l1_present_lines[fill.line] = 1'b1;
    for (int b = 0; b < 4; b++) begin
      l1_copy[{fill.line, 3'(2 * b)}] = fill.data[b][63:0];
      l1_copy[{fill.line, 3'(2 * b + 1)}] = fill.data[b][127:64];
    end
    if (l1_transient.exists(fill.line) && l1_transient[fill.line])
      l1_evictions.push_back('{cycle + 1 + rng.below(l1_transient_max), fill.line});
  endfunction

  // installs and evictions due in this cycle, after its drains and its load lookup
  function automatic void l1_update();
    for (int i = l1_waiting.size() - 1; i >= 0; i--)
      if (l1_waiting[i].install_at >= 0 && l1_waiting[i].install_at <= cycle) begin
        l1_install(l1_waiting[i]);
        l1_waiting.delete(i);
      end
    for (int i = l1_evictions.size() - 1; i >= 0; i--)
      if (l1_evictions[i].cycle <= cycle) begin
        l1_evict(l1_evictions[i].line);
        l1_evictions.delete(i);
      end
  endfunction

  // A drain writes the L1 copy in the cycle L2 takes it, if the line is present. One that L2 takes after the miss
  // request of its line and up to the install is lost from the L1, because the install brings the older fill.
  function automatic void l1_drain(logic [36:0] doubleword, logic [7:0] enables, logic [63:0] data);
    logic [33:0] line;
    line = doubleword[36:3];
    foreach (l1_waiting[i])
      if (l1_waiting[i].line == line && l1_waiting[i].requested < cycle)
        model.fail($sformatf("drain to line %09h taken in cycle %0d, after L2 took its miss request in cycle %0d and before the L1 installs the fill (last beat %0d, install %0d)",
                             line, cycle, l1_waiting[i].requested, l1_waiting[i].last_beat, l1_waiting[i].install_at));
    if (l1_present(line) && l1_copy.exists(doubleword)) l1_copy[doubleword] = merge_bytes(data, enables, l1_copy[doubleword]);
  endfunction

  // L2 MODEL
  function automatic void l2_accept(logic [4:0] id, logic [33:0] line);
    l2_line entry;
    entry = new();
    entry.id = id;
    entry.line = line;
    entry.requested = cycle;
    for (int b = 0; b < 4; b++) entry.data[b] = model.read_beat(line, b);
    entry.ready_at = cycle + 1 + rng.range(l2_delay_min, l2_delay_max);
    entry.held = l2_hold;
    if (l2_order == 1) begin
      for (int b = 0; b < 4; b++) entry.order[b] = 3 - b;
    end else if (l2_order == 2) begin
      for (int b = 3; b > 0; b--) begin
        int other;
        int keep;
        other = rng.below(b + 1);
        keep = entry.order[b];
        entry.order[b] = entry.order[other];
        entry.order[other] = keep;
      end
    end
    l2_pending.push_back(entry);
    l1_waiting.push_back(entry);
  endfunction

  function automatic l2_line l2_pick();
    int eligible [$];
    int chosen;
    l2_line entry;
    foreach (l2_pending[i])
      if (l2_pending[i].ready_at <= cycle && (!l2_pending[i].held || (l2_pending[i].release_at >= 0 &&
                                                                       l2_pending[i].release_at <= cycle)))
        eligible.push_back(i);
    if (eligible.size() == 0) return null;
    chosen = l2_shuffle ? eligible[rng.below(eligible.size())] : eligible[0];
    entry = l2_pending[chosen];
    l2_pending.delete(chosen);
    return entry;
  endfunction

  function automatic l2_line l2_find(logic [33:0] line);
    foreach (l2_pending[i])
      if (l2_pending[i].line == line) return l2_pending[i];
    return null;
  endfunction

  function automatic void l2_release_all();
    foreach (l2_pending[i]) l2_pending[i].held = 0;
  endfunction

  // GENERATED TRAFFIC
  function automatic void generate_load();
    case (load_generator)
      GEN_WORKLOAD: workload_load();
      GEN_STRESS: stress_load();
      GEN_FORWARD_LOADS: arbiter_load();
      GEN_THREAD0_HITS: void'(push_load(0, address(REGION_HIT, 40 + rng.below(8), rng.below(8)), 3));
      default: ;
    endcase
  endfunction

  function automatic void generate_store(logic [7:0] ready);
    case (store_generator)
      GEN_WORKLOAD: workload_store(ready);
      GEN_STRESS: stress_store(ready);
      GEN_THREAD0: if (ready[0]) void'(push_store(0, address(REGION_STORE, 7, rng.below(8)), 8'hFF, rng.word()));
      GEN_LINE_STORES: line_store(ready);
      default: ;
    endcase
  endfunction

  // One thread stores the doublewords of one line in turn, whenever it has room.
  int line_store_thread = 1;
  logic [33:0] line_store_line = '0;
  int line_store_word = 0;
  store_request line_stores [$];

  function automatic void line_store(logic [7:0] ready);
    if (!ready[line_store_thread]) return;
    line_stores.push_back(push_store(line_store_thread, {line_store_line, 3'(line_store_word), 3'b000}, 8'hFF, rng.word()));
    line_store_word = (line_store_word + 1) % 8;
  endfunction

  function automatic bit take_reissue();
    if (reissue.size() == 0 || reissue[0].not_before > cycle) return 0;
    begin
      load_request again;
      again = reissue.pop_front();
      void'(push_load(again.thread, again.addr, again.size));
    end
    return 1;
  endfunction

  // CORE CYCLE
  // Inputs change and outputs are sampled at the falling edge, so the design sees stable values at its rising edge.
  always @(negedge clk) begin
    cycle_obs o;
    rst_n = !core_reset_hold;
    scan_mode = scan_mode_hold;
    o = '{default: '0};
    o.cycle = cycle;
    o.rst_n = rst_n;

    // outputs of this cycle
    o.ld_ready = ld_ready;
    o.st_ready = st_ready;
    o.fwd_valid = fwd_valid;
    o.fwd_thread = fwd_thread;
    o.fwd_tag = fwd_tag;
    o.fwd_status = fwd_status;
    o.fwd_data = fwd_data;
    o.miss_valid = miss_valid;
    o.miss_id = miss_id;
    o.miss_addr = miss_addr;
    o.drain_valid = drain_valid;
    o.drain_addr = drain_addr;
    o.drain_be = drain_be;
    o.drain_data = drain_data;
    o.drain_poison = drain_poison;
    o.wake_vector = wake_vector;
    o.wb_valid = wb_valid;
    o.wb_thread = wb_thread;
    o.wb_tag = wb_tag;
    o.wb_data = wb_data;

    ready_trace[cycle % 64] = ld_ready;
    drive_inputs(o);
    model.observe(o);
    after_cycle(o);

    if (cycle > watchdog_limit) begin
      model.fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      $display("BENCH FAIL");
      $finish;
    end
    cycle++;
  end

  function automatic void drive_inputs(inout cycle_obs o);
    bit running;
    running = rst_n;

    // L2 readiness
    if (drain_period > 0) drain_ready = running && (cycle % drain_period < drain_high_cycles || cycle == drain_force_cycle);
    else drain_ready = running && (rng.percent(drain_chance) || cycle == drain_force_cycle);
    miss_ready = running && rng.percent(miss_chance);

    // fill beat
    fill_valid = 1'b0;
    fill_id = '0;
    fill_beat = '0;
    fill_data = junk_idle ? {rng.word(), rng.word()} : '0;
    if (!running) begin
      l2_pending.delete();
      l2_active = null;
      l2_index = 0;
      l1_waiting.delete();
    end else begin
      if (l2_active == null) l2_active = l2_pick();
      if (l2_active != null) begin
        int b;
        b = l2_active.order[l2_index];
        fill_valid = 1'b1;
        fill_id = l2_active.id;
        fill_beat = 2'(b);
        fill_data = l2_active.data[b];
        l2_index++;
        if (l2_index == 4) begin
          l2_active.last_beat = cycle;
          l2_active.install_at = cycle + l1_install_delay;
          l2_active = null;
          l2_index = 0;
        end
      end
    end

    // L1 result of the load accepted two cycles ago
    l1_hit = 1'b0;
    l1_data = junk_idle ? rng.word() : '0;
    if (!running) l1_pipe.delete();
    while (l1_pipe.size() > 0 && l1_pipe[0].cycle < cycle) void'(l1_pipe.pop_front());
    if (l1_pipe.size() > 0 && l1_pipe[0].cycle == cycle) begin
      l1_hit = l1_pipe[0].hit;
      if (l1_pipe[0].hit || !junk_idle) l1_data = l1_pipe[0].data;
      void'(l1_pipe.pop_front());
    end

    // load
    ld_valid = 1'b0;
    ld_thread = junk_idle ? 3'(rng.below(8)) : '0;
    ld_addr = junk_idle ? 40'(rng.word()) : '0;
    ld_size = junk_idle ? 2'(rng.below(4)) : '0;
    ld_tag = junk_idle ? 12'(rng.below(4096)) : '0;
    if (running) begin
      if (load_queue.size() == 0 && !take_reissue()) generate_load();
      if (load_queue.size() > 0 && load_queue[0].not_before <= cycle) begin
        ld_valid = 1'b1;
        ld_thread = 3'(load_queue[0].thread);
        ld_addr = load_queue[0].addr;
        ld_size = 2'(load_queue[0].size);
        ld_tag = load_queue[0].tag;
      end
    end

    // store
    st_valid = 1'b0;
    st_thread = junk_idle ? 3'(rng.below(8)) : '0;
    st_addr = junk_idle ? 37'(rng.word()) : '0;
    st_be = junk_idle ? 8'(rng.below(256)) : '0;
    st_data = junk_idle ? rng.word() : '0;
    if (running) begin
      if (store_queue.size() == 0) generate_store(o.st_ready);
      if (store_queue.size() > 0 && store_queue[0].not_before <= cycle) begin
        st_valid = 1'b1;
        st_thread = 3'(store_queue[0].thread);
        st_addr = store_queue[0].doubleword;
        st_be = store_queue[0].enables;
        st_data = store_queue[0].data;
      end
    end

    o.ld_valid = ld_valid;
    o.ld_thread = ld_thread;
    o.ld_addr = ld_addr;
    o.ld_size = ld_size;
    o.ld_tag = ld_tag;
    o.st_valid = st_valid;
    o.st_thread = st_thread;
    o.st_addr = st_addr;
    o.st_be = st_be;
    o.st_data = st_data;
    o.l1_hit = l1_hit;
    o.l1_data = l1_data;
    o.miss_ready = miss_ready;
    o.fill_valid = fill_valid;
    o.fill_id = fill_id;
    o.fill_beat = fill_beat;
    o.fill_data = fill_data;
    o.drain_ready = drain_ready;
  endfunction

  function automatic void after_cycle(cycle_obs o);
    bit measuring;
    measuring = window_start >= 0 && cycle >= window_start && (window_stop < 0 || cycle < window_stop);
    if (o.rst_n && o.drain_valid && o.drain_ready) l1_drain(o.drain_addr, o.drain_be, o.drain_data);
    if (o.rst_n && o.ld_valid && o.ld_ready && load_queue.size() > 0) begin
      load_request done;
      l1_result result;
      done = load_queue.pop_front();
      done.record = model.last_load;
      result.cycle = cycle + 2;
      result.hit = l1_present(line_of(o.ld_addr));
      result.data = l1_read(o.ld_addr[39:3]);
      l1_pipe.push_back(result);
      if (measuring) window_loads++;
    end
    if (o.rst_n && o.st_valid && o.st_ready[o.st_thread] && store_queue.size() > 0) begin
      store_request done;
      done = store_queue.pop_front();
      done.record = model.last_store;
      if (measuring) window_stores++;
    end
    if (o.rst_n && o.miss_valid && o.miss_ready) l2_accept(o.miss_id, o.miss_addr);
    if (o.rst_n) l1_update();
    if (measuring && o.fill_valid) window_beats++;
    if (measuring && o.drain_valid && o.drain_ready) window_drains++;
    if (model.last_resolved != null && model.last_resolved.status == REPLAY) begin
      replays_seen++;
      if (reissue_replays && rng.percent(reissue_chance)) begin
        load_request again;
        again = new(model.last_resolved.thread, model.last_resolved.addr, model.last_resolved.size,
                    cycle + 1 + rng.below(reissue_delay_max));
        reissue.push_back(again);
      end
    end
  endfunction

  // REGISTER PORT
  reg_op reg_ops [$];
  reg_op reg_current = null;
  int reg_state = 0;                    // 0 idle, 1 waiting for the acknowledge, 2 dropping the request, 3 probe
  bit reg_probe = 1'b0;                 // raise a read in the cycle the reset pin falls
  bit reg_hold_through_reset = 1'b0;    // keep a request raised through a register reset
  int reg_probe_cycles = 0;
  longint reg_reset_fall = 0;
  longint reg_reset_rise = 0;
  longint reg_started_at = 0;

  function automatic bit core_settled();
    return model.core_state == CORE_ACTIVE;
  endfunction

  always @(negedge reg_clk) begin
    logic ack;
    logic [31:0] rdata;
    bit settled;
    bit reading;
    ack = reg_ack;
    rdata = reg_rdata;

    // reset pin
    if (reg_reset_hold && reg_rst_n) begin
      reg_rst_n = 1'b0;
      reg_reset_fall = reg_cycle;
      model.reg_reset_begin(cycle - 1, reg_state == 1 && reg_hold_through_reset);
    end else if (!reg_reset_hold && !reg_rst_n) begin
      reg_rst_n = 1'b1;
      reg_reset_rise = reg_cycle;

      // The domain leaves reset within three edges, and 16 cycles later its copy of the ECC status is fresh.
      model.reg_reset_end(cycle + longint'($ceil(20.0 * 10.0 / period_ns)));
    end

    // outputs of this cycle
    settled = reg_cycle >= 3 && (reg_rst_n || reg_cycle >= reg_reset_fall + 3);
    reading = 1'b0;
    if (reg_state == 1) reading = !reg_current.write;
    if (settled) begin
      if (ack && reg_state != 1) model.fail("reg_ack high with no request waiting");
      if (!reg_rst_n && ack) model.fail("reg_ack high while the register domain is in reset");
      if (rdata != 0 && !(ack && reading))
        model.fail($sformatf("reg_rdata %08h outside the acknowledge of a read", rdata));
    end

    // request handshake
    case (reg_state)
      1: begin
        reg_current.waited++;
        if (!reg_rst_n && reg_hold_through_reset) begin
          reg_current.waited = 0;
          reg_started_at = reg_cycle;
        end else if (!reg_rst_n) begin
          reg_current.dropped = 1'b1;
          reg_current.done = 1'b1;
          reg_state = 0;
          reg_req = 1'b0;
        end else if (ack) begin
          int limit;
          reg_current.rdata = rdata;
          reg_current.acked = cycle;
          limit = (!reg_current.write && reg_current.addr != 3 && reg_current.addr < 5) ? 3 : 16;
          if (reg_started_at < reg_reset_rise + 3) limit += 3;
          if (reg_current.waited > limit && (!reg_current.write || core_settled()))
            model.fail($sformatf("register %s of address %0d acknowledged after %0d reg_clk cycles, limit %0d",
                                 reg_current.write ? "write" : "read", reg_current.addr, reg_current.waited, limit));
          if (reg_current.write) model.reg_write_end(reg_current.addr, reg_current.wdata, cycle + 1);
          else model.reg_read_check(reg_current.addr, rdata, cycle);
          reg_current.done = 1'b1;
          reg_state = 2;
        end else if (reg_current.waited > 2000) begin
          model.fail($sformatf("register access to address %0d never acknowledged", reg_current.addr));
          reg_current.dropped = 1'b1;
          reg_current.done = 1'b1;
          reg_state = 2;
        end
      end
      3: begin
        if (ack) model.fail("register read acknowledged although the reset pin fell with it while scan_mode was high");
        reg_probe_cycles++;
        if (reg_probe_cycles == 4) reg_state = 2;
      end
      2: begin
        reg_req = 1'b0;
        reg_write = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        reg_state = 0;
      end
      default: begin
        if (reg_probe) begin
          reg_probe = 1'b0;
          reg_probe_cycles = 0;
          reg_req = 1'b1;
          reg_write = 1'b0;
          reg_addr = '0;
          reg_state = 3;
        end else if (reg_rst_n && reg_ops.size() > 0) begin
          reg_current = reg_ops.pop_front();
          reg_req = 1'b1;
          reg_write = reg_current.write;
          reg_addr = 4'(reg_current.addr);
          reg_wdata = reg_current.wdata;
          reg_started_at = reg_cycle;
          reg_current.raised = cycle;
          if (reg_current.write) model.reg_write_begin(reg_current.addr, reg_current.wdata, cycle - 1);
          reg_state = 1;
        end
      end
    endcase
    reg_cycle++;
  end

  // TEST HELPERS
  task automatic step(int cycles = 1);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  function automatic void case_fail(string message);
    model.fail({"case ", test_name, ": ", message});
  endfunction

  function automatic load_request push_load(int thread, logic [39:0] addr, int size, longint not_before = 0);
    load_request request;
    request = new(thread, addr, size, not_before);
    request.tag = 12'(next_tag);
    next_tag++;
    load_queue.push_back(request);
    return request;
  endfunction

  function automatic store_request push_store(int thread, logic [39:0] addr, logic [7:0] enables, logic [63:0] data,
                                              longint not_before = 0);
    store_request request;
    request = new(thread, addr[39:3], enables, data, not_before);
    store_queue.push_back(request);
    return request;
  endfunction

  task automatic wait_resolved(load_request request, int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (!request.resolved() && !(request.record != null && request.record.dropped) && cycle < deadline) @(posedge clk);
    if (!request.resolved()) case_fail($sformatf("load thread %0d addr %010h got no response", request.thread, request.addr));
  endtask

  task automatic expect_status(load_request request, logic [1:0] status, string what);
    wait_resolved(request);
    if (request.resolved() && request.record.status != status)
      case_fail($sformatf("%s: %s answered %s, expected %s", what, request.record.describe(),
                          status_name(request.record.status), status_name(status)));
  endtask

  task automatic wait_written_back(load_request request, int limit = 8000);
    longint deadline;
    wait_resolved(request);
    deadline = cycle + limit;
    while (request.resolved() && !request.record.written_back && cycle < deadline) @(posedge clk);
    if (request.resolved() && !request.record.written_back)
      case_fail($sformatf("no writeback for %s", request.record.describe()));
  endtask

  task automatic wait_accepted(store_request request, int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (request.record == null && cycle < deadline) @(posedge clk);
    if (request.record == null) case_fail($sformatf("store of thread %0d never accepted", request.thread));
  endtask

  task automatic wait_drained(store_request request, int limit = 8000);
    longint deadline;
    wait_accepted(request);
    deadline = cycle + limit;
    while (request.record != null && request.record.drained < 0 && cycle < deadline) @(posedge clk);
    if (request.record != null && request.record.drained < 0) case_fail($sformatf("%s never drained", request.record.describe()));
  endtask

  task automatic wait_queues(int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while ((load_queue.size() != 0 || store_queue.size() != 0) && cycle < deadline) @(posedge clk);
    if (load_queue.size() != 0 || store_queue.size() != 0)
      case_fail($sformatf("%0d loads and %0d stores still queued", load_queue.size(), store_queue.size()));
  endtask

  task automatic wait_entries(int count, int limit = 4000);
    longint deadline;
    deadline = cycle + limit;
    while (model.entries_live() != count && cycle < deadline) @(posedge clk);
    if (model.entries_live() != count) case_fail($sformatf("%0d miss entries live, expected %0d", model.entries_live(), count));
  endtask

  task automatic quiesce(int limit = 20000);
    longint deadline;
    load_generator = GEN_OFF;
    store_generator = GEN_OFF;
    reissue_replays = 1'b0;
    reissue.delete();
    drain_chance = 100;
    drain_period = 0;
    miss_chance = 100;
    l2_hold = 1'b0;
    l2_release_all();
    deadline = cycle + limit;
    while ((load_queue.size() != 0 || store_queue.size() != 0 || !model.empty() || l2_pending.size() != 0 ||
            l2_active != null || reg_ops.size() != 0 || reg_state != 0) && cycle < deadline)
      @(posedge clk);
    if (!model.empty() || load_queue.size() != 0 || store_queue.size() != 0)
      case_fail($sformatf("not idle after %0d cycles: %0d loads in flight, %0d stores buffered, %0d writebacks due, %0d entries",
                          limit, model.inflight.size(), model.stores_held(), model.expected_wb.size(), model.entries_live()));
    step(8);
  endtask

  task automatic write_register(int addr, logic [31:0] value);
    reg_op op;
    op = new(1'b1, addr, value);
    reg_ops.push_back(op);
    while (!op.done) @(posedge reg_clk);
  endtask

  task automatic read_register(int addr, output logic [31:0] value);
    reg_op op;
    op = new(1'b0, addr, '0);
    reg_ops.push_back(op);
    while (!op.done) @(posedge reg_clk);
    value = op.rdata;
  endtask

  // Three stores committed with drain_ready low take the drain port and the two places behind it, and no store of any
  // thread is read until drain_ready rises. A load then never loses its read to the drain (rule 2b).
  task automatic fill_drain_path_from(int thread, int line, output store_request first);
    drain_chance = 0;
    drain_period = 0;
    first = push_store(thread, address(REGION_HIT, line, 0), 8'hFF, rng.word());
    for (int i = 1; i < 3; i++) void'(push_store(thread, address(REGION_HIT, line, i), 8'hFF, rng.word()));
    wait_queues();
    wait_presented(first);
    step(4);
  endtask

  task automatic fill_drain_path(int thread, int line);
    store_request first;
    fill_drain_path_from(thread, line, first);
  endtask

  task automatic wait_presented(store_request request, int limit = 400);
    longint deadline;
    wait_accepted(request);
    deadline = cycle + limit;
    while (request.record != null && request.record.first_presented < 0 && cycle < deadline) @(posedge clk);
    if (request.record != null && request.record.first_presented < 0)
      case_fail($sformatf("%s never reached the drain port", request.record.describe()));
  endtask

  task automatic bench_reset();
    core_reset_hold = 1'b1;
    reg_reset_hold = 1'b1;
    step(40);
    reg_reset_hold = 1'b0;
    step(10);
    core_reset_hold = 1'b0;
    wait_active();
  endtask

  task automatic wait_active(int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    while (model.core_state != CORE_ACTIVE && cycle < deadline) @(posedge clk);
    if (model.core_state != CORE_ACTIVE) case_fail("ld_ready never rose after reset");
  endtask

  task automatic bench_finish();
    quiesce();
    model.final_checks();
    $display("watermark priority judged at %0d presentations", model.watermark_judged);
    if ($test$plusargs("sync_jitter"))
      $display("synchronizer jitter on %0d instances: %0d changes taken one cycle late", sync_jitter_instances,
               sync_late_changes);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", model.errors);
    $finish;
  endtask

  // CASES
  `include "workload.svh"
  `include "stress.svh"
  `include "r1_load_store_same_cycle.svh"
  `include "drain_meets_allocation.svh"
  `include "r3_reused_entry.svh"
  `include "r4_drain_starvation.svh"
  `include "drain_single_thread.svh"
  `include "r5_reservation_raise.svh"
  `include "r6_ecc_injection.svh"
  `include "r7_core_reset_alone.svh"
  `include "r7_register_reset_alone.svh"
  `include "r7_register_reset_ecc_copy.svh"
  `include "r10_load_at_drain.svh"
  `include "r11_scan_mode_reset.svh"
  `include "forward_byte_masks.svh"
  `include "forward_visibility.svh"
  `include "merge_against_fill.svh"
  `include "merge_slots_and_order.svh"
  `include "reservation_full_table.svh"
  `include "thread_enables.svh"
  `include "model_drain_pick.svh"
  `include "model_free_reuse.svh"
  `include "model_merge_behind_drain.svh"
  `include "model_early_store_pick.svh"
  `include "drain_in_flight_allocation.svh"
  `include "line_store_starvation.svh"
  `include "forward_drain_arbiter.svh"
  `include "fill_install_drain.svh"
  `include "store_at_fill_end.svh"
  `include "drain_pick_at_allocation.svh"
  `include "drain_one_thread_loads.svh"
  `include "drain_watermark_priority.svh"
  `include "r7_register_reset_toggle.svh"
  `include "r7_register_reset_injection.svh"
  `include "r7_register_request_held.svh"
  `include "r7_core_reset_write.svh"

  // TEST SELECTION
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed));
    model.trace = $test$plusargs("trace");
    model.stop_on_errors = !$test$plusargs("keep_going");
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    bench_reset();

    // The jitter model is bound by tb/lmq_sync_jitter.sv, which only make sim builds in. Without it the plusarg
    // would change nothing, so the run fails rather than pass as if jittered.
    if ($test$plusargs("sync_jitter") && sync_jitter_instances == 0)
      case_fail("+sync_jitter given, but no lmq_sync instance has the jitter model bound");

    case (test_name)
      "workload": case_workload();
      "review_ordering": begin
        case_r1_load_store_same_cycle();
        case_drain_meets_allocation();
        case_r10_load_at_drain();
        case_r3_reused_entry();
        case_drain_in_flight_allocation();
        case_store_at_fill_end();
      end
      "review_drain_priority": begin
        case_r4_drain_starvation();
        case_drain_single_thread();
        case_line_store_starvation();
        case_drain_pick_at_allocation();
        case_drain_watermark_priority();
        case_drain_one_thread_loads();
      end
      "review_reservation": begin
        case_r5_reservation_raise();
        case_reservation_full_table();
      end
      "review_ecc": case_r6_ecc_injection();
      "review_resets": begin
        case_r7_core_reset_alone();
        case_r7_register_reset_alone();
        case_r7_register_reset_ecc_copy();
        case_r11_scan_mode_reset();
        case_r7_register_request_held();
        case_r7_register_reset_toggle();
        case_r7_register_reset_injection();
        case_r7_core_reset_write();
      end
      "forwarding": begin
        case_forward_byte_masks();
        case_forward_visibility();
        case_forward_drain_arbiter();
      end
      "miss_merging": begin
        case_merge_against_fill();
        case_merge_slots_and_order();
      end
      "thread_enables": case_thread_enables();
      "protocol_counterexamples": begin
        case_model_drain_pick();
        case_model_free_reuse();
        case_model_merge_behind_drain();
        case_model_early_store_pick();
        case_fill_install_drain();
      end
      "early_store_pick": case_model_early_store_pick();
      "drain_one_thread_loads": case_drain_one_thread_loads();
      "drain_watermark_priority": case_drain_watermark_priority();
      "register_request_held": case_r7_register_request_held();
      "register_reset_toggle": case_r7_register_reset_toggle();
      "register_reset_injection": case_r7_register_reset_injection();
      "core_reset_write": case_r7_core_reset_write();
      "stress": case_stress();
      "stress_hot_lines": case_stress_hot_lines();
      default: case_fail($sformatf("unknown test %s", test_name));
    endcase
    bench_finish();
  end

endmodule
