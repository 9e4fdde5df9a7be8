// Covariance update of one plane, formed before the gate answer is known.
module trex_engine_covariance (
  input  logic        clk_even,
  input  logic        clk_odd,
  input  logic [15:0] k0,             // edge 18
  input  logic [15:0] k1,             // edge 18
  input  logic [15:0] c00_18,         // predicted, edge 18
  input  logic [15:0] c01_17,         // predicted, edge 17
  input  logic [15:0] c00_20,         // predicted, edge 20
  input  logic [15:0] c01_19,         // predicted, edge 19
  input  logic [15:0] c11_20,         // predicted, edge 20
  output logic [15:0] updated_c00,    // edge 21
  output logic [15:0] updated_c01,    // edge 21
  output logic [15:0] updated_c11     // edge 21
);

  // PRODUCTS, FIRST STAGE
  logic        [23:0] c00_low;
  logic        [23:0] c00_high;
  logic        [23:0] c01_low;
  logic signed [23:0] c01_high;
  logic signed [23:0] c11_low;
  logic signed [23:0] c11_high;

  assign c00_low = k0 * c00_18[7:0];
  assign c00_high = k0 * c00_18[15:8];
  assign c01_low = k0 * c01_17[7:0];
  assign c01_high = $signed({1'b0, k0}) * $signed(c01_17[15:8]);
  assign c11_low = $signed(k1) * $signed({1'b0, c01_17[7:0]});
  assign c11_high = $signed(k1) * $signed(c01_17[15:8]);

  logic        [15:0] c00_low_19;
  logic        [23:0] c00_high_19;
  logic        [15:0] c01_low_19;
  logic signed [23:0] c01_high_19;
  logic signed [15:0] c11_low_19;
  logic signed [23:0] c11_high_19;

  always_ff @(posedge clk_odd) begin
    c00_low_19 <= c00_low[23:8];
    c00_high_19 <= c00_high;
    c01_low_19 <= c01_low[23:8];
    c01_high_19 <= c01_high;
    c11_low_19 <= c11_low[23:8];
    c11_high_19 <= c11_high;
  end

  // PRODUCTS, SECOND STAGE
  logic        [24:0] c00_sum;
  logic signed [24:0] c01_sum;
  logic        [15:0] c00_less_20;   // k0 c00 over 2^16
  logic signed [16:0] c01_less_20;   // k0 c01 over 2^16
  logic signed [24:0] c11_less_20;   // k1 c01 over 2^8

  assign c00_sum = {1'b0, c00_high_19} + {9'b0, c00_low_19};
  assign c01_sum = 25'(c01_high_19) + $signed({9'b0, c01_low_19});

  always_ff @(posedge clk_even) begin
    c00_less_20 <= c00_sum[23:8];
    c01_less_20 <= c01_sum[24:8];
    c11_less_20 <= 25'(c11_high_19) + 25'(c11_low_19);
  end

  // SUBTRACT AND SATURATE
  logic signed [17:0] c01_difference;
  logic signed [25:0] c11_difference;

  assign c01_difference = $signed({{2{c01_19[15]}}, c01_19}) - 18'(c01_less_20);
  assign c11_difference = $signed({10'b0, c11_20}) - 26'(c11_less_20);

  always_ff @(posedge clk_odd) begin
    updated_c00 <= c00_20 - c00_less_20;
    if (c01_difference > 18'sd32767) begin
      updated_c01 <= 16'h7FFF;
    end else if (c01_difference < -18'sd32768) begin
      updated_c01 <= 16'h8000;
    end else begin
      updated_c01 <= c01_difference[15:0];
    end
    if (c11_difference < 0) begin
      updated_c11 <= 16'h0000;
    end else if (c11_difference > 26'sd65535) begin
      updated_c11 <= 16'hFFFF;
    end else begin
      updated_c11 <= c11_difference[15:0];
    end
  end

endmodule
