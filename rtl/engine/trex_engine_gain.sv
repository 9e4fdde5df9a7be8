// Kalman gains from the predicted covariance and the reciprocal of S.
module trex_engine_gain (
  input  logic        clk,
  input  logic [14:0] mantissa,   // below its leading 1
  input  logic [3:0]  shift,
  input  logic [15:0] c00,
  input  logic [15:0] c01,
  output logic [15:0] k0,         // 3 edges later
  output logic [15:0] k1
);

  // PRODUCTS, FIRST STAGE
  logic        [23:0] c00_low;
  logic        [23:0] c00_high;
  logic signed [23:0] c01_low;
  logic signed [23:0] c01_high;

  assign c00_low = c00 * mantissa[7:0];
  assign c00_high = c00 * {1'b1, mantissa[14:8]};
  assign c01_low = $signed(c01) * $signed({1'b0, mantissa[7:0]});
  assign c01_high = $signed(c01) * $signed({2'b01, mantissa[14:8]});

  logic        [23:0] c00_low_1;
  logic        [23:0] c00_high_1;
  logic signed [15:0] c01_low_1;
  logic signed [23:0] c01_high_1;
  logic        [3:0]  shift_1;

  always_ff @(posedge clk) begin
    c00_low_1 <= c00_low;
    c00_high_1 <= c00_high;
    c01_low_1 <= c01_low[23:8];
    c01_high_1 <= c01_high;
    shift_1 <= shift;
  end

  // PRODUCTS, SECOND STAGE
  logic        [31:0] product0_2;
  logic signed [24:0] product1_2;  // c01 times mantissa, over 256
  logic        [3:0]  shift_2;

  always_ff @(posedge clk) begin
    product0_2 <= {c00_high_1, 8'h00} + {8'h00, c00_low_1};
    product1_2 <= 25'(c01_high_1) + 25'(c01_low_1);
    shift_2 <= shift_1;
  end

  // SCALE AND SATURATE
  // The right shift is 15 - shift, which is the complement of shift.
  logic        [3:0]  scale;
  logic        [31:0] k0_wide;
  logic signed [24:0] k1_wide;

  assign scale = ~shift_2;
  assign k0_wide = product0_2 >> scale;
  assign k1_wide = product1_2 >>> scale;

  always_ff @(posedge clk) begin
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
