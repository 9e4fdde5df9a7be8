// One plane of the layer step, from the registered state to the updated state.
module trex_engine_plane (
  input  logic        clk,
  input  logic        clk_even,
  input  logic        clk_odd,

  input  logic [15:0] position,          // edge 1
  input  logic [15:0] slope,
  input  logic [15:0] c00,
  input  logic [15:0] c01,
  input  logic [15:0] c11,
  input  logic [15:0] dz,
  input  logic [15:0] dz2,
  input  logic [15:0] noise_q,
  input  logic [15:0] noise_r,

  output logic [15:0] request_position,  // edge 4, port register
  output logic [15:0] request_variance,  // edge 4, port register

  output logic [3:0][15:0] c00_taps,     // edges 14, 16, 18, 20
  output logic [3:0][15:0] c01_taps,     // edges 13, 15, 17, 19
  output logic [1:0][15:0] c11_taps,     // edges 18, 20
  input  logic [15:0] k0,                // from edge 19 to 20
  input  logic [15:0] k1,
  input  logic [15:0] covariance_c00,    // from edge 21 to 22
  input  logic [15:0] covariance_c01,
  input  logic [15:0] covariance_c11,

  input  logic [13:0] hit_coordinate,    // edge 18, port register
  input  logic        hit,               // edge 21

  output logic [15:0] updated_position,  // edge 22
  output logic [15:0] updated_slope,
  output logic [15:0] updated_c00,
  output logic [15:0] updated_c01,
  output logic [15:0] updated_c11
);

  // PREDICTION DELAY LINE
  // Index i of an odd line holds edge 3 + 2 i, of the c00 line edge 4 + 2 i
  // and of the c11 line edge 2 + 2 i.
  logic [15:0] position_3;
  logic [15:0] slope_3;
  logic [15:0] c01_3;
  logic [15:0] c00_4;
  logic [15:0] c11_2;
  logic [15:0] position_line [1:9];
  logic [15:0] slope_line [1:9];
  logic [15:0] c01_line [1:9];
  logic [15:0] c00_line [1:8];
  logic [15:0] c11_line [1:9];

  always_ff @(posedge clk_odd) begin
    position_line[1] <= position_3;
    slope_line[1] <= slope_3;
    c01_line[1] <= c01_3;
    for (int i = 2; i < 10; i++) begin
      position_line[i] <= position_line[i - 1];
      slope_line[i] <= slope_line[i - 1];
      c01_line[i] <= c01_line[i - 1];
    end
  end

  always_ff @(posedge clk_even) begin
    c00_line[1] <= c00_4;
    c11_line[1] <= c11_2;
    for (int i = 2; i < 9; i++) begin
      c00_line[i] <= c00_line[i - 1];
    end
    for (int i = 2; i < 10; i++) begin
      c11_line[i] <= c11_line[i - 1];
    end
  end

  // PREDICT
  trex_engine_predict u_predict (
    .clk                (clk),
    .clk_even           (clk_even),
    .clk_odd            (clk_odd),
    .position           (position),
    .slope              (slope),
    .c00                (c00),
    .c01                (c01),
    .c11                (c11),
    .dz                 (dz),
    .dz2                (dz2),
    .noise_q            (noise_q),
    .noise_r            (noise_r),
    .request_position   (request_position),
    .request_variance   (request_variance),
    .predicted_c11      (c11_2),
    .predicted_position (position_3),
    .predicted_slope    (slope_3),
    .predicted_c01      (c01_3),
    .predicted_c00      (c00_4)
  );

  // TAPS FOR THE GAIN PATH
  assign c00_taps = {c00_line[8], c00_line[7], c00_line[6], c00_line[5]};
  assign c01_taps = {c01_line[8], c01_line[7], c01_line[6], c01_line[5]};
  assign c11_taps = {c11_line[9], c11_line[8]};

  // UPDATE
  trex_engine_update u_update (
    .clk_even       (clk_even),
    .clk_odd        (clk_odd),
    .hit_coordinate (hit_coordinate),
    .k0             (k0),
    .k1             (k1),
    .position_17    (position_line[7]),
    .position_19    (position_line[8]),
    .slope_19       (slope_line[8]),
    .hit            (hit),
    .position_21    (position_line[9]),
    .slope_21       (slope_line[9]),
    .c00_20         (c00_line[8]),
    .c01_21         (c01_line[9]),
    .c11_20         (c11_line[9]),
    .updated_c00    (covariance_c00),
    .updated_c01    (covariance_c01),
    .updated_c11    (covariance_c11),
    .position       (updated_position),
    .slope          (updated_slope),
    .c00            (updated_c00),
    .c01            (updated_c01),
    .c11            (updated_c11)
  );

endmodule
