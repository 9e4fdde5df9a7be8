// State update of one plane with the gate answer, or the prediction kept when there is no hit.
module trex_engine_update (
  input  logic        clk_even,
  input  logic        clk_odd,
  input  logic [13:0] hit_coordinate,  // edge 18, port register
  input  logic [15:0] k0,              // edge 18
  input  logic [15:0] k1,              // edge 18
  input  logic [15:0] position_17,     // predicted
  input  logic [15:0] position_19,
  input  logic [15:0] slope_19,
  input  logic        hit,             // edge 21
  input  logic [15:0] position_21,     // predicted, kept without a hit
  input  logic [15:0] slope_21,
  input  logic [15:0] c00_20,
  input  logic [15:0] c01_21,
  input  logic [15:0] c11_20,
  input  logic [15:0] updated_c00,     // edge 21
  input  logic [15:0] updated_c01,
  input  logic [15:0] updated_c11,
  output logic [15:0] position,        // edge 22
  output logic [15:0] slope,
  output logic [15:0] c00,
  output logic [15:0] c01,
  output logic [15:0] c11
);

  // RESIDUAL
  logic signed [17:0] residual_wide;
  logic signed [16:0] residual_19;

  assign residual_wide = $signed({2'b00, hit_coordinate, 2'b00}) - $signed({2'b00, position_17});

  always_ff @(posedge clk_odd) begin
    residual_19 <= residual_wide[16:0];
  end

  // PRODUCTS, FIRST STAGE
  logic signed [24:0] position_low;
  logic signed [24:0] position_high;
  logic signed [24:0] slope_low;
  logic signed [24:0] slope_high;

  assign position_low = residual_19 * $signed({1'b0, k0[7:0]});
  assign position_high = residual_19 * $signed({1'b0, k0[15:8]});
  assign slope_low = residual_19 * $signed({1'b0, k1[7:0]});
  assign slope_high = residual_19 * $signed(k1[15:8]);

  logic signed [16:0] position_low_20;
  logic signed [24:0] position_high_20;
  logic signed [16:0] slope_low_20;
  logic signed [24:0] slope_high_20;

  always_ff @(posedge clk_even) begin
    position_low_20 <= position_low[24:8];
    position_high_20 <= position_high;
    slope_low_20 <= slope_low[24:8];
    slope_high_20 <= slope_high;
  end

  // PRODUCTS, SECOND STAGE
  logic signed [25:0] position_sum;
  logic signed [17:0] position_21_sum;
  logic signed [25:0] slope_21_sum;

  assign position_sum = $signed({2'b00, position_19, 8'h00}) + 26'(position_high_20) + 26'(position_low_20);

  always_ff @(posedge clk_odd) begin
    position_21_sum <= position_sum[25:8];
    slope_21_sum <= 26'($signed(slope_19)) + 26'(slope_high_20) + 26'(slope_low_20);
  end

  // SATURATE AND SELECT
  logic [15:0] position_next;
  logic [15:0] slope_next;

  always_comb begin
    if (position_21_sum < 0) begin
      position_next = 16'h0000;
    end else if (position_21_sum > 18'sd65535) begin
      position_next = 16'hFFFF;
    end else begin
      position_next = position_21_sum[15:0];
    end
    if (slope_21_sum > 26'sd32767) begin
      slope_next = 16'h7FFF;
    end else if (slope_21_sum < -26'sd32768) begin
      slope_next = 16'h8000;
    end else begin
      slope_next = slope_21_sum[15:0];
    end
  end

  always_ff @(posedge clk_even) begin
    position <= hit ? position_next : position_21;
    slope <= hit ? slope_next : slope_21;
    c00 <= hit ? updated_c00 : c00_20;
    c01 <= hit ? updated_c01 : c01_21;
    c11 <= hit ? updated_c11 : c11_20;
  end

endmodule
