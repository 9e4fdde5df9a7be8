// Covariance update, formed before the gate answer is known.
module trex_engine_covariance (
  input  logic        clk,
  input  logic [15:0] k0,
  input  logic [15:0] k1,
  input  logic [15:0] c00_products,   // predicted, with k0 and k1
  input  logic [15:0] c01_products,
  input  logic [15:0] c00,            // predicted, 2 edges later
  input  logic [15:0] c01,
  input  logic [15:0] c11,
  output logic [15:0] updated_c00,    // not registered
  output logic [15:0] updated_c01,
  output logic [15:0] updated_c11
);

  // PRODUCTS, FIRST STAGE
  logic        [23:0] c00_low;
  logic        [23:0] c00_high;
  logic        [23:0] c01_low;
  logic signed [23:0] c01_high;
  logic signed [23:0] c11_low;
  logic signed [23:0] c11_high;

  assign c00_low = k0 * c00_products[7:0];
  assign c00_high = k0 * c00_products[15:8];
  assign c01_low = k0 * c01_products[7:0];
  assign c01_high = $signed({1'b0, k0}) * $signed(c01_products[15:8]);
  assign c11_low = $signed(k1) * $signed({1'b0, c01_products[7:0]});
  assign c11_high = $signed(k1) * $signed(c01_products[15:8]);

  logic        [15:0] c00_low_1;
  logic        [23:0] c00_high_1;
  logic        [15:0] c01_low_1;
  logic signed [23:0] c01_high_1;
  logic signed [15:0] c11_low_1;
  logic signed [23:0] c11_high_1;

  always_ff @(posedge clk) begin
    c00_low_1 <= c00_low[23:8];
    c00_high_1 <= c00_high;
    c01_low_1 <= c01_low[23:8];
    c01_high_1 <= c01_high;
    c11_low_1 <= c11_low[23:8];
    c11_high_1 <= c11_high;
  end

  // PRODUCTS, SECOND STAGE
  logic        [24:0] c00_sum;
  logic signed [24:0] c01_sum;
  logic        [15:0] c00_less_2;   // k0 c00 over 2^16
  logic signed [16:0] c01_less_2;   // k0 c01 over 2^16
  logic signed [24:0] c11_less_2;   // k1 c01 over 2^8

  assign c00_sum = {1'b0, c00_high_1} + {9'b0, c00_low_1};
  assign c01_sum = 25'(c01_high_1) + $signed({9'b0, c01_low_1});

  always_ff @(posedge clk) begin
    c00_less_2 <= c00_sum[23:8];
    c01_less_2 <= c01_sum[24:8];
    c11_less_2 <= 25'(c11_high_1) + 25'(c11_low_1);
  end

  // SUBTRACT AND SATURATE
  logic signed [17:0] c01_difference;
  logic signed [25:0] c11_difference;

  assign c01_difference = $signed({{2{c01[15]}}, c01}) - 18'(c01_less_2);
  assign c11_difference = $signed({10'b0, c11}) - 26'(c11_less_2);
  assign updated_c00 = c00 - c00_less_2;

  always_comb begin
    if (c01_difference > 18'sd32767) begin
      updated_c01 = 16'h7FFF;
    end else if (c01_difference < -18'sd32768) begin
      updated_c01 = 16'h8000;
    end else begin
      updated_c01 = c01_difference[15:0];
    end
    if (c11_difference < 0) begin
      updated_c11 = 16'h0000;
    end else if (c11_difference > 26'sd65535) begin
      updated_c11 = 16'hFFFF;
    end else begin
      updated_c11 = c11_difference[15:0];
    end
  end

endmodule
