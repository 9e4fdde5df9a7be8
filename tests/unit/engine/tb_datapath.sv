module tb_datapath;

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  // CLOCKS
  logic clk_even;
  logic clk_odd;

  trex_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (~cycle[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_even)
  );

  trex_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (cycle[0]),
    .test_enable (1'b0),
    .gated_clk   (clk_odd)
  );

  // VECTORS
  // Step k issues at edge 2 k + 2, with vector 2 k in the x plane and 2 k + 1
  // in the y plane; fields as written by plane_vectors.py.
  localparam int CAPACITY = 262144;

  logic [287:0] vectors [CAPACITY];
  int           total;
  string        path;

  function automatic logic [15:0] field(int vector, int index);
    return vectors[vector][287 - 16 * index -: 16];
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("count=%d", total)) begin
      $fatal(1, "no +count=N");
    end
    if (total > CAPACITY) begin
      $fatal(1, "more than %0d vectors", CAPACITY);
    end
    $readmemh(path, vectors);
  end

  // DRIVE
  logic [15:0] state [2][5];
  logic [15:0] setting [2][4];
  logic [13:0] hit_coordinate [2];
  logic        hit [2];
  int          steps;

  assign steps = total / 2;

  always @(posedge clk) begin
    automatic int edge_index = cycle;
    automatic int step;
    cycle <= cycle + 1;
    for (int plane = 0; plane < 2; plane++) begin
      if (edge_index[0]) begin
        step = (edge_index - 3) / 2;
        if (edge_index >= 3 && step < steps) begin
          for (int i = 0; i < 5; i++) begin
            state[plane][i] <= field(2 * step + plane, i);
          end
          for (int i = 0; i < 4; i++) begin
            setting[plane][i] <= field(2 * step + plane, 5 + i);
          end
        end
        step = (edge_index - 23) / 2;
        if (edge_index >= 23 && step < steps) begin
          hit[plane] <= field(2 * step + plane, 9)[0];
        end
      end else begin
        step = (edge_index - 20) / 2;
        if (edge_index >= 20 && step < steps) begin
          hit_coordinate[plane] <= field(2 * step + plane, 10)[13:0];
        end
      end
    end
  end

  // DUT
  logic [15:0]      request_position [2];
  logic [15:0]      request_variance [2];
  logic [3:0][15:0] c00_taps [2];
  logic [3:0][15:0] c01_taps [2];
  logic [1:0][15:0] c11_taps [2];
  logic [15:0]      k0 [2];
  logic [15:0]      k1 [2];
  logic [15:0]      covariance [2][3];
  logic [15:0]      updated [2][5];

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    trex_engine_plane u_plane (
      .clk              (clk),
      .clk_even         (clk_even),
      .clk_odd          (clk_odd),
      .position         (state[plane][0]),
      .slope            (state[plane][1]),
      .c00              (state[plane][2]),
      .c01              (state[plane][3]),
      .c11              (state[plane][4]),
      .dz               (setting[plane][0]),
      .dz2              (setting[plane][1]),
      .noise_q          (setting[plane][2]),
      .noise_r          (setting[plane][3]),
      .request_position (request_position[plane]),
      .request_variance (request_variance[plane]),
      .c00_taps         (c00_taps[plane]),
      .c01_taps         (c01_taps[plane]),
      .c11_taps         (c11_taps[plane]),
      .k0               (k0[plane]),
      .k1               (k1[plane]),
      .covariance_c00   (covariance[plane][0]),
      .covariance_c01   (covariance[plane][1]),
      .covariance_c11   (covariance[plane][2]),
      .hit_coordinate   (hit_coordinate[plane]),
      .hit              (hit[plane]),
      .updated_position (updated[plane][0]),
      .updated_slope    (updated[plane][1]),
      .updated_c00      (updated[plane][2]),
      .updated_c01      (updated[plane][3]),
      .updated_c11      (updated[plane][4])
    );
  end

  trex_engine_gain_path u_gain_path (
    .clk           (clk),
    .clk_even      (clk_even),
    .clk_odd       (clk_odd),
    .coming_even   (~cycle[0]),
    .x_variance    (request_variance[0]),
    .y_variance    (request_variance[1]),
    .x_c00         (c00_taps[0]),
    .x_c01         (c01_taps[0]),
    .x_c11         (c11_taps[0]),
    .y_c00         (c00_taps[1]),
    .y_c01         (c01_taps[1]),
    .y_c11         (c11_taps[1]),
    .x_k0          (k0[0]),
    .x_k1          (k1[0]),
    .y_k0          (k0[1]),
    .y_k1          (k1[1]),
    .x_c00_updated (covariance[0][0]),
    .x_c01_updated (covariance[0][1]),
    .x_c11_updated (covariance[0][2]),
    .y_c00_updated (covariance[1][0]),
    .y_c01_updated (covariance[1][1]),
    .y_c11_updated (covariance[1][2])
  );

  // CHECK
  int passed = 0;
  int failed = 0;
  int request_errors = 0;

  always @(posedge clk) begin
    automatic int edge_index = cycle;
    automatic int step;
    automatic int vector;
    automatic logic [79:0] expected;
    automatic logic [79:0] actual;
    if (edge_index[0]) begin
      for (int plane = 0; plane < 2; plane++) begin
        step = (edge_index - 7) / 2;
        vector = 2 * step + plane;
        if (edge_index >= 7 && step < steps) begin
          if (request_position[plane] !== field(vector, 11) || request_variance[plane] !== field(vector, 12)) begin
            request_errors++;
            if (request_errors <= 10) begin
              $display("vector %0d request %h %h, expected %h %h", vector, request_position[plane], request_variance[plane], field(vector, 11), field(vector, 12));
            end
          end
        end
        step = (edge_index - 25) / 2;
        vector = 2 * step + plane;
        if (edge_index >= 25 && step < steps) begin
          expected = {field(vector, 13), field(vector, 14), field(vector, 15), field(vector, 16), field(vector, 17)};
          actual = {updated[plane][0], updated[plane][1], updated[plane][2], updated[plane][3], updated[plane][4]};
          if (actual === expected) begin
            passed++;
          end else begin
            failed++;
            if (failed <= 10) begin
              $display("vector %0d state %h, expected %h (vector %h)", vector, actual, expected, vectors[vector]);
            end
          end
        end
      end
      if (edge_index >= 25 && (edge_index - 25) / 2 == steps - 1) begin
        $display("datapath: %0d requests wrong", request_errors);
        $display("%0d passed, %0d failed", passed, failed + request_errors);
        if (failed != 0 || request_errors != 0) begin
          $fatal(1, "datapath vectors failed");
        end
        $finish;
      end
    end
  end

endmodule
