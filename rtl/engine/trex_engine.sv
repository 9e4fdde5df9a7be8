// Engine partition of the track extrapolator.
module trex_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trk_valid,
  input  logic [75:0]  trk_data,
  output logic         trk_credit,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  input  logic         evt_open,
  input  logic [3:0]   evt_open_num,
  input  logic         evt_gate,
  input  logic [3:0]   evt_gate_num,

  output logic         req_valid,
  output logic [2:0]   req_layer,
  output logic [15:0]  req_x,
  output logic [15:0]  req_y,
  output logic [15:0]  req_sx,
  output logic [15:0]  req_sy,
  output logic [3:0]   req_evt,
  output logic [3:0]   req_tag,

  input  logic         rsp_valid,
  input  logic         rsp_stale,
  input  logic         rsp_found,
  input  logic [13:0]  rsp_x,
  input  logic [13:0]  rsp_y,
  input  logic [3:0]   rsp_tag,

  output logic         res_valid,
  output logic [95:0]  res_data,
  input  logic         res_credit,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // INPUT REGISTERS
  logic        cfg_valid_q;
  logic [5:0]  cfg_addr_q;
  logic [15:0] cfg_data_q;
  logic        evt_open_q;
  logic [3:0]  evt_open_num_q;
  logic        evt_gate_q;
  logic [3:0]  evt_gate_num_q;
  logic        rsp_valid_q;
  logic        rsp_stale_q;
  logic        rsp_found_q;
  logic [13:0] rsp_x_q;
  logic [13:0] rsp_y_q;
  logic [3:0]  rsp_tag_q;
  logic        res_credit_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
      evt_open_q <= 1'b0;
      evt_gate_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      res_credit_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
      evt_open_q <= evt_open;
      evt_gate_q <= evt_gate;
      rsp_valid_q <= rsp_valid;
      res_credit_q <= res_credit;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    evt_open_num_q <= evt_open_num;
    evt_gate_num_q <= evt_gate_num;
    rsp_stale_q <= rsp_stale;
    rsp_found_q <= rsp_found;
    rsp_x_q <= rsp_x;
    rsp_y_q <= rsp_y;
    rsp_tag_q <= rsp_tag;
  end

  // CLOCK GATES
  // Steps issue on even edges only, so each pipeline register is clocked on
  // the edges of its own parity and holds its value for two cycles. A pure
  // delay then needs one register for every two edges.
  logic issue_edge;
  logic clk_even;
  logic clk_odd;

  trex_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (issue_edge | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_even)
  );

  trex_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (~issue_edge | reset),
    .test_enable (scan_en),
    .gated_clk   (clk_odd)
  );

  // SEEDS
  logic        late_return;
  logic        seed_taken;
  logic        seed_admitted;
  logic        front_valid;
  logic [75:0] front;
  logic [75:0] head;

  trex_engine_seed_queue u_seed_queue (
    .clk         (clk),
    .reset       (reset),
    .trk_valid   (trk_valid),
    .trk_data    (trk_data),
    .trk_credit  (trk_credit),
    .taken       (seed_taken),
    .late        (late_return),
    .admitted    (seed_admitted),
    .front_valid (front_valid),
    .front       (front),
    .head        (head)
  );

  // EVENTS
  logic       status_taken;
  logic       filling;
  logic [3:0] filling_event;
  logic       gating;
  logic [3:0] gating_event;
  logic       gate_seen;
  logic       status_ready;
  logic       status_settled;
  logic [9:0] issue_open;
  logic [3:0] status_event;
  logic [5:0] status_late;
  logic [9:0] status_first;
  logic [9:0] status_last;
  logic [7:0] status_gap;

  // Each step is measured at the odd edge 3, where its event, issue stamp and gap to
  // the track's previous step stand in registers.
  trex_engine_events u_events (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .open          (evt_open_q),
    .open_event    (evt_open_num_q),
    .gate          (evt_gate_q),
    .gate_event    (evt_gate_num_q),
    .late_return   (late_return),
    .late_event    (front[67:64]),
    .status_taken  (status_taken),
    .count         (count),
    .measure       (step_valid[1] & ~issue_edge),
    .measure_event (step_event[1]),
    .measure_stamp (track_stamp),
    .measure_gap   (step_gap_1),
    .measure_open  (step_open[1]),
    .filling       (filling),
    .filling_event (filling_event),
    .gating        (gating),
    .gating_event  (gating_event),
    .gate_seen     (gate_seen),
    .issue_open    (issue_open),
    .status_ready  (status_ready),
    .status_settled (status_settled),
    .status_event  (status_event),
    .status_late   (status_late),
    .status_first  (status_first),
    .status_last   (status_last),
    .status_gap    (status_gap)
  );

  // SCHEDULE
  logic [4:0]  queued;
  logic        result_push;
  logic [9:0]  count;
  logic        issue_valid;
  logic        issue_first;
  logic [3:0]  issue_slot;
  logic [2:0]  issue_layer;
  logic [3:0]  issue_event;
  logic        context_enable;
  logic        context_write;
  logic [5:0]  context_address;

  // Step control, index i holds edge 2 i.
  logic        step_valid [11];
  logic [3:0]  step_slot [11];
  logic [2:0]  step_layer [11];
  logic [3:0]  step_event [11];
  logic [9:0]  step_open [2];          // open edge of the gating event at the issue
  logic        step_first;

  trex_engine_schedule u_schedule (
    .clk             (clk),
    .reset           (reset),
    .head_valid      (front_valid),
    .head_event      (front[67:64]),
    .filling         (filling),
    .filling_event   (filling_event),
    .gating          (gating),
    .gating_event    (gating_event),
    .gate_seen       (gate_seen),
    .status_ready    (status_ready),
    .status_settled  (status_settled),
    .status_event    (status_event),
    .queued          (queued),
    .result_push     (result_push),
    .step20_valid    (step_valid[10]),
    .step20_slot     (step_slot[10]),
    .step20_layer    (step_layer[10]),
    .count           (count),
    .issue_edge      (issue_edge),
    .issue_valid     (issue_valid),
    .issue_first     (issue_first),
    .issue_slot      (issue_slot),
    .issue_layer     (issue_layer),
    .issue_event     (issue_event),
    .late_return     (late_return),
    .status_taken    (status_taken),
    .context_enable  (context_enable),
    .context_write   (context_write),
    .context_address (context_address)
  );

  // An admitted seed moves to the head at its issue edge and leaves it at
  // the next edge, once the first step has taken it into the state register.
  assign seed_taken = late_return | (issue_edge & issue_valid & issue_first);
  assign seed_admitted = step_valid[0] & step_first & ~issue_edge;

  always_ff @(posedge clk_even) begin
    if (reset) begin
      for (int i = 0; i < 11; i++) begin
        step_valid[i] <= 1'b0;
      end
    end else begin
      step_valid[0] <= issue_valid;
      for (int i = 1; i < 11; i++) begin
        step_valid[i] <= step_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk_even) begin
    step_first <= issue_first;
    step_slot[0] <= issue_slot;
    step_layer[0] <= issue_layer;
    step_event[0] <= issue_event;
    step_open[0] <= issue_open;
    step_open[1] <= step_open[0];
    for (int i = 1; i < 11; i++) begin
      step_slot[i] <= step_slot[i - 1];
      step_layer[i] <= step_layer[i - 1];
      step_event[i] <= step_event[i - 1];
    end
  end

  // CONFIGURATION
  logic [15:0] seed_c00;
  logic [15:0] seed_c11;
  logic [15:0] step_dz_x;
  logic [15:0] step_dz_y;
  logic [15:0] step_dz2;
  logic [15:0] step_q;
  logic [15:0] step_r;

  trex_engine_config u_config (
    .clk        (clk),
    .clk_odd    (clk_odd),
    .reset      (reset),
    .scan_en    (scan_en),
    .write      (cfg_valid_q),
    .address    (cfg_addr_q),
    .data       (cfg_data_q),
    .load       (evt_gate_q),
    .load_copy  (evt_gate_num_q[0]),
    .step_copy  (step_event[0][0]),
    .step_layer (step_layer[0]),
    .seed_c00   (seed_c00),
    .seed_c11   (seed_c11),
    .step_dz_x  (step_dz_x),
    .step_dz_y  (step_dz_y),
    .step_dz2   (step_dz2),
    .step_q     (step_q),
    .step_r     (step_r)
  );

  // CONTEXT SRAM
  // Word: x plane [79:0] and y plane [159:80], each p, t, c00, c01, c11 from
  // the bottom; hit mask of layers 0 to 6 [166:160], stale [167], track
  // [175:168], issue stamp of the step that wrote it [184:176].
  logic [255:0] context_write_data;
  logic [255:0] context_read_data;

  trex_sram_64x256 u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  // STATE REGISTER
  logic [79:0] x_state_1;
  logic [79:0] y_state_1;

  // Track context, index i holds edge 1 + 2 i.
  logic [6:0]  track_mask [11];
  logic        track_stale [11];
  logic [7:0]  track_number [11];

  // Issue stamp of the step at edge 1, in pairs of cycles. The pipeline moves on
  // fixed edges of the count, so the write-back takes the stamp from the count
  // again and no register carries it along.
  logic [8:0]  track_stamp;

  // A stamp counts pairs of cycles, so the gap to the track's previous step
  // is in pairs too. A first step has no previous step.
  logic [8:0]  step_gap_1;

  always_ff @(posedge clk_odd) begin
    if (step_first) begin
      x_state_1 <= {seed_c11, 16'h0000, seed_c00, head[47:32], head[63:48]};
      y_state_1 <= {seed_c11, 16'h0000, seed_c00, head[15:0], head[31:16]};
      track_mask[0] <= 7'd0;
      track_stale[0] <= 1'b0;
      track_number[0] <= head[75:68];
      step_gap_1 <= 9'd0;
    end else begin
      x_state_1 <= context_read_data[79:0];
      y_state_1 <= context_read_data[159:80];
      track_mask[0] <= context_read_data[166:160];
      track_stale[0] <= context_read_data[167];
      track_number[0] <= context_read_data[175:168];
      step_gap_1 <= count[9:1] - context_read_data[184:176];
    end
    track_stamp <= count[9:1];
    for (int i = 1; i < 11; i++) begin
      track_mask[i] <= track_mask[i - 1];
      track_stale[i] <= track_stale[i - 1];
      track_number[i] <= track_number[i - 1];
    end
  end

  // REQUEST
  logic [15:0] x_request_position;
  logic [15:0] y_request_position;
  logic [15:0] x_request_variance;
  logic [15:0] y_request_variance;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= step_valid[1] & issue_edge;
    end
  end

  always_ff @(posedge clk) begin
    req_layer <= step_layer[1];
    req_evt <= step_event[1];
    req_tag <= step_slot[1];
  end

  assign req_x = x_request_position;
  assign req_y = y_request_position;
  assign req_sx = x_request_variance;
  assign req_sy = y_request_variance;

  // RESPONSE
  // A response missing at edge 18, or carrying another slot, counts as stale.
  logic answer_matched;
  logic hit_19;
  logic stale_19;
  logic hit_21;
  logic stale_21;

  assign answer_matched = rsp_valid_q & (rsp_tag_q == step_slot[9]);

  always_ff @(posedge clk_odd) begin
    hit_19 <= answer_matched & ~rsp_stale_q & rsp_found_q;
    stale_19 <= ~answer_matched | rsp_stale_q;
    hit_21 <= hit_19;
    stale_21 <= stale_19;
  end

  // PLANES
  logic [3:0][15:0] x_c00_taps;
  logic [3:0][15:0] x_c01_taps;
  logic [1:0][15:0] x_c11_taps;
  logic [3:0][15:0] y_c00_taps;
  logic [3:0][15:0] y_c01_taps;
  logic [1:0][15:0] y_c11_taps;
  logic [15:0] x_k0;
  logic [15:0] x_k1;
  logic [15:0] y_k0;
  logic [15:0] y_k1;
  logic [15:0] x_c00_updated;
  logic [15:0] x_c01_updated;
  logic [15:0] x_c11_updated;
  logic [15:0] y_c00_updated;
  logic [15:0] y_c01_updated;
  logic [15:0] y_c11_updated;
  logic [15:0] x_position;
  logic [15:0] x_slope;
  logic [15:0] x_c00;
  logic [15:0] x_c01;
  logic [15:0] x_c11;
  logic [15:0] y_position;
  logic [15:0] y_slope;
  logic [15:0] y_c00;
  logic [15:0] y_c01;
  logic [15:0] y_c11;

  trex_engine_plane u_x_plane (
    .clk              (clk),
    .clk_even         (clk_even),
    .clk_odd          (clk_odd),
    .position         (x_state_1[15:0]),
    .slope            (x_state_1[31:16]),
    .c00              (x_state_1[47:32]),
    .c01              (x_state_1[63:48]),
    .c11              (x_state_1[79:64]),
    .dz               (step_dz_x),
    .dz2              (step_dz2),
    .noise_q          (step_q),
    .noise_r          (step_r),
    .request_position (x_request_position),
    .request_variance (x_request_variance),
    .c00_taps         (x_c00_taps),
    .c01_taps         (x_c01_taps),
    .c11_taps         (x_c11_taps),
    .k0               (x_k0),
    .k1               (x_k1),
    .covariance_c00   (x_c00_updated),
    .covariance_c01   (x_c01_updated),
    .covariance_c11   (x_c11_updated),
    .hit_coordinate   (rsp_x_q),
    .hit              (hit_21),
    .updated_position (x_position),
    .updated_slope    (x_slope),
    .updated_c00      (x_c00),
    .updated_c01      (x_c01),
    .updated_c11      (x_c11)
  );

  trex_engine_plane u_y_plane (
    .clk              (clk),
    .clk_even         (clk_even),
    .clk_odd          (clk_odd),
    .position         (y_state_1[15:0]),
    .slope            (y_state_1[31:16]),
    .c00              (y_state_1[47:32]),
    .c01              (y_state_1[63:48]),
    .c11              (y_state_1[79:64]),
    .dz               (step_dz_y),
    .dz2              (step_dz2),
    .noise_q          (step_q),
    .noise_r          (step_r),
    .request_position (y_request_position),
    .request_variance (y_request_variance),
    .c00_taps         (y_c00_taps),
    .c01_taps         (y_c01_taps),
    .c11_taps         (y_c11_taps),
    .k0               (y_k0),
    .k1               (y_k1),
    .covariance_c00   (y_c00_updated),
    .covariance_c01   (y_c01_updated),
    .covariance_c11   (y_c11_updated),
    .hit_coordinate   (rsp_y_q),
    .hit              (hit_21),
    .updated_position (y_position),
    .updated_slope    (y_slope),
    .updated_c00      (y_c00),
    .updated_c01      (y_c01),
    .updated_c11      (y_c11)
  );

  trex_engine_gain_path u_gain_path (
    .clk           (clk),
    .clk_even      (clk_even),
    .clk_odd       (clk_odd),
    .coming_even   (issue_edge),
    .x_variance    (x_request_variance),
    .y_variance    (y_request_variance),
    .x_c00         (x_c00_taps),
    .x_c01         (x_c01_taps),
    .x_c11         (x_c11_taps),
    .y_c00         (y_c00_taps),
    .y_c01         (y_c01_taps),
    .y_c11         (y_c11_taps),
    .x_k0          (x_k0),
    .x_k1          (x_k1),
    .y_k0          (y_k0),
    .y_k1          (y_k1),
    .x_c00_updated (x_c00_updated),
    .x_c01_updated (x_c01_updated),
    .x_c11_updated (x_c11_updated),
    .y_c00_updated (y_c00_updated),
    .y_c01_updated (y_c01_updated),
    .y_c11_updated (y_c11_updated)
  );

  // WRITE-BACK
  logic       valid_22;
  logic       last_22;
  logic [7:0] mask_22;
  logic       stale_22;
  logic [7:0] number_22;
  logic [8:0] stamp_22;
  logic [3:0] event_22;

  // The stamp was taken from the count at the odd edge 1; the count has moved
  // on by 21 edges when edge 22 takes it, 11 pairs of cycles.
  localparam logic [8:0] ISSUE_TO_WRITE_BACK = 9'd11;

  always_ff @(posedge clk_even) begin
    if (reset) begin
      valid_22 <= 1'b0;
    end else begin
      valid_22 <= step_valid[10];
    end
  end

  always_ff @(posedge clk_even) begin
    last_22 <= (step_layer[10] == 3'd7);
    mask_22 <= {1'b0, track_mask[10]} | (8'(hit_21) << step_layer[10]);
    stale_22 <= track_stale[10] | stale_21;
    number_22 <= track_number[10];
    stamp_22 <= count[9:1] - ISSUE_TO_WRITE_BACK;
    event_22 <= step_event[10];
  end

  assign context_write_data = {71'd0, stamp_22, number_22, stale_22, mask_22[6:0], y_c11, y_c01, y_c00, y_slope, y_position, x_c11, x_c01, x_c00, x_slope, x_position};

  // RESULTS
  // Results of last steps are pushed on odd edges, late seeds and status
  // records on even edges, so the queue takes one record an edge.
  logic [95:0] record;

  assign result_push = valid_22 & last_22 & ~issue_edge;

  always_comb begin
    if (~issue_edge) begin
      record = {stale_22, 1'b0, event_22, number_22, mask_22, 10'd0, x_position, x_slope, y_position, y_slope};
    end else if (late_return) begin
      record = {2'b01, front[67:64], front[75:68], 8'd0, 10'd0, front[63:0]};
    end else begin
      record = {2'b11, status_event, 36'd0, status_late, 8'd0, status_first, status_last, status_gap, 12'd0};
    end
  end

  trex_engine_result_queue u_result_queue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (result_push | late_return | status_taken),
    .record     (record),
    .queued     (queued),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit_q)
  );

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = 2'b00;

endmodule
