// Self-checking top-level testbench of the track extrapolator.
module trex_tb;

  // SIZES
  localparam int TIMELINE_MAX = 8192;
  localparam int HITS_MAX     = 8192;
  localparam int WORDS_MAX    = 1024;
  localparam int EXPECT_MAX   = 1024;
  localparam int ANOMALY_MAX  = 256;
  localparam int RESETS_MAX   = 16;
  localparam int REPORT_MAX   = 30;
  localparam int NONE         = 32'h0000FFFF;

  // TIMELINE CODES
  localparam logic [7:0] CODE_RESET_LOW  = 8'd1;
  localparam logic [7:0] CODE_RESET_HIGH = 8'd2;
  localparam logic [7:0] CODE_PULSE      = 8'd3;
  localparam logic [7:0] CODE_READY      = 8'd4;

  // EXPECTED ENTRY FLAGS
  localparam logic [7:0] FLAG_ALT_LATE  = 8'h01;
  localparam logic [7:0] FLAG_ALT_BURST = 8'h02;
  localparam logic [7:0] FLAG_FIGURE    = 8'h04;
  localparam logic [7:0] FLAG_XBAR_SEEN = 8'h08;
  localparam logic [7:0] FLAG_TWIN      = 8'h10;

  // CASE FILES
  logic [31:0]  run_words      [0:15];
  logic [63:0]  timeline       [0:TIMELINE_MAX-1];
  logic [79:0]  hits           [0:HITS_MAX-1];
  logic [159:0] words          [0:WORDS_MAX-1];
  logic [255:0] expect_records [0:EXPECT_MAX-1];
  logic [63:0]  anomalies      [0:ANOMALY_MAX-1];

  int timeline_count;
  int hit_count;
  int word_count;
  int expect_count;
  int anomaly_count;
  int end_edge;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        hit0_valid;
  logic        hit1_valid;
  logic        hit2_valid;
  logic        hit3_valid;
  logic [31:0] hit0_data;
  logic [31:0] hit1_data;
  logic [31:0] hit2_data;
  logic [31:0] hit3_data;
  logic        hit_evt;
  logic [3:0]  hit_evt_num;
  logic        trk_in_valid;
  logic [95:0] trk_in_data;
  logic        trk_in_ready;
  logic        res_out_valid;
  logic [95:0] res_out_data;
  logic        res_out_ready;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  trex dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (hit0_valid),
    .hit1_valid    (hit1_valid),
    .hit2_valid    (hit2_valid),
    .hit3_valid    (hit3_valid),
    .hit0_data     (hit0_data),
    .hit1_data     (hit1_data),
    .hit2_data     (hit2_data),
    .hit3_data     (hit3_data),
    .hit_evt       (hit_evt),
    .hit_evt_num   (hit_evt_num),
    .trk_in_valid  (trk_in_valid),
    .trk_in_data   (trk_in_data),
    .trk_in_ready  (trk_in_ready),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ready (res_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN STATE
  string test_name;
  real   period_ns;
  int    next_edge;
  int    timeline_next;
  int    hit_next;
  int    word_next;
  bit    offering;
  int    errors;
  bit    finished;

  int    reset_low   [0:RESETS_MAX-1];
  int    reset_high  [0:RESETS_MAX-1];
  int    reset_count;

  bit          matched   [0:EXPECT_MAX-1];
  bit          alternate [0:EXPECT_MAX-1];
  int          arrival   [0:EXPECT_MAX-1];
  logic [95:0] received  [0:EXPECT_MAX-1];

  bit          previous_stalled;
  logic [95:0] previous_data;

  // FIELDS
  function automatic logic [7:0] entry_type(int index);
    return expect_records[index][255:248];
  endfunction

  function automatic logic [7:0] entry_flags(int index);
    return expect_records[index][247:240];
  endfunction

  function automatic int entry_before(int index);
    return int'(expect_records[index][239:224]);
  endfunction

  function automatic int entry_after(int index);
    return int'(expect_records[index][223:208]);
  endfunction

  function automatic int entry_group(int index);
    return int'(expect_records[index][207:192]);
  endfunction

  function automatic logic [95:0] entry_primary(int index);
    return expect_records[index][191:96];
  endfunction

  function automatic logic [95:0] entry_alternate(int index);
    return expect_records[index][95:0];
  endfunction

  function automatic string describe(logic [95:0] record);
    if (record[95:94] == 2'b11) begin
      return $sformatf("status of event %0d", record[93:90]);
    end
    return $sformatf("result of track %0d of event %0d", record[89:82], record[93:90]);
  endfunction

  // REPORTING
  task automatic mismatch(string text);
    errors++;
    if (errors <= REPORT_MAX) begin
      $display("MISMATCH %s edge %0d: %s", test_name, next_edge, text);
    end
  endtask

  // RESULT CHECKS
  function automatic bit result_equal(logic [95:0] record, logic [95:0] wanted);
    return record[95:74] == wanted[95:74] && record[73:64] == 10'd0 && record[63:0] == wanted[63:0];
  endfunction

  task automatic report_result(logic [95:0] record, logic [95:0] wanted);
    string name;
    name = describe(wanted);
    if (record[95:94] != wanted[95:94]) begin
      mismatch($sformatf("%s kind expected %b got %b", name, wanted[95:94], record[95:94]));
    end
    if (record[93:90] != wanted[93:90]) begin
      mismatch($sformatf("%s event number expected %0d got %0d", name, wanted[93:90], record[93:90]));
    end
    if (record[81:74] != wanted[81:74]) begin
      mismatch($sformatf("%s hit mask expected %b got %b", name, wanted[81:74], record[81:74]));
    end
    if (record[73:64] != 10'd0) begin
      mismatch($sformatf("%s reserved bits expected 0 got %h", name, record[73:64]));
    end
    if (record[63:48] != wanted[63:48]) begin
      mismatch($sformatf("%s x position expected %h got %h", name, wanted[63:48], record[63:48]));
    end
    if (record[47:32] != wanted[47:32]) begin
      mismatch($sformatf("%s x slope expected %h got %h", name, wanted[47:32], record[47:32]));
    end
    if (record[31:16] != wanted[31:16]) begin
      mismatch($sformatf("%s y position expected %h got %h", name, wanted[31:16], record[31:16]));
    end
    if (record[15:0] != wanted[15:0]) begin
      mismatch($sformatf("%s y slope expected %h got %h", name, wanted[15:0], record[15:0]));
    end
  endtask

  task automatic take_result(logic [95:0] record);
    int found;
    logic [95:0] wanted;
    logic [95:0] other;
    logic [7:0] flags;
    found = -1;
    for (int index = 0; index < expect_count; index++) begin
      if (found < 0 && !matched[index] && entry_type(index) == 8'd1
          && entry_primary(index)[93:82] == record[93:82]) begin
        found = index;
      end
    end
    if (found < 0) begin
      mismatch($sformatf("unexpected %s: %h", describe(record), record));
      return;
    end
    matched[found] = 1'b1;
    arrival[found] = next_edge;
    received[found] = record;
    wanted = entry_primary(found);
    other = entry_alternate(found);
    flags = entry_flags(found);
    if (result_equal(record, wanted)) begin
      alternate[found] = 1'b0;
    end else if ((flags & (FLAG_ALT_LATE | FLAG_ALT_BURST)) != 0 && result_equal(record, other)) begin
      alternate[found] = 1'b1;
    end else if ((flags & (FLAG_ALT_LATE | FLAG_ALT_BURST)) != 0 && record[95:94] == other[95:94]
                 && record[95:94] != wanted[95:94]) begin
      report_result(record, other);
    end else begin
      report_result(record, wanted);
    end
    if (entry_before(found) != NONE && matched[entry_before(found)]) begin
      mismatch($sformatf("%s came after the %s", describe(record),
                         describe(entry_primary(entry_before(found)))));
    end
    if (entry_after(found) != NONE && !matched[entry_after(found)]) begin
      mismatch($sformatf("%s came before the %s", describe(record),
                         describe(entry_primary(entry_after(found)))));
    end
  endtask

  // STATUS CHECKS
  function automatic int anomalies_until(int cycle, int kind);
    int count;
    count = 0;
    for (int index = 0; index < anomaly_count; index++) begin
      if (int'(anomalies[index][63:32]) <= cycle) begin
        if (anomalies[index][31:24] == 8'd3) begin
          count = 0;
        end else if (int'(anomalies[index][31:24]) == kind && count < 15) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  task automatic check_range(string name, string field, int got, int low, int high);
    if (got < low || got > high) begin
      if (low == high) begin
        mismatch($sformatf("%s %s expected %0d got %0d", name, field, low, got));
      end else begin
        mismatch($sformatf("%s %s expected %0d to %0d got %0d", name, field, low, high, got));
      end
    end
  endtask

  task automatic take_status(logic [95:0] record);
    int found;
    int late_seen;
    int burst_dropped;
    int twin;
    logic [95:0] low;
    logic [95:0] high;
    string name;
    found = -1;
    for (int index = 0; index < expect_count; index++) begin
      if (found < 0 && !matched[index] && entry_type(index) == 8'd2
          && entry_primary(index)[93:90] == record[93:90]) begin
        found = index;
      end
    end
    if (found < 0) begin
      mismatch($sformatf("unexpected %s: %h", describe(record), record));
      return;
    end
    matched[found] = 1'b1;
    arrival[found] = next_edge;
    received[found] = record;
    low = entry_primary(found);
    high = entry_alternate(found);
    name = describe(low);

    // records that must precede it
    late_seen = 0;
    burst_dropped = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (entry_type(index) == 8'd1 && entry_before(index) == found) begin
        if (!matched[index]) begin
          mismatch($sformatf("%s came before the %s", name, describe(entry_primary(index))));
        end else if (received[index][95:94] == 2'b01) begin
          late_seen++;
        end
      end
      if (entry_type(index) == 8'd1 && entry_group(index) == entry_group(found)
          && (entry_flags(index) & FLAG_ALT_BURST) != 0 && matched[index] && alternate[index]) begin
        burst_dropped++;
      end
    end

    // counters
    check_range(name, "hits received", int'(record[89:78]), int'(low[89:78]), int'(high[89:78]));
    check_range(name, "crossbar drops", int'(record[77:66]), int'(low[77:66]), int'(high[77:66]));
    check_range(name, "full-bin drops", int'(record[65:54]), int'(low[65:54]), int'(high[65:54]));
    check_range(name, "late tracks", int'(record[53:48]), int'(low[53:48]), int'(high[53:48]));
    check_range(name, "late tracks against the late results before it", int'(record[53:48]),
                late_seen, late_seen);
    check_range(name, "early pulses", int'(record[47:44]), int'(low[47:44]),
                anomalies_until(next_edge, 1));
    check_range(name, "missing pulses", int'(record[43:40]), int'(low[43:40]),
                anomalies_until(next_edge, 2));
    if ((entry_flags(found) & FLAG_XBAR_SEEN) != 0) begin
      check_range(name, "crossbar drops against the burst hits missing from results",
                  int'(record[77:66]), burst_dropped, burst_dropped);
      $display("%s burst: %0d of the burst hits dropped at the crossbar", test_name,
               record[77:66]);
    end
    if ((entry_flags(found) & FLAG_TWIN) != 0) begin
      twin = entry_after(found);
      if (!matched[twin]) begin
        mismatch($sformatf("%s came before the %s", name, describe(entry_primary(twin))));
      end else begin
        check_range(name, $sformatf("crossbar drops against the same flood in the %s",
                                    describe(entry_primary(twin))),
                    int'(record[77:66]), int'(received[twin][77:66]), int'(received[twin][77:66]));
      end
    end
    check_steps(name, found, record);
  endtask

  // Step times of an event, counted from H(N+1): every stepped track issues its
  // steps exactly 24 cycles apart, and its eighth step by the deadline at 426. Runs
  // that set a bound also time the gate pulse, which the top raises once every bank
  // has written its last hit of the event.
  int gate_pulses;
  int gate_latest;

  task automatic check_steps(string name, int found, logic [95:0] record);
    int stepped;
    int first;
    int last;
    int gap;
    int gate;
    stepped = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (entry_type(index) == 8'd1 && entry_group(index) == entry_group(found) && matched[index]
          && received[index][95:94] != 2'b01 && received[index][93:90] == record[93:90]) begin
        stepped++;
      end
    end
    first = int'(record[39:30]);
    last = int'(record[29:20]);
    gap = int'(record[19:12]);
    gate = int'(record[11:4]);
    if (record[3:0] != 4'd0) begin
      mismatch($sformatf("%s reserved bits expected 0 got %h", name, record[3:0]));
    end
    if (run_words[13] != 0) begin
      check_range(name, "gate pulse", gate, 1, int'(run_words[13]));
      gate_pulses++;
      if (gate > gate_latest) begin
        gate_latest = gate;
      end
    end
    if (stepped == 0) begin
      check_range(name, "first issue of an event without steps", first, 0, 0);
      check_range(name, "last issue of an event without steps", last, 0, 0);
      check_range(name, "step gap of an event without steps", gap, 0, 0);
    end else begin
      check_range(name, "last issue", last, first + 168, 426);
      check_range(name, "step gap", gap, 24, 24);
      if (run_words[12] != 0) begin
        check_range(name, "first issue", first, 0, int'(run_words[12]));
      end
    end
  endtask

  // RESET WINDOWS
  function automatic bit reset_quiet(int cycle);
    for (int index = 0; index < reset_count; index++) begin
      if (cycle >= reset_low[index] + 4 && cycle <= reset_high[index] + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reset_released(int cycle);
    for (int index = 0; index < reset_count; index++) begin
      if (cycle == reset_high[index] + 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reset_active(int cycle);
    for (int index = 0; index < reset_count; index++) begin
      if (cycle >= reset_low[index] && cycle <= reset_high[index] + 3) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // STIMULUS
  task automatic drive(int cycle);
    hit0_valid = 1'b0;
    hit1_valid = 1'b0;
    hit2_valid = 1'b0;
    hit3_valid = 1'b0;
    hit0_data = 32'(cycle * 32'h9E3779B1);
    hit1_data = ~hit0_data;
    hit2_data = {hit0_data[15:0], hit0_data[31:16]};
    hit3_data = ~hit2_data;
    hit_evt = 1'b0;
    hit_evt_num = 4'(cycle);

    while (timeline_next < timeline_count && int'(timeline[timeline_next][63:32]) == cycle) begin
      case (timeline[timeline_next][31:24])
        CODE_RESET_LOW: rst_n = 1'b0;
        CODE_RESET_HIGH: rst_n = 1'b1;
        CODE_PULSE: begin
          hit_evt = 1'b1;
          hit_evt_num = timeline[timeline_next][3:0];
        end
        CODE_READY: res_out_ready = timeline[timeline_next][0];
        default: ;
      endcase
      timeline_next++;
    end

    while (hit_next < hit_count && int'(hits[hit_next][79:48]) == cycle) begin
      case (hits[hit_next][33:32])
        2'd0: begin
          hit0_valid = 1'b1;
          hit0_data = hits[hit_next][31:0];
        end
        2'd1: begin
          hit1_valid = 1'b1;
          hit1_data = hits[hit_next][31:0];
        end
        2'd2: begin
          hit2_valid = 1'b1;
          hit2_data = hits[hit_next][31:0];
        end
        default: begin
          hit3_valid = 1'b1;
          hit3_data = hits[hit_next][31:0];
        end
      endcase
      hit_next++;
    end

    if (!offering && word_next < word_count && int'(words[word_next][159:128]) <= cycle) begin
      offering = 1'b1;
      trk_in_valid = 1'b1;
      trk_in_data = words[word_next][95:0];
    end
    if (!offering) begin
      trk_in_valid = 1'b0;
      trk_in_data = {3{32'(cycle * 32'h85EBCA6B)}};
    end
  endtask

  always @(negedge clk) begin
    if (!finished) begin
      drive(next_edge);
    end
  end

  // MONITOR
  always @(posedge clk) begin
    if (!finished) begin
      if (reset_quiet(next_edge)) begin
        if (trk_in_ready !== 1'b0) begin
          mismatch("trk_in_ready is not low in reset");
        end
        if (res_out_valid !== 1'b0) begin
          mismatch("res_out_valid is not low in reset");
        end
      end
      if (reset_released(next_edge) && trk_in_ready !== 1'b1) begin
        mismatch("trk_in_ready is not high in the cycle after reset ends");
      end

      // result port protocol
      if (previous_stalled && !reset_active(next_edge)) begin
        if (res_out_valid !== 1'b1) begin
          mismatch("res_out_valid dropped before its record was taken");
        end else if (res_out_data !== previous_data) begin
          mismatch($sformatf("res_out_data changed before it was taken: %h then %h",
                             previous_data, res_out_data));
        end
      end
      previous_stalled = res_out_valid === 1'b1 && res_out_ready === 1'b0 && next_edge >= 4;
      previous_data = res_out_data;

      if (next_edge >= 4 && res_out_valid === 1'b1 && res_out_ready === 1'b1) begin
        if (res_out_data[95:94] == 2'b11) begin
          take_status(res_out_data);
        end else begin
          take_result(res_out_data);
        end
      end

      // track input
      if (offering && trk_in_valid && trk_in_ready === 1'b1) begin
        offering = 1'b0;
        word_next++;
      end
      if (word_next < word_count && words[word_next][127:96] != 32'd0
          && next_edge == int'(words[word_next][127:96]) + 1) begin
        mismatch($sformatf("input word %0d is not taken by edge %0d", word_next,
                           words[word_next][127:96]));
      end

      if (next_edge == end_edge) begin
        finish_run();
      end
      next_edge++;
    end
  end

  // FIGURES
  // The cadence comes from the status records: first and last issue of each
  // event and the largest gap between two steps of one track.
  task automatic figures();
    int first    [0:255];
    int last     [0:255];
    int step_gap [0:255];
    int stepped  [0:255];
    real cycles_per_step;
    real worst_cycles;
    real gap;
    real worst_gap;
    int fewest;
    int burst_delay;
    int calm_delay;
    worst_cycles = 0.0;
    worst_gap = 0.0;
    fewest = 1000;
    for (int group = 0; group < 256; group++) begin
      first[group] = 0;
      last[group] = 0;
      step_gap[group] = 0;
      stepped[group] = 0;
    end
    for (int index = 0; index < expect_count; index++) begin
      if (entry_type(index) == 8'd2 && matched[index] && entry_group(index) < 256) begin
        first[entry_group(index)] = int'(received[index][39:30]);
        last[entry_group(index)] = int'(received[index][29:20]);
        step_gap[entry_group(index)] = int'(received[index][19:12]);
      end
    end
    for (int index = 0; index < expect_count; index++) begin
      if (entry_type(index) == 8'd1 && matched[index] && received[index][95:94] != 2'b01
          && entry_group(index) < 256) begin
        stepped[entry_group(index)]++;
        gap = real'(step_gap[entry_group(index)]);
        if ((entry_flags(index) & FLAG_FIGURE) != 0 && gap > worst_gap) begin
          worst_gap = gap;
        end
      end
    end

    if (run_words[6][0]) begin
      for (int group = 1; group < 256; group++) begin
        bit member;
        int unflagged;
        member = 1'b0;
        unflagged = 0;
        for (int index = 0; index < expect_count; index++) begin
          if (entry_type(index) == 8'd1 && entry_group(index) == group
              && (entry_flags(index) & FLAG_FIGURE) != 0) begin
            member = 1'b1;
            if (matched[index] && received[index][95:94] == 2'b00) begin
              unflagged++;
            end
          end
        end
        if (member) begin
          if (unflagged < fewest) begin
            fewest = unflagged;
          end
          if (stepped[group] > 0) begin
            cycles_per_step = real'(last[group] - first[group] + 2) / real'(8 * stepped[group]);
            if (cycles_per_step > worst_cycles) begin
              worst_cycles = cycles_per_step;
            end
          end
        end
      end
      if (fewest == 1000) begin
        fewest = 0;
      end
      $display("FIGURE cycles_per_step %0.3f", worst_cycles);
      $display("FIGURE step_gap_max %0.2f", worst_gap);
      $display("FIGURE tracks_per_event %0d", fewest);
      if (worst_cycles > 2.0 || worst_cycles == 0.0) begin
        mismatch($sformatf("cycles per step %0.3f misses the limit of 2", worst_cycles));
      end
      if (worst_gap > 32.0) begin
        mismatch($sformatf("step gap %0.2f misses the limit of 32", worst_gap));
      end
      if (fewest < 24) begin
        mismatch($sformatf("tracks per event %0d misses the limit of 24", fewest));
      end
    end

    // fill close after a burst, against a calm event of the same run
    if (run_words[7] != 0) begin
      burst_delay = first[run_words[7]];
      calm_delay = first[run_words[9]];
      $display("%s burst: first issue %0d cycles later after the burst than after a calm window",
               test_name, burst_delay - calm_delay);
      if (stepped[run_words[7]] == 0 || stepped[run_words[9]] == 0) begin
        mismatch("no stepped track to time the fill close by");
      end else if (burst_delay - calm_delay > int'(run_words[11])) begin
        mismatch($sformatf("first issue after the burst is %0d cycles later than after a calm window, limit %0d",
                           burst_delay - calm_delay, run_words[11]));
      end
    end
  endtask

  task automatic finish_run();
    int missing;
    missing = 0;
    for (int index = 0; index < expect_count; index++) begin
      if (!matched[index]) begin
        missing++;
        mismatch($sformatf("%s never arrived", describe(entry_primary(index))));
      end
    end
    if (word_next < word_count) begin
      mismatch($sformatf("only %0d of %0d input words were taken", word_next, word_count));
    end
    figures();
    if (run_words[13] != 0) begin
      $display("%s gate: %0d pulses timed, the latest %0d cycles after H(N+1)", test_name,
               gate_pulses, gate_latest);
      if (gate_pulses == 0) begin
        mismatch("no gate pulse to time");
      end
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("%s: %0d records checked", test_name, expect_count);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%s: %0d mismatches, %0d records missing", test_name, errors, missing);
      $display("BENCH FAIL");
      $error("%s failed", test_name);
      $finish;
    end
  endtask

  // START
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    res_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 6'd0;
    trk_in_valid = 1'b0;
    trk_in_data = 96'd0;
    next_edge = 0;
    timeline_next = 0;
    hit_next = 0;
    word_next = 0;
    offering = 1'b0;
    errors = 0;
    finished = 1'b0;
    previous_stalled = 1'b0;
    previous_data = 96'd0;
    reset_count = 0;
    for (int index = 0; index < 16; index++) begin
      run_words[index] = 32'd0;
    end
    gate_pulses = 0;
    gate_latest = 0;
    for (int index = 0; index < EXPECT_MAX; index++) begin
      matched[index] = 1'b0;
      alternate[index] = 1'b0;
      arrival[index] = 0;
      received[index] = 96'd0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $error("no test");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.03958;
    end
    $readmemh({"tests/cases/", test_name, "/run.hex"}, run_words);
    timeline_count = int'(run_words[0]);
    hit_count = int'(run_words[1]);
    word_count = int'(run_words[2]);
    expect_count = int'(run_words[3]);
    anomaly_count = int'(run_words[4]);
    end_edge = int'(run_words[5]);
    if (expect_count == 0 || end_edge == 0 || timeline_count > TIMELINE_MAX || hit_count > HITS_MAX
        || word_count > WORDS_MAX || expect_count > EXPECT_MAX || anomaly_count > ANOMALY_MAX) begin
      $display("BENCH FAIL case files of %s are missing or too large", test_name);
      $error("no case");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, "/timeline.hex"}, timeline, 0, timeline_count - 1);
    if (hit_count > 0) begin
      $readmemh({"tests/cases/", test_name, "/hits.hex"}, hits, 0, hit_count - 1);
    end
    $readmemh({"tests/cases/", test_name, "/words.hex"}, words, 0, word_count - 1);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_records, 0, expect_count - 1);
    if (anomaly_count > 0) begin
      $readmemh({"tests/cases/", test_name, "/anomaly.hex"}, anomalies, 0, anomaly_count - 1);
    end
    for (int index = 0; index < timeline_count; index++) begin
      if (timeline[index][31:24] == CODE_RESET_LOW && reset_count < RESETS_MAX) begin
        reset_low[reset_count] = int'(timeline[index][63:32]);
      end
      if (timeline[index][31:24] == CODE_RESET_HIGH && reset_count < RESETS_MAX) begin
        reset_high[reset_count] = int'(timeline[index][63:32]);
        reset_count++;
      end
    end

    drive(0);
    /* verilator lint_off ZERODLY */
    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(period_ns * real'(end_edge + 1000));
        $display("%s: watchdog expired at edge %0d", test_name, next_edge);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none
    /* verilator lint_on ZERODLY */
  end

endmodule
