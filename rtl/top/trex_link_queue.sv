// Four-entry queue of one hit link, with its head always in the first entry.
module trex_link_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        push,
  input  logic [36:0] push_data,   // event, bank (one-hot), local layer, x, y
  input  logic        pop,
  output logic        head_valid,
  output logic [36:0] head_data,
  output logic        full
);

  logic [36:0] entries [4];
  logic [3:0]  occupied;    // one bit an entry, filled from entry 0
  logic [3:0]  remaining;   // occupied after this cycle's pop
  logic [3:0]  target;      // entry that takes the pushed hit

  assign head_valid = occupied[0];
  assign head_data = entries[0];
  assign full = occupied[3];

  assign remaining = pop ? {1'b0, occupied[3:1]} : occupied;

  // The pushed hit goes to the first entry left free.
  assign target = ~remaining & {remaining[2:0], 1'b1};

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (push && target[index]) begin
        entries[index] <= push_data;
      end else if (pop && index < 3) begin
        entries[index] <= entries[(index + 1) % 4];
      end
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 4'b0000;
    end else begin
      occupied <= remaining | (push ? target : 4'b0000);
    end
  end

endmodule
