// Reciprocal, gains and covariance update, shared by both planes one edge apart.
module trex_engine_gain_path (
  input  logic             clk,
  input  logic             clk_even,
  input  logic             clk_odd,
  input  logic             coming_even,     // the coming edge is even

  input  logic [15:0]      x_variance,      // edge 4, port register
  input  logic [15:0]      y_variance,

  // Predicted covariance of each plane: c00 at edges 14, 16, 18, 20, c01 at
  // edges 13, 15, 17, 19 and c11 at edges 18, 20.
  input  logic [3:0][15:0] x_c00,
  input  logic [3:0][15:0] x_c01,
  input  logic [1:0][15:0] x_c11,
  input  logic [3:0][15:0] y_c00,
  input  logic [3:0][15:0] y_c01,
  input  logic [1:0][15:0] y_c11,

  output logic [15:0]      x_k0,            // edge 18
  output logic [15:0]      x_k1,
  output logic [15:0]      y_k0,            // edge 19
  output logic [15:0]      y_k1,
  output logic [15:0]      x_c00_updated,   // edge 20
  output logic [15:0]      x_c01_updated,
  output logic [15:0]      x_c11_updated,
  output logic [15:0]      y_c00_updated,   // edge 21
  output logic [15:0]      y_c01_updated,
  output logic [15:0]      y_c11_updated
);

  // The x plane passes in the cycles after odd edges from edge 5 on, the y
  // plane one cycle later. Each stage has its own select register, which
  // keeps the plane select off the multipliers' paths.
  logic reciprocal_even;
  logic gain_even;
  logic products_even;
  logic covariance_even;

  always_ff @(posedge clk) begin
    reciprocal_even <= ~coming_even;
    gain_even <= ~coming_even;
    products_even <= ~coming_even;
    covariance_even <= ~coming_even;
  end

  // RECIPROCAL
  logic [15:0] x_variance_5;
  logic [15:0] y_variance_5;
  logic [14:0] mantissa;
  logic [3:0]  shift;

  always_ff @(posedge clk_odd) begin
    x_variance_5 <= x_variance;
    y_variance_5 <= y_variance;
  end

  trex_engine_reciprocal u_reciprocal (
    .clk      (clk),
    .variance (reciprocal_even ? x_variance_5 : y_variance_5),
    .mantissa (mantissa),
    .shift    (shift)
  );

  // GAINS
  logic [15:0] k0;
  logic [15:0] k1;

  trex_engine_gain u_gain (
    .clk      (clk),
    .mantissa (mantissa),
    .shift    (shift),
    .c00      (gain_even ? y_c00[0] : x_c00[0]),
    .c01      (gain_even ? y_c01[1] : x_c01[0]),
    .k0       (k0),
    .k1       (k1)
  );

  always_ff @(posedge clk_even) begin
    x_k0 <= k0;
    x_k1 <= k1;
  end

  always_ff @(posedge clk_odd) begin
    y_k0 <= k0;
    y_k1 <= k1;
  end

  // COVARIANCE
  logic [15:0] c00_updated;
  logic [15:0] c01_updated;
  logic [15:0] c11_updated;

  trex_engine_covariance u_covariance (
    .clk          (clk),
    .k0           (k0),
    .k1           (k1),
    .c00_products (products_even ? x_c00[1] : y_c00[2]),
    .c01_products (products_even ? x_c01[2] : y_c01[2]),
    .c00          (covariance_even ? x_c00[2] : y_c00[3]),
    .c01          (covariance_even ? x_c01[3] : y_c01[3]),
    .c11          (covariance_even ? x_c11[0] : y_c11[1]),
    .updated_c00  (c00_updated),
    .updated_c01  (c01_updated),
    .updated_c11  (c11_updated)
  );

  always_ff @(posedge clk_even) begin
    x_c00_updated <= c00_updated;
    x_c01_updated <= c01_updated;
    x_c11_updated <= c11_updated;
  end

  always_ff @(posedge clk_odd) begin
    y_c00_updated <= c00_updated;
    y_c01_updated <= c01_updated;
    y_c11_updated <= c11_updated;
  end

endmodule
