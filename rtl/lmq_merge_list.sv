// Merged-load slots of every miss entry, four per entry in two macros, read at each fill beat.
module lmq_merge_list (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // slot write, cycle 3 of a load
  input  logic             write_valid,
  input  logic [4:0]       write_entry,
  input  logic [1:0]       write_slot,
  input  logic [22:0]      write_data,
  input  logic             write_allocate,     // the first load of a new entry, in slot 0
  output logic [31:0][3:0] slot_valid,

  // entry freed by its fourth fill beat
  input  logic             free_valid,
  input  logic [4:0]       free_entry,

  // read at the first fill beat of a line, issued in its cycle 1, slots out in its cycle 2
  input  logic             read_valid,
  input  logic [4:0]       read_entry,
  output logic [3:0][22:0] read_slots,
  output logic [3:0]       read_slot_valid
);

  // SLOT VALID BITS
  // An entry freed by its fourth beat may be allocated again in the same cycle, and the allocation wins.
  for (genvar entry = 0; entry < 32; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (reset)
        slot_valid[entry] <= '0;
      else if (write_valid && write_entry == entry)
        slot_valid[entry] <= write_allocate ? 4'b0001 : slot_valid[entry] | 4'(1 << write_slot);
      else if (free_valid && free_entry == entry)
        slot_valid[entry] <= '0;
    end
  end

  // MACROS
  // Macro 0 holds slots 0 and 1, macro 1 slots 2 and 3, and the write mask keeps the other slot of the word.
  logic [45:0] write_mask;
  logic [45:0] low_word;
  logic [45:0] high_word;

  assign write_mask = write_slot[0] ? {{23{1'b1}}, 23'd0} : {23'd0, {23{1'b1}}};

  lmq_sram_32x46 u_bank_low (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (low_word),
    .write_enable  (write_valid && !write_slot[1]),
    .write_address (write_entry),
    .write_data    ({write_data, write_data}),
    .write_mask    (write_mask)
  );

  lmq_sram_32x46 u_bank_high (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_entry),
    .read_data     (high_word),
    .write_enable  (write_valid && write_slot[1]),
    .write_address (write_entry),
    .write_data    ({write_data, write_data}),
    .write_mask    (write_mask)
  );

  assign read_slots = {high_word[45:23], high_word[22:0], low_word[45:23], low_word[22:0]};

  // SIDE REGISTER
  logic side_clock;

  lmq_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (side_clock)
  );

  always_ff @(posedge side_clock) begin
    read_slot_valid <= slot_valid[read_entry];
  end

  // CHECKS
  // The first beat closes its entry to merges in the cycle of its read, and a live entry cannot be allocated. The
  // check is quiet until reset has acted, because an all-ones start breaks it.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
    else if (reset_seen)
      assert (!(write_valid && read_valid && write_entry == read_entry));
  end

endmodule
