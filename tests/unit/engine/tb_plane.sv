// Unit test of one datapath plane against vectors of the reference model.
module tb_plane;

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
  // Step k issues at edge 2 k + 2; fields as written by plane_vectors.py.
  localparam int CAPACITY = 262144;

  logic [287:0] vectors [CAPACITY];
  int           total;
  string        path;

  function automatic logic [15:0] field(int step, int index);
    return vectors[step][287 - 16 * index -: 16];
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
  logic [15:0] position;
  logic [15:0] slope;
  logic [15:0] c00;
  logic [15:0] c01;
  logic [15:0] c11;
  logic [15:0] dz;
  logic [15:0] dz2;
  logic [15:0] noise_q;
  logic [15:0] noise_r;
  logic [13:0] hit_coordinate;
  logic        hit;

  always @(posedge clk) begin
    automatic int edge_index = cycle;
    automatic int step;
    cycle <= cycle + 1;
    if (edge_index[0]) begin
      step = (edge_index - 3) / 2;
      if (edge_index >= 3 && step < total) begin
        position <= field(step, 0);
        slope <= field(step, 1);
        c00 <= field(step, 2);
        c01 <= field(step, 3);
        c11 <= field(step, 4);
        dz <= field(step, 5);
        dz2 <= field(step, 6);
        noise_q <= field(step, 7);
        noise_r <= field(step, 8);
      end
      step = (edge_index - 23) / 2;
      if (edge_index >= 23 && step < total) begin
        hit <= field(step, 9)[0];
      end
    end else begin
      step = (edge_index - 20) / 2;
      if (edge_index >= 20 && step < total) begin
        hit_coordinate <= field(step, 10)[13:0];
      end
    end
  end

  // DUT
  logic [15:0] request_position;
  logic [15:0] request_variance;
  logic [15:0] updated_position;
  logic [15:0] updated_slope;
  logic [15:0] updated_c00;
  logic [15:0] updated_c01;
  logic [15:0] updated_c11;

  trex_engine_plane u_plane (
    .clk              (clk),
    .clk_even         (clk_even),
    .clk_odd          (clk_odd),
    .position         (position),
    .slope            (slope),
    .c00              (c00),
    .c01              (c01),
    .c11              (c11),
    .dz               (dz),
    .dz2              (dz2),
    .noise_q          (noise_q),
    .noise_r          (noise_r),
    .request_position (request_position),
    .request_variance (request_variance),
    .hit_coordinate   (hit_coordinate),
    .hit              (hit),
    .updated_position (updated_position),
    .updated_slope    (updated_slope),
    .updated_c00      (updated_c00),
    .updated_c01      (updated_c01),
    .updated_c11      (updated_c11)
  );

  // CHECK
  int passed = 0;
  int failed = 0;
  int request_errors = 0;

  always @(posedge clk) begin
    automatic int edge_index = cycle;
    automatic int step;
    automatic logic [79:0] expected;
    automatic logic [79:0] actual;
    if (edge_index[0]) begin
      step = (edge_index - 7) / 2;
      if (edge_index >= 7 && step < total) begin
        if (request_position !== field(step, 11) || request_variance !== field(step, 12)) begin
          request_errors++;
          if (request_errors <= 10) begin
            $display("step %0d request %h %h, expected %h %h", step, request_position, request_variance, field(step, 11), field(step, 12));
          end
        end
      end
      step = (edge_index - 25) / 2;
      if (edge_index >= 25 && step < total) begin
        expected = {field(step, 13), field(step, 14), field(step, 15), field(step, 16), field(step, 17)};
        actual = {updated_position, updated_slope, updated_c00, updated_c01, updated_c11};
        if (actual === expected) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("step %0d state %h, expected %h (vector %h)", step, actual, expected, vectors[step]);
          end
        end
        if (step == total - 1) begin
          $display("plane: %0d requests wrong", request_errors);
          $display("%0d passed, %0d failed", passed, failed + request_errors);
          if (failed != 0 || request_errors != 0) begin
            $fatal(1, "plane vectors failed");
          end
          $finish;
        end
      end
    end
  end

endmodule
