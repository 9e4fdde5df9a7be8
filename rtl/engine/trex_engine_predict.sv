// Straight-line predict of one plane with process noise, and its innovation variance.
module trex_engine_predict (
  input  logic        clk,
  input  logic        clk_even,
  input  logic        clk_odd,

  input  logic [15:0] position,            // edge 1
  input  logic [15:0] slope,
  input  logic [15:0] c00,
  input  logic [15:0] c01,
  input  logic [15:0] c11,
  input  logic [15:0] dz,
  input  logic [15:0] dz2,
  input  logic [15:0] noise_q,
  input  logic [15:0] noise_r,

  output logic [15:0] request_position,    // edge 4, port register
  output logic [15:0] request_variance,    // edge 4, port register
  output logic [15:0] predicted_c11,       // edge 2
  output logic [15:0] predicted_position,  // edge 3
  output logic [15:0] predicted_slope,     // edge 3
  output logic [15:0] predicted_c01,       // edge 3
  output logic [15:0] predicted_c00        // edge 4
);

  // PRODUCTS, FIRST STAGE
  logic        [23:0] slope_low;
  logic signed [23:0] slope_high;
  logic        [23:0] c11_low;
  logic        [23:0] c11_high;
  logic        [23:0] c01_low;
  logic signed [23:0] c01_high;
  logic        [23:0] curvature_low;
  logic        [23:0] curvature_high;
  logic        [16:0] c11_sum;

  assign slope_low = dz * slope[7:0];
  assign slope_high = $signed({1'b0, dz}) * $signed(slope[15:8]);
  assign c11_low = dz * c11[7:0];
  assign c11_high = dz * c11[15:8];
  assign c01_low = dz * c01[7:0];
  assign c01_high = $signed({1'b0, dz}) * $signed(c01[15:8]);
  assign curvature_low = dz2 * c11[7:0];
  assign curvature_high = dz2 * c11[15:8];
  assign c11_sum = c11 + noise_q;

  logic        [15:0] slope_low_2;
  logic signed [23:0] slope_high_2;
  logic        [15:0] c11_low_2;
  logic        [23:0] c11_high_2;
  logic        [15:0] c01_low_2;
  logic signed [23:0] c01_high_2;
  logic        [15:0] curvature_low_2;
  logic        [23:0] curvature_high_2;

  // The low byte of each low partial product never carries into the bits kept.
  always_ff @(posedge clk_even) begin
    slope_low_2 <= slope_low[23:8];
    slope_high_2 <= slope_high;
    c11_low_2 <= c11_low[23:8];
    c11_high_2 <= c11_high;
    c01_low_2 <= c01_low[23:8];
    c01_high_2 <= c01_high;
    curvature_low_2 <= curvature_low[23:8];
    curvature_high_2 <= curvature_high;
    predicted_c11 <= c11_sum[16] ? 16'hFFFF : c11_sum[15:0];
  end

  // PRODUCTS, SECOND STAGE
  // Each sum carries its addend shifted up, so the floor of the shifted
  // product and the addition share one adder.
  logic signed [25:0] position_sum;
  logic signed [25:0] c01_sum;
  logic signed [25:0] drift_sum;
  logic        [24:0] curvature_sum;
  logic signed [17:0] position_next;
  logic signed [17:0] c01_next;

  assign position_sum = $signed({2'b00, position, 8'h00}) + 26'(slope_high_2) + $signed({10'b0, slope_low_2});
  assign c01_sum = $signed({{2{c01[15]}}, c01, 8'h00}) + $signed({2'b00, c11_high_2}) + $signed({10'b0, c11_low_2});
  assign drift_sum = $signed({3'b000, c00, 7'h00}) + 26'(c01_high_2) + $signed({10'b0, c01_low_2});
  assign curvature_sum = {1'b0, curvature_high_2} + {9'b0, curvature_low_2};
  assign position_next = position_sum[25:8];
  assign c01_next = c01_sum[25:8];

  logic signed [18:0] drift_3;
  logic        [11:0] curvature_3;
  logic        [15:0] noise_r_3;

  always_ff @(posedge clk_odd) begin
    if (position_next < 0) begin
      predicted_position <= 16'h0000;
    end else if (position_next > 18'sd65535) begin
      predicted_position <= 16'hFFFF;
    end else begin
      predicted_position <= position_next[15:0];
    end
    if (c01_next < -18'sd32768) begin
      predicted_c01 <= 16'h8000;
    end else if (c01_next > 18'sd32767) begin
      predicted_c01 <= 16'h7FFF;
    end else begin
      predicted_c01 <= c01_next[15:0];
    end
    drift_3 <= drift_sum[25:7];
    curvature_3 <= curvature_sum[23:12];
    predicted_slope <= slope;
    noise_r_3 <= noise_r;
  end

  // POSITION VARIANCE AND S
  // Both sums are formed at once, and the clamp of the first picks the
  // second, to keep one adder on the path to the request register.
  logic signed [19:0] variance_sum;
  logic signed [19:0] innovation_sum;
  logic        [15:0] c00_next;
  logic        [15:0] innovation;

  assign variance_sum = 20'(drift_3) + $signed({8'b0, curvature_3});
  assign innovation_sum = 20'(drift_3) + $signed({8'b0, curvature_3}) + $signed({4'b0, noise_r_3});

  always_comb begin
    if (variance_sum < 0) begin
      c00_next = 16'h0000;
      innovation = noise_r_3;
    end else if (variance_sum > 20'sd65535) begin
      c00_next = 16'hFFFF;
      innovation = 16'hFFFF;
    end else begin
      c00_next = variance_sum[15:0];
      innovation = (innovation_sum > 20'sd65535) ? 16'hFFFF : innovation_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    request_position <= predicted_position;
    request_variance <= (innovation == 16'h0000) ? 16'h0001 : innovation;
  end

  always_ff @(posedge clk_even) begin
    predicted_c00 <= c00_next;
  end

endmodule
