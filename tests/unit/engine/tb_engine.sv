module tb_engine;

  logic clk = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic         rst_n;
  logic         trk_valid;
  logic [75:0]  trk_data;
  logic         trk_credit;
  logic         cfg_valid;
  logic [5:0]   cfg_addr;
  logic [15:0]  cfg_data;
  logic         evt_open;
  logic [3:0]   evt_open_num;
  logic         evt_gate;
  logic [3:0]   evt_gate_num;
  logic         req_valid;
  logic [2:0]   req_layer;
  logic [15:0]  req_x;
  logic [15:0]  req_y;
  logic [15:0]  req_sx;
  logic [15:0]  req_sy;
  logic [3:0]   req_evt;
  logic [3:0]   req_tag;
  logic         rsp_valid;
  logic         rsp_stale;
  logic         rsp_found;
  logic [13:0]  rsp_x;
  logic [13:0]  rsp_y;
  logic [3:0]   rsp_tag;
  logic         res_valid;
  logic [95:0]  res_data;
  logic         res_credit;
  logic [1:0]   scan_out;

  trex_engine u_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .trk_valid    (trk_valid),
    .trk_data     (trk_data),
    .trk_credit   (trk_credit),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .evt_open     (evt_open),
    .evt_open_num (evt_open_num),
    .evt_gate     (evt_gate),
    .evt_gate_num (evt_gate_num),
    .req_valid    (req_valid),
    .req_layer    (req_layer),
    .req_x        (req_x),
    .req_y        (req_y),
    .req_sx       (req_sx),
    .req_sy       (req_sy),
    .req_evt      (req_evt),
    .req_tag      (req_tag),
    .rsp_valid    (rsp_valid),
    .rsp_stale    (rsp_stale),
    .rsp_found    (rsp_found),
    .rsp_x        (rsp_x),
    .rsp_y        (rsp_y),
    .rsp_tag      (rsp_tag),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .scan_en      (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  // CASE FILES
  typedef struct {
    string kind;
    int    at;
    int    first;
    int    second;
  } action_t;

  typedef struct {
    int          number;
    int          event_number;
    int          release_cycle;
    logic [63:0] seed;
    int          outcome;       // 0 must step, 1 must be late, 2 either, 3 either or lost to a reset
    int          phase;         // resets before the seed
    int          kind;
    int          mask;
    logic [63:0] state;
    int          seen;
  } track_t;

  typedef struct {
    int          event_number;
    int          layer;
    logic [63:0] key;           // x, y, sx, sy
    int          mode;          // 0 no hit, 1 hit, 2 stale, 3 missing, 4 wrong tag
    int          hit_x;
    int          hit_y;
  } answer_t;

  action_t actions [$];
  track_t  tracks [$];
  answer_t answers [$];
  int      status_event [$];
  int      status_late [$];
  int      status_phase [$];
  string   folder;

  initial begin
    automatic int file;
    automatic int fields;
    automatic action_t action;
    automatic track_t track;
    automatic answer_t answer;
    automatic int v0;
    automatic int v1;
    automatic int v2;
    automatic int v3;
    automatic int v4;
    automatic int v5;
    automatic int v6;
    automatic int v7;
    automatic int v8;
    automatic int v9;
    automatic int v10;
    automatic int v11;
    automatic int v12;
    automatic int v13;
    automatic int v14;
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER");
    end
    file = $fopen({folder, "/actions.txt"}, "r");
    while ($fscanf(file, "%s %d %d %d", action.kind, action.at, action.first, action.second) == 4) begin
      actions.push_back(action);
    end
    $fclose(file);
    file = $fopen({folder, "/tracks.txt"}, "r");
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d", v0, v1, v2, v3, v4, v5, v6, v7, v8, v9, v10, v11, v12, v13, v14) == 15) begin
      track.number = v0;
      track.event_number = v1;
      track.release_cycle = v2;
      track.seed = {v3[15:0], v4[15:0], v5[15:0], v6[15:0]};
      track.outcome = v7;
      track.kind = v8;
      track.mask = v9;
      track.state = {v10[15:0], v11[15:0], v12[15:0], v13[15:0]};
      track.seen = 0;
      track.phase = v14;
      tracks.push_back(track);
    end
    $fclose(file);
    file = $fopen({folder, "/requests.txt"}, "r");
    while ($fscanf(file, "%d %d %d %d %d %d %d %d %d", v0, v1, v2, v3, v4, v5, v6, v7, v8) == 9) begin
      answer.event_number = v0;
      answer.layer = v1;
      answer.key = {v2[15:0], v3[15:0], v4[15:0], v5[15:0]};
      answer.mode = v6;
      answer.hit_x = v7;
      answer.hit_y = v8;
      answers.push_back(answer);
    end
    $fclose(file);
    file = $fopen({folder, "/statuses.txt"}, "r");
    while ($fscanf(file, "%d %d %d", v0, v1, v2) == 3) begin
      status_event.push_back(v0);
      status_late.push_back(v1);
      status_phase.push_back(v2);
    end
    $fclose(file);
    fields = actions.size();
    $display("case: %0d actions, %0d tracks, %0d requests, %0d status records", fields, tracks.size(), answers.size(), status_event.size());
  end

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("cycle %0d: %s", cycle, message);
      end
    end
  endfunction

  // TOP: RESET, CONFIGURATION, EVENTS
  // The engine registers rst_n once, so it runs from the second edge after
  // rst_n rises; ready is the first cycle in which it takes inputs.
  int next_action = 0;
  int stall_end = -1;
  int end_time = -1;
  int reset_start = 0;
  int reset_end = 8;
  int phase = 0;
  int ready;

  assign ready = reset_end + 1;

  always @(posedge clk) begin
    rst_n <= (cycle >= reset_end);
    cfg_valid <= 1'b0;
    evt_open <= 1'b0;
    evt_gate <= 1'b0;
    while (next_action < actions.size() && actions[next_action].at == cycle) begin
      case (actions[next_action].kind)
        "C": begin
          cfg_valid <= 1'b1;
          cfg_addr <= actions[next_action].first[5:0];
          cfg_data <= actions[next_action].second[15:0];
        end
        "O": begin
          evt_open <= 1'b1;
          evt_open_num <= actions[next_action].first[3:0];
        end
        "G": begin
          evt_gate <= 1'b1;
          evt_gate_num <= actions[next_action].first[3:0];
        end
        "S": begin
          stall_end = actions[next_action].first;
        end
        "E": begin
          end_time = cycle;
        end
        "R": begin
          rst_n <= 1'b0;
          reset_start = cycle;
          reset_end = cycle + actions[next_action].first;
          phase++;
        end
        default: begin
          $fatal(1, "unknown action %s", actions[next_action].kind);
        end
      endcase
      next_action++;
    end
  end

  // TOP: SEEDS ON CREDITS
  int track_credits = 2;
  int next_track = 0;

  always @(posedge clk) begin
    automatic int credits = track_credits + int'(trk_credit);
    trk_valid <= 1'b0;
    if (cycle < ready) begin
      credits = 2;
      while (next_track < tracks.size() && tracks[next_track].phase < phase) begin
        next_track++;
      end
    end
    if (cycle >= ready && credits > 0 && next_track < tracks.size() && cycle >= tracks[next_track].release_cycle) begin
      trk_valid <= 1'b1;
      trk_data <= {tracks[next_track].number[7:0], tracks[next_track].event_number[3:0], tracks[next_track].seed};
      next_track++;
      credits--;
    end
    track_credits <= credits;
  end

  // BANKS
  // A request seen at the edge after the request register took it is
  // answered 12 edges later, so the response register takes it 14 edges
  // after the request register.
  typedef struct {
    logic        valid;
    int          event_number;
    int          layer;
    logic [63:0] key;
    logic [3:0]  tag;
  } request_t;

  request_t bank_line [13];
  int       last_request = -100;
  int       request_count = 0;

  always @(posedge clk) begin
    bank_line[0].valid <= req_valid & (cycle >= ready);
    bank_line[0].event_number <= int'(req_evt);
    bank_line[0].layer <= int'(req_layer);
    bank_line[0].key <= {req_x, req_y, req_sx, req_sy};
    bank_line[0].tag <= req_tag;
    for (int i = 1; i < 13; i++) begin
      bank_line[i] <= bank_line[i - 1];
      if (cycle < ready) begin
        bank_line[i].valid <= 1'b0;
      end
    end
    if (req_valid === 1'b1) begin
      check(cycle - last_request >= 2, "requests closer than two cycles");
      check(req_sx != 16'd0 && req_sy != 16'd0, "S of zero in a request");
      last_request = cycle;
      request_count++;
    end
  end

  always_comb begin
    automatic request_t request = bank_line[12];
    automatic int found = -1;
    rsp_valid = 1'b0;
    rsp_stale = 1'b0;
    rsp_found = 1'b0;
    rsp_x = 14'd0;
    rsp_y = 14'd0;
    rsp_tag = request.tag;
    if (request.valid === 1'b1) begin
      foreach (answers[i]) begin
        if (found < 0 && answers[i].event_number == request.event_number && answers[i].layer == request.layer && answers[i].key == request.key) begin
          found = i;
        end
      end
      if (found >= 0) begin
        rsp_valid = (answers[found].mode != 3);
        rsp_stale = (answers[found].mode == 2);
        rsp_found = (answers[found].mode == 1) || (answers[found].mode == 4);
        rsp_x = answers[found].hit_x[13:0];
        rsp_y = answers[found].hit_y[13:0];
        rsp_tag = (answers[found].mode == 4) ? request.tag + 4'd1 : request.tag;
      end
    end
  end

  always @(posedge clk) begin
    automatic request_t request = bank_line[12];
    automatic int found = 0;
    if (request.valid === 1'b1) begin
      foreach (answers[i]) begin
        if (answers[i].event_number == request.event_number && answers[i].layer == request.layer && answers[i].key == request.key) begin
          found = 1;
        end
      end
      check(found == 1, $sformatf("request of event %0d layer %0d %h matches no step of the model", request.event_number, request.layer, request.key));
    end
  end

  // RESULTS
  int result_credits_owed [$];
  int next_status = 0;
  int late_seen [16];
  int records = 0;

  always @(posedge clk) begin
    automatic logic [1:0] kind;
    automatic int number;
    automatic int index;
    res_credit <= 1'b0;
    if (result_credits_owed.size() > 0 && result_credits_owed[0] <= cycle && (stall_end < 0 || cycle >= stall_end || cycle < stall_end - 300)) begin
      void'(result_credits_owed.pop_front());
      res_credit <= 1'b1;
    end
    if (cycle <= ready) begin
      if (cycle > reset_start + 2) begin
        check(res_valid === 1'b0 && req_valid === 1'b0 && trk_credit === 1'b0, "an output is active in reset");
      end
      foreach (late_seen[i]) begin
        late_seen[i] = 0;
      end
      while (next_status < status_event.size() && status_phase[next_status] < phase) begin
        next_status++;
      end
      result_credits_owed.delete();
    end
    if (res_valid === 1'b1) begin
      records++;
      result_credits_owed.push_back(cycle + 3);
      kind = res_data[95:94];
      if (kind == 2'b11) begin
        index = next_status;
        next_status++;
        if (index < status_event.size()) begin
          check(res_data[93:90] == status_event[index][3:0], $sformatf("status record for event %0d, expected %0d", res_data[93:90], status_event[index]));
          check(res_data[53:48] == 6'(late_seen[res_data[93:90]]), $sformatf("status of event %0d counts %0d late, %0d were returned", res_data[93:90], res_data[53:48], late_seen[res_data[93:90]]));
          if (status_late[index] >= 0) begin
            check(res_data[53:48] == status_late[index][5:0], $sformatf("status of event %0d counts %0d late, expected %0d", res_data[93:90], res_data[53:48], status_late[index]));
          end
          check(res_data[89:54] == 36'd0 && res_data[47:40] == 8'd0 && res_data[3:0] == 4'd0, "status record fields not zero");
          if (res_data[19:12] == 8'd0) begin
            check(res_data[39:20] == 20'd0, $sformatf("status of event %0d without steps has step times %h", res_data[93:90], res_data[39:20]));
          end else begin
            check(res_data[19:12] == 8'd24, $sformatf("status of event %0d step gap %0d", res_data[93:90], res_data[19:12]));
            check(int'(res_data[29:20]) >= int'(res_data[39:30]) + 168, $sformatf("status of event %0d issues from %0d to %0d", res_data[93:90], res_data[39:30], res_data[29:20]));
          end
          foreach (tracks[i]) begin
            if (tracks[i].event_number == int'(res_data[93:90]) && tracks[i].outcome == 0 && tracks[i].phase == phase) begin
              check(tracks[i].seen == 1, $sformatf("status of event %0d before the result of track %0d", res_data[93:90], tracks[i].number));
            end
          end
          late_seen[res_data[93:90]] = 0;
        end else begin
          check(1'b0, $sformatf("unexpected status record for event %0d", res_data[93:90]));
        end
      end else begin
        number = int'(res_data[89:82]);
        index = -1;
        foreach (tracks[i]) begin
          if (tracks[i].number == number) begin
            index = i;
          end
        end
        if (index < 0) begin
          check(1'b0, $sformatf("result for unknown track %0d", number));
        end else begin
          check(tracks[index].seen == 0, $sformatf("second result for track %0d", number));
          check(tracks[index].phase == phase, $sformatf("result for track %0d sent before a reset", number));
          check(int'(res_data[93:90]) == tracks[index].event_number, $sformatf("track %0d event %0d, expected %0d", number, res_data[93:90], tracks[index].event_number));
          tracks[index].seen++;
          if (kind == 2'b01) begin
            check(tracks[index].outcome != 0, $sformatf("track %0d returned late", number));
            check(res_data[81:64] == 18'd0 && res_data[63:0] == tracks[index].seed, $sformatf("late record of track %0d", number));
            late_seen[tracks[index].event_number]++;
          end else begin
            check(tracks[index].outcome != 1, $sformatf("track %0d stepped, expected late", number));
            check(int'(kind) == tracks[index].kind, $sformatf("track %0d kind %0d, expected %0d", number, kind, tracks[index].kind));
            check(int'(res_data[81:74]) == tracks[index].mask, $sformatf("track %0d mask %h, expected %h", number, res_data[81:74], tracks[index].mask));
            check(res_data[73:64] == 10'd0, $sformatf("track %0d reserved bits %h", number, res_data[73:64]));
            check(res_data[63:0] == tracks[index].state, $sformatf("track %0d state %h, expected %h", number, res_data[63:0], tracks[index].state));
          end
        end
      end
    end
  end

  // END
  always @(posedge clk) begin
    if (end_time >= 0 && cycle > end_time) begin
      foreach (tracks[i]) begin
        if (tracks[i].outcome != 3) begin
          check(tracks[i].seen == 1, $sformatf("track %0d: %0d results", tracks[i].number, tracks[i].seen));
        end
      end
      check(next_status == status_event.size(), $sformatf("%0d status records, expected %0d", next_status, status_event.size()));
      $display("engine: %0d records, %0d requests", records, request_count);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) begin
        $fatal(1, "engine case failed");
      end
      $finish;
    end
  end

endmodule
