// Kalman gains of one plane from the predicted covariance and the reciprocal of S.
module trex_engine_gain (
  input  logic        clk_even,
  input  logic        clk_odd,
  input  logic [15:0] mantissa,   // edge 15
  input  logic [3:0]  shift,      // edge 15
  input  logic [15:0] c00,        // edge 14
  input  logic [15:0] c01,        // edge 15
  output logic [15:0] k0,         // edge 18
  output logic [15:0] k1          // edge 18
);

  // PRODUCTS, FIRST STAGE
  logic        [23:0] c00_low;
  logic        [23:0] c00_high;
  logic signed [23:0] c01_low;
  logic signed [23:0] c01_high;

  assign c00_low = c00 * mantissa[7:0];
  assign c00_high = c00 * mantissa[15:8];
  assign c01_low = $signed(c01) * $signed({1'b0, mantissa[7:0]});
  assign c01_high = $signed(c01) * $signed({1'b0, mantissa[15:8]});

  logic        [23:0] c00_low_16;
  logic        [23:0] c00_high_16;
  logic signed [15:0] c01_low_16;
  logic signed [23:0] c01_high_16;

  always_ff @(posedge clk_even) begin
    c00_low_16 <= c00_low;
    c00_high_16 <= c00_high;
    c01_low_16 <= c01_low[23:8];
    c01_high_16 <= c01_high;
  end

  // PRODUCTS, SECOND STAGE
  logic        [31:0] product0_17;
  logic signed [24:0] product1_17;  // c01 times mantissa, over 256
  logic        [3:0]  shift_17;

  always_ff @(posedge clk_odd) begin
    product0_17 <= {c00_high_16, 8'h00} + {8'h00, c00_low_16};
    product1_17 <= 25'(c01_high_16) + 25'(c01_low_16);
    shift_17 <= shift;
  end

  // SCALE AND SATURATE
  // The right shift is 15 - shift, which is the complement of shift.
  logic        [3:0]  scale;
  logic        [31:0] k0_wide;
  logic signed [24:0] k1_wide;

  assign scale = ~shift_17;
  assign k0_wide = product0_17 >> scale;
  assign k1_wide = product1_17 >>> scale;

  always_ff @(posedge clk_even) begin
    k0 <= (k0_wide[31:16] != 16'h0000) ? 16'hFFFF : k0_wide[15:0];
    if (k1_wide > 25'sd32767) begin
      k1 <= 16'h7FFF;
    end else if (k1_wide < -25'sd32768) begin
      k1 <= 16'h8000;
    end else begin
      k1 <= k1_wide[15:0];
    end
  end

endmodule
