// Counters of every event number for the event status record.
module trex_event_counters (
  input  logic            clk,
  input  logic            reset,
  input  logic            window_open,
  input  logic [3:0]      window_number,
  input  logic [2:0]      received_count,
  input  logic [2:0]      overflow_count,
  input  logic [3:0]      done_valid,
  input  logic [3:0][3:0] done_number,
  input  logic [3:0][7:0] done_full,
  input  logic [3:0][7:0] done_late,
  input  logic [3:0]      read_number,
  output logic [11:0]     read_received,
  output logic [11:0]     read_crossbar,
  output logic [9:0]      read_late,
  output logic [9:0]      read_full
);

  logic [11:0] received [16];
  logic [11:0] crossbar [16];   // link queue drops
  logic [9:0]  late [16];       // banks' drops beyond 15 and after the close
  logic [9:0]  full [16];       // banks' drops in full bins
  logic [15:0] opened;          // the entry was cleared by a window since reset

  // WINDOW STAGE
  logic       clear_stage;
  logic [3:0] clear_number;
  logic       received_enable;
  logic [2:0] received_add;
  logic       crossbar_enable;
  logic [3:0] crossbar_number;
  logic [4:0] crossbar_add;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_stage <= 1'b0;
      received_enable <= 1'b0;
      crossbar_enable <= 1'b0;
    end else begin
      clear_stage <= window_open;
      received_enable <= !window_open && received_count != 3'd0;
      crossbar_enable <= overflow_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    clear_number <= window_number;
    received_add <= received_count;
    crossbar_number <= window_number;
    crossbar_add <= {2'b00, overflow_count};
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
  logic [12:0] crossbar_sum;

  assign crossbar_sum = {1'b0, crossbar[crossbar_number]} + {8'd0, crossbar_add};

  always_ff @(posedge clk) begin
    if (crossbar_enable) begin
      crossbar[crossbar_number] <= crossbar_sum[12] ? 12'hfff : crossbar_sum[11:0];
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
  logic [3:0][19:0] head;          // number, full-bin drops, late drops
  logic [3:0]       second_valid;
  logic [3:0][19:0] second;
  logic [3:0][19:0] arriving;
  logic [3:0]       taken;

  assign taken = head_valid & ~(head_valid << 1) & ~(head_valid << 2) & ~(head_valid << 3);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      arriving[bank] = {done_number[bank], done_full[bank], done_late[bank]};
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
  logic [19:0] selected;
  logic        lane_valid;
  logic [3:0]  lane_number;
  logic [7:0]  lane_full;
  logic [7:0]  lane_late;

  always_comb begin
    selected = 20'd0;
    for (int bank = 0; bank < 4; bank++) begin
      selected = selected | (taken[bank] ? head[bank] : 20'd0);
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
    lane_number <= selected[19:16];
    lane_full <= selected[15:8];
    lane_late <= selected[7:0];
  end

  // BANK DROP TOTALS
  // Every bank reports an event once between two clears, so a total stays below 4 x 256.
  always_ff @(posedge clk) begin
    if (lane_valid) begin
      full[lane_number] <= full[lane_number] + {2'b00, lane_full};
      late[lane_number] <= late[lane_number] + {2'b00, lane_late};
    end
    if (clear_stage) begin
      full[clear_number] <= 10'd0;
      late[clear_number] <= 10'd0;
    end
  end

  // READ PORT
  assign read_received = opened[read_number] ? received[read_number] : 12'd0;
  assign read_crossbar = opened[read_number] ? crossbar[read_number] : 12'd0;
  assign read_late = opened[read_number] ? late[read_number] : 10'd0;
  assign read_full = opened[read_number] ? full[read_number] : 10'd0;

endmodule
