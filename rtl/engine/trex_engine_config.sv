// Configuration register set of the engine and the two event copies that the steps read.
module trex_engine_config (
  input  logic        clk,
  input  logic        clk_odd,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write,         // cfg input register
  input  logic [5:0]  address,
  input  logic [15:0] data,

  input  logic        load,          // evt_gate input register
  input  logic        load_copy,     // bit 0 of its event

  input  logic        step_copy,     // edge 0
  input  logic [2:0]  step_layer,    // edge 0
  output logic [15:0] seed_c00,      // for edge 1
  output logic [15:0] seed_c11,
  output logic [15:0] step_dz_x,     // edge 1, one copy a plane
  output logic [15:0] step_dz_y,
  output logic [15:0] step_dz2,
  output logic [15:0] step_q,
  output logic [15:0] step_r
);

  // REGISTER SET
  logic [15:0] dz_set [8];
  logic [15:0] dz2_set [8];
  logic [15:0] q_set [8];
  logic [15:0] r_set [8];
  logic [15:0] seed_c00_set;
  logic [15:0] seed_c11_set;

  logic write_dz;
  logic write_q;
  logic write_r;

  assign write_dz = write & (address[5:3] == 3'd0);
  assign write_q = write & (address[5:3] == 3'd1);
  assign write_r = write & (address[5:3] == 3'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int layer = 0; layer < 8; layer++) begin
        dz_set[layer] <= 16'h1000;
        q_set[layer] <= 16'h0000;
        r_set[layer] <= 16'h0010;
      end
      seed_c00_set <= 16'h0100;
      seed_c11_set <= 16'h1000;
    end else begin
      if (write_dz) begin
        dz_set[address[2:0]] <= data;
      end
      if (write_q) begin
        q_set[address[2:0]] <= data;
      end
      if (write_r) begin
        r_set[address[2:0]] <= data;
      end
      if (write & (address == 6'h20)) begin
        seed_c00_set <= data;
      end
      if (write & (address == 6'h21)) begin
        seed_c11_set <= data;
      end
    end
  end

  // DZ SQUARED
  // The square lands in the set one edge after its DZ, so a copy loaded on
  // that edge takes the new square from the adder, not from the set.
  logic        square_valid;
  logic [2:0]  square_layer;
  logic [15:0] square_low;
  logic [23:0] square_high;
  logic [23:0] square_low_wide;
  logic [24:0] square_sum;
  logic [15:0] square;
  logic [15:0] dz2_next [8];

  assign square_low_wide = data * data[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= write_dz;
    end
  end

  always_ff @(posedge clk) begin
    square_layer <= address[2:0];
    square_low <= square_low_wide[23:8];
    square_high <= data * data[15:8];
  end

  assign square_sum = {1'b0, square_high} + {9'b0, square_low};
  assign square = (square_sum[24:20] != 5'd0) ? 16'hFFFF : square_sum[19:4];

  always_comb begin
    for (int layer = 0; layer < 8; layer++) begin
      dz2_next[layer] = (square_valid & (square_layer == 3'(layer))) ? square : dz2_set[layer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int layer = 0; layer < 8; layer++) begin
        dz2_set[layer] <= 16'h1000;
      end
    end else begin
      for (int layer = 0; layer < 8; layer++) begin
        dz2_set[layer] <= dz2_next[layer];
      end
    end
  end

  // EVENT COPIES
  // A copy is loaded before any step of its event reads it, so it needs no
  // reset. Each copy has its own clock gate in place of a load enable.
  logic [15:0] dz_copy [2][8];
  logic [15:0] dz2_copy [2][8];
  logic [15:0] q_copy [2][8];
  logic [15:0] r_copy [2][8];
  logic [15:0] seed_c00_copy [2];
  logic [15:0] seed_c11_copy [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic copy_clk;

    trex_clock_gate u_gate (
      .clk         (clk),
      .enable      ((load & (load_copy == 1'(copy))) | reset),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    logic [15:0] dz_stored [8];
    logic [15:0] dz2_stored [8];
    logic [15:0] q_stored [8];
    logic [15:0] r_stored [8];
    logic [15:0] seed_c00_stored;
    logic [15:0] seed_c11_stored;

    always_ff @(posedge copy_clk) begin
      dz_stored <= dz_set;
      dz2_stored <= dz2_next;
      q_stored <= q_set;
      r_stored <= r_set;
      seed_c00_stored <= seed_c00_set;
      seed_c11_stored <= seed_c11_set;
    end

    assign dz_copy[copy] = dz_stored;
    assign dz2_copy[copy] = dz2_stored;
    assign q_copy[copy] = q_stored;
    assign r_copy[copy] = r_stored;
    assign seed_c00_copy[copy] = seed_c00_stored;
    assign seed_c11_copy[copy] = seed_c11_stored;
  end

  // STEP SELECT
  assign seed_c00 = seed_c00_copy[step_copy];
  assign seed_c11 = seed_c11_copy[step_copy];

  always_ff @(posedge clk_odd) begin
    step_dz_x <= dz_copy[step_copy][step_layer];
    step_dz_y <= dz_copy[step_copy][step_layer];
    step_dz2 <= dz2_copy[step_copy][step_layer];
    step_q <= q_copy[step_copy][step_layer];
    step_r <= r_copy[step_copy][step_layer];
  end

endmodule
