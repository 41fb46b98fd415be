// One thread's share of the drain read of the store CAM: the value of the entry that a one-hot select picks, or zero.
// Synthesis keeps it as a unit of its own until mapping, so that its cells pair entries of one thread only, which
// stand together in one band of the CAM.
module lmq_store_read #(
  parameter int ENTRIES = 12,
  parameter int WIDTH = 45
) (
  input  logic [ENTRIES-1:0]            select,   // one-hot or zero
  input  logic [ENTRIES-1:0][WIDTH-1:0] entries,
  output logic [WIDTH-1:0]              value
);

  always_comb begin
    value = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (select[entry])
        value = value | entries[entry];
    end
  end

endmodule
