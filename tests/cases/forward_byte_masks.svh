// FORWARDING FOR EVERY BYTE-MASK RELATION
// Each group commits its stores and issues its loads in the cycles right after, on a thread of its own. The drain path
// is full while drain_ready is low, so no store is read and no load loses its read to the drain (rule 2b).
task automatic case_forward_byte_masks();
  store_request stores [$];
  load_request loads [$];
  longint at;
  fill_drain_path(0, 4010);

  // full cover on a line that misses L1; the store waits unread, so any number of loads can follow
  stores.push_back(push_store(0, address(REGION_CASE, 4000, 0), 8'hFF, 64'h8877_6655_4433_2211));
  wait_accepted(stores[0]);
  for (int size = 0; size < 4; size++)
    for (int offset = 0; offset < 8; offset += 1 << size)
      expect_status(push_load(0, address(REGION_CASE, 4000, 0, offset), size), DATA, "full cover, L1 miss");

  // partial cover with an L1 hit merges the store's bytes into the L1 data
  at = cycle + 2;
  stores.push_back(push_store(1, address(REGION_HIT, 4001, 0), 8'h3C, 64'hAAAA_BBBB_CCCC_DDDD, at));
  loads.delete();
  loads.push_back(push_load(1, address(REGION_HIT, 4001, 0), 3, at + 1));
  loads.push_back(push_load(1, address(REGION_HIT, 4001, 0, 4), 2, at + 2));
  loads.push_back(push_load(1, address(REGION_HIT, 4001, 0, 6), 1, at + 3));
  expect_status(loads[0], DATA, "partial cover, L1 hit");
  expect_status(loads[1], DATA, "partial cover of the high half, L1 hit");
  expect_status(loads[2], DATA, "no overlap, L1 hit");

  // partial cover with an L1 miss replays
  at = cycle + 2;
  stores.push_back(push_store(2, address(REGION_CASE, 4002, 0), 8'h0F, 64'h1234_1234_5678_5678, at));
  loads.delete();
  loads.push_back(push_load(2, address(REGION_CASE, 4002, 0), 3, at + 1));
  loads.push_back(push_load(2, address(REGION_CASE, 4002, 0), 2, at + 2));
  loads.push_back(push_load(2, address(REGION_CASE, 4002, 0, 2), 1, at + 3));
  expect_status(loads[0], REPLAY, "partial cover, L1 miss");
  expect_status(loads[1], DATA, "full cover of the low half, L1 miss");
  expect_status(loads[2], DATA, "full cover of two bytes, L1 miss");

  // the youngest store leaves out a byte that an older one enables
  at = cycle + 2;
  stores.push_back(push_store(3, address(REGION_HIT, 4003, 0), 8'hFF, 64'h0101_0101_0101_0101, at));
  stores.push_back(push_store(3, address(REGION_HIT, 4003, 0), 8'h0F, 64'h0202_0202_0202_0202, at + 1));
  loads.delete();
  loads.push_back(push_load(3, address(REGION_HIT, 4003, 0), 3, at + 2));
  loads.push_back(push_load(3, address(REGION_HIT, 4003, 0), 2, at + 3));
  loads.push_back(push_load(3, address(REGION_HIT, 4003, 0, 4), 2, at + 4));
  loads.push_back(push_load(3, address(REGION_HIT, 4003, 0, 3), 0, at + 5));
  expect_status(loads[0], REPLAY, "youngest store leaves a byte out");
  expect_status(loads[1], DATA, "youngest store covers the low half");
  expect_status(loads[2], DATA, "only the older store overlaps");
  expect_status(loads[3], DATA, "one byte of the youngest store");

  // the youngest store covers the load and an older one overlaps too
  at = cycle + 2;
  stores.push_back(push_store(4, address(REGION_HIT, 4004, 0), 8'hF0, 64'h0303_0303_0303_0303, at));
  stores.push_back(push_store(4, address(REGION_HIT, 4004, 0), 8'hFF, 64'h0404_0404_0404_0404, at + 1));
  expect_status(push_load(4, address(REGION_HIT, 4004, 0), 3, at + 2), DATA, "youngest store covers everything");

  // three stores with nested enables
  at = cycle + 2;
  stores.push_back(push_store(5, address(REGION_HIT, 4005, 0), 8'hFF, 64'h0505_0505_0505_0505, at));
  stores.push_back(push_store(5, address(REGION_HIT, 4005, 0), 8'hF0, 64'h0606_0606_0606_0606, at + 1));
  stores.push_back(push_store(5, address(REGION_HIT, 4005, 0), 8'h0C, 64'h0707_0707_0707_0707, at + 2));
  loads.delete();
  loads.push_back(push_load(5, address(REGION_HIT, 4005, 0), 3, at + 3));
  loads.push_back(push_load(5, address(REGION_HIT, 4005, 0, 2), 1, at + 4));
  loads.push_back(push_load(5, address(REGION_HIT, 4005, 0, 5), 0, at + 5));
  expect_status(loads[0], REPLAY, "three stores, youngest partial");
  expect_status(loads[1], DATA, "three stores, youngest covers two bytes");
  expect_status(loads[2], DATA, "three stores, the middle one is the youngest overlap");

  // a store with no byte enabled overlaps nothing and still drains
  at = cycle + 2;
  stores.push_back(push_store(6, address(REGION_HIT, 4006, 0), 8'h00, 64'h0808_0808_0808_0808, at));
  expect_status(push_load(6, address(REGION_HIT, 4006, 0), 3, at + 1), DATA, "store with no byte enabled");

  // the oldest of two stores is the only overlap
  at = cycle + 2;
  stores.push_back(push_store(7, address(REGION_HIT, 4007, 0), 8'h01, 64'h0909_0909_0909_0909, at));
  stores.push_back(push_store(7, address(REGION_HIT, 4007, 0), 8'hF0, 64'h0A0A_0A0A_0A0A_0A0A, at + 1));
  expect_status(push_load(7, address(REGION_HIT, 4007, 0), 0, at + 2), DATA, "oldest store alone overlaps");

  drain_chance = 100;
  foreach (stores[i]) wait_drained(stores[i]);
  quiesce();
endtask
