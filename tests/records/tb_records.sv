// Directed runs of the whole design on status records, configuration packets, reset entry, the gate field,
// packets behind a full input buffer, closes ended by a pulse and the origin of the step fields.
module tb_records;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hit0_valid = 1'b0;
  logic [31:0] hit0_data = '0;
  logic        hit1_valid = 1'b0;
  logic [31:0] hit1_data = '0;
  logic        hit2_valid = 1'b0;
  logic [31:0] hit2_data = '0;
  logic        hit3_valid = 1'b0;
  logic [31:0] hit3_data = '0;
  logic        hit_evt = 1'b0;
  logic [3:0]  hit_evt_num = '0;
  logic        trk_in_valid = 1'b0;
  logic [95:0] trk_in_data = '0;
  logic        trk_in_ready;
  logic        res_out_valid;
  logic [95:0] res_out_data;
  logic        res_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  always #5 clk = ~clk;

  trex dut (.*);

  // EDGES
  // Inputs change after the falling edge; edge_number counts rising edges.
  int edge_number = 0;
  int errors = 0;
  int checks = 0;
  string case_name;

  always @(posedge clk) edge_number <= edge_number + 1;

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL edge %0d: %s", edge_number, what);
      end
    end
  endtask

  // WORDS
  function automatic logic [95:0] track_word(input int track, input int event_number);
    logic [95:0] word;
    word = '0;
    word[95:94] = 2'b00;
    word[91:84] = 8'(track);
    word[83:80] = 4'(event_number);
    word[63:0] = {16'(2000 + 37 * track), 16'(5 * track - 40), 16'(3000 + 29 * track), 16'(20 - 3 * track)};
    return word;
  endfunction

  function automatic logic [95:0] config_word(input int address, input int value);
    logic [95:0] word;
    word = '0;
    word[95:94] = 2'b01;
    word[21:16] = 6'(address);
    word[15:0] = 16'(value);
    return word;
  endfunction

  function automatic logic [31:0] hit_word(input int layer, input int x, input int y);
    return {3'(layer), 1'b0, 14'(x), 14'(y)};
  endfunction

  // WINDOWS
  // pulse_edges[n] is the edge that takes hit_evt of window n, whose number is n mod 16.
  int pulse_edges[$];
  int pulse_numbers[$];

  task automatic pulse_at(input int target, input int number);
    while (edge_number < target - 1) begin
      @(negedge clk);
    end
    hit_evt = 1'b1;
    hit_evt_num = 4'(number);
    @(negedge clk);
    pulse_edges.push_back(edge_number);
    pulse_numbers.push_back(number);
    hit_evt = 1'b0;
  endtask

  // The latest window numbered `number` that a pulse has closed, or -1.
  function automatic int closed_window(input int number);
    for (int window = pulse_numbers.size() - 2; window >= 0; window--) begin
      if (pulse_numbers[window] == number) begin
        return window;
      end
    end
    return -1;
  endfunction

  // TRACK PORT
  logic [95:0] words[$];
  int          word_taken_edges[$];

  always @(negedge clk) begin
    if (words.size() != 0) begin
      trk_in_valid = 1'b1;
      trk_in_data = words[0];
    end else begin
      trk_in_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (trk_in_valid && trk_in_ready && words.size() != 0) begin
      void'(words.pop_front());
      word_taken_edges.push_back(edge_number + 1);
    end
  end

  // RESULT PORT
  // Each record taken, with the edge that took it and the first edge that sampled it
  // offered.
  logic [95:0] records[$];
  int          record_edges[$];
  int          record_offers[$];
  int          offered_since = -1;

  always @(posedge clk) begin
    if (res_out_valid && offered_since < 0) begin
      offered_since = edge_number + 1;
    end
    if (res_out_valid && res_out_ready) begin
      records.push_back(res_out_data);
      record_edges.push_back(edge_number + 1);
      record_offers.push_back(offered_since);
      offered_since = -1;
    end
    if (!res_out_valid) begin
      offered_since = -1;
    end
  end

  // GATE PULSES
  // The edge at which the top raised the gate pulse of each event number, last first.
  int gate_edges[16];
  int gate_expected[16];

  initial begin
    for (int number = 0; number < 16; number++) begin
      gate_edges[number] = -1;
    end
  end

  always @(posedge clk) begin
    #1;
    if (dut.evt_gate) begin
      gate_edges[dut.evt_gate_num] = edge_number;
    end
  end

  task automatic start;
    rst_n = 1'b0;
    idle(4);
    rst_n = 1'b1;
    idle(8);
  endtask

  // STATUS RECORDS
  // Every event whose window closed gets exactly one record, in event order, after
  // every stepped result of its tracks; its late count equals the late results of
  // the event before it, and its step fields fit the stepped tracks.
  task automatic check_records(input int closed, input int tracks[$]);
    int next_event;
    int stepped[int];
    int late_before[int];
    int seen[int];
    int status_seen[int];
    next_event = 0;
    foreach (records[index]) begin
      logic [95:0] record;
      int number;
      int key;
      record = records[index];
      number = int'(record[93:90]);
      if (record[95:94] == 2'b11) begin
        check(next_event < closed, $sformatf("status record of event %0d beyond the %0d closed windows", number, closed));
        if (next_event < closed) begin
          check(number == next_event % 16, $sformatf("status of event %0d expected, event %0d came", next_event % 16, number));
          check(int'(record[53:48]) == (late_before.exists(next_event) ? late_before[next_event] : 0),
                $sformatf("status of event %0d counts %0d late tracks, %0d came before it", number, record[53:48],
                          late_before.exists(next_event) ? late_before[next_event] : 0));
          if (stepped.exists(next_event) && stepped[next_event] != 0) begin
            check(int'(record[29:20]) >= int'(record[39:30]) + 168 && int'(record[29:20]) <= 426,
                  $sformatf("status of event %0d first issue %0d, last issue %0d", number, record[39:30], record[29:20]));
            check(record[19:12] == 8'd24, $sformatf("status of event %0d step gap %0d", number, record[19:12]));
          end else begin
            check(record[39:12] == '0, $sformatf("status of event %0d without steps has step fields %h", number, record[39:12]));
          end
          status_seen[next_event] = 1;
        end
        next_event++;
      end else begin
        // Windows do not wrap in these runs, so the number names the window.
        key = number * 256 + int'(record[89:82]);
        check(!seen.exists(key), $sformatf("track %0d of event %0d returned twice", record[89:82], number));
        seen[key] = 1;
        if (record[95:94] == 2'b01) begin
          late_before[number] = (late_before.exists(number) ? late_before[number] : 0) + 1;
        end else begin
          check(!status_seen.exists(number), $sformatf("stepped track %0d of event %0d after its status", record[89:82], number));
          stepped[number] = (stepped.exists(number) ? stepped[number] : 0) + 1;
        end
      end
    end
    check(next_event == closed, $sformatf("%0d status records of %0d closed windows", next_event, closed));
    foreach (tracks[number]) begin
      for (int track = 0; track < tracks[number]; track++) begin
        check(seen.exists(number * 256 + track), $sformatf("track %0d of event %0d never returned", track, number));
      end
    end
  endtask

  // CASES
  // records_stall: the receiver holds res_out_ready low for 2,600 cycles from window 3.
  // records_early: early pulses 44, 8, 57 and 45 cycles apart.
  // records_hold: res_out_ready low from window 0 until 300 cycles into window 15, so
  // that 14 records wait, and the first is taken before its number comes round.
  task automatic run_records(input int gaps[$], input int stall_window, input int stall_cycles);
    int tracks[$];
    int edge_at;
    int seed;
    seed = 7;
    start();
    edge_at = edge_number + 10;
    for (int window = 0; window <= gaps.size(); window++) begin
      int count;
      pulse_at(edge_at, window % 16);
      seed = (seed * 1103515245 + 12345) & 32'h7fffffff;
      count = 6 + (seed >> 8) % 19;
      tracks.push_back(window < gaps.size() ? count : 0);
      if (window < gaps.size()) begin
        fork
          automatic int number = window;
          automatic int tracks_now = count;
          begin
            idle(20);
            for (int track = 0; track < tracks_now; track++) begin
              words.push_back(track_word(track, number));
            end
          end
        join_none
        if (window == stall_window) begin
          fork
            begin
              idle(40);
              res_out_ready = 1'b0;
              idle(stall_cycles);
              res_out_ready = 1'b1;
            end
          join_none
        end
        edge_at += gaps[window];
      end
    end
    idle(3000);
    check(words.size() == 0, "every track word was taken");
    check_records(gaps.size(), tracks);
  endtask

  typedef struct {
    int address;
    int value;
    int delay;                        // cycles after H(N), or after H(N+1) where below 70
  } packet_t;

  // check_register_set: 3 edges after a packet is taken at edge `taken`, the register
  // that it addresses holds its value in the level that keeps it: DZ, Q, R and the seed
  // registers in the engine, CUT[k] in bank k / 2 as that bank's layer k % 2.
  task automatic check_register_set(input logic [5:0] address, input logic [15:0] value, input int taken);
    logic [15:0] cut;
    case (address >> 3)
      0: check(dut.u_engine.u_config.dz_set[address & 7] == value,
               $sformatf("DZ[%0d] taken at edge %0d is not in the engine's set at edge %0d", address & 7, taken, taken + 3));
      1: check(dut.u_engine.u_config.q_set[address & 7] == value,
               $sformatf("Q[%0d] taken at edge %0d is not in the engine's set at edge %0d", address & 7, taken, taken + 3));
      2: check(dut.u_engine.u_config.r_set[address & 7] == value,
               $sformatf("R[%0d] taken at edge %0d is not in the engine's set at edge %0d", address & 7, taken, taken + 3));
      3: begin
        case (address & 7)
          0: cut = dut.u_bank0.u_gate.cut_set[0];
          1: cut = dut.u_bank0.u_gate.cut_set[1];
          2: cut = dut.u_bank1.u_gate.cut_set[0];
          3: cut = dut.u_bank1.u_gate.cut_set[1];
          4: cut = dut.u_bank2.u_gate.cut_set[0];
          5: cut = dut.u_bank2.u_gate.cut_set[1];
          6: cut = dut.u_bank3.u_gate.cut_set[0];
          default: cut = dut.u_bank3.u_gate.cut_set[1];
        endcase
        check(cut == value, $sformatf("CUT[%0d] taken at edge %0d is not in bank %0d's set at edge %0d",
                                      address & 7, taken, (address & 7) / 2, taken + 3));
      end
      default: begin
        if (address == 6'h20) begin
          check(dut.u_engine.u_config.seed_c00_set == value,
                $sformatf("SEED_C00 taken at edge %0d is not in the engine's set at edge %0d", taken, taken + 3));
        end else begin
          check(dut.u_engine.u_config.seed_c11_set == value,
                $sformatf("SEED_C11 taken at edge %0d is not in the engine's set at edge %0d", taken, taken + 3));
        end
      end
    endcase
  endtask

  // config_bypass: a packet behind a track that waits for its event's gate pulse is
  // in the register set of every level 3 edges after it is taken, and the port stays
  // ready for tracks.
  task automatic run_config;
    int taken;
    int ready_low;
    packet_t packets[$];
    packets = '{'{6'h02, 16'h1234, 200}, '{6'h0b, 16'h0042, 260}, '{6'h14, 16'h0033, 320},
                '{6'h1d, 16'h0700, 370}, '{6'h20, 16'h0180, 300}, '{6'h21, 16'h0c00, 3}};
    start();
    pulse_at(edge_number + 10, 0);
    for (int index = 0; index < packets.size(); index++) begin
      int window_start;
      window_start = pulse_edges[pulse_edges.size() - 1];
      fork
        automatic int number = index + 1;
        begin
          pulse_at(window_start + 432, number);
        end
      join_none
      // Three tracks of the filling event, 70 cycles into the window.
      while (edge_number < window_start + 70) @(negedge clk);
      for (int track = 0; track < 3; track++) begin
        words.push_back(track_word(track, index));
      end
      if (packets[index].delay < 70) begin
        // Behind the same tracks, just after the next pulse.
        while (pulse_edges.size() != index + 2) @(negedge clk);
        idle(packets[index].delay - 1);
      end else begin
        while (edge_number < window_start + packets[index].delay - 1) @(negedge clk);
      end
      while (words.size() != 0) @(negedge clk);
      word_taken_edges.delete();
      words.push_back(config_word(packets[index].address, packets[index].value));
      while (words.size() != 0) begin
        @(posedge clk);
        #1;
      end
      taken = word_taken_edges[0];
      ready_low = 0;
      for (int cycle = 0; cycle < 3; cycle++) begin
        ready_low += !trk_in_ready;
        @(posedge clk);
        #1;
      end
      check(edge_number == taken + 3, "edge count");
      check_register_set(packets[index].address, packets[index].value, taken);
      check(ready_low == 0, $sformatf("trk_in_ready low in %0d of the 3 cycles after the packet taken at edge %0d", ready_low, taken));
      while (pulse_edges.size() != index + 2) @(negedge clk);
    end
    idle(900);
  endtask

  // reset_entry: rst_n is sampled low at edge L, for one edge or for six. Both output
  // registers are low after every edge from L until E+3, trk_in_ready is high after
  // E+3, and from L+1 to E+3 no word or record moves.
  task automatic run_reset;
    int lengths[2];
    lengths = '{1, 6};
    start();
    for (int round = 0; round < 2; round++) begin
      int low_edge;
      int high_edge;
      int words_before;
      int records_before;
      // Results wait at a stalled res_out while trk_in is idle and ready.
      pulse_edges.delete();
      pulse_numbers.delete();
      pulse_at(edge_number + 10, 0);
      for (int track = 0; track < 6; track++) begin
        words.push_back(track_word(track, 0));
      end
      res_out_ready = 1'b0;
      pulse_at(pulse_edges[0] + 432, 1);
      idle(300);
      check(res_out_valid, "a record waits at res_out ahead of the reset");
      check(trk_in_ready && words.size() == 0, "trk_in is idle and ready ahead of the reset");
      for (int track = 0; track < 4; track++) begin
        words.push_back(track_word(16 + track, 1));
      end
      rst_n = 1'b0;
      res_out_ready = 1'b1;
      @(posedge clk);
      #1;
      low_edge = edge_number;
      words_before = word_taken_edges.size();
      records_before = record_edges.size();
      repeat (lengths[round] - 1) @(posedge clk);
      #1;
      rst_n = 1'b1;
      high_edge = low_edge + lengths[round];
      while (edge_number <= high_edge + 2) begin
        check(!trk_in_ready, $sformatf("trk_in_ready high after edge %0d (L %0d, E %0d)", edge_number, low_edge, high_edge));
        check(!res_out_valid, $sformatf("res_out_valid high after edge %0d (L %0d, E %0d)", edge_number, low_edge, high_edge));
        @(posedge clk);
        #1;
      end
      check(edge_number == high_edge + 3, "edge count");
      check(trk_in_ready, $sformatf("trk_in_ready low after edge E+3 (%0d)", edge_number));
      for (int index = words_before; index < word_taken_edges.size(); index++) begin
        check(word_taken_edges[index] <= low_edge,
              $sformatf("a word taken at edge %0d (L %0d, E %0d)", word_taken_edges[index], low_edge, high_edge));
      end
      for (int index = records_before; index < record_edges.size(); index++) begin
        check(record_edges[index] <= low_edge,
              $sformatf("a record taken at edge %0d (L %0d, E %0d)", record_edges[index], low_edge, high_edge));
      end
      idle(20);
      words.delete();
      idle(20);
    end
  endtask

  // gate_field: status bits [11:4] give the cycles from H(N+1) to the edge at which
  // the top raised event N's gate pulse. Hits late in some windows delay the close.
  task automatic run_gate;
    int windows;
    int status_count;
    windows = 8;
    start();
    pulse_at(edge_number + 10, 0);
    for (int window = 1; window <= windows; window++) begin
      int next_pulse;
      next_pulse = pulse_edges[pulse_edges.size() - 1] + 432;
      // A stream of hits to one layer of one bank over the window's last cycles.
      while (edge_number < next_pulse - 2 * window - 1) @(negedge clk);
      for (int cycle = 0; cycle < 2 * window; cycle++) begin
        hit0_valid = 1'b1;
        hit0_data = hit_word(0, 100 + 7 * cycle, 200 + 5 * cycle);
        hit1_valid = 1'b1;
        hit1_data = hit_word(0, 300 + 7 * cycle, 400 + 5 * cycle);
        hit2_valid = 1'b1;
        hit2_data = hit_word(0, 500 + 7 * cycle, 600 + 5 * cycle);
        @(negedge clk);
      end
      hit0_valid = 1'b0;
      hit1_valid = 1'b0;
      hit2_valid = 1'b0;
      // The gate edges of the previous event are read before its number comes again.
      pulse_at(next_pulse, window % 16);
      fork
        automatic int number = window - 1;
        automatic int opened = next_pulse;
        begin
          idle(60);
          check(gate_edges[number] > opened, $sformatf("no gate pulse of event %0d", number));
          gate_expected[number] = gate_edges[number] - opened;
        end
      join_none
    end
    idle(900);
    status_count = 0;
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11) begin
        int number;
        number = int'(records[index][93:90]);
        status_count++;
        check(int'(records[index][11:4]) == gate_expected[number],
              $sformatf("status of event %0d gate field %0d, the top raised the pulse %0d cycles after H(N+1)",
                        number, records[index][11:4], gate_expected[number]));
      end
    end
    check(status_count == windows, $sformatf("%0d status records of %0d", status_count, windows));
  endtask

  // config_full: four tracks of the filling event are taken 70 cycles into its window;
  // two move to the engine and two wait at the top until the event's gate pulse, so
  // the input buffer is full. A packet offered later is taken at the next edge, is in
  // the register set of every level 3 edges after it is taken, and so in the event's
  // own copy, which its gate pulse loads after H(N+1).
  task automatic run_config_full;
    packet_t packets[$];
    packets = '{'{6'h03, 16'h1357, 305}, '{6'h0c, 16'h0021, 74}, '{6'h16, 16'h0044, 150},
                '{6'h1a, 16'h0600, 420}, '{6'h20, 16'h0140, 305}, '{6'h21, 16'h0d00, 230}};
    start();
    pulse_at(edge_number + 10, 0);
    for (int index = 0; index < packets.size(); index++) begin
      int window_start;
      int offered;
      int taken;
      window_start = pulse_edges[pulse_edges.size() - 1];
      fork
        automatic int number = index + 1;
        begin
          pulse_at(window_start + 432, number);
        end
      join_none
      while (edge_number < window_start + 69) @(negedge clk);
      for (int track = 0; track < 4; track++) begin
        words.push_back(track_word(track, index));
      end
      while (words.size() != 0) @(negedge clk);
      while (edge_number < window_start + packets[index].delay - 1) @(negedge clk);
      check(!trk_in_ready, $sformatf("trk_in_ready high with four tracks of event %0d waiting (edge %0d)", index, edge_number));
      word_taken_edges.delete();
      offered = edge_number + 1;
      words.push_back(config_word(packets[index].address, packets[index].value));
      while (words.size() != 0 && edge_number < offered + 600) begin
        @(posedge clk);
        #1;
      end
      check(word_taken_edges.size() == 1, $sformatf("packet offered at edge %0d never taken", offered));
      if (word_taken_edges.size() != 1) begin
        break;
      end
      taken = word_taken_edges[0];
      check(taken - offered <= 1, $sformatf("packet offered at edge %0d, H(N) + %0d, taken at edge %0d, H(N) + %0d",
                                            offered, offered - window_start, taken, taken - window_start));
      check(taken + 3 < window_start + 432, $sformatf("packet taken at edge %0d is not in the set before H(N+1) at %0d",
                                                      taken, window_start + 432));
      while (edge_number < taken + 3) begin
        @(posedge clk);
        #1;
      end
      check_register_set(packets[index].address, packets[index].value, taken);
      while (pulse_edges.size() != index + 2) @(negedge clk);
    end
    idle(900);
    check(words.size() == 0, "every word was taken");
  endtask

  // records_close: in the last cycles of a window, links 0 and 1 send one hit each
  // every second edge to one layer; hit_evt of N+1 comes on time and that of N+2 a few
  // cycles later, so it ends event N's close. Every hit of event N is written to a
  // bin or counted as dropped in event N's record: received = stored + crossbar field
  // + full-bin field, and the later windows, which take no hits, count none.
  // records_double: the same where the pulse that ends the close also reopens the buffer
  // of the event now filling (its number has that event's parity), so every bank reports
  // two events at once.
  typedef struct {
    int gap;                          // cycles to the next pulse
    int hits;                         // hits in the window's last edges
    int layer;
    int per_bin;                      // hits to each bin
  } window_t;

  int stored_hits = 0;
  bit double_seen = 1'b0;

  always @(posedge clk) begin
    if (dut.u_bank0.u_events.slot_valid[1] || dut.u_bank1.u_events.slot_valid[1]
        || dut.u_bank2.u_events.slot_valid[1] || dut.u_bank3.u_events.slot_valid[1]) begin
      double_seen = 1'b1;
    end
  end

  always @(posedge clk) begin
    #1;
    stored_hits += int'(dut.u_bank0.gen_layer[0].u_fill.merge_store) + int'(dut.u_bank0.gen_layer[1].u_fill.merge_store)
                 + int'(dut.u_bank1.gen_layer[0].u_fill.merge_store) + int'(dut.u_bank1.gen_layer[1].u_fill.merge_store)
                 + int'(dut.u_bank2.gen_layer[0].u_fill.merge_store) + int'(dut.u_bank2.gen_layer[1].u_fill.merge_store)
                 + int'(dut.u_bank3.gen_layer[0].u_fill.merge_store) + int'(dut.u_bank3.gen_layer[1].u_fill.merge_store);
  end

  // numbers[w] is the number of window w; the last entry opens the window after the last.
  task automatic run_close(input window_t windows[$], input int numbers[$], input bit cut_required = 1'b1);
    int stored[int];
    int start_count[int];
    int index_of[int];
    int status_count;
    foreach (windows[window]) begin
      index_of[numbers[window]] = window;
    end
    start();
    pulse_at(edge_number + 10, numbers[0]);
    for (int window = 0; window < windows.size(); window++) begin
      int next_pulse;
      next_pulse = pulse_edges[window] + windows[window].gap;
      if (windows[window].hits != 0) begin
        while (edge_number < next_pulse - windows[window].hits - 1) @(negedge clk);
        start_count[window] = stored_hits;
        for (int hit = 0; hit < windows[window].hits; hit++) begin
          int bin;
          bin = hit / windows[window].per_bin;
          hit0_valid = hit % 2 == 0;
          hit1_valid = hit % 2 == 1;
          hit0_data = hit_word(windows[window].layer, (bin % 16) * 1024 + 11 * hit, (bin / 16) * 1024 + 300 + 7 * hit);
          hit1_data = hit0_data;
          @(negedge clk);
        end
        hit0_valid = 1'b0;
        hit1_valid = 1'b0;
      end
      pulse_at(next_pulse, numbers[window + 1]);
      if (window >= 1 && windows[window - 1].hits != 0) begin
        // Event window - 1 closed at the pulse before this one, which ends any close
        // that is left. Windows without hits follow, so the stores since its first
        // hit are its own.
        fork
          automatic int number = window - 1;
          begin
            idle(60);
            stored[number] = stored_hits - start_count[number];
          end
        join_none
      end
    end
    idle(900);
    status_count = 0;
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11) begin
        int number;
        int received;
        int dropped;
        int window;
        number = int'(records[index][93:90]);
        received = int'(records[index][89:78]);
        dropped = int'(records[index][77:66]) + int'(records[index][65:54]);
        status_count++;
        check(index_of.exists(number), $sformatf("status of event %0d, whose window did not close", number));
        window = index_of.exists(number) ? index_of[number] : 0;
        check(received == windows[window].hits,
              $sformatf("status of event %0d: %0d hits received, %0d sent", number, received, windows[window].hits));
        if (windows[window].hits == 0) begin
          check(dropped == 0, $sformatf("status of event %0d, which took no hits, counts %0d drops (crossbar %0d, full-bin %0d)",
                                        number, dropped, records[index][77:66], records[index][65:54]));
        end else begin
          check(stored.exists(window), $sformatf("stores of event %0d not counted", number));
          check(!cut_required || stored[window] < received,
                $sformatf("event %0d: all %0d hits stored, the close was not cut", number, received));
          check(received == stored[window] + dropped,
                $sformatf("status of event %0d: %0d received, %0d stored, %0d dropped (crossbar %0d, full-bin %0d)",
                          number, received, stored[window], dropped, records[index][77:66], records[index][65:54]));
        end
      end
    end
    check(status_count == windows.size(), $sformatf("%0d status records of %0d", status_count, windows.size()));
  endtask

  // step_origin: event N's tracks step from its gate pulse after H(N+1); hit_evt of N+2
  // and N+3 follow within a few cycles, before the first step is measured. The step
  // fields count from H(N+1) at the port to the engine's issue edges, and the first
  // issue follows the gate pulse.
  int first_issue[int];
  int last_issue[int];
  int issue_window[16];

  always @(posedge clk) begin
    if (dut.u_engine.issue_edge && dut.u_engine.issue_valid) begin
      automatic int window = issue_window[dut.u_engine.issue_event];
      if (!first_issue.exists(window)) begin
        first_issue[window] = edge_number + 1;
      end
      last_issue[window] = edge_number + 1;
    end
  end

  task automatic run_origin;
    int gaps[$];
    int tracks[$];
    int status_count;
    int seed;
    // Window N of 432 cycles, then N+1 of 8 to 14 and N+2 of 1 to 3, then 432.
    gaps = '{432, 8, 1, 432, 10, 2, 432, 12, 3, 432, 14, 1, 432};
    seed = 11;
    start();
    pulse_at(edge_number + 10, 0);
    for (int window = 0; window <= gaps.size(); window++) begin
      int count;
      if (window > 0) begin
        pulse_at(pulse_edges[window - 1] + gaps[window - 1], window % 16);
      end
      issue_window[window % 16] = window;
      seed = (seed * 1103515245 + 12345) & 32'h7fffffff;
      count = (window < gaps.size() && gaps[window] == 432) ? 6 + (seed >> 8) % 9 : 0;
      tracks.push_back(count);
      if (count != 0) begin
        fork
          automatic int number = window;
          automatic int tracks_now = count;
          begin
            idle(20);
            for (int track = 0; track < tracks_now; track++) begin
              words.push_back(track_word(track, number));
            end
          end
        join_none
      end
    end
    idle(900);
    status_count = 0;
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11) begin
        int number;
        int first;
        int last;
        int gate;
        number = int'(records[index][93:90]);
        first = int'(records[index][39:30]);
        last = int'(records[index][29:20]);
        gate = int'(records[index][11:4]);
        status_count++;
        if (tracks[number] != 0) begin
          check(first_issue.exists(number), $sformatf("event %0d issued no step", number));
          check(first == first_issue[number] - pulse_edges[number + 1],
                $sformatf("status of event %0d first issue %0d, the engine issued it %0d cycles after H(N+1)",
                          number, first, first_issue[number] - pulse_edges[number + 1]));
          check(last == last_issue[number] - pulse_edges[number + 1],
                $sformatf("status of event %0d last issue %0d, the engine issued it %0d cycles after H(N+1)",
                          number, last, last_issue[number] - pulse_edges[number + 1]));
          check(first > gate, $sformatf("status of event %0d first issue %0d is not after its gate pulse at %0d", number, first, gate));
        end else begin
          check(records[index][39:12] == '0, $sformatf("status of event %0d without steps has step fields %h", number, records[index][39:12]));
        end
      end
    end
    check(status_count == gaps.size(), $sformatf("%0d status records of %0d", status_count, gaps.size()));
  endtask

  // records_train: window 0 of 432 cycles takes 12 tracks; window 1 of 432 cycles takes
  // 32 hits to one layer in its last cycles and no track; then 21 pulses 12 cycles
  // apart, numbers in turn, the first of them closing window 1, and the last opening a
  // window of 432 cycles that one more pulse closes. Every window gets its record in
  // event order, after its tracks' results; window 1's counts its 32 hits, each stored
  // or dropped, and the train's windows count none.
  task automatic run_train;
    int gaps[$];
    int tracks[$];
    int first_store;
    int received[$];
    int dropped[$];
    int status_count;
    gaps = '{432, 432};
    for (int pulse = 0; pulse < 20; pulse++) begin
      gaps.push_back(12);
    end
    gaps.push_back(432);
    start();
    pulse_at(edge_number + 10, 0);
    for (int window = 0; window < gaps.size(); window++) begin
      int next_pulse;
      next_pulse = pulse_edges[window] + gaps[window];
      tracks.push_back(window == 0 ? 12 : 0);
      if (window == 0) begin
        idle(20);
        for (int track = 0; track < 12; track++) begin
          words.push_back(track_word(track, 0));
        end
      end
      if (window == 1) begin
        while (edge_number < next_pulse - 33) @(negedge clk);
        first_store = stored_hits;
        for (int hit = 0; hit < 32; hit++) begin
          hit0_valid = hit % 2 == 0;
          hit1_valid = hit % 2 == 1;
          hit0_data = hit_word(0, (hit % 16) * 1024 + 11 * hit, 300 + 7 * hit);
          hit1_data = hit0_data;
          @(negedge clk);
        end
        hit0_valid = 1'b0;
        hit1_valid = 1'b0;
      end
      pulse_at(next_pulse, (window + 1) % 16);
    end
    idle(900);
    check(words.size() == 0, "every track word was taken");
    check_records(gaps.size(), tracks);
    status_count = 0;
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11) begin
        received.push_back(int'(records[index][89:78]));
        dropped.push_back(int'(records[index][77:66]) + int'(records[index][65:54]));
        status_count++;
      end
    end
    if (status_count == gaps.size()) begin
      // The train's windows take no hits, so every store since window 1's first hit is its own.
      check(received[1] == 32, $sformatf("status of event 1: %0d hits received, 32 sent", received[1]));
      check(received[1] == stored_hits - first_store + dropped[1],
            $sformatf("status of event 1: %0d received, %0d stored, %0d dropped", received[1], stored_hits - first_store, dropped[1]));
      for (int window = 0; window < gaps.size(); window++) begin
        if (window != 1) begin
          check(received[window] == 0 && dropped[window] == 0,
                $sformatf("status of window %0d (event %0d), which took no hits, counts %0d received and %0d dropped",
                          window, window % 16, received[window], dropped[window]));
        end
      end
    end
  endtask

  // first_issue: windows of 432 cycles. Window 1 takes 20 tracks of event 1 early; at
  // H(2) + 240 one more track of event 1 is offered, admitted at the deadline so that
  // its last issue is at H(2) + 412, and behind it 24 tracks of event 2. Event 1's
  // record falls due when that track finishes, after H(3); each event's first issue
  // follows its gate pulse within 8 cycles, as its record's fields give them.
  task automatic run_first_issue;
    int tracks[$];
    bit late_stepped;
    int last_result_offer;
    tracks = '{0, 21, 24, 0};
    start();
    pulse_at(edge_number + 10, 0);
    pulse_at(pulse_edges[0] + 432, 1);
    idle(20);
    for (int track = 0; track < 20; track++) begin
      words.push_back(track_word(track, 1));
    end
    pulse_at(pulse_edges[1] + 432, 2);
    while (edge_number < pulse_edges[2] + 239) @(negedge clk);
    check(words.size() == 0, "the tracks of event 1 were taken before H(2) + 240");
    words.push_back(track_word(20, 1));
    for (int track = 0; track < 24; track++) begin
      words.push_back(track_word(track, 2));
    end
    pulse_at(pulse_edges[2] + 432, 3);
    pulse_at(pulse_edges[3] + 432, 4);
    idle(900);
    check(words.size() == 0, "every track word was taken");
    check_records(4, tracks);
    late_stepped = 1'b0;
    foreach (records[index]) begin
      if (records[index][95:94] != 2'b11 && records[index][95:94] != 2'b01
          && records[index][93:90] == 4'd1 && records[index][89:82] == 8'd20) begin
        late_stepped = 1'b1;
      end
    end
    check(late_stepped, "track 20 of event 1, offered at H(2) + 240, was not stepped");
    // The banks closed event 1 long before H(3), so its record leaves as soon as it is due.
    last_result_offer = -1000000;
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11 && records[index][93:90] == 4'd1) begin
        check(record_offers[index] - last_result_offer <= 4,
              $sformatf("status of event 1 offered %0d cycles after its last result", record_offers[index] - last_result_offer));
        $display("%s: event 1's record offered %0d cycles after its last result, H(3) + %0d", case_name,
                 record_offers[index] - last_result_offer, record_offers[index] - pulse_edges[3]);
      end else if (records[index][95:94] != 2'b11 && records[index][93:90] == 4'd1) begin
        last_result_offer = record_offers[index];
      end
    end
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11 && records[index][39:30] != '0) begin
        int number;
        int first;
        int gate;
        number = int'(records[index][93:90]);
        first = int'(records[index][39:30]);
        gate = int'(records[index][11:4]);
        check(gate != 0 && first > gate && first - gate <= 8,
              $sformatf("status of event %0d: first issue %0d, gate pulse %0d after H(N+1)", number, first, gate));
        if (number == 1) begin
          check(int'(records[index][29:20]) >= 411,
                $sformatf("event 1's last issue at H(2) + %0d, so its record fell due before H(3)", records[index][29:20]));
          check(record_offers[index] > pulse_edges[3],
                $sformatf("status of event 1 offered at edge %0d, before H(3) at %0d", record_offers[index], pulse_edges[3]));
        end
      end
    end
  endtask

  // admit_ended: window 1 of 432 cycles takes 30 hits to one layer in its last cycles;
  // window 2 lasts 12 cycles, so its pulse ends event 1's close, and 12 tracks of event
  // 2 wait for its gate pulse. While event 1's record waits for the counts of its
  // ended close, event 2's tracks are admitted: the first issue follows event 2's
  // gate pulse within 8 cycles.
  task automatic run_admit_ended;
    int tracks[$];
    int status_count;
    tracks = '{0, 0, 12, 0};
    start();
    pulse_at(edge_number + 10, 0);
    pulse_at(pulse_edges[0] + 432, 1);
    while (edge_number < pulse_edges[1] + 432 - 31) @(negedge clk);
    for (int hit = 0; hit < 30; hit++) begin
      hit0_valid = hit % 2 == 0;
      hit1_valid = hit % 2 == 1;
      hit0_data = hit_word(2, (hit % 16) * 1024 + 11 * hit, 300 + 7 * hit);
      hit1_data = hit0_data;
      @(negedge clk);
    end
    hit0_valid = 1'b0;
    hit1_valid = 1'b0;
    pulse_at(pulse_edges[1] + 432, 2);
    for (int track = 0; track < 12; track++) begin
      words.push_back(track_word(track, 2));
    end
    pulse_at(pulse_edges[2] + 12, 3);
    pulse_at(pulse_edges[3] + 432, 4);
    idle(900);
    check(words.size() == 0, "every track word was taken");
    check(ended_by.exists(1) && ended_by[1] == 3, "the pulse of window 3 did not end event 1's close");
    check_records(4, tracks);
    status_count = 0;
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11 && records[index][93:90] == 4'd2) begin
        int first;
        int gate;
        first = int'(records[index][39:30]);
        gate = int'(records[index][11:4]);
        status_count++;
        check(gate != 0 && first > gate && first - gate <= 8,
              $sformatf("status of event 2: first issue %0d, gate pulse %0d after H(N+1)", first, gate));
        $display("%s: event 2's first issue %0d cycles after its gate pulse", case_name, first - gate);
      end
    end
    check(status_count == 1, $sformatf("%0d status records of event 2", status_count));
  endtask

  // SETTLING
  // A pulse that a bank takes while it still closes event N ends that close, and the
  // interface offers event N's record at res_out no earlier than OFFER_AFTER_END cycles
  // after that pulse, so that it counts every hit that the pulse drops. The banks take
  // a pulse BANK_DELAY edges after the port. Apart from that rule, every count of an
  // event number must reach the top's counters before a status record of that number
  // reads them, and none may follow until a new window of the number clears them: a
  // count after the read is missing from the record.
  localparam int OFFER_AFTER_END = 24;
  localparam int BANK_DELAY = 3;

  int ended_by[int];                  // window: the pulse that ended its close
  int last_update[16];
  bit read_done[16];
  int read_edge[16];
  bit status_expected = 1'b1;         // the case sends a status record to the top
  int status_reads = 0;
  int least_settle = 1000000;

  task automatic bank_close(input bit open, input logic [1:0] closing, input logic [1:0][2:0] tag, input int now);
    if (open && closing != 2'b00) begin
      automatic int number = {tag[closing[1]], closing[1]};
      automatic int window = closed_window(number);
      automatic int pulse = pulse_edges.size() - 1;
      check(pulse >= 0 && pulse_edges[pulse] == now - BANK_DELAY,
            $sformatf("a bank took a pulse at edge %0d that came at no port edge %0d", now, now - BANK_DELAY));
      check(window >= 0, $sformatf("a bank closed event %0d, whose window did not close", number));
      if (window >= 0 && !ended_by.exists(window)) begin
        ended_by[window] = pulse;
      end
    end
  endtask

  task automatic count_update(input int number, input int now);
    check(!read_done[number], $sformatf("a count of event %0d reached the top at edge %0d, after its record read the counters at edge %0d",
                                        number, now, read_edge[number]));
    last_update[number] = now;
  endtask

  always @(posedge clk) begin
    automatic int now = edge_number + 1;
    bank_close(dut.u_bank0.u_events.open, dut.u_bank0.u_events.closing, dut.u_bank0.u_events.tag, now);
    bank_close(dut.u_bank1.u_events.open, dut.u_bank1.u_events.closing, dut.u_bank1.u_events.tag, now);
    bank_close(dut.u_bank2.u_events.open, dut.u_bank2.u_events.closing, dut.u_bank2.u_events.tag, now);
    bank_close(dut.u_bank3.u_events.open, dut.u_bank3.u_events.closing, dut.u_bank3.u_events.tag, now);
    if (dut.u_event_counters.lane_valid) begin
      count_update(dut.u_event_counters.lane_number, now);
    end
    if (dut.u_event_counters.received_enable) begin
      count_update(dut.u_event_counters.clear_number, now);
    end
    if (dut.u_event_counters.crossbar_enable) begin
      count_update(dut.u_event_counters.crossbar_number, now);
    end
    for (int index = 0; index < 2; index++) begin
      if (dut.u_event_counters.stale_enable[index]) begin
        count_update(dut.u_event_counters.stale_number[index], now);
      end
      if (dut.u_event_counters.drop_add[index] != 0) begin
        count_update(dut.u_event_counters.owner[index], now);
      end
    end
    if (dut.evt_gate) begin
      count_update(dut.evt_gate_num, now);
    end
    // A read at the edge of an update misses it.
    if (dut.u_result_path.res_valid && dut.u_result_path.res_data[95:94] == 2'b11) begin
      automatic int number = dut.u_result_path.res_data[93:90];
      status_reads++;
      read_done[number] = 1'b1;
      read_edge[number] = now;
      check(last_update[number] < now, $sformatf("a count of event %0d reached the top at the edge its record read the counters", number));
      if (now - last_update[number] < least_settle) begin
        least_settle = now - last_update[number];
      end
    end
    if (dut.u_event_counters.clear_stage) begin
      last_update[dut.u_event_counters.clear_number] = -1000000;
      read_done[dut.u_event_counters.clear_number] = 1'b0;
    end
  end

  initial begin
    for (int number = 0; number < 16; number++) begin
      last_update[number] = -1000000;
    end
  end

  task automatic report_settling;
    int ended_records;
    int least_offer;
    check(!status_expected || status_reads > 0, "no status record was read at the top, so no count was checked against it");
    ended_records = 0;
    least_offer = 1000000;
    foreach (records[index]) begin
      if (records[index][95:94] == 2'b11) begin
        int number;
        int window;
        number = int'(records[index][93:90]);
        // The latest window of that number closed before the record was offered.
        window = -1;
        for (int candidate = pulse_numbers.size() - 2; candidate >= 0; candidate--) begin
          if (window < 0 && pulse_numbers[candidate] == number && pulse_edges[candidate + 1] < record_offers[index]) begin
            window = candidate;
          end
        end
        if (window >= 0 && ended_by.exists(window)) begin
          int after;
          after = record_offers[index] - pulse_edges[ended_by[window]];
          ended_records++;
          check(after >= OFFER_AFTER_END,
                $sformatf("status of event %0d offered at res_out %0d cycles after the pulse that ended its close", number, after));
          if (after < least_offer) begin
            least_offer = after;
          end
        end
      end
    end
    if (least_settle < 1000000) begin
      $display("%s: counters last updated at least %0d edges before a record read them", case_name, least_settle);
    end
    if (ended_records != 0) begin
      $display("%s: %0d records of ended closes offered at least %0d cycles after the pulse that ended them",
               case_name, ended_records, least_offer);
    end else begin
      $display("%s: no close was ended by a pulse", case_name);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("FAIL no +case");
      $finish;
    end
    case (case_name)
      "records_stall": run_records('{432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432}, 3, 2600);
      "records_early": run_records('{432, 432, 432, 44, 8, 57, 45, 432, 432, 432, 432, 432}, -1, 0);
      "records_hold": run_records('{432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432, 432},
                                  0, 15 * 432 + 260);
      "config_bypass": run_config();
      // Its records wait at a stalled res_out until the reset ends them.
      "reset_entry": begin
        status_expected = 1'b0;
        run_reset();
      end
      "gate_field": run_gate();
      "config_full": run_config_full();
      "records_close": run_close('{'{432, 0, 0, 1},
                                   '{432, 30, 0, 1}, '{2, 0, 0, 1}, '{432, 0, 0, 1},
                                   '{432, 34, 3, 1}, '{2, 0, 0, 1}, '{432, 0, 0, 1},
                                   '{432, 30, 5, 1}, '{16, 0, 0, 1}, '{432, 0, 0, 1},
                                   '{432, 30, 2, 6}, '{8, 0, 0, 1}, '{432, 0, 0, 1},
                                   '{432, 22, 6, 1}, '{1, 0, 0, 1}, '{432, 0, 0, 1}},
                                 '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 0});
      // A pulse of the filling event's parity reopens its buffer while the event before
      // it still closes, so every bank reports two events at that pulse.
      "records_double": begin
        run_close('{'{432, 0, 0, 1},
                  '{432, 30, 0, 1}, '{2, 0, 0, 1}, '{432, 0, 0, 1}, '{432, 0, 0, 1},
                  '{432, 34, 7, 1}, '{3, 0, 0, 1}, '{432, 0, 0, 1}, '{432, 0, 0, 1}},
                  '{0, 1, 2, 4, 5, 6, 7, 9, 10, 11});
        check(double_seen, "no bank reported two events at once");
      end
      "step_origin": run_origin();
      "records_train": run_train();
      "first_issue": run_first_issue();
      "admit_ended": run_admit_ended();
      // Closes of 30 hits to one layer, with the next pulse 2 to 32 cycles after
      // H(N+1), so that some end by a pulse and some close before it.
      "records_sweep": begin
        window_t windows[$];
        int numbers[$];
        for (int pair = 0; pair < 8; pair++) begin
          windows.push_back('{432, 30, pair % 8, 1});
          windows.push_back('{2 + 4 * pair, 0, 0, 1});
        end
        for (int window = 0; window <= 16; window++) begin
          numbers.push_back(window % 16);
        end
        run_close(windows, numbers, 1'b0);
      end
      default: check(1'b0, {"unknown case ", case_name});
    endcase
    report_settling();
    check(checks > 1, "the case checked nothing");
    $display("%s: %0d checks, %0d failed", case_name, checks, errors);
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s", case_name);
    end
    $finish;
  end

endmodule
