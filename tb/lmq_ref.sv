package lmq_ref_pkg;

  // SIZES AND CODES
  localparam int THREADS = 8;
  localparam int STORE_ENTRIES = 12;
  localparam int MISS_ENTRIES = 32;
  localparam int SLOTS = 4;
  localparam int MAX_ERRORS = 10;
  localparam int COUNT_MAX = 4095;

  localparam logic [1:0] DATA = 2'd0;
  localparam logic [1:0] MISS = 2'd1;
  localparam logic [1:0] REPLAY = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  // A miss entry is gone in the cycle after its fourth beat is on the fill port. This counts the further cycles it
  // lives, should the interface move the free point.
  localparam int ENTRY_LINGER = 0;

  // Drains are kept this long for the check that no fill carries a store younger than one of its loads.
  localparam int DRAIN_LOG_CYCLES = 4096;

  // A register write reaches the core at an unknown cycle between its request and its acknowledge. The window is
  // widened by this many cycles on the acknowledge side, because st_ready is registered one cycle after the value.
  localparam int WINDOW_MARGIN = 2;

  localparam int CORE_RESET = 0;
  localparam int CORE_RECOVERING = 1;
  localparam int CORE_ACTIVE = 2;

  // PORT VALUES OF ONE CORE CYCLE
  typedef struct {
    longint cycle;
    bit rst_n;
    bit ld_valid;
    logic [2:0] ld_thread;
    logic [39:0] ld_addr;
    logic [1:0] ld_size;
    logic [11:0] ld_tag;
    bit st_valid;
    logic [2:0] st_thread;
    logic [36:0] st_addr;           // bits 39:3
    logic [7:0] st_be;
    logic [63:0] st_data;
    bit l1_hit;
    logic [63:0] l1_data;
    bit miss_ready;
    bit fill_valid;
    logic [4:0] fill_id;
    logic [1:0] fill_beat;
    logic [127:0] fill_data;
    bit drain_ready;
    bit ld_ready;
    logic [7:0] st_ready;
    bit fwd_valid;
    logic [2:0] fwd_thread;
    logic [11:0] fwd_tag;
    logic [1:0] fwd_status;
    logic [63:0] fwd_data;
    bit miss_valid;
    logic [4:0] miss_id;
    logic [33:0] miss_addr;         // bits 39:6
    bit drain_valid;
    logic [36:0] drain_addr;        // bits 39:3
    logic [7:0] drain_be;
    logic [63:0] drain_data;
    bit drain_poison;
    logic [7:0] wake_vector;
    bit wb_valid;
    logic [2:0] wb_thread;
    logic [11:0] wb_tag;
    logic [63:0] wb_data;
  } cycle_obs;

  // BYTE HELPERS
  function automatic string status_name(logic [1:0] status);
    case (status)
      DATA: return "DATA";
      MISS: return "MISS";
      REPLAY: return "REPLAY";
      default: return "ERROR";
    endcase
  endfunction

  function automatic logic [7:0] load_mask(logic [39:0] addr, int size);
    logic [15:0] bytes;
    bytes = (16'd1 << (1 << size)) - 16'd1;
    return 8'(bytes << addr[2:0]);
  endfunction

  function automatic logic [63:0] size_mask(int size);
    if (size == 3) return '1;
    return (64'd1 << (8 << size)) - 64'd1;
  endfunction

  function automatic logic [63:0] align_load(logic [63:0] doubleword, logic [39:0] addr, int size);
    return (doubleword >> (8 * addr[2:0])) & size_mask(size);
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] upper, logic [7:0] enables, logic [63:0] lower);
    for (int i = 0; i < 8; i++)
      if (enables[i]) lower[8*i +: 8] = upper[8*i +: 8];
    return lower;
  endfunction

  function automatic logic [7:0] half_bytes(int half);
    return half == 0 ? 8'h0F : 8'hF0;
  endfunction

  // Memory that no drain has written reads as a hash of its address, so every doubleword is distinct.
  function automatic logic [63:0] initial_doubleword(logic [36:0] doubleword);
    logic [63:0] x;
    x = {27'd0, doubleword} ^ 64'h9e37_79b9_7f4a_7c15;
    x = x ^ (x >> 31);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  typedef class miss_entry;

  // ONE BUFFERED STORE
  class store_rec;
    int serial;
    int thread;
    logic [36:0] doubleword;
    logic [7:0] enables;
    logic [63:0] data;              // as committed, and as forwarded after correction
    logic [63:0] drain_data;        // an uncorrectable half leaves with its flipped data bits
    int error [2];                  // per 32-bit half: 0 clean, 1 corrected, 2 uncorrectable
    bit poison;
    longint accepted;
    longint drained;
    longint first_presented;
    int ready_cycles;
    longint front;                  // first cycle as its thread's oldest unpresented store
    int hold;                       // held back by a miss entry: 0 no, 1 possibly, 2 certainly
    miss_entry wait_entry;          // entry of its line seen while it was the oldest unpresented store

    function new();
      serial = 0;
      thread = 0;
      doubleword = '0;
      enables = '0;
      data = '0;
      drain_data = '0;
      error[0] = 0;
      error[1] = 0;
      poison = 0;
      accepted = 0;
      drained = -1;
      first_presented = -1;
      ready_cycles = 0;
      front = -1;
      hold = 0;
      wait_entry = null;
    endfunction

    function logic [33:0] line();
      return doubleword[36:3];
    endfunction

    function int read_class();
      if (error[0] == 2 || error[1] == 2) return 2;
      if (error[0] == 1 || error[1] == 1) return 1;
      return 0;
    endfunction

    function string describe();
      return $sformatf("store #%0d thread %0d addr %010h be %02h data %016h", serial, thread, {doubleword, 3'b000}, enables, data);
    endfunction
  endclass

  // ONE ACCEPTED LOAD
  class load_rec;
    int serial;
    int thread;
    logic [39:0] addr;
    int size;
    logic [11:0] tag;
    longint accepted;
    logic [7:0] mask;
    store_rec older [$];            // overlapping older stores of the thread in its cycle 1, oldest first
    store_rec own_stores [$];       // every buffered store of the thread at acceptance, oldest first
    store_rec other_stores [$];     // unpresented stores of the other threads at acceptance
    bit l1_hit;
    logic [63:0] l1_data;
    bit resolved;
    bit dropped;
    logic [1:0] status;
    logic [63:0] data;
    longint responded;
    miss_entry entry;
    bit written_back;
    logic [63:0] wb_data;
    longint wb_cycle;

    function new();
      serial = 0;
      thread = 0;
      addr = '0;
      size = 0;
      tag = '0;
      accepted = 0;
      mask = '0;
      l1_hit = 0;
      l1_data = '0;
      resolved = 0;
      dropped = 0;
      status = DATA;
      data = '0;
      responded = -1;
      entry = null;
      written_back = 0;
      wb_data = '0;
      wb_cycle = -1;
    endfunction

    function logic [33:0] line();
      return addr[39:6];
    endfunction

    function string describe();
      return $sformatf("load #%0d thread %0d tag %03h addr %010h size %0d accepted in cycle %0d", serial, thread, tag, addr,
                       1 << size, accepted);
    endfunction
  endclass

  // ONE MISS ENTRY, FROM ITS ALLOCATING LOAD'S CYCLE 3 TO ITS FOURTH BEAT
  class miss_entry;
    int serial;
    int id;
    logic [33:0] line;
    int thread;
    longint allocated;              // the allocating load's cycle 3
    longint presented;
    longint requested;
    longint first_beat;
    longint last_beat;
    int beats;
    load_rec slots [$];
    int wb_left [THREADS];
    bit wb_counted;
    int wb_pending;
    store_rec port_store;           // on the drain port and not taken when the entry was allocated
    longint next_drain_at;          // the cycle a store read before the allocation may first be presented
    bit next_drain_used;
    longint waited_drain;           // acceptance of the last drain of its line that the request waits for

    function new();
      serial = 0;
      id = -1;
      line = '0;
      thread = 0;
      allocated = 0;
      presented = -1;
      requested = -1;
      first_beat = -1;
      last_beat = -1;
      beats = 0;
      wb_counted = 0;
      wb_pending = 0;
      port_store = null;
      next_drain_at = -1;
      next_drain_used = 0;
      waited_drain = -1;
      for (int t = 0; t < THREADS; t++) wb_left[t] = 0;
    endfunction

    function bit exists_at(longint c);
      return allocated < c && (last_beat < 0 || c <= last_beat + ENTRY_LINGER);
    endfunction

    function bit closed_at(longint c);
      return first_beat >= 0 && c >= first_beat + 1;
    endfunction
  endclass

  class beat_rec;
    miss_entry entry;
    int beat;
    logic [127:0] data;
    longint cycle;
  endclass

  class wb_expect;
    load_rec load;
    miss_entry entry;
    logic [63:0] data;
    longint earliest;
  endclass

  class store_buffer;
    store_rec queue [$];
  endclass

  // A CORE-SIDE COPY OF ONE REGISTER
  class core_value;
    int current;
    int next_value;
    int candidates [$];
    bit pending;
    longint start;
    longint stop;

    function new(int value);
      current = value;
      next_value = value;
      pending = 0;
      start = 0;
      stop = -1;
    endfunction

    function void change(int value, longint at);
      if (!pending) begin
        pending = 1;
        start = at;
        candidates = {current};
      end
      candidates.push_back(value);
      next_value = value;
      stop = -1;
    endfunction

    function void close(longint at);
      if (pending && stop < 0) stop = at;
    endfunction

    function void settle(longint now);
      if (pending && stop >= 0 && now > stop + 16) begin
        current = next_value;
        pending = 0;
        candidates.delete();
      end
    endfunction

    function void force_value(int value);
      current = value;
      next_value = value;
      pending = 0;
      candidates.delete();
    endfunction

    function void possible(longint low, longint high, ref int values [$]);
      values.delete();
      if (!pending || high < start) values.push_back(current);
      else if (stop >= 0 && low > stop + WINDOW_MARGIN) values.push_back(next_value);
      else values = candidates;
    endfunction
  endclass

  // THE REFERENCE MODEL
  class lmq_ref;

    // BOOKKEEPING
    int errors;
    longint now;
    int serial;
    bit stop_on_errors;
    bit trace;                      // +trace prints every transfer

    // MEMORY IMAGE AS L1 AND L2 HOLD IT
    logic [63:0] memory [logic [36:0]];

    // STORE BUFFER
    store_buffer buffers [THREADS];
    store_rec presented [longint];
    store_rec drain_log [logic [33:0]][$];   // drains of the last DRAIN_LOG_CYCLES cycles by line
    bit drain_held;
    store_rec held_store;
    bit [7:0] drain_ready_history;   // drain_ready in the eight cycles before this one

    // MISS ENTRIES
    miss_entry entries [$];
    miss_entry unrequested [$];
    miss_entry by_id [MISS_ENTRIES];
    beat_rec beats [$];
    bit miss_held;
    logic [4:0] held_miss_id;
    logic [33:0] held_miss_addr;
    longint last_request_taken;
    longint allocation_cycles [$];

    // DRAIN ORDER
    int depth_history [THREADS][16];  // buffered stores at the start of each cycle, by cycle modulo 16
    int load_history [16];            // thread of the load accepted in each cycle, -1 for none
    store_rec port_next;              // store that reaches the drain port in this cycle
    int watermark_judged;

    // LOADS AND WRITEBACKS
    load_rec inflight [$];
    load_rec waiting_l1 [$];
    wb_expect expected_wb [$];
    logic [7:0] wake_due [longint];
    longint longest_latency;

    // CORE RESET
    int core_state;
    longint reset_fall;
    longint reset_rise;
    longint active_since;
    bit recover_reported;

    // REGISTERS AS THE PORT HOLDS THEM
    logic [7:0] port_enables;
    logic [4:0] port_watermark;
    logic [1:0] port_reservation;
    logic [15:0] port_injection;
    int arm_view;                   // 0 or 1 when known, 2 while the core may not have reported it
    longint arm_since;

    // REGISTERS AS THE CORE USES THEM
    core_value enables;
    int r_current;
    bit r_pending;
    int r_next;
    longint r_start;
    longint r_stop;
    longint r_possible;
    bit watermark_open;             // a write of register 1 may not have been applied yet
    longint watermark_settle;       // the core uses port_watermark after this cycle

    // REGISTER WRITE IN PROGRESS AND REGISTER RESET
    bit write_open;
    int write_addr;
    logic [31:0] write_value;
    int reg_transfer;               // after a register reset: 1 until ld_ready falls, 2 until it rises, then 0
    longint reg_reset_start;
    longint reg_transfer_at;        // first cycle of ld_ready after the transfer of the last register reset

    // ECC STATUS AND INJECTION
    int corrected_low;
    int corrected_high;
    int uncorrectable_low;
    int uncorrectable_high;
    longint last_ecc_event;
    longint ecc_copy_cleared;       // a read of register 3 up to this cycle may return the copy a register reset cleared
    bit clear_window;
    bit inj_armed;
    bit inj_window;
    logic [6:0] inj_position_a;
    logic [6:0] inj_position_b;
    bit inj_flip_a;
    bit inj_flip_b;
    longint quiet_cycles;

    // RESULTS FOR THE BENCH
    load_rec last_load;
    store_rec last_store;
    load_rec last_resolved;
    int allocations;
    int merges;

    function new();
      errors = 0;
      now = 0;
      serial = 0;
      stop_on_errors = 1;
      trace = 0;
      for (int t = 0; t < THREADS; t++) buffers[t] = new();
      for (int i = 0; i < MISS_ENTRIES; i++) by_id[i] = null;
      drain_held = 0;
      held_store = null;
      drain_ready_history = '0;
      miss_held = 0;
      held_miss_id = '0;
      held_miss_addr = '0;
      last_request_taken = -1;
      for (int i = 0; i < 16; i++) begin
        load_history[i] = -1;
        for (int t = 0; t < THREADS; t++) depth_history[t][i] = 0;
      end
      port_next = null;
      watermark_judged = 0;
      longest_latency = 0;
      core_state = CORE_RESET;
      reset_fall = 0;
      reset_rise = 0;
      active_since = -1;
      recover_reported = 0;
      port_enables = 8'hFF;
      port_watermark = 5'd8;
      port_reservation = 2'd1;
      port_injection = '0;
      arm_view = 0;
      arm_since = 0;
      enables = new(8'hFF);
      r_current = 1;
      r_pending = 0;
      r_next = 1;
      r_start = 0;
      r_stop = -1;
      r_possible = -1;
      watermark_open = 0;
      watermark_settle = 0;
      write_open = 0;
      write_addr = 0;
      write_value = '0;
      reg_transfer = 0;
      reg_reset_start = 0;
      reg_transfer_at = -1;
      corrected_low = 0;
      corrected_high = 0;
      uncorrectable_low = 0;
      uncorrectable_high = 0;
      last_ecc_event = 0;
      ecc_copy_cleared = -1;
      clear_window = 0;
      inj_armed = 0;
      inj_window = 0;
      inj_position_a = '0;
      inj_position_b = '0;
      inj_flip_a = 0;
      inj_flip_b = 0;
      quiet_cycles = 200;
      last_load = null;
      last_store = null;
      last_resolved = null;
      allocations = 0;
      merges = 0;
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      $display("error: cycle %0d: %s", now, message);
      if (stop_on_errors && errors >= MAX_ERRORS) begin
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    endfunction

    // MEMORY
    function logic [63:0] read_doubleword(logic [36:0] doubleword);
      if (memory.exists(doubleword)) return memory[doubleword];
      return initial_doubleword(doubleword);
    endfunction

    function logic [127:0] read_beat(logic [33:0] line, int beat);
      return {read_doubleword({line, 3'(2 * beat + 1)}), read_doubleword({line, 3'(2 * beat)})};
    endfunction

    function void write_doubleword(logic [36:0] doubleword, logic [7:0] enables_in, logic [63:0] data);
      memory[doubleword] = merge_bytes(data, enables_in, read_doubleword(doubleword));
    endfunction

    // MISS ENTRY QUERIES
    function miss_entry entry_for(logic [33:0] line, longint c);
      foreach (entries[i])
        if (entries[i].line == line && entries[i].exists_at(c)) return entries[i];
      return null;
    endfunction

    function bit line_has_entry(logic [33:0] line, longint c);
      return entry_for(line, c) != null;
    endfunction

    function bit line_held_back(logic [33:0] line, longint low, longint high);
      for (longint c = low; c <= high; c++)
        if (line_has_entry(line, c)) return 1;
      return 0;
    endfunction

    function int free_at(longint c);
      int used;
      used = 0;
      foreach (entries[i])
        if (entries[i].exists_at(c)) used++;
      return MISS_ENTRIES - used;
    endfunction

    function int just_freed(longint c);
      int count;
      count = 0;
      foreach (entries[i])
        if (entries[i].last_beat + ENTRY_LINGER == c - 1) count++;
      return count;
    endfunction

    function int used_at(int thread, longint c);
      int used;
      used = 0;
      foreach (entries[i])
        if (entries[i].thread == thread && entries[i].exists_at(c)) used++;
      return used;
    endfunction

    function int unused_reservations(longint c, int r);
      int total;
      total = 0;
      for (int t = 0; t < THREADS; t++) begin
        int used;
        used = used_at(t, c);
        if (used < r) total += r - used;
      end
      return total;
    endfunction

    function bit may_allocate(int thread, longint c, int r);
      int free;
      free = free_at(c);
      return (free > 0 && used_at(thread, c) < r) || free > unused_reservations(c, r);
    endfunction

    function bit empty();
      foreach (buffers[t])
        if (buffers[t].queue.size() != 0) return 0;
      foreach (entries[i])
        if (entries[i].last_beat < 0 || entries[i].wb_pending != 0) return 0;
      return inflight.size() == 0 && expected_wb.size() == 0 && unrequested.size() == 0 && wake_due.size() == 0;
    endfunction

    function int stores_held();
      int total;
      total = 0;
      foreach (buffers[t]) total += buffers[t].queue.size();
      return total;
    endfunction

    function int entries_live();
      return MISS_ENTRIES - free_at(now + 1);
    endfunction

    // RESERVATION COUNT IN THE CORE
    function int r_latest();
      return r_pending ? r_next : r_current;
    endfunction

    function void r_change(int value, longint at);
      if (value < 1 || value > 3) return;
      if (value == r_latest() && !r_pending) return;
      r_pending = 1;
      r_next = value;
      r_start = at;
      r_stop = -1;
      r_possible = -1;
    endfunction

    // A raise waits for free >= U at the new value. The write itself lands somewhere in its window, so the new value
    // is possible from the first cycle in the window that meets the condition, and certain once one after the window does.
    function void r_advance(longint c);
      bit condition;
      if (!r_pending || c < r_start) return;
      if (r_next < r_current) begin
        if (r_stop >= 0 && c > r_stop + WINDOW_MARGIN) begin
          r_current = r_next;
          r_pending = 0;
        end
        return;
      end
      condition = free_at(c) >= unused_reservations(c, r_next);
      if (condition && r_possible < 0) r_possible = c;
      if (condition && r_stop >= 0 && c > r_stop + WINDOW_MARGIN) begin
        r_current = r_next;
        r_pending = 0;
      end
    endfunction

    function void r_candidates(longint c, ref int values [$]);
      values.delete();
      values.push_back(r_current);
      if (!r_pending || c < r_start) return;
      if (r_next < r_current) begin
        if (r_stop >= 0 && c > r_stop + WINDOW_MARGIN) values[0] = r_next;
        else values.push_back(r_next);
      end else if (r_possible >= 0 && c >= r_possible) begin
        values.push_back(r_next);
      end
    endfunction

    function void enable_view(int thread, longint low, longint high, output bit can_enable, output bit can_disable);
      int values [$];
      enables.possible(low, high, values);
      can_enable = 0;
      can_disable = 0;
      foreach (values[i]) begin
        if (values[i][thread]) can_enable = 1;
        else can_disable = 1;
      end
    endfunction

    // REGISTER PORT EVENTS, IN CORE CYCLES
    function void reg_write_begin(int addr, logic [31:0] value, longint at);
      write_open = 1;
      write_addr = addr;
      write_value = value;
      case (addr)
        0: enables.change(int'(value[7:0]), at);
        1: watermark_open = 1;
        2: r_change(int'(value[1:0]), at);
        3: clear_window = 1;
        4: inj_window = 1;
        default: ;
      endcase
    endfunction

    // A write acknowledged after the core reset pin fell and before the core took its transfer was applied before the
    // reset, so the reset has cleared what it armed. Its register value returns with the transfer.
    function void reg_write_end(int addr, logic [31:0] value, longint at);
      bit before_transfer;
      before_transfer = core_state != CORE_ACTIVE;
      if (reg_transfer == 1)
        fail($sformatf("write of register %0d acknowledged after a register reset, but ld_ready never fell for the transfer",
                       addr));
      write_open = 0;
      case (addr)
        0: port_enables = value[7:0];
        1: begin
          port_watermark = value[4:0];
          watermark_open = 0;
          watermark_settle = at + WINDOW_MARGIN;
        end
        2: if (value[1:0] != 0) port_reservation = value[1:0];
        3: begin
          clear_window = 0;
          if (value[24]) begin
            corrected_low = 0;
            corrected_high = 0;
          end
          if (value[25]) begin
            uncorrectable_low = 0;
            uncorrectable_high = 0;
          end
          last_ecc_event = at;
        end
        4: begin
          port_injection = value[15:0];
          inj_window = 0;
          inj_armed = value[16] && !before_transfer;
          inj_position_a = value[6:0];
          inj_flip_a = value[7];
          inj_position_b = value[14:8];
          inj_flip_b = value[15];
          arm_view = 2;
          arm_since = at;
        end
        default: ;
      endcase
      enables.close(at);
      if (r_pending && r_stop < 0) r_stop = at;
    endfunction

    // The core keeps its values through a register reset until the full transfer after it, which the bench places at
    // the rise of ld_ready. A request the master holds through the reset stays open and is served afterwards. A
    // dropped write may or may not have reached the core, so its candidates stay until the transfer, and a dropped
    // clear of register 3 leaves the counts open until the next one.
    function void reg_reset_begin(longint at, bit request_held);
      port_enables = 8'hFF;
      port_watermark = 5'd8;
      port_reservation = 2'd1;
      port_injection = '0;
      arm_view = inj_armed ? 2 : 0;
      arm_since = at;
      if (!request_held) begin
        write_open = 0;
        watermark_open = 0;
      end
      reg_transfer = 1;
      reg_reset_start = at;
      ecc_copy_cleared = 64'h7FFF_FFFF_FFFF_FFFF;
    endfunction

    // The bench gives the last core cycle in which a read may still be acknowledged with the cleared copy.
    function void reg_reset_end(longint cleared_until);
      ecc_copy_cleared = cleared_until;
    endfunction

    function bit reg_reset_allows(longint c);
      return reg_transfer != 0 && c >= reg_reset_start;
    endfunction

    // A transfer carries every register as the port holds it and disarms the injection. A write still open may be
    // the message that serves as the transfer, so its value stays possible until its acknowledge.
    function void apply_transfer(longint c);
      int reservation;
      enables.force_value(int'(port_enables));
      reservation = int'(port_reservation);
      if (reservation <= r_current) begin
        r_current = reservation;
        r_pending = 0;
      end else begin
        r_pending = 1;
        r_next = reservation;
        r_start = c;
        r_stop = c;
        r_possible = -1;
      end
      if (write_open && write_addr == 0) enables.change(int'(write_value[7:0]), c);
      if (write_open && write_addr == 2) r_change(int'(write_value[1:0]), c);
      if (!write_open || write_addr != 4) inj_window = 0;
      inj_armed = 0;
      arm_view = 2;
      arm_since = c;
      watermark_settle = c + WINDOW_MARGIN;
      reg_transfer = 0;
      reg_transfer_at = c;
    endfunction

    function bit watermark_known(longint c);
      return !watermark_open && reg_transfer == 0 && c > watermark_settle && core_state == CORE_ACTIVE &&
             c > active_since + 16;
    endfunction

    function bit ecc_quiet(longint at);
      return !clear_window && at > last_ecc_event + quiet_cycles;
    endfunction

    function void reg_read_check(int addr, logic [31:0] value, longint at);
      logic [31:0] expected;
      case (addr)
        0: expected = {24'd0, port_enables};
        1: expected = {27'd0, port_watermark};
        2: expected = {30'd0, port_reservation};
        3: begin
          check_ecc_status(value, at);
          return;
        end
        // the arm bit reads as the core last reported it, so it is free until the core has had time to report
        4: begin
          if (arm_view == 2 && at > arm_since + quiet_cycles && !inj_armed) arm_view = 0;
          if (arm_view == 2 && at > arm_since + quiet_cycles && inj_armed) arm_view = 1;
          expected = {15'd0, arm_view == 1, port_injection};
          if (arm_view == 2) expected[16] = value[16];
        end
        default: expected = '0;
      endcase
      if (value !== expected)
        fail($sformatf("register %0d reads %08h, expected %08h", addr, value, expected));
    endfunction

    // Register 3 is a copy up to 16 reg_clk cycles old, and a read taken by the drain under rule 2b does not count.
    // The counts are therefore compared only after quiet_cycles without an ECC event, against the range from the
    // certain reads to all reads. A register reset clears the copy, which may read as zero until it is refreshed,
    // but never as a copy from before the reset once the counts have moved on.
    function void check_ecc_status(logic [31:0] value, longint at);
      int corrected;
      int uncorrectable;
      if (value[31:26] != 0) fail($sformatf("register 3 reads %08h with bits 31:26 set", value));
      if (value == 0 && at <= ecc_copy_cleared) return;
      if (!ecc_quiet(at)) return;
      corrected = int'(value[11:0]);
      uncorrectable = int'(value[23:12]);
      if (corrected < corrected_low || corrected > corrected_high)
        fail($sformatf("register 3 counts %0d corrected reads, expected %0d to %0d", corrected, corrected_low, corrected_high));
      if (uncorrectable < uncorrectable_low || uncorrectable > uncorrectable_high)
        fail($sformatf("register 3 counts %0d uncorrectable reads, expected %0d to %0d", uncorrectable, uncorrectable_low,
                       uncorrectable_high));
      if (value[24] != (corrected != 0)) fail($sformatf("register 3 corrected flag %0d with count %0d", value[24], corrected));
      if (value[25] != (uncorrectable != 0))
        fail($sformatf("register 3 uncorrectable flag %0d with count %0d", value[25], uncorrectable));
    endfunction

    function void count_read(int read_class, bit certain);
      if (read_class == 0) return;
      last_ecc_event = now;
      if (read_class == 1) begin
        if (corrected_high < COUNT_MAX) corrected_high++;
        if (certain && corrected_low < COUNT_MAX) corrected_low++;
      end else begin
        if (uncorrectable_high < COUNT_MAX) uncorrectable_high++;
        if (certain && uncorrectable_low < COUNT_MAX) uncorrectable_low++;
      end
    endfunction

    // CORE RESET
    function void clear_core();
      foreach (buffers[t]) buffers[t].queue.delete();
      presented.delete();
      drain_log.delete();
      drain_held = 0;
      held_store = null;
      entries.delete();
      unrequested.delete();
      for (int i = 0; i < MISS_ENTRIES; i++) by_id[i] = null;
      beats.delete();
      miss_held = 0;
      last_request_taken = -1;
      allocation_cycles.delete();
      port_next = null;
      foreach (inflight[i]) inflight[i].dropped = 1;
      inflight.delete();
      waiting_l1.delete();
      expected_wb.delete();
      wake_due.delete();
      corrected_low = 0;
      corrected_high = 0;
      uncorrectable_low = 0;
      uncorrectable_high = 0;
      last_ecc_event = now;
      inj_armed = 0;
      if (arm_view != 0) arm_view = 2;
      arm_since = now;
    endfunction

    // READY OUTPUTS
    function void check_ready(cycle_obs o);
      bit any_store;
      any_store = o.st_ready != 0;
      if (core_state == CORE_RESET) begin
        if (o.cycle >= reset_fall + 3 && (o.ld_ready || any_store))
          fail($sformatf("ld_ready %0d st_ready %02h while the core domain is in reset", o.ld_ready, o.st_ready));
        return;
      end
      if (core_state == CORE_RECOVERING) begin
        if (!o.ld_ready) begin
          if (any_store) fail($sformatf("st_ready %02h before ld_ready after reset", o.st_ready));
          if (o.cycle > reset_rise + 400 && !recover_reported) begin
            fail("ld_ready still low 400 cycles after rst_n rose");
            recover_reported = 1;
          end
          return;
        end
        core_state = CORE_ACTIVE;
        active_since = o.cycle;
        watermark_settle = o.cycle + WINDOW_MARGIN;
        if (reg_transfer != 0) apply_transfer(o.cycle);
      end
      if (!o.ld_ready) begin
        if (reg_reset_allows(o.cycle)) reg_transfer = 2;
        else fail("ld_ready low while the core domain is out of reset");
        if (any_store) fail($sformatf("st_ready %02h while ld_ready is low", o.st_ready));
        return;
      end
      if (reg_transfer == 2) apply_transfer(o.cycle);
      for (int t = 0; t < THREADS; t++) begin
        bit room;
        bit can_enable;
        bit can_disable;
        room = buffers[t].queue.size() < STORE_ENTRIES;
        enable_view(t, o.cycle - WINDOW_MARGIN, o.cycle, can_enable, can_disable);
        if (o.st_ready[t] && !room) fail($sformatf("st_ready[%0d] high with %0d stores buffered", t, buffers[t].queue.size()));
        if (o.st_ready[t] && !can_enable) fail($sformatf("st_ready[%0d] high while thread %0d is disabled", t, t));
        if (!o.st_ready[t] && room && !can_disable)
          fail($sformatf("st_ready[%0d] low with %0d stores buffered and the thread enabled", t, buffers[t].queue.size()));
      end
    endfunction

    // RULE 2B: THE DRAIN TAKES THE READ OF THE LOAD'S THREAD
    // The drain reads the load's thread in its cycle 1 when that thread has lost eight cycles or no other thread can
    // be picked. The ports show neither, so the replay is allowed when the thread has a store that can be read in
    // cycle 1 (committed before the load and not presented before cycle 3), and either its oldest such store was
    // committed eight cycles before the load or no other thread certainly has one. Another thread certainly has one
    // when four of its stores are unpresented in cycle 1, none of their lines has a miss entry around it and no
    // allocation can drop them, because at most three stores wait behind the port.
    function bit rule_2b_possible(load_rec load);
      store_rec waiting;
      int unpresented [THREADS];
      bit blocked [THREADS];
      longint l;
      l = load.accepted;
      if (load.older.size() == 0) return 0;
      waiting = null;
      for (int i = 0; i < load.own_stores.size() && waiting == null; i++)
        if (load.own_stores[i].first_presented < 0 || load.own_stores[i].first_presented >= l + 3)
          waiting = load.own_stores[i];
      if (waiting == null) return 0;
      if (waiting.accepted <= l - 8 || allocated_between(l - 1, l)) return 1;
      for (int t = 0; t < THREADS; t++) begin
        unpresented[t] = 0;
        blocked[t] = 0;
      end
      foreach (load.other_stores[i]) begin
        store_rec other;
        other = load.other_stores[i];
        if (other.first_presented >= 0 && other.first_presented <= l + 1) continue;
        unpresented[other.thread]++;
        if (line_held_back(other.line(), l - 2, l + 2)) blocked[other.thread] = 1;
      end
      for (int t = 0; t < THREADS; t++)
        if (unpresented[t] >= 4 && !blocked[t]) return 0;
      return 1;
    endfunction

    // HELD-BACK STORES
    // A thread is held from the first cycle in which its oldest unpresented store waits on a miss entry until that
    // store is on the port. A store read before the allocation either reaches the port while the entry lives or is
    // dropped and waits, so a store still unpresented when the entry is freed has waited on it. The hold is certain
    // when the store became its thread's oldest unpresented one at least two cycles before the free, and possible
    // when it became so later.
    function store_rec oldest_unpresented(int thread);
      store_buffer buffer;
      buffer = buffers[thread];
      foreach (buffer.queue[i])
        if (buffer.queue[i].first_presented < 0) return buffer.queue[i];
      return null;
    endfunction

    function void track_held(longint c);
      for (int t = 0; t < THREADS; t++) begin
        store_rec oldest;
        miss_entry entry;
        oldest = oldest_unpresented(t);
        if (oldest == null) continue;
        if (oldest.front < 0) oldest.front = c > oldest.accepted + 2 ? c : oldest.accepted + 2;
        if (oldest.wait_entry != null) begin
          miss_entry gone;
          longint start;
          gone = oldest.wait_entry;
          start = oldest.front > gone.allocated + 1 ? oldest.front : gone.allocated + 1;
          if (!gone.exists_at(c)) begin
            if (gone.last_beat >= 0 && start <= gone.last_beat - 2) oldest.hold = 2;
            else if (oldest.hold == 0) oldest.hold = 1;
            oldest.wait_entry = null;
          end
        end
        entry = entry_for(oldest.line(), c);
        if (entry != null) oldest.wait_entry = entry;
      end
    endfunction

    // MISS PATH RULE 2
    // When the port is free or taken in cycle 3, the store next behind it reaches the port in cycle 4, so the bench
    // knows it. When the port holds its store, a store read in cycle 3 reaches the port after it just as one read
    // earlier does, and the replay is allowed for the thread's oldest unpresented store of the line. The result is
    // 2 when the rule applies, 1 when it may, and 0 when it does not.
    function int miss_rule_2(load_rec load, longint c3, output string why);
      int result;
      result = 0;
      why = "";
      if (presented.exists(c3) && presented[c3].thread == load.thread && presented[c3].line() == load.line()) begin
        why = $sformatf("drain of own store #%0d on the port in cycle 3", presented[c3].serial);
        return 2;
      end
      if (!presented.exists(c3) || presented[c3].drained == c3) begin
        if (port_next != null)
          if (port_next.thread == load.thread && port_next.line() == load.line()) begin
            why = $sformatf("own store #%0d next behind the port in cycle 3", port_next.serial);
            return 2;
          end
      end else begin
        store_rec own;
        own = oldest_unpresented(load.thread);
        if (own != null)
          if (own.line() == load.line()) begin
            why = $sformatf("own store #%0d may be next behind the held port", own.serial);
            result = 1;
          end
      end
      for (int t = 0; t < THREADS; t++) begin
        store_rec held;
        held = oldest_unpresented(t);
        if (held == null) continue;
        if (held.line() != load.line() || held.hold == 0) continue;
        if (held.hold == 2) begin
          why = $sformatf("store #%0d of thread %0d is held back", held.serial, t);
          return 2;
        end
        why = $sformatf("store #%0d of thread %0d may be held back", held.serial, t);
        result = 1;
      end
      return result;
    endfunction

    // EVERY OUTCOME THE INTERFACE ALLOWS FOR ONE LOAD
    function void outcomes(load_rec load, ref logic [1:0] status [$], ref logic [63:0] data [$], ref string reason [$]);
      longint c3;
      bit can_enable;
      bit can_disable;
      c3 = load.accepted + 3;
      status.delete();
      data.delete();
      reason.delete();
      enable_view(load.thread, load.accepted, load.accepted + 4, can_enable, can_disable);
      if (can_disable) begin
        status.push_back(REPLAY);
        data.push_back('0);
        reason.push_back("thread disabled");
      end
      if (!can_enable) return;

      // forwarding
      if (load.older.size() > 0) begin
        store_rec youngest;
        youngest = load.older[load.older.size() - 1];
        if (rule_2b_possible(load)) begin
          status.push_back(REPLAY);
          data.push_back('0);
          reason.push_back("drain took the read (2b)");
        end
        for (int i = 0; i + 1 < load.older.size(); i++)
          if ((load.older[i].enables & load.mask & ~youngest.enables) != 0) begin
            status.push_back(REPLAY);
            data.push_back('0);
            reason.push_back($sformatf("older store #%0d enables a byte that #%0d leaves out (2a)", load.older[i].serial,
                                       youngest.serial));
            return;
          end
        if ((load.mask & ~youngest.enables) != 0 && !load.l1_hit) begin
          status.push_back(REPLAY);
          data.push_back('0);
          reason.push_back($sformatf("store #%0d covers part of the load and L1 misses (2c)", youngest.serial));
          return;
        end
        for (int half = 0; half < 2; half++)
          if (youngest.error[half] == 2 && (youngest.enables & load.mask & half_bytes(half)) != 0) begin
            status.push_back(ERROR);
            data.push_back('0);
            reason.push_back($sformatf("store #%0d half %0d uncorrectable (2d)", youngest.serial, half));
            return;
          end
        status.push_back(DATA);
        data.push_back(align_load(merge_bytes(youngest.data, youngest.enables, load.l1_data), load.addr, load.size));
        reason.push_back($sformatf("forward from store #%0d (2e)", youngest.serial));
        return;
      end
      if (load.l1_hit) begin
        status.push_back(DATA);
        data.push_back(align_load(load.l1_data, load.addr, load.size));
        reason.push_back("L1 hit");
        return;
      end

      // miss path
      begin
        miss_entry entry;
        int values [$];
        int conflict;
        string why;
        entry = entry_for(load.line(), c3);
        if (entry != null) begin
          status.push_back(entry.closed_at(c3) || entry.slots.size() >= SLOTS ? REPLAY : MISS);
          data.push_back('0);
          reason.push_back(entry.closed_at(c3) ? "entry closed" : entry.slots.size() >= SLOTS ? "four loads in the entry" : "merge");
          return;
        end
        conflict = miss_rule_2(load, c3, why);
        if (conflict != 0) begin
          status.push_back(REPLAY);
          data.push_back('0);
          reason.push_back(why);
          if (conflict == 2) return;
        end
        r_candidates(c3, values);
        foreach (values[i]) begin
          bit allowed;
          allowed = may_allocate(load.thread, c3, values[i]);
          status.push_back(allowed ? MISS : REPLAY);
          data.push_back('0);
          reason.push_back($sformatf("%s with R = %0d (free %0d, %0d of them freed by a fourth beat in the cycle before, used %0d, unused reservations %0d)",
                                     allowed ? "allocation" : "refusal", values[i], free_at(c3), just_freed(c3),
                                     used_at(load.thread, c3), unused_reservations(c3, values[i])));
        end
      end
    endfunction

    // FORWARD RESPONSE
    function void check_forward(cycle_obs o);
      load_rec load;
      logic [1:0] status [$];
      logic [63:0] data [$];
      string reason [$];
      int match;
      load = null;
      while (inflight.size() > 0 && inflight[0].accepted < o.cycle - 4) void'(inflight.pop_front());
      if (inflight.size() > 0 && inflight[0].accepted == o.cycle - 4) load = inflight.pop_front();
      if (load == null) begin
        if (o.fwd_valid)
          fail($sformatf("fwd_valid with no load accepted four cycles earlier (thread %0d tag %03h status %s)", o.fwd_thread,
                         o.fwd_tag, status_name(o.fwd_status)));
        else if (o.fwd_thread != 0 || o.fwd_tag != 0 || o.fwd_status != 0 || o.fwd_data != 0)
          fail("fwd payload is not zero while fwd_valid is low");
        return;
      end
      if (!o.fwd_valid) begin
        fail($sformatf("no response in cycle 4 of %s", load.describe()));
        load.dropped = 1;
        return;
      end
      if (o.cycle - load.accepted > longest_latency) longest_latency = o.cycle - load.accepted;
      if (o.fwd_thread != load.thread || o.fwd_tag != load.tag)
        fail($sformatf("response carries thread %0d tag %03h for %s", o.fwd_thread, o.fwd_tag, load.describe()));
      if (o.fwd_status != DATA && o.fwd_data != 0)
        fail($sformatf("fwd_data %016h with status %s for %s", o.fwd_data, status_name(o.fwd_status), load.describe()));
      outcomes(load, status, data, reason);
      match = -1;
      foreach (status[i])
        if (status[i] == o.fwd_status && (status[i] != DATA || data[i] == o.fwd_data)) match = i;
      if (match < 0) begin
        string allowed;
        allowed = "";
        foreach (status[i])
          allowed = {allowed, $sformatf(" %s%s (%s);", status_name(status[i]),
                                        status[i] == DATA ? $sformatf(" %016h", data[i]) : "", reason[i])};
        fail($sformatf("%s got %s %016h, allowed:%s", load.describe(), status_name(o.fwd_status), o.fwd_data, allowed));
      end

      if (trace) $display("trace %0d: %s answered %s %016h", o.cycle, load.describe(), status_name(o.fwd_status), o.fwd_data);
      load.resolved = 1;
      load.status = o.fwd_status;
      load.data = o.fwd_data;
      load.responded = o.cycle;
      last_resolved = load;
      if (load.older.size() > 0) begin
        bit certain;
        certain = !(o.fwd_status == REPLAY && rule_2b_possible(load));
        count_read(load.older[load.older.size() - 1].read_class(), certain);
      end
      if (o.fwd_status == MISS) join_or_allocate(load, o.cycle - 1);
    endfunction

    function void join_or_allocate(load_rec load, longint c3);
      miss_entry entry;
      entry = entry_for(load.line(), c3);
      if (entry != null && !entry.closed_at(c3) && entry.slots.size() < SLOTS) begin
        entry.slots.push_back(load);
        load.entry = entry;
        merges++;
        return;
      end
      entry = new();
      serial++;
      entry.serial = serial;
      entry.line = load.line();
      entry.thread = load.thread;
      entry.allocated = c3;
      entry.slots.push_back(load);
      load.entry = entry;

      // A drain read before the allocation may still reach the port: the one on it in cycle 3 and the one read
      // behind it, which follows it on the port or appears in cycle 4 when the port was free.
      entry.next_drain_at = c3 + 1;
      if (presented.exists(c3) && presented[c3].drained != c3) begin
        entry.port_store = presented[c3];
        entry.next_drain_at = -1;
      end
      entries.push_back(entry);
      unrequested.push_back(entry);
      allocations++;
      allocation_cycles.push_back(c3);
      while (allocation_cycles.size() > 0 && allocation_cycles[0] < c3 - 64) void'(allocation_cycles.pop_front());
    endfunction

    function bit allocated_between(longint low, longint high);
      foreach (allocation_cycles[i])
        if (allocation_cycles[i] >= low && allocation_cycles[i] <= high) return 1;
      return 0;
    endfunction

    // MISS REQUESTS
    // The block picks the entry ID, so the bench learns it from the request and checks only that no live entry has it.
    function void check_miss(cycle_obs o);
      miss_entry entry;
      if (!o.miss_valid) begin
        if (miss_held) fail("miss_valid fell before L2 took the request");
        miss_held = 0;
        if (o.miss_id != 0 || o.miss_addr != 0) fail("miss payload is not zero while miss_valid is low");
        return;
      end
      if (miss_held && (o.miss_id != held_miss_id || o.miss_addr != held_miss_addr))
        fail($sformatf("miss request changed from id %0d line %09h to id %0d line %09h before it was taken", held_miss_id,
                       held_miss_addr, o.miss_id, o.miss_addr));
      if (unrequested.size() == 0) begin
        if (!miss_held) fail($sformatf("miss request id %0d line %09h with no allocated entry waiting", o.miss_id, o.miss_addr));
        miss_held = !o.miss_ready;
        held_miss_id = o.miss_id;
        held_miss_addr = o.miss_addr;
        return;
      end
      entry = unrequested[0];
      if (trace && entry.presented < 0) $display("trace %0d: miss request id %0d line %09h", o.cycle, o.miss_id, o.miss_addr);
      if (entry.presented < 0) begin
        if (entry.allocated >= o.cycle)
          fail($sformatf("miss request for line %09h before cycle 4 of its allocating load", entry.line));
        if (by_id[o.miss_id] != null && by_id[o.miss_id] != entry && by_id[o.miss_id].exists_at(o.cycle))
          fail($sformatf("miss request reuses id %0d of the live entry for line %09h", o.miss_id, by_id[o.miss_id].line));
        entry.id = int'(o.miss_id);
        entry.presented = o.cycle;
        by_id[o.miss_id] = entry;
      end
      if (o.miss_addr != entry.line || o.miss_id != entry.id)
        fail($sformatf("miss request id %0d line %09h, expected id %0d line %09h (allocated in cycle %0d)", o.miss_id,
                       o.miss_addr, entry.id, entry.line, entry.allocated));
      held_miss_id = o.miss_id;
      held_miss_addr = o.miss_addr;
      if (o.miss_ready) begin
        void'(unrequested.pop_front());
        entry.requested = o.cycle;
        last_request_taken = o.cycle;
        miss_held = 0;
      end else begin
        miss_held = 1;
      end
    endfunction

    // MISS REQUEST BOUND
    // A request is presented by the latest of its allocating load's cycle 5, the cycle after the request ahead of it
    // is taken, and two cycles after the last drain of its line that it waits for is taken. A drain of the line still
    // on the port, or one that may still follow the store on the port in the allocation cycle, holds it further.
    function void check_request_due(cycle_obs o);
      miss_entry entry;
      longint due;
      if (unrequested.size() == 0) return;
      entry = unrequested[0];
      if (entry.presented >= 0) return;
      due = entry.allocated + 2;
      if (last_request_taken + 1 > due) due = last_request_taken + 1;
      if (entry.waited_drain >= 0 && entry.waited_drain + 2 > due) due = entry.waited_drain + 2;
      if (o.cycle < due) return;
      if (drain_held && held_store != null)
        if (held_store.line() == entry.line) return;
      if (entry.port_store != null && !entry.next_drain_used &&
          (entry.port_store.drained < 0 || entry.port_store.drained >= o.cycle - 1))
        return;
      fail($sformatf("miss request for line %09h not presented by cycle %0d (allocated in cycle %0d, request ahead taken in %0d, last drain waited for taken in %0d)",
                     entry.line, due, entry.allocated, last_request_taken, entry.waited_drain));
    endfunction

    // FILL BEATS, TAKEN AS THE BENCH'S L2 DROVE THEM
    function void record_fill(cycle_obs o);
      miss_entry entry;
      beat_rec beat;
      if (!o.fill_valid) return;
      entry = by_id[o.fill_id];
      if (entry == null || entry.requested < 0 || entry.requested >= o.cycle) begin
        fail($sformatf("bench: fill beat for id %0d without an accepted request", o.fill_id));
        return;
      end
      if (trace) $display("trace %0d: fill id %0d beat %0d", o.cycle, o.fill_id, o.fill_beat);
      if (entry.beats == 0) entry.first_beat = o.cycle;
      entry.beats++;
      if (entry.beats == 4) entry.last_beat = o.cycle;
      beat = new();
      beat.entry = entry;
      beat.beat = int'(o.fill_beat);
      beat.data = o.fill_data;
      beat.cycle = o.cycle;
      beats.push_back(beat);
    endfunction

    // A beat is turned into writebacks one cycle late, so that a load merging in the beat's own cycle has its slot.
    function void expand_beats(longint c);
      while (beats.size() > 0 && beats[0].cycle < c) begin
        beat_rec beat;
        miss_entry entry;
        beat = beats.pop_front();
        entry = beat.entry;
        if (!entry.wb_counted) begin
          entry.wb_counted = 1;
          foreach (entry.slots[i]) entry.wb_left[entry.slots[i].thread]++;
          entry.wb_pending = entry.slots.size();
          check_younger_in_fill(entry);
        end
        foreach (entry.slots[i])
          if (entry.slots[i].addr[5:4] == 2'(beat.beat)) begin
            wb_expect w;
            w = new();
            w.load = entry.slots[i];
            w.entry = entry;
            w.data = 64'(beat.data >> (8 * entry.slots[i].addr[3:0])) & size_mask(entry.slots[i].size);
            w.earliest = beat.cycle + 4;
            expected_wb.push_back(w);
          end
      end
    endfunction

    // L2 fills the line as it held it when it took the request, so a store that L2 took by then is in the fill. No
    // load of the entry may be older than such a store of its own thread that overlaps its bytes.
    function void check_younger_in_fill(miss_entry entry);
      store_rec drains [$];
      if (!drain_log.exists(entry.line)) return;
      drains = drain_log[entry.line];
      foreach (entry.slots[i])
        foreach (drains[k]) begin
          store_rec s;
          s = drains[k];
          if (s.thread == entry.slots[i].thread && s.accepted >= entry.slots[i].accepted &&
              s.doubleword == entry.slots[i].addr[39:3] && (s.enables & entry.slots[i].mask) != 0 &&
              s.drained <= entry.requested)
            fail($sformatf("the fill of line %09h (id %0d, request taken in cycle %0d) carries %s, drained in cycle %0d and younger than %s",
                           entry.line, entry.id, entry.requested, s.describe(), s.drained, entry.slots[i].describe()));
        end
    endfunction

    // WRITEBACK AND WAKEUP
    // The interface gives writebacks an order and an earliest cycle but no latest one, so a late writeback passes and
    // a missing one is found at the end of the run.
    function void check_writeback(cycle_obs o);
      wb_expect w;
      if (!o.wb_valid) begin
        if (o.wb_thread != 0 || o.wb_tag != 0 || o.wb_data != 0) fail("wb payload is not zero while wb_valid is low");
        return;
      end
      if (expected_wb.size() == 0) begin
        fail($sformatf("writeback thread %0d tag %03h data %016h with none due", o.wb_thread, o.wb_tag, o.wb_data));
        return;
      end
      w = expected_wb.pop_front();
      if (o.cycle < w.earliest)
        fail($sformatf("writeback of %s in cycle %0d, before cycle %0d", w.load.describe(), o.cycle, w.earliest));
      if (o.wb_thread != w.load.thread || o.wb_tag != w.load.tag || o.wb_data != w.data)
        fail($sformatf("writeback thread %0d tag %03h data %016h, expected thread %0d tag %03h data %016h for %s", o.wb_thread,
                       o.wb_tag, o.wb_data, w.load.thread, w.load.tag, w.data, w.load.describe()));
      w.load.written_back = 1;
      w.load.wb_data = o.wb_data;
      w.load.wb_cycle = o.cycle;
      w.entry.wb_pending--;
      w.entry.wb_left[w.load.thread]--;
      if (w.entry.wb_left[w.load.thread] == 0) begin
        if (!wake_due.exists(o.cycle + 1)) wake_due[o.cycle + 1] = '0;
        wake_due[o.cycle + 1][w.load.thread] = 1'b1;
      end
    endfunction

    function void check_wake(cycle_obs o);
      logic [7:0] expected;
      expected = wake_due.exists(o.cycle) ? wake_due[o.cycle] : 8'd0;
      if (o.wake_vector != expected) fail($sformatf("wake_vector %02h, expected %02h", o.wake_vector, expected));
      if (wake_due.exists(o.cycle)) wake_due.delete(o.cycle);
    endfunction

    // DRAINS
    function bit drain_matches(store_rec s, cycle_obs o);
      return s.doubleword == o.drain_addr && s.enables == o.drain_be && s.drain_data == o.drain_data && s.poison == o.drain_poison;
    endfunction

    // The order across threads is free, so a drain may match the head of any thread's buffer.
    function store_rec match_port(cycle_obs o);
      if (!o.drain_valid) return null;
      if (drain_held && drain_matches(held_store, o)) return held_store;
      for (int t = 0; t < THREADS; t++)
        if (buffers[t].queue.size() > 0 && drain_matches(buffers[t].queue[0], o)) return buffers[t].queue[0];
      return null;
    endfunction

    function void check_drain(cycle_obs o);
      store_rec found;
      if (!o.drain_valid) begin
        if (drain_held) fail("drain_valid fell before L2 took the drain");
        drain_held = 0;
        if (o.drain_addr != 0 || o.drain_be != 0 || o.drain_data != 0 || o.drain_poison)
          fail("drain payload is not zero while drain_valid is low");
        return;
      end
      found = match_port(o);
      if (found == null) begin
        string seen;
        seen = $sformatf("addr %010h be %02h data %016h poison %0d", {o.drain_addr, 3'b000}, o.drain_be, o.drain_data,
                         o.drain_poison);
        foreach (buffers[t])
          foreach (buffers[t].queue[i])
            if (buffers[t].queue[i].doubleword == o.drain_addr && buffers[t].queue[i].enables == o.drain_be) begin
              fail($sformatf("drain %s does not match the head of its thread; nearest is %s (%0d stores ahead, data %016h poison %0d)",
                             seen, buffers[t].queue[i].describe(), i, buffers[t].queue[i].drain_data,
                             buffers[t].queue[i].poison));
              return;
            end
        fail($sformatf("drain %s matches no buffered store", seen));
        return;
      end
      if (drain_held && found != held_store) fail("drain payload changed before L2 took it");
      if (found.accepted > o.cycle - 3) fail($sformatf("drain of %s before cycle 3 of its commit", found.describe()));
      check_drain_against_entry(found, o.cycle);
      if (o.drain_ready) begin
        miss_entry waiting;
        waiting = entry_for(found.line(), o.cycle);
        if (waiting != null)
          if (waiting.presented < 0) waiting.waited_drain = o.cycle;
      end
      presented[o.cycle] = found;
      if (trace) $display("trace %0d: drain port store #%0d thread %0d, drain_ready %0d", o.cycle, found.serial, found.thread,
                          o.drain_ready);
      if (found.first_presented < 0) begin
        check_watermark(found, o.cycle);
        found.first_presented = o.cycle;
      end
      if (o.drain_ready) begin
        store_buffer buffer;
        buffer = buffers[found.thread];
        void'(buffer.queue.pop_front());
        found.drained = o.cycle;
        write_doubleword(found.doubleword, found.enables, found.drain_data);
        drain_log[found.line()].push_back(found);
        count_read(found.read_class(), 1);
        drain_held = 0;
      end else begin
        drain_held = 1;
        held_store = found;
      end
    endfunction

    // A store is never read while a miss entry for its line exists, and the miss request waits for the drains of its
    // line that were read before the allocation. A drain on the port with the entry alive must therefore be one of
    // those, and its line's miss request must not have been presented yet.
    function void check_drain_against_entry(store_rec found, longint c);
      miss_entry entry;
      longint next_at;
      entry = entry_for(found.line(), c);
      if (entry == null) return;
      if (entry.presented >= 0 && entry.presented <= c) begin
        fail($sformatf("drain of %s on the port while the miss request for its line (id %0d, presented in cycle %0d) is out",
                       found.describe(), entry.id, entry.presented));
        return;
      end
      if (found.first_presented >= 0 && found.first_presented < c) return;
      if (found == entry.port_store) return;
      next_at = entry.next_drain_at;
      if (entry.port_store != null) next_at = entry.port_store.drained >= 0 ? entry.port_store.drained + 1 : -1;
      if (!entry.next_drain_used && next_at == c) begin
        entry.next_drain_used = 1;
        return;
      end
      fail($sformatf("drain of %s first presented in cycle %0d, so read while the miss entry for its line existed (allocated in cycle %0d)",
                     found.describe(), c, entry.allocated));
    endfunction

    // DRAIN RATE
    // With drain_ready held high and stores ready in any thread, one store drains in every cycle. The bench judges
    // only the steady state: drain_ready high for eight cycles in a row, heads committed at least eight cycles ago
    // whose line has had no miss entry for eight cycles, and no allocation in the last ten cycles, which may have
    // dropped the stores behind the port. The restart after an L2 stall, after a miss entry frees a held-back line
    // or after a drop is not judged.
    function void check_drain_rate(cycle_obs o);
      int ready_threads;
      string heads;
      if (o.drain_valid || drain_ready_history != 8'hFF || core_state != CORE_ACTIVE) return;
      if (allocated_between(o.cycle - 10, o.cycle)) return;
      ready_threads = 0;
      heads = "";
      foreach (buffers[t]) begin
        store_rec head;
        if (buffers[t].queue.size() == 0) continue;
        head = buffers[t].queue[0];
        if (head.accepted <= o.cycle - 8 && !line_held_back(head.line(), o.cycle - 8, o.cycle)) begin
          ready_threads++;
          heads = {heads, $sformatf(" #%0d of thread %0d committed in cycle %0d;", head.serial, t, head.accepted)};
        end
      end
      if (ready_threads >= 1)
        fail($sformatf("drain port idle after eight cycles of drain_ready high, with ready stores:%s", heads));
    endfunction

    // WATERMARK PRIORITY
    // With drain_ready high in the four cycles before, nothing waits in the skid, so a store first presented in
    // cycle c was picked in c-2. Its thread must not be below the watermark while another thread at or above it had
    // a store ready in that cycle. The bench judges only where this is certain: no allocation that could drop or
    // leave out a store, counts clear of the watermark over the two cycles before the pick too (a count follows a
    // commit or drain by up to two cycles), no load of the other thread in its cycle 1, and a picked store committed
    // too recently for its thread to have lost eight cycles.
    function int depth_max(int thread, longint c);
      int deepest;
      deepest = 0;
      for (longint k = c - 2; k <= c; k++)
        if (depth_history[thread][k % 16] > deepest) deepest = depth_history[thread][k % 16];
      return deepest;
    endfunction

    function int depth_min(int thread, longint c);
      int shallowest;
      shallowest = STORE_ENTRIES + 1;
      for (longint k = c - 2; k <= c; k++)
        if (depth_history[thread][k % 16] < shallowest) shallowest = depth_history[thread][k % 16];
      return shallowest;
    endfunction

    function void check_watermark(store_rec found, longint c);
      longint pick;
      int watermark;
      pick = c - 2;
      if (!watermark_known(c) || drain_ready_history[4:1] != 4'hF || allocated_between(c - 6, c)) return;
      if (found.accepted <= pick - 10) return;
      watermark = int'(port_watermark);
      if (depth_max(found.thread, pick) >= watermark) return;
      watermark_judged++;
      for (int t = 0; t < THREADS; t++) begin
        store_rec waiting;
        if (t == found.thread || depth_min(t, pick) < watermark || load_history[(pick - 1) % 16] == t) continue;
        waiting = oldest_unpresented(t);
        if (waiting == null) continue;
        if (waiting.accepted > pick - 2 || line_held_back(waiting.line(), pick - 3, pick + 1)) continue;
        fail($sformatf("%s presented in cycle %0d with %0d stores buffered, below watermark %0d, while thread %0d held %0d and %s was ready",
                       found.describe(), c, depth_max(found.thread, pick), watermark, t, depth_min(t, pick),
                       waiting.describe()));
        return;
      end
    endfunction

    // DRAIN PROGRESS
    // A thread with a store ready to drain is picked within 15 cycles while drain_ready is high. The bench counts the
    // cycles of drain_ready high in which a head store, two cycles after its commit, with no miss entry for its line
    // and not yet on the port, waits, and allows five more for the read ahead of the port. Cycles with drain_ready low
    // neither count nor restart the count.
    function void check_drain_progress(cycle_obs o);
      foreach (buffers[t]) begin
        store_rec head;
        if (buffers[t].queue.size() == 0) continue;
        head = buffers[t].queue[0];
        if (head.first_presented >= 0 || head.accepted > o.cycle - 2 || line_has_entry(head.line(), o.cycle)) begin
          head.ready_cycles = 0;
          continue;
        end
        if (!o.drain_ready) continue;
        head.ready_cycles++;
        if (head.ready_cycles == 21)
          fail($sformatf("%s not presented after 20 cycles ready with drain_ready high", head.describe()));
      end
    endfunction

    // STORE COMMIT
    function void accept_store(cycle_obs o);
      store_rec s;
      store_buffer buffer;
      logic [38:0] flips [2];
      buffer = buffers[o.st_thread];
      if (buffer.queue.size() >= STORE_ENTRIES)
        fail($sformatf("store of thread %0d accepted with %0d stores buffered", o.st_thread, buffer.queue.size()));
      if (inj_window) fail("bench: store committed while an injection write was in flight");
      s = new();
      serial++;
      s.serial = serial;
      s.thread = int'(o.st_thread);
      s.doubleword = o.st_addr;
      s.enables = o.st_be;
      s.data = o.st_data;
      s.drain_data = o.st_data;
      s.accepted = o.cycle;
      flips[0] = '0;
      flips[1] = '0;
      if (inj_armed) begin
        if (inj_flip_a && inj_position_a < 78) begin
          if (inj_position_a < 39) flips[0][inj_position_a] = ~flips[0][inj_position_a];
          else flips[1][inj_position_a - 39] = ~flips[1][inj_position_a - 39];
        end
        if (inj_flip_b && inj_position_b < 78) begin
          if (inj_position_b < 39) flips[0][inj_position_b] = ~flips[0][inj_position_b];
          else flips[1][inj_position_b - 39] = ~flips[1][inj_position_b - 39];
        end
        inj_armed = 0;
        arm_since = o.cycle;
      end
      for (int half = 0; half < 2; half++) begin
        s.error[half] = $countones(flips[half]);
        if (s.error[half] == 2) begin
          s.poison = 1;
          s.drain_data[32*half +: 32] = s.data[32*half +: 32] ^ flips[half][31:0];
        end
      end
      buffer.queue.push_back(s);
      last_store = s;
      if (trace) $display("trace %0d: commit %s", o.cycle, s.describe());
    endfunction

    // LOAD LOOKUP
    function void accept_load(cycle_obs o);
      load_rec load;
      store_buffer buffer;
      load = new();
      serial++;
      load.serial = serial;
      load.thread = int'(o.ld_thread);
      load.addr = o.ld_addr;
      load.size = int'(o.ld_size);
      load.tag = o.ld_tag;
      load.accepted = o.cycle;
      load.mask = load_mask(o.ld_addr, int'(o.ld_size));
      if (o.ld_addr[2:0] % (1 << o.ld_size) != 0) fail("bench: misaligned load");
      buffer = buffers[load.thread];
      foreach (buffer.queue[i])
        if (buffer.queue[i].doubleword == o.ld_addr[39:3] && (buffer.queue[i].enables & load.mask) != 0)
          load.older.push_back(buffer.queue[i]);
      load.own_stores = buffer.queue;
      foreach (buffers[t])
        if (t != load.thread)
          foreach (buffers[t].queue[i])
            if (buffers[t].queue[i].first_presented < 0) load.other_stores.push_back(buffers[t].queue[i]);
      inflight.push_back(load);
      waiting_l1.push_back(load);
      if (trace) $display("trace %0d: accept %s, %0d older overlapping", o.cycle, load.describe(), load.older.size());
      last_load = load;
    endfunction

    function void attach_l1(cycle_obs o);
      while (waiting_l1.size() > 0 && waiting_l1[0].accepted < o.cycle - 2) void'(waiting_l1.pop_front());
      if (waiting_l1.size() > 0 && waiting_l1[0].accepted == o.cycle - 2) begin
        load_rec load;
        load = waiting_l1.pop_front();
        load.l1_hit = o.l1_hit;
        load.l1_data = o.l1_data;
      end
    endfunction

    // HOUSEKEEPING
    function void prune(longint c);
      longint keys [$];
      for (int i = entries.size() - 1; i >= 0; i--)
        if (entries[i].last_beat >= 0 && entries[i].last_beat < c - 8 && entries[i].wb_pending == 0 && entries[i].wb_counted)
          entries.delete(i);
      foreach (presented[key])
        if (key < c - 16) keys.push_back(key);
      foreach (keys[i]) presented.delete(keys[i]);
      if (c % 256 == 0) begin
        logic [33:0] lines [$];
        foreach (drain_log[line]) begin
          while (drain_log[line].size() > 0 && drain_log[line][0].drained < c - DRAIN_LOG_CYCLES)
            void'(drain_log[line].pop_front());
          if (drain_log[line].size() == 0) lines.push_back(line);
        end
        foreach (lines[i]) drain_log.delete(lines[i]);
      end
      enables.settle(c);
    endfunction

    // ONE CORE CYCLE, IN THE ORDER THE INTERFACE DEFINES
    function void observe(cycle_obs o);
      now = o.cycle;
      last_load = null;
      last_store = null;
      last_resolved = null;

      // Core reset. Loads accepted up to four cycles before the pin fell may or may not be answered, and the domain
      // is in reset three edges after the pin, so nothing is judged in the first three cycles.
      if (!o.rst_n) begin
        if (core_state != CORE_RESET) begin
          core_state = CORE_RESET;
          reset_fall = o.cycle;
          clear_core();
        end
        if (o.cycle >= reset_fall + 3) begin
          check_ready(o);
          check_quiet_outputs(o);
        end
        return;
      end
      if (core_state == CORE_RESET) begin
        core_state = CORE_RECOVERING;
        reset_rise = o.cycle;
        recover_reported = 0;
        enables.force_value(int'(port_enables));
        r_current = int'(port_reservation);
        r_pending = 0;
        if (write_open && write_addr == 0) enables.change(int'(write_value[7:0]), o.cycle);
        if (write_open && write_addr == 2) r_change(int'(write_value[1:0]), o.cycle);
        clear_core();
      end

      // outputs of this cycle against the state at its start
      foreach (buffers[t]) depth_history[t][o.cycle % 16] = buffers[t].queue.size();
      load_history[o.cycle % 16] = o.ld_valid && o.ld_ready ? int'(o.ld_thread) : -1;
      port_next = match_port(o);
      if (port_next != null)
        if (port_next.first_presented >= 0) port_next = null;
      r_advance(o.cycle - 1);
      check_ready(o);
      attach_l1(o);
      check_forward(o);
      expand_beats(o.cycle);
      check_writeback(o);
      check_wake(o);
      check_miss(o);
      check_request_due(o);

      // transfers that close this cycle
      check_drain_rate(o);
      drain_ready_history = {drain_ready_history[6:0], o.drain_ready};
      check_drain(o);
      check_drain_progress(o);
      record_fill(o);
      track_held(o.cycle);
      if (o.ld_valid && o.ld_ready) accept_load(o);
      if (o.st_valid && o.st_ready[o.st_thread]) accept_store(o);
      prune(o.cycle);
    endfunction

    function void check_quiet_outputs(cycle_obs o);
      if (o.fwd_valid || o.miss_valid || o.drain_valid || o.wb_valid || o.wake_vector != 0)
        fail($sformatf("valid outputs in reset: fwd %0d miss %0d drain %0d wb %0d wake %02h", o.fwd_valid, o.miss_valid,
                       o.drain_valid, o.wb_valid, o.wake_vector));
    endfunction

    // END OF RUN
    function void final_checks();
      if (inflight.size() != 0) fail($sformatf("%0d loads never answered", inflight.size()));
      if (expected_wb.size() != 0) fail($sformatf("%0d writebacks never sent, first for %s", expected_wb.size(),
                                                   expected_wb[0].load.describe()));
      if (unrequested.size() != 0) fail($sformatf("%0d allocated entries never requested", unrequested.size()));
      if (reg_transfer != 0) fail("no full transfer seen after the last register reset");
      foreach (entries[i])
        if (entries[i].last_beat < 0) fail($sformatf("entry for line %09h never filled", entries[i].line));
      foreach (buffers[t])
        if (buffers[t].queue.size() != 0)
          fail($sformatf("thread %0d holds %0d stores at the end, first %s", t, buffers[t].queue.size(),
                         buffers[t].queue[0].describe()));
    endfunction
  endclass

endpackage
