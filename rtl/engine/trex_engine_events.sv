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

  input  logic [9:0] count,           // edges since reset, modulo 1024
  input  logic       measure,         // a step is measured at this edge
  input  logic [3:0] measure_event,
  input  logic [8:0] measure_stamp,   // issue edge, in pairs of cycles
  input  logic [8:0] measure_gap,     // pairs of cycles since the track's previous step

  output logic       filling,         // an event is filling
  output logic [3:0] filling_event,
  output logic       gating,          // an event is gating and its deadline has not passed
  output logic [3:0] gating_event,
  output logic       gate_seen,       // the gate pulse of the gating event has come
  output logic       status_ready,    // the oldest status record may be sent
  output logic [3:0] status_event,
  output logic [5:0] status_late,
  output logic [9:0] status_first,    // first issue, cycles after H(N+1)
  output logic [9:0] status_last,     // last issue, cycles after H(N+1)
  output logic [7:0] status_gap,      // largest step gap of one track, cycles
  output logic [7:0] status_gate      // gate pulse, cycles after H(N+1), 0 for none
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
  // An entry is made when an event starts gating, counts its late seeds and
  // measures its steps until the record is sent. Only the newest entry can
  // still be open.
  localparam int DEPTH = 4;

  // The open edge is 3 edges after H(N+1), and a step is measured at the
  // odd edge 3 after its issue, where the count is 3 past the issue edge.
  localparam logic [9:0] OPEN_DELAY = 10'd3;

  // The gate pulse is taken one edge after the top raises it.
  localparam logic [9:0] GATE_DELAY = 10'd1;

  logic       entry_valid [DEPTH];
  logic [3:0] entry_event [DEPTH];
  logic [5:0] entry_late [DEPTH];
  logic [9:0] entry_open [DEPTH];      // count at the open edge
  logic       entry_stepped [DEPTH];
  logic [8:0] entry_first [DEPTH];
  logic [8:0] entry_last [DEPTH];
  logic [6:0] entry_gap [DEPTH];       // pairs of cycles, saturating
  logic [7:0] entry_gate [DEPTH];      // saturating, 0 until the pulse
  logic       entry_valid_next [DEPTH];
  logic [3:0] entry_event_next [DEPTH];
  logic [5:0] entry_late_next [DEPTH];
  logic [9:0] entry_open_next [DEPTH];
  logic       entry_stepped_next [DEPTH];
  logic [8:0] entry_first_next [DEPTH];
  logic [8:0] entry_last_next [DEPTH];
  logic [6:0] entry_gap_next [DEPTH];
  logic [7:0] entry_gate_next [DEPTH];
  logic [DEPTH-1:0] gated;
  logic [DEPTH-1:0] counted;
  logic [DEPTH-1:0] measured;
  logic [6:0] gap;
  logic       push;
  logic       placed;

  assign push = open & filling;
  assign status_event = entry_event[0];
  assign status_late = entry_late[0];
  assign status_ready = entry_valid[0] & (entry_valid[1] | ~deadline_open);

  // An event without a step reports zero times.
  assign status_first = entry_stepped[0] ? {entry_first[0], 1'b0} - entry_open[0] + OPEN_DELAY : 10'd0;
  assign status_last = entry_stepped[0] ? {entry_last[0], 1'b0} - entry_open[0] + OPEN_DELAY : 10'd0;
  assign status_gap = {entry_gap[0], 1'b0};
  assign status_gate = entry_gate[0];
  assign gap = (measure_gap > 9'd127) ? 7'd127 : measure_gap[6:0];

  // The newest of the entries that match: a late seed is counted once, a step
  // is measured and a gate pulse is timed by the newest entry of its event (for
  // the pulse, the newest that has none yet).
  function automatic logic [DEPTH-1:0] newest(input logic [DEPTH-1:0] match);
    newest = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (match[i] & (newest == '0)) begin
        newest[i] = 1'b1;
      end
    end
  endfunction

  logic [DEPTH-1:0] late_match;
  logic [DEPTH-1:0] measure_match;
  logic [DEPTH-1:0] gate_match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      late_match[i] = late_return & entry_valid[i] & (entry_event[i] == late_event);
      measure_match[i] = measure & entry_valid[i] & (entry_event[i] == measure_event);
      gate_match[i] = gate & entry_valid[i] & (entry_event[i] == gate_event) & (entry_gate[i] == 8'd0);
    end
  end

  assign counted = newest(late_match);
  assign measured = newest(measure_match);
  assign gated = newest(gate_match);

  // The gate time is taken once, from the open edge of the entry that the
  // pulse selects.
  logic [9:0] gated_open;
  logic [9:0] gate_time;
  logic [7:0] gate_stamp;

  always_comb begin
    gated_open = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (gated[i]) begin
        gated_open = entry_open[i];
      end
    end
  end

  assign gate_time = count - gated_open + OPEN_DELAY - GATE_DELAY;
  assign gate_stamp = (gate_time > 10'd255) ? 8'd255 : gate_time[7:0];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_valid_next[i] = entry_valid[i];
      entry_event_next[i] = entry_event[i];
      entry_late_next[i] = entry_late[i];
      entry_open_next[i] = entry_open[i];
      entry_stepped_next[i] = entry_stepped[i];
      entry_first_next[i] = entry_first[i];
      entry_last_next[i] = entry_last[i];
      entry_gap_next[i] = entry_gap[i];
      entry_gate_next[i] = entry_gate[i];
      if (gated[i]) begin
        entry_gate_next[i] = gate_stamp;
      end
      if (counted[i] & (entry_late[i] != 6'h3F)) begin
        entry_late_next[i] = entry_late[i] + 6'd1;
      end
      if (measured[i]) begin
        entry_stepped_next[i] = 1'b1;
        entry_last_next[i] = measure_stamp;
        if (~entry_stepped[i]) begin
          entry_first_next[i] = measure_stamp;
        end
        if (gap > entry_gap[i]) begin
          entry_gap_next[i] = gap;
        end
      end
    end
    if (status_taken) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        entry_valid_next[i] = entry_valid_next[i + 1];
        entry_event_next[i] = entry_event_next[i + 1];
        entry_late_next[i] = entry_late_next[i + 1];
        entry_open_next[i] = entry_open_next[i + 1];
        entry_stepped_next[i] = entry_stepped_next[i + 1];
        entry_first_next[i] = entry_first_next[i + 1];
        entry_last_next[i] = entry_last_next[i + 1];
        entry_gap_next[i] = entry_gap_next[i + 1];
        entry_gate_next[i] = entry_gate_next[i + 1];
      end
      entry_valid_next[DEPTH - 1] = 1'b0;
    end
    placed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (push & ~placed & ~entry_valid_next[i]) begin
        entry_valid_next[i] = 1'b1;
        entry_event_next[i] = filling_event;
        entry_late_next[i] = 6'd0;
        entry_open_next[i] = count;
        entry_stepped_next[i] = 1'b0;
        entry_gap_next[i] = 7'd0;
        entry_gate_next[i] = 8'd0;
        placed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_event[i] <= entry_event_next[i];
      entry_late[i] <= entry_late_next[i];
      entry_open[i] <= entry_open_next[i];
      entry_stepped[i] <= entry_stepped_next[i];
      entry_first[i] <= entry_first_next[i];
      entry_last[i] <= entry_last_next[i];
      entry_gap[i] <= entry_gap_next[i];
      entry_gate[i] <= entry_gate_next[i];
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
