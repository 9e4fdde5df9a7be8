// Gate pipeline: bin read, chi-square cut and nearest passing hit.
module trex_bank_gate #(
  parameter int COMPARATORS = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // REQUEST AND RESPONSE PORTS
  input  logic                  req_valid,
  input  logic                  req_layer,
  input  logic [15:0]           req_x,
  input  logic [15:0]           req_y,
  input  logic [15:0]           req_sx,
  input  logic [15:0]           req_sy,
  input  logic [3:0]            req_evt,
  input  logic [3:0]            req_tag,
  output logic                  rsp_valid,
  output logic                  rsp_stale,
  output logic                  rsp_found,
  output logic [13:0]           rsp_x,
  output logic [13:0]           rsp_y,
  output logic [3:0]            rsp_tag,

  // CUTS FROM THE CONFIGURATION AND GATE PORT REGISTERS
  input  logic                  cfg_valid,
  input  logic                  cfg_layer,
  input  logic [15:0]           cfg_data,
  input  logic                  cut_load,
  input  logic                  cut_load_parity,

  // BUFFERS
  input  logic [1:0]            closed,
  input  logic [1:0][2:0]       tag,
  output logic                  lookup_parity,
  output logic [7:0]            lookup_bin,
  input  logic [1:0]            lookup_written,   // per layer
  output logic [3:0]            read_enable,      // per {layer, buffer}
  input  logic [3:0][127:0]     read_data
);

  localparam int PASSES = (COMPARATORS + 3) / COMPARATORS;

  // CUT REGISTERS
  // The copy of an event is loaded from the set as it stood before a write
  // taken in the same cycle.
  logic [15:0] cut_set  [2];
  logic [15:0] cut_copy [2][2];    // [event parity][layer]

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int layer = 0; layer < 2; layer++) begin
        cut_set[layer] <= 16'h0900;
        cut_copy[0][layer] <= 16'h0900;
        cut_copy[1][layer] <= 16'h0900;
      end
    end else begin
      if (cfg_valid) begin
        cut_set[cfg_layer] <= cfg_data;
      end
      if (cut_load) begin
        for (int layer = 0; layer < 2; layer++) begin
          cut_copy[cut_load_parity][layer] <= cut_set[layer];
        end
      end
    end
  end

  // REQUEST PORT
  logic        request_valid;
  logic        request_layer;
  logic [15:0] request_x;
  logic [15:0] request_y;
  logic [15:0] request_sx;
  logic [15:0] request_sy;
  logic [3:0]  request_evt;
  logic [3:0]  request_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_layer <= req_layer;
    request_x <= req_x;
    request_y <= req_y;
    request_sx <= req_sx;
    request_sy <= req_sy;
    request_evt <= req_evt;
    request_tag <= req_tag;
  end

  // BUFFER CHECK AND BIN READ
  // A request reads only a closed buffer that holds its event, so a gate
  // read never meets a fill on one SRAM.
  logic request_held;
  logic request_read;

  assign request_held = closed[request_evt[0]] & (tag[request_evt[0]] == request_evt[3:1]);
  assign request_read = request_valid & request_held;
  assign lookup_parity = request_evt[0];
  assign lookup_bin = {request_x[15:12], request_y[15:12]};

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      read_enable[index] = request_read & ({request_layer, request_evt[0]} == index[1:0]);
    end
  end

  // STAGE VALIDS AND CLOCKS
  logic [8:1] stage_valid;
  logic [8:1] stage_read;
  logic [8:1] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_read <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], request_valid};
      stage_read <= {stage_read[7:1], request_read};
    end
  end

  for (genvar stage = 1; stage <= 8; stage++) begin : gen_stage_clock
    logic enable;

    if (stage == 1) begin : gen_first
      assign enable = request_valid;
    end else begin : gen_later
      assign enable = stage_valid[stage - 1];
    end

    trex_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset | enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // REQUEST FIELDS ALONG THE PIPELINE
  logic [3:0]   tag_1;
  logic         stale_1;
  logic [7:0]   bin_1;
  logic [11:0]  x_1;
  logic [11:0]  y_1;
  logic [15:0]  sx_1;
  logic [15:0]  sy_1;
  logic [15:0]  cut_1;
  logic         layer_1;
  logic         parity_1;
  logic         written_1;

  always_ff @(posedge stage_clk[1]) begin
    tag_1 <= request_tag;
    stale_1 <= !request_held;
    bin_1 <= lookup_bin;
    x_1 <= request_x[11:0];
    y_1 <= request_y[11:0];
    sx_1 <= request_sx;
    sy_1 <= request_sy;
    cut_1 <= cut_copy[request_evt[0]][request_layer];
    layer_1 <= request_layer;
    parity_1 <= request_evt[0];
    written_1 <= lookup_written[request_layer];
  end

  logic [3:0]   tag_2;
  logic         stale_2;
  logic [7:0]   bin_2;
  logic [11:0]  x_2;
  logic [11:0]  y_2;
  logic [15:0]  sx_2;
  logic [15:0]  sy_2;
  logic [15:0]  cut_2;

  always_ff @(posedge stage_clk[2]) begin
    tag_2 <= tag_1;
    stale_2 <= stale_1;
    bin_2 <= bin_1;
    x_2 <= x_1;
    y_2 <= y_1;
    sx_2 <= sx_1;
    sy_2 <= sy_1;
    cut_2 <= cut_1;
  end

  logic [3:0]   tag_3;
  logic         stale_3;
  logic [7:0]   bin_3;
  logic [11:0]  x_3;
  logic [11:0]  y_3;
  logic [15:0]  sx_3;
  logic [15:0]  sy_3;
  logic [15:0]  cut_3;

  always_ff @(posedge stage_clk[3]) begin
    tag_3 <= tag_2;
    stale_3 <= stale_2;
    bin_3 <= bin_2;
    x_3 <= x_2;
    y_3 <= y_2;
    sx_3 <= sx_2;
    sy_3 <= sy_2;
    cut_3 <= cut_2;
  end

  logic [3:0]   tag_4;
  logic         stale_4;
  logic [7:0]   bin_4;
  logic [15:0]  sx_4;
  logic [15:0]  sy_4;
  logic [15:0]  cut_4;

  always_ff @(posedge stage_clk[4]) begin
    tag_4 <= tag_3;
    stale_4 <= stale_3;
    bin_4 <= bin_3;
    sx_4 <= sx_3;
    sy_4 <= sy_3;
    cut_4 <= cut_3;
  end

  // S_x * S_y, two byte products and their sum
  logic [3:0]   tag_5;
  logic         stale_5;
  logic [7:0]   bin_5;
  logic [15:0]  sx_5;
  logic [15:0]  sy_5;
  logic [15:0]  cut_5;
  logic [23:0]  area_low_5;
  logic [23:0]  area_high_5;

  always_ff @(posedge stage_clk[5]) begin
    tag_5 <= tag_4;
    stale_5 <= stale_4;
    bin_5 <= bin_4;
    sx_5 <= sx_4;
    sy_5 <= sy_4;
    cut_5 <= cut_4;
    area_low_5 <= sx_4 * sy_4[7:0];
    area_high_5 <= sx_4 * sy_4[15:8];
  end

  logic [3:0]   tag_6;
  logic         stale_6;
  logic [7:0]   bin_6;
  logic [15:0]  cut_6;
  logic [31:0]  area_6;

  always_ff @(posedge stage_clk[6]) begin
    tag_6 <= tag_5;
    stale_6 <= stale_5;
    bin_6 <= bin_5;
    cut_6 <= cut_5;
    area_6 <= {8'd0, area_low_5} + {area_high_5, 8'd0};
  end

  // BOUND CUT * S_x * S_y / 256
  logic [3:0]   tag_7;
  logic         stale_7;
  logic [7:0]   bin_7;
  logic [23:0]  bound_part_7 [4];

  always_ff @(posedge stage_clk[7]) begin
    tag_7 <= tag_6;
    stale_7 <= stale_6;
    bin_7 <= bin_6;
    for (int part = 0; part < 4; part++) begin
      bound_part_7[part] <= cut_6 * area_6[8 * part +: 8];
    end
  end

  logic [3:0]   tag_8;
  logic         stale_8;
  logic [7:0]   bin_8;
  logic [39:0]  bound_8;

  always_ff @(posedge stage_clk[8]) begin
    tag_8 <= tag_7;
    stale_8 <= stale_7;
    bin_8 <= bin_7;
    bound_8 <= 40'(({24'd0, bound_part_7[0]} + {16'd0, bound_part_7[1], 8'd0} + {8'd0, bound_part_7[2], 16'd0} + {bound_part_7[3], 24'd0}) >> 8);
  end

  // READ DATA REGISTER
  // The macro output is unknown after a cycle without a read, so the word is
  // registered once and every pass reads this copy. A hit keeps only the bits
  // below its bin, which the request supplies.
  logic         word_clk;
  logic [127:0] read_word;
  logic [3:0]   stored_present;
  logic [9:0]   stored_x [4];
  logic [9:0]   stored_y [4];

  trex_clock_gate u_word_clock_gate (
    .clk         (clk),
    .enable      (reset | stage_read[1]),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  assign read_word = read_data[{layer_1, parity_1}];

  always_ff @(posedge word_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      stored_present[slot] <= written_1 & (slot[2:0] < read_word[114:112]);
      stored_x[slot] <= read_word[28 * slot + 14 +: 10];
      stored_y[slot] <= read_word[28 * slot +: 10];
    end
  end

  // PASSES OVER THE STORED HITS
  // Every pass enters the units one cycle after the one before, and the last
  // pass enters three edges after the read register, whatever the count.
  logic        entry_present [COMPARATORS];
  logic [9:0]  entry_hit_x   [COMPARATORS];
  logic [9:0]  entry_hit_y   [COMPARATORS];
  logic [11:0] entry_x;
  logic [11:0] entry_y;
  logic [15:0] product_sx;
  logic [15:0] product_sy;
  logic [5:1]  unit_enable;
  logic [5:1]  unit_clk;

  if (PASSES == 2) begin : gen_two_passes
    logic last_pass;

    assign last_pass = stage_read[3];
    assign entry_x = last_pass ? x_3 : x_2;
    assign entry_y = last_pass ? y_3 : y_2;

    // The variances of the pass in the product stage are picked a cycle
    // ahead, to keep the multiplexer off the multipliers' inputs.
    always_ff @(posedge unit_clk[3]) begin
      product_sx <= stage_read[5] ? sx_5 : sx_4;
      product_sy <= stage_read[5] ? sy_5 : sy_4;
    end

    for (genvar stage = 1; stage <= 5; stage++) begin : gen_enable
      assign unit_enable[stage] = stage_read[stage + 1] | stage_read[stage + 2];
    end

    for (genvar unit = 0; unit < COMPARATORS; unit++) begin : gen_entry
      if (unit + COMPARATORS < 4) begin : gen_both
        assign entry_present[unit] = last_pass ? stored_present[unit + COMPARATORS] : stored_present[unit];
        assign entry_hit_x[unit] = last_pass ? stored_x[unit + COMPARATORS] : stored_x[unit];
        assign entry_hit_y[unit] = last_pass ? stored_y[unit + COMPARATORS] : stored_y[unit];
      end else begin : gen_first
        assign entry_present[unit] = !last_pass & stored_present[unit];
        assign entry_hit_x[unit] = stored_x[unit];
        assign entry_hit_y[unit] = stored_y[unit];
      end
    end
  end else begin : gen_one_pass
    assign entry_x = x_3;
    assign entry_y = y_3;

    always_ff @(posedge unit_clk[3]) begin
      product_sx <= sx_5;
      product_sy <= sy_5;
    end

    for (genvar stage = 1; stage <= 5; stage++) begin : gen_enable
      assign unit_enable[stage] = stage_read[stage + 2];
    end

    for (genvar unit = 0; unit < COMPARATORS; unit++) begin : gen_entry
      assign entry_present[unit] = stored_present[unit];
      assign entry_hit_x[unit] = stored_x[unit];
      assign entry_hit_y[unit] = stored_y[unit];
    end
  end

  for (genvar stage = 1; stage <= 5; stage++) begin : gen_unit_clock
    trex_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset | unit_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (unit_clk[stage])
    );
  end

  // CHI-SQUARE UNITS
  logic        unit_present [COMPARATORS];
  logic [9:0]  unit_x       [COMPARATORS];
  logic [9:0]  unit_y       [COMPARATORS];
  logic [40:0] unit_value   [COMPARATORS];

  for (genvar unit = 0; unit < COMPARATORS; unit++) begin : gen_unit
    trex_bank_chi u_chi (
      .clk_difference (unit_clk[1]),
      .clk_square     (unit_clk[2]),
      .clk_square_sum (unit_clk[3]),
      .clk_product    (unit_clk[4]),
      .clk_value      (unit_clk[5]),
      .present        (entry_present[unit]),
      .hit_x          (entry_hit_x[unit]),
      .hit_y          (entry_hit_y[unit]),
      .x_pred         (entry_x),
      .y_pred         (entry_y),
      .sx             (product_sx),
      .sy             (product_sy),
      .value_present  (unit_present[unit]),
      .value_x        (unit_x[unit]),
      .value_y        (unit_y[unit]),
      .value          (unit_value[unit])
    );
  end

  // CANDIDATES IN STORED ORDER
  logic [3:0]  candidate_present;
  logic [9:0]  candidate_x     [4];
  logic [9:0]  candidate_y     [4];
  logic [40:0] candidate_value [4];

  if (PASSES == 2) begin : gen_hold
    // The first pass leaves the units one cycle early and waits here.
    logic        hold_clk;
    logic        hold_present [COMPARATORS];
    logic [9:0]  hold_x       [COMPARATORS];
    logic [9:0]  hold_y       [COMPARATORS];
    logic [40:0] hold_value   [COMPARATORS];

    trex_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset | stage_read[7]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      for (int unit = 0; unit < COMPARATORS; unit++) begin
        hold_present[unit] <= unit_present[unit];
        hold_x[unit] <= unit_x[unit];
        hold_y[unit] <= unit_y[unit];
        hold_value[unit] <= unit_value[unit];
      end
    end

    for (genvar index = 0; index < 4; index++) begin : gen_candidate
      if (index < COMPARATORS) begin : gen_first
        assign candidate_present[index] = hold_present[index];
        assign candidate_x[index] = hold_x[index];
        assign candidate_y[index] = hold_y[index];
        assign candidate_value[index] = hold_value[index];
      end else begin : gen_last
        assign candidate_present[index] = unit_present[index - COMPARATORS];
        assign candidate_x[index] = unit_x[index - COMPARATORS];
        assign candidate_y[index] = unit_y[index - COMPARATORS];
        assign candidate_value[index] = unit_value[index - COMPARATORS];
      end
    end
  end else begin : gen_direct
    for (genvar index = 0; index < 4; index++) begin : gen_candidate
      assign candidate_present[index] = unit_present[index];
      assign candidate_x[index] = unit_x[index];
      assign candidate_y[index] = unit_y[index];
      assign candidate_value[index] = unit_value[index];
    end
  end

  // CUT AND NEAREST HIT
  // All six pairs are compared at once; a tie goes to the hit stored first.
  logic [3:0]  passing;
  logic [3:0]  no_worse [4];     // [i][j], i wins against j
  logic [3:0]  winner;
  logic        found;
  logic [9:0]  nearest_x;
  logic [9:0]  nearest_y;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      passing[index] = candidate_present[index] & (candidate_value[index] <= {1'b0, bound_8});
    end
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        if (first < second) begin
          no_worse[first][second] = candidate_value[first] <= candidate_value[second];
        end else if (first > second) begin
          no_worse[first][second] = candidate_value[first] < candidate_value[second];
        end else begin
          no_worse[first][second] = 1'b1;
        end
      end
    end
    for (int index = 0; index < 4; index++) begin
      winner[index] = stage_read[8] & passing[index];
      for (int other = 0; other < 4; other++) begin
        winner[index] = winner[index] & (!passing[other] | no_worse[index][other]);
      end
    end
    found = |winner;
    nearest_x = '0;
    nearest_y = '0;
    for (int index = 0; index < 4; index++) begin
      nearest_x = nearest_x | ({10{winner[index]}} & candidate_x[index]);
      nearest_y = nearest_y | ({10{winner[index]}} & candidate_y[index]);
    end
  end

  // RESPONSE PORT
  logic response_clk;

  trex_clock_gate u_response_clock_gate (
    .clk         (clk),
    .enable      (reset | stage_valid[8]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= stage_valid[8];
    end
  end

  always_ff @(posedge response_clk) begin
    if (reset) begin
      rsp_stale <= 1'b0;
      rsp_found <= 1'b0;
      rsp_x <= '0;
      rsp_y <= '0;
      rsp_tag <= '0;
    end else begin
      rsp_stale <= stale_8;
      rsp_found <= found;
      rsp_x <= {bin_8[7:4] & {4{found}}, nearest_x};
      rsp_y <= {bin_8[3:0] & {4{found}}, nearest_y};
      rsp_tag <= tag_8;
    end
  end

endmodule
