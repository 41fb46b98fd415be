// R6 AND R12: INJECTED SINGLE AND DOUBLE ERRORS ON FORWARD AND DRAIN, AND THE READ COUNTS
task automatic inject(int position_a, bit flip_a, int position_b, bit flip_b);
  write_register(4, {15'd0, 1'b1, flip_b, 7'(position_b), flip_a, 7'(position_a)});
endtask

task automatic check_register(int addr, logic [31:0] expected, string what);
  logic [31:0] value;
  read_register(addr, value);
  if (value != expected) case_fail($sformatf("%s: register %0d reads %08h, expected %08h", what, addr, value, expected));
endtask

// One store of the given thread right after its injection, and its loads in the cycles after it. The caller fills the
// drain path first, so the drain cannot take the thread's read.
task automatic ecc_case(int thread, int region, int line, logic [7:0] enables, logic [63:0] data, int offsets [3],
                        int sizes [3], logic [1:0] expected [3], int count, string what, output store_request store);
  longint at;
  load_request loads [3];
  at = cycle + 2;
  store = push_store(thread, address(region, line, 0), enables, data, at);
  for (int i = 0; i < count; i++) loads[i] = push_load(thread, address(region, line, 0, offsets[i]), sizes[i], at + 1 + i);
  for (int i = 0; i < count; i++) expect_status(loads[i], expected[i], what);
endtask

task automatic case_r6_ecc_injection();
  store_request stores [8];
  fill_drain_path(6, 4090);

  // one flip in bytes 0 to 3, corrected on forward
  inject(5, 1, 0, 0);
  ecc_case(0, REGION_HIT, 500, 8'hFF, 64'h0102_0304_0506_0708, '{0, 0, 0}, '{3, 0, 0}, '{DATA, DATA, DATA}, 1,
           "R6 single flip forwarded", stores[0]);

  // two flips in bytes 0 to 3: ERROR for loads that need them, DATA for bytes 4 to 7
  inject(3, 1, 17, 1);
  ecc_case(1, REGION_HIT, 501, 8'hFF, 64'h1111_2222_3333_4444, '{0, 4, 0}, '{2, 2, 3}, '{ERROR, DATA, ERROR}, 3,
           "R6 double flip in the low half", stores[1]);

  // two flips among the check bits of bytes 4 to 7
  inject(39 + 33, 1, 39 + 35, 1);
  ecc_case(2, REGION_HIT, 502, 8'hFF, 64'h5555_6666_7777_8888, '{0, 1, 0}, '{3, 0, 0}, '{ERROR, DATA, DATA}, 2,
           "R6 double flip in the high check bits", stores[2]);

  // one flip in each codeword is corrected in both
  inject(2, 1, 45, 1);
  ecc_case(3, REGION_HIT, 503, 8'hFF, 64'h9999_AAAA_BBBB_CCCC, '{0, 0, 0}, '{3, 0, 0}, '{DATA, DATA, DATA}, 1,
           "R6 one flip in each half", stores[3]);

  // flips at one position cancel, and a position of 78 or more flips nothing
  inject(9, 1, 9, 1);
  ecc_case(4, REGION_HIT, 504, 8'hFF, 64'hDDDD_EEEE_FFFF_0000, '{0, 0, 0}, '{3, 0, 0}, '{DATA, DATA, DATA}, 1,
           "R6 cancelling flips", stores[4]);
  inject(80, 1, 0, 0);
  ecc_case(5, REGION_HIT, 505, 8'hFF, 64'h0F0F_0F0F_F0F0_F0F0, '{0, 0, 0}, '{3, 0, 0}, '{DATA, DATA, DATA}, 1,
           "R6 position 80", stores[5]);

  // the store enables only bytes 0 to 3 and its other half is uncorrectable: DATA with bytes 4 to 7 from L1
  inject(40, 1, 41, 1);
  ecc_case(6, REGION_HIT, 506, 8'h0F, 64'h1357_9BDF_2468_ACE0, '{0, 0, 0}, '{3, 0, 0}, '{DATA, DATA, DATA}, 1,
           "R6 uncorrectable half outside the store's bytes", stores[6]);

  // R12: one flipped bit read by two replays, one forward and the drain counts four times
  inject(43, 1, 0, 0);
  ecc_case(7, REGION_CASE, 507, 8'h0F, 64'h2222_4444_6666_8888, '{0, 0, 0}, '{3, 2, 3}, '{REPLAY, DATA, REPLAY}, 3,
           "R12 reads of one corrected store", stores[7]);

  // drains: poison on the three uncorrectable stores, corrected data on the rest
  drain_chance = 100;
  foreach (stores[i]) wait_drained(stores[i]);
  step(250);

  // corrected reads 2 + 2 + 4, uncorrectable reads 4 + 3 + 2
  check_register(3, (32'd1 << 25) | (32'd1 << 24) | (32'd9 << 12) | 32'd8, "R6 ECC counts");
  write_register(3, 32'd1 << 24);
  step(250);
  check_register(3, (32'd1 << 25) | (32'd9 << 12), "R6 after clearing the corrected count");
  write_register(3, 32'd1 << 25);
  step(250);
  check_register(3, 32'd0, "R6 after clearing the uncorrectable count");
  check_register(4, {16'd0, 1'b0, 7'd0, 1'b1, 7'd43}, "R6 injection register after use");
  quiesce();
  ecc_sweep();
endtask

// Every single-bit position and a spread of double flips, each forwarded once and drained. The model predicts the
// corrected or poisoned data and the counts that register 3 must show at the end.
task automatic ecc_sweep();
  logic [31:0] value;
  store_request store;
  drain_chance = 100;
  for (int position = 0; position < 78; position++) begin
    int thread;
    thread = position % THREADS;
    fill_drain_path((thread + 4) % THREADS, 4091);
    inject(position, 1, 0, 0);
    ecc_case(thread, REGION_HIT, 600 + position, 8'hFF, rng.word(), '{0, 0, 0}, '{3, 0, 0}, '{DATA, DATA, DATA}, 1,
             "single flip sweep", store);
    drain_chance = 100;
    wait_drained(store);
  end
  for (int pair = 0; pair < 24; pair++) begin
    int half;
    int first;
    int second;
    half = pair % 2;
    first = rng.below(39);
    second = (first + 1 + rng.below(38)) % 39;
    fill_drain_path((pair + 4) % THREADS, 4092);
    inject(39 * half + first, 1, 39 * half + second, 1);
    ecc_case(pair % THREADS, REGION_HIT, 700 + pair, 8'hFF, rng.word(), '{0, 0, 0}, '{3, 0, 0}, '{ERROR, DATA, DATA}, 1,
             "double flip sweep", store);
    drain_chance = 100;
    wait_drained(store);
  end
  quiesce();
  step(250);
  read_register(3, value);
endtask
