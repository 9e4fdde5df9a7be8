// Event windows as the engine sees them, the admission deadline and the pending status records.
module trex_engine_events (
  input  logic       clk,
  input  logic       reset,

  input  logic       open,            // evt_open input register
  input  logic [3:0] open_event,
  input  logic       gate,            // evt_gate input register
  input  logic [3:0] gate_event,

  input  logic       late_return,     // a seed returned late at this edge
  input  logic [3:0] late_event,
  input  logic       status_taken,    // the oldest status record is sent at this edge

  output logic       filling,         // an event is filling
  output logic [3:0] filling_event,
  output logic       gating,          // an event is gating and its deadline has not passed
  output logic [3:0] gating_event,
  output logic       gate_seen,       // the gate pulse of the gating event has come
  output logic       status_ready,    // the oldest status record may be sent
  output logic [3:0] status_event,
  output logic [5:0] status_late
);

  // WINDOWS
  // The deadline is H(N+1) + 258 for a first step, so that the eighth issues
  // by H(N+1) + 426. The count starts 3 edges after the top samples hit_evt
  // (top input register, top evt_open register, evt_open_q), so it stops 3
  // short of 258.
  localparam logic [8:0] LAST_FIRST_ISSUE = 9'd255;

  logic       gating_valid;
  logic [8:0] since_open;
  logic       deadline_open;

  assign deadline_open = (since_open <= LAST_FIRST_ISSUE);
  assign gating = gating_valid & deadline_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      filling <= 1'b0;
      gating_valid <= 1'b0;
      gate_seen <= 1'b0;
      since_open <= 9'd0;
    end else if (open) begin
      filling <= 1'b1;
      gating_valid <= filling;
      gate_seen <= gate & (gate_event == filling_event);
      since_open <= 9'd1;
    end else begin
      if (gate & gating_valid & (gate_event == gating_event)) begin
        gate_seen <= 1'b1;
      end
      if (since_open != 9'h1FF) begin
        since_open <= since_open + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      filling_event <= open_event;
      gating_event <= filling_event;
    end
  end

  // STATUS RECORDS
  // An entry is made when an event starts gating and counts its late seeds
  // until the record is sent. Only the newest entry can still be open.
  localparam int DEPTH = 4;

  logic       entry_valid [DEPTH];
  logic [3:0] entry_event [DEPTH];
  logic [5:0] entry_late [DEPTH];
  logic       entry_valid_next [DEPTH];
  logic [3:0] entry_event_next [DEPTH];
  logic [5:0] entry_late_next [DEPTH];
  logic [DEPTH-1:0] counted;
  logic       push;
  logic       placed;

  assign push = open & filling;
  assign status_event = entry_event[0];
  assign status_late = entry_late[0];
  assign status_ready = entry_valid[0] & (entry_valid[1] | ~deadline_open);

  // A late seed is counted once, by the newest entry of its event.
  always_comb begin
    counted = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (late_return & entry_valid[i] & (entry_event[i] == late_event) & (counted == '0)) begin
        counted[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid_next[i] = entry_valid[i];
      entry_event_next[i] = entry_event[i];
      entry_late_next[i] = entry_late[i];
      if (counted[i] & (entry_late[i] != 6'h3F)) begin
        entry_late_next[i] = entry_late[i] + 6'd1;
      end
    end
    if (status_taken) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry_valid_next[i] = entry_valid_next[i + 1];
        entry_event_next[i] = entry_event_next[i + 1];
        entry_late_next[i] = entry_late_next[i + 1];
      end
      entry_valid_next[DEPTH - 1] = 1'b0;
    end
    placed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (push & ~placed & ~entry_valid_next[i]) begin
        entry_valid_next[i] = 1'b1;
        entry_event_next[i] = filling_event;
        entry_late_next[i] = 6'd0;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_event[i] <= entry_event_next[i];
      entry_late[i] <= entry_late_next[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= entry_valid_next[i];
      end
    end
  end

endmodule
