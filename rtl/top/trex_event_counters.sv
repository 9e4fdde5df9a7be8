// Counters of every event number for the event status record.
module trex_event_counters (
  input  logic            clk,
  input  logic            reset,
  input  logic            window_open,
  input  logic [3:0]      window_number,
  input  logic            window_close,
  input  logic [3:0]      closed_number,
  input  logic [4:0]      flushed_count,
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
  logic       open_stage;
  logic [3:0] number_stage;
  logic       close_stage;
  logic [3:0] closed_stage;
  logic [4:0] flushed_stage;
  logic [2:0] received_stage;
  logic [2:0] overflow_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_stage <= 1'b0;
      close_stage <= 1'b0;
      received_stage <= 3'd0;
      overflow_stage <= 3'd0;
    end else begin
      open_stage <= window_open;
      close_stage <= window_close;
      received_stage <= received_count;
      overflow_stage <= overflow_count;
    end
  end

  always_ff @(posedge clk) begin
    number_stage <= window_number;
    closed_stage <= closed_number;
    flushed_stage <= flushed_count;
  end

  // RECEIVED HITS
  logic [12:0] received_sum;

  assign received_sum = {1'b0, received[number_stage]} + {10'd0, received_stage};

  always_ff @(posedge clk) begin
    if (open_stage) begin
      received[number_stage] <= {9'd0, received_stage};
    end else if (received_stage != 3'd0) begin
      received[number_stage] <= received_sum[12] ? 12'hfff : received_sum[11:0];
    end
  end

  // CROSSBAR DROPS
  // A window's flushed hits go to the event it closes, overflows to the open one.
  logic [3:0]  crossbar_number;
  logic [4:0]  crossbar_add;
  logic        crossbar_enable;
  logic [12:0] crossbar_sum;

  assign crossbar_number = open_stage ? closed_stage : number_stage;
  assign crossbar_add = open_stage ? flushed_stage : {2'b00, overflow_stage};
  assign crossbar_enable = open_stage ? close_stage : overflow_stage != 3'd0;
  assign crossbar_sum = {1'b0, crossbar[crossbar_number]} + {8'd0, crossbar_add};

  always_ff @(posedge clk) begin
    if (crossbar_enable) begin
      crossbar[crossbar_number] <= crossbar_sum[12] ? 12'hfff : crossbar_sum[11:0];
    end
    if (open_stage) begin
      crossbar[number_stage] <= 12'd0;
    end
  end

  // OPENED ENTRIES
  always_ff @(posedge clk) begin
    if (reset) begin
      opened <= 16'd0;
    end else if (open_stage) begin
      opened[number_stage] <= 1'b1;
    end
  end

  // BANK REPORTS
  // A report waits in its bank's register until a lane takes it. Two lanes each add
  // up the reports of one event number, so reports of two events in one cycle (after
  // a doubled hit_evt) leave at once and a bank's next report finds its register free.
  logic [3:0]      pending;
  logic [3:0][3:0] pending_number;
  logic [3:0][7:0] pending_full;
  logic [3:0][7:0] pending_late;
  logic [3:0]      primary_match;
  logic [3:0]      secondary_match;
  logic [3:0]      primary_number;
  logic [3:0]      secondary_number;
  logic [3:0]      secondary_candidate;

  always_comb begin
    primary_number = pending_number[0];
    for (int bank = 3; bank >= 0; bank--) begin
      if (pending[bank]) begin
        primary_number = pending_number[bank];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      primary_match[bank] = pending[bank] && pending_number[bank] == primary_number;
    end
  end

  assign secondary_candidate = pending & ~primary_match;

  always_comb begin
    secondary_number = pending_number[0];
    for (int bank = 3; bank >= 0; bank--) begin
      if (secondary_candidate[bank]) begin
        secondary_number = pending_number[bank];
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      secondary_match[bank] = secondary_candidate[bank] && pending_number[bank] == secondary_number;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 4'b0000;
    end else begin
      pending <= done_valid | (pending & ~primary_match & ~secondary_match);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (done_valid[bank]) begin
        pending_number[bank] <= done_number[bank];
        pending_full[bank] <= done_full[bank];
        pending_late[bank] <= done_late[bank];
      end
    end
  end

  // LANE SUMS
  logic [9:0] primary_full_sum;
  logic [9:0] primary_late_sum;
  logic [9:0] secondary_full_sum;
  logic [9:0] secondary_late_sum;

  always_comb begin
    primary_full_sum = 10'd0;
    primary_late_sum = 10'd0;
    secondary_full_sum = 10'd0;
    secondary_late_sum = 10'd0;
    for (int bank = 0; bank < 4; bank++) begin
      primary_full_sum = primary_full_sum + (primary_match[bank] ? {2'b00, pending_full[bank]} : 10'd0);
      primary_late_sum = primary_late_sum + (primary_match[bank] ? {2'b00, pending_late[bank]} : 10'd0);
      secondary_full_sum = secondary_full_sum + (secondary_match[bank] ? {2'b00, pending_full[bank]} : 10'd0);
      secondary_late_sum = secondary_late_sum + (secondary_match[bank] ? {2'b00, pending_late[bank]} : 10'd0);
    end
  end

  logic       primary_valid;
  logic       secondary_valid;
  logic [3:0] primary_lane_number;
  logic [3:0] secondary_lane_number;
  logic [9:0] primary_full;
  logic [9:0] primary_late;
  logic [9:0] secondary_full;
  logic [9:0] secondary_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      primary_valid <= 1'b0;
      secondary_valid <= 1'b0;
    end else begin
      primary_valid <= pending != 4'b0000;
      secondary_valid <= secondary_candidate != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    primary_lane_number <= primary_number;
    secondary_lane_number <= secondary_number;
    primary_full <= primary_full_sum;
    primary_late <= primary_late_sum;
    secondary_full <= secondary_full_sum;
    secondary_late <= secondary_late_sum;
  end

  // BANK DROP TOTALS
  logic [10:0] primary_full_total;
  logic [10:0] primary_late_total;
  logic [10:0] secondary_full_total;
  logic [10:0] secondary_late_total;

  assign primary_full_total = {1'b0, full[primary_lane_number]} + {1'b0, primary_full};
  assign primary_late_total = {1'b0, late[primary_lane_number]} + {1'b0, primary_late};
  assign secondary_full_total = {1'b0, full[secondary_lane_number]} + {1'b0, secondary_full};
  assign secondary_late_total = {1'b0, late[secondary_lane_number]} + {1'b0, secondary_late};

  always_ff @(posedge clk) begin
    if (primary_valid) begin
      full[primary_lane_number] <= primary_full_total[10] ? 10'h3ff : primary_full_total[9:0];
      late[primary_lane_number] <= primary_late_total[10] ? 10'h3ff : primary_late_total[9:0];
    end
    if (secondary_valid) begin
      full[secondary_lane_number] <= secondary_full_total[10] ? 10'h3ff : secondary_full_total[9:0];
      late[secondary_lane_number] <= secondary_late_total[10] ? 10'h3ff : secondary_late_total[9:0];
    end
    if (open_stage) begin
      full[number_stage] <= 10'd0;
      late[number_stage] <= 10'd0;
    end
  end

  // READ PORT
  assign read_received = opened[read_number] ? received[read_number] : 12'd0;
  assign read_crossbar = opened[read_number] ? crossbar[read_number] : 12'd0;
  assign read_late = opened[read_number] ? late[read_number] : 10'd0;
  assign read_full = opened[read_number] ? full[read_number] : 10'd0;

endmodule
