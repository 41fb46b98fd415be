package lmq_tb_pkg;
  import lmq_ref_pkg::*;

  // STIMULUS RANDOMNESS
  // The bench keeps its own generator so that a run repeats whatever the simulator does with $urandom.
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h2545_f491_4f6c_dd1d;
      if (state == 0) state = 64'd1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [63:0] word();
      return next();
    endfunction
  endclass

  // ONE LOAD OR STORE THAT A TEST QUEUES FOR THE CORE PORTS
  class load_request;
    int thread;
    logic [39:0] addr;
    int size;
    logic [11:0] tag;
    longint not_before;
    load_rec record;

    function new(int thread_in, logic [39:0] addr_in, int size_in, longint not_before_in);
      thread = thread_in;
      addr = addr_in;
      size = size_in;
      tag = '0;
      not_before = not_before_in;
      record = null;
    endfunction

    function bit resolved();
      return record != null && record.resolved;
    endfunction
  endclass

  class store_request;
    int thread;
    logic [36:0] doubleword;
    logic [7:0] enables;
    logic [63:0] data;
    longint not_before;
    store_rec record;

    function new(int thread_in, logic [36:0] doubleword_in, logic [7:0] enables_in, logic [63:0] data_in,
                 longint not_before_in);
      thread = thread_in;
      doubleword = doubleword_in;
      enables = enables_in;
      data = data_in;
      not_before = not_before_in;
      record = null;
    endfunction
  endclass

  // ONE LINE THAT THE BENCH'S L2 OWES THE BLOCK
  class l2_line;
    logic [4:0] id;
    logic [33:0] line;
    logic [127:0] data [4];
    int order [4];
    longint ready_at;
    bit held;
    longint release_at;
    longint requested;
    longint last_beat;
    longint install_at;

    function new();
      id = '0;
      line = '0;
      ready_at = 0;
      held = 0;
      release_at = -1;
      requested = -1;
      last_beat = -1;
      install_at = -1;
      for (int b = 0; b < 4; b++) begin
        data[b] = '0;
        order[b] = b;
      end
    endfunction
  endclass

  // ONE REGISTER ACCESS
  class reg_op;
    bit write;
    int addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    bit dropped;
    int waited;
    longint raised;                 // core cycle in which reg_req rose
    longint acked;                  // core cycle of the acknowledge

    function new(bit write_in, int addr_in, logic [31:0] wdata_in);
      write = write_in;
      addr = addr_in;
      wdata = wdata_in;
      rdata = '0;
      done = 0;
      dropped = 0;
      waited = 0;
      raised = -1;
      acked = -1;
    endfunction
  endclass

  // SYNCHRONIZER JITTER
  // Counted by the jitter model bound into lmq_sync. A netlist has no lmq_sync, so both stay zero there.
  int sync_jitter_instances = 0;
  longint sync_late_changes = 0;

endpackage
