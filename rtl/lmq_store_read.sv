// A group of adjacent entries in the store CAM's drain read, ORed onto the result of the groups before it.
module lmq_store_read #(
  parameter int ENTRIES = 4,
  parameter int WIDTH = 45,
  parameter bit CHAINED = 1'b1
) (
  input  logic [ENTRIES-1:0]            select,   // one-hot or zero
  input  logic [ENTRIES-1:0][WIDTH-1:0] entries,
  input  logic [WIDTH-1:0]              carry,    // the groups to the left, unused in the first group
  output logic [WIDTH-1:0]              value
);

  always_comb begin
    value = CHAINED ? carry : '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (select[entry])
        value = value | entries[entry];
    end
  end

endmodule
