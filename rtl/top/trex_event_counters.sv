// Counters of every event number for the event status record.
module trex_event_counters (
  input  logic            clk,
  input  logic            reset,
  input  logic            window_open,
  input  logic [3:0]      window_number,
  input  logic [2:0]      received_count,
  input  logic [2:0]      overflow_count,
  input  logic [5:0]      stale_old_count,
  input  logic [3:0]      stale_old_number,
  input  logic [5:0]      stale_new_count,
  input  logic [3:0]      stale_new_number,
  input  logic [3:0]      done_valid,
  input  logic [3:0][3:0] done_number,
  input  logic [3:0][7:0] done_late,
  input  logic [3:0][1:0] full_drop,        // per bank and local layer
  input  logic [3:0][1:0] full_parity,
  input  logic            gate,             // the top's gate register
  input  logic [3:0]      gate_number,
  input  logic [3:0]      read_number,
  output logic [11:0]     read_received,
  output logic [11:0]     read_crossbar,
  output logic [9:0]      read_late,
  output logic [11:0]     read_full,
  output logic [7:0]      read_gate
);

  logic [11:0] received [16];
  logic [11:0] crossbar [16];   // bank queue drops
  logic [9:0]  late [16];       // banks' drops beyond 15 and after the close
  logic [11:0] full [16];       // banks' drops in full bins
  logic [15:0] opened;          // the entry was cleared by a window since reset

  // WINDOW STAGE
  logic       clear_stage;
  logic [3:0] clear_number;
  logic       received_enable;
  logic [2:0] received_add;
  logic       crossbar_enable;
  logic [3:0] crossbar_number;
  logic [4:0] crossbar_add;
  logic [1:0] stale_enable;
  logic [3:0] stale_number [2];
  logic [5:0] stale_add    [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_stage <= 1'b0;
      received_enable <= 1'b0;
      crossbar_enable <= 1'b0;
      stale_enable <= 2'b00;
    end else begin
      clear_stage <= window_open;
      received_enable <= !window_open && received_count != 3'd0;
      crossbar_enable <= overflow_count != 3'd0;
      stale_enable <= {stale_new_count != 6'd0, stale_old_count != 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    clear_number <= window_number;
    received_add <= received_count;
    crossbar_number <= window_number;
    crossbar_add <= {2'b00, overflow_count};
    stale_number[0] <= stale_old_number;
    stale_number[1] <= stale_new_number;
    stale_add[0] <= stale_old_count;
    stale_add[1] <= stale_new_count;
  end

  // RECEIVED HITS
  // The hits taken with the pulse itself start the new event's count.
  logic [12:0] received_sum;

  assign received_sum = {1'b0, received[clear_number]} + {10'd0, received_add};

  always_ff @(posedge clk) begin
    if (clear_stage) begin
      received[clear_number] <= {9'd0, received_add};
    end else if (received_enable) begin
      received[clear_number] <= received_sum[12] ? 12'hfff : received_sum[11:0];
    end
  end

  // CROSSBAR DROPS
  // Queued hits dropped at a pulse belong to the two events before the new one. Where
  // one of them has the new event's number, the clear below wins, as it does for the
  // other counters of that number.
  logic [12:0] crossbar_sum;
  logic [12:0] stale_sum [2];

  assign crossbar_sum = {1'b0, crossbar[crossbar_number]} + {8'd0, crossbar_add};

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      stale_sum[index] = {1'b0, crossbar[stale_number[index]]} + {7'd0, stale_add[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (crossbar_enable) begin
      crossbar[crossbar_number] <= crossbar_sum[12] ? 12'hfff : crossbar_sum[11:0];
    end
    for (int index = 0; index < 2; index++) begin
      if (stale_enable[index]) begin
        crossbar[stale_number[index]] <= stale_sum[index][12] ? 12'hfff : stale_sum[index][11:0];
      end
    end
    // Drops in the pulse cycle itself start the new event's count.
    if (clear_stage) begin
      crossbar[clear_number] <= crossbar_enable ? {7'd0, crossbar_add} : 12'd0;
    end
  end

  // OPENED ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      opened <= 16'd0;
    end else if (clear_stage) begin
      opened[clear_number] <= 1'b1;
    end
  end

  // BANK REPORTS
  // Each bank's reports wait in a queue of two, since a bank can report two events in
  // consecutive cycles after a doubled hit_evt. One report a cycle is added, the lowest
  // bank's first, so eight reports drain in eight cycles.
  logic [3:0]       head_valid;
  logic [3:0][11:0] head;          // number, late drops
  logic [3:0]       second_valid;
  logic [3:0][11:0] second;
  logic [3:0][11:0] arriving;
  logic [3:0]       taken;

  assign taken = head_valid & ~(head_valid << 1) & ~(head_valid << 2) & ~(head_valid << 3);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      arriving[bank] = {done_number[bank], done_late[bank]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 4'b0000;
      second_valid <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (!head_valid[bank] || taken[bank]) begin
          head_valid[bank] <= second_valid[bank] || done_valid[bank];
          second_valid[bank] <= second_valid[bank] && done_valid[bank];
        end else begin
          second_valid[bank] <= second_valid[bank] || done_valid[bank];
        end
      end
    end
  end

  // A third report behind two waiting ones would need three events closing at once.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!head_valid[bank] || taken[bank]) begin
        head[bank] <= second_valid[bank] ? second[bank] : arriving[bank];
      end
      if (done_valid[bank] && !(second_valid[bank] && head_valid[bank] && !taken[bank])) begin
        second[bank] <= arriving[bank];
      end
    end
  end

  // LANE
  logic [11:0] selected;
  logic        lane_valid;
  logic [3:0]  lane_number;
  logic [7:0]  lane_late;

  always_comb begin
    selected = 12'd0;
    for (int bank = 0; bank < 4; bank++) begin
      selected = selected | (taken[bank] ? head[bank] : 12'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= head_valid != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    lane_number <= selected[11:8];
    lane_late <= selected[7:0];
  end

  // BANK LATE TOTALS
  // Every bank reports an event once between two clears, so a total stays below 4 x 256.
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      late[lane_number] <= late[lane_number] + {2'b00, lane_late};
    end
    if (clear_stage) begin
      late[clear_number] <= 10'd0;
    end
  end

  // FULL-BIN DROPS
  // A bank flags each drop with the buffer of its event, one edge after the drop. A
  // buffer changes owner in the bank three edges after window_open, and the flags are
  // registered here once more, so each parity's owner is the number of its latest
  // window_open at least five cycles back.
  logic [3:0][1:0] drop_stage;
  logic [3:0][1:0] parity_stage;
  logic [4:0]      pulse_delay [4];   // window_open, number
  logic [3:0]      owner [2];
  logic [3:0]      drop_add [2];
  logic [12:0]     full_sum [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_stage <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        pulse_delay[stage] <= 5'd0;
      end
    end else begin
      drop_stage <= full_drop;
      pulse_delay[0] <= {window_open, window_number};
      for (int stage = 1; stage < 4; stage++) begin
        pulse_delay[stage] <= pulse_delay[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    parity_stage <= full_parity;
    if (pulse_delay[3][4]) begin
      owner[pulse_delay[3][0]] <= pulse_delay[3][3:0];
    end
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      drop_add[parity] = 4'd0;
      for (int bank = 0; bank < 4; bank++) begin
        for (int layer = 0; layer < 2; layer++) begin
          drop_add[parity] = drop_add[parity] + {3'd0, drop_stage[bank][layer] && parity_stage[bank][layer] == parity[0]};
        end
      end
      full_sum[parity] = {1'b0, full[owner[parity]]} + {9'd0, drop_add[parity]};
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      if (drop_add[parity] != 4'd0) begin
        full[owner[parity]] <= full_sum[parity][12] ? 12'hfff : full_sum[parity][11:0];
      end
    end
    if (clear_stage) begin
      full[clear_number] <= 12'd0;
    end
  end

  // GATE PULSE TIMES
  // The gate register rises at edge G, and the record gives G - H(N+1), where H(N+1) is
  // the pulse that closed event N. The cycles since the latest two pulses are kept with
  // the events that they closed, and a pulse of an older event is not timed. In the
  // cycle after G, since_latest holds G less the latest pulse's edge.
  logic [7:0]  since_latest;
  logic [7:0]  since_previous;
  logic [3:0]  filling_number;
  logic [3:0]  closed_latest;
  logic [3:0]  closed_previous;
  logic [2:0]  windows;           // filling, closed_latest, closed_previous hold events
  logic [7:0]  gate_time [16];
  logic [15:0] gate_timed;

  always_ff @(posedge clk) begin
    if (reset) begin
      windows <= 3'b000;
    end else if (window_open) begin
      windows <= {windows[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (window_open) begin
      since_latest <= 8'd1;
      since_previous <= (since_latest == 8'hff) ? 8'hff : since_latest + 8'd1;
      filling_number <= window_number;
      closed_latest <= filling_number;
      closed_previous <= closed_latest;
    end else begin
      if (since_latest != 8'hff) begin
        since_latest <= since_latest + 8'd1;
      end
      if (since_previous != 8'hff) begin
        since_previous <= since_previous + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gate && windows[1] && gate_number == closed_latest) begin
      gate_time[gate_number] <= since_latest;
    end else if (gate && windows[2] && gate_number == closed_previous) begin
      gate_time[gate_number] <= since_previous;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gate_timed <= 16'd0;
    end else begin
      for (int number = 0; number < 16; number++) begin
        if (clear_stage && clear_number == number[3:0]) begin
          gate_timed[number] <= 1'b0;
        end else if (gate && number[3:0] == gate_number
                     && ((windows[1] && gate_number == closed_latest) || (windows[2] && gate_number == closed_previous))) begin
          gate_timed[number] <= 1'b1;
        end
      end
    end
  end

  // READ PORT
  assign read_received = opened[read_number] ? received[read_number] : 12'd0;
  assign read_crossbar = opened[read_number] ? crossbar[read_number] : 12'd0;
  assign read_late = opened[read_number] ? late[read_number] : 10'd0;
  assign read_full = opened[read_number] ? full[read_number] : 12'd0;
  assign read_gate = gate_timed[read_number] ? gate_time[read_number] : 8'd0;

endmodule
