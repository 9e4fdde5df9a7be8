// Four-entry queue of one hit link.
module trex_link_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        push,
  input  logic [30:0] push_data,   // layer, x, y
  input  logic        pop,
  output logic        head_valid,
  output logic [30:0] head_data,
  output logic        full,
  output logic [2:0]  count
);

  logic [30:0] entries [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;

  assign head_valid = count != 3'd0;
  assign head_data = entries[read_pointer];
  assign full = count == 3'd4;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else if (flush) begin
      // Everything queued is dropped, and a hit pushed in the same cycle stays.
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= write_pointer;
      count <= {2'b00, push};
    end else begin
      write_pointer <= write_pointer + {1'b0, push};
      read_pointer <= read_pointer + {1'b0, pop};
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

endmodule
