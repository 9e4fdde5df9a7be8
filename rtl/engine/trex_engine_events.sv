// Event windows as the engine sees them, the admission deadline and the pending status records.
module trex_engine_events (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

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
  input  logic [9:0] measure_open,    // open edge of the gating event at the step's issue

  output logic       filling,         // an event is filling
  output logic [3:0] filling_event,
  output logic       gating,          // an event is gating and its deadline has not passed
  output logic [3:0] gating_event,
  output logic       gate_seen,       // the gate pulse of the gating event has come
  output logic [9:0] issue_open,      // open edge of the gating event
  output logic       status_ready,    // the oldest status record is due
  output logic       status_settled,  // and every count of its event has reached the top
  output logic [3:0] status_event,
  output logic [5:0] status_late,
  output logic [9:0] status_first,    // first issue, cycles after H(N+1)
  output logic [9:0] status_last,     // last issue, cycles after H(N+1)
  output logic [7:0] status_gap       // largest step gap of one track, cycles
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
  logic       gate_now;                 // the gating event's gate pulse at this edge

  assign deadline_open = (since_open <= LAST_FIRST_ISSUE);
  assign gating = gating_valid & deadline_open;
  assign gate_now = gate & gating_valid & (gate_event == gating_event);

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
      if (gate_now) begin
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
  // A record is made when an event starts gating and is kept until it is sent.
  // The top keeps its counters by event number, so at most one record of a number
  // can be held, and each field group of the record is kept in a slot of that
  // number. The order of the records is a queue of event numbers.
  localparam int SLOTS = 16;

  // The open edge is 3 edges after H(N+1), and a step is measured at the
  // odd edge 3 after its issue, where the count is 3 past the issue edge.
  localparam logic [9:0] OPEN_DELAY = 10'd3;

  logic push;

  assign push = open & filling;

  // GATING EVENT'S OPEN EDGE
  // A track is admitted only for the gating event, so the open edge of that event at
  // a step's issue is the origin of its times. It travels with the step to its
  // measurement, since more pulses may come in between.
  always_ff @(posedge clk) begin
    if (push) begin
      issue_open <= count;
    end
  end

  // ORDER
  logic [3:0]       order [SLOTS];
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       read_pointer_next;
  logic [4:0]       queued;
  logic [SLOTS-1:0] pending;
  logic             append;
  logic             head_valid;
  logic [3:0]       head_event;

  // A record still held when its number comes round again is replaced where it stands.
  assign append = push & (~pending[filling_event] | (status_taken & (head_event == filling_event)));
  assign read_pointer_next = read_pointer + 4'(status_taken);
  assign head_valid = queued != 5'd0;

  always_ff @(posedge clk) begin
    if (append) begin
      order[write_pointer] <= filling_event;
    end
  end

  always_ff @(posedge clk) begin
    if (append & (write_pointer == read_pointer_next)) begin
      head_event <= filling_event;
    end else begin
      head_event <= order[read_pointer_next];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queued <= 5'd0;
      pending <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(append);
      read_pointer <= read_pointer_next;
      queued <= queued + 5'(append) - 5'(status_taken);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push & (filling_event == 4'(slot))) begin
          pending[slot] <= 1'b1;
        end else if (status_taken & (head_event == 4'(slot))) begin
          pending[slot] <= 1'b0;
        end
      end
    end
  end

  assign status_ready = head_valid & ((queued != 5'd1) | ~deadline_open);
  assign status_event = head_event;

  // SETTLING
  // A pulse that comes before the gating event's gate pulse ends that event's close:
  // the banks report its late drops, and the crossbar its queued hits, some edges after
  // the pulse, and the top completes a record from its counters as the record arrives.
  // The record of that event therefore leaves no earlier than SETTLE edges after that
  // pulse, where its latest count has reached the top's counters with a margin
  // (doc/interface.rst, "Event windows and the schedule"). Every other record leaves
  // once it is due: its gate pulse came, so every bank had reported the event closed
  // before it took the pulse. A line keeps the number of each event whose close a
  // pulse ended, stage s holding the pulse taken s + 1 edges ago, and the oldest record
  // is settled while its number is in no stage.
  localparam int SETTLE = 16;
  localparam int STAGES = SETTLE - 1;

  logic              close_ended;
  logic [STAGES-1:0] ended_valid;
  logic [3:0]        ended_event [STAGES];
  logic [STAGES-1:0] ended_head;

  assign close_ended = push & gating_valid & ~gate_seen & ~gate_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      ended_valid <= '0;
    end else begin
      ended_valid <= {ended_valid[STAGES-2:0], close_ended};
    end
  end

  always_ff @(posedge clk) begin
    ended_event[0] <= gating_event;
    for (int stage = 1; stage < STAGES; stage++) begin
      ended_event[stage] <= ended_event[stage - 1];
    end
  end

  always_comb begin
    for (int stage = 0; stage < STAGES; stage++) begin
      ended_head[stage] = ended_valid[stage] & (ended_event[stage] == head_event);
    end
  end

  assign status_settled = ended_head == '0;

  // STEPS
  // The schedule sends a ready record ahead of admitting a track. A record that waits
  // to settle has no steps: admission waits for the event's gate pulse, which had not
  // come when its gating ended. So an event's steps start only once every older record
  // with steps has gone, and one set of registers follows the event that is stepping;
  // the record of that event reads its times from them.
  logic       track_valid;
  logic [3:0] track_event;
  logic [9:0] track_open;
  logic [9:0] track_first;
  logic [9:0] track_last;
  logic [6:0] track_gap;
  logic       track_start;
  logic [9:0] step_open;
  logic [6:0] gap;

  assign gap = (measure_gap > 9'd127) ? 7'd127 : measure_gap[6:0];
  assign track_start = ~track_valid | (measure_event != track_event);
  assign step_open = track_start ? measure_open : track_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      track_valid <= 1'b0;
    end else if (measure) begin
      track_valid <= 1'b1;
    end else if (push & (filling_event == track_event)) begin
      track_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (measure) begin
      track_event <= measure_event;
      track_open <= step_open;
      track_last <= {measure_stamp, 1'b0} - step_open + OPEN_DELAY;
      if (track_start) begin
        track_first <= {measure_stamp, 1'b0} - step_open + OPEN_DELAY;
      end
      if (track_start | (gap > track_gap)) begin
        track_gap <= gap;
      end
    end
  end

  // LATE SEEDS
  // Counted one edge after the return, which is an issue edge, so the count is
  // in its slot before the next record can be sent.
  logic       late_counted;
  logic [3:0] late_counted_event;
  logic [5:0] late_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      late_counted <= 1'b0;
    end else begin
      late_counted <= late_return;
    end
  end

  always_ff @(posedge clk) begin
    late_counted_event <= late_event;
  end

  // SLOTS
  // A slot's late count is written through its own clock gate from a shared bus.
  // Opening a record clears only its flag.
  logic [5:0]       slot_late [SLOTS];
  logic [SLOTS-1:0] late_valid;
  logic [SLOTS-1:0] late_enable;
  logic [5:0]       late_now;

  always_comb begin
    late_now = late_valid[late_counted_event] ? slot_late[late_counted_event] : 6'd0;
    late_sum = (late_now == 6'h3F) ? late_now : late_now + 6'd1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      late_enable[slot] = late_counted & (late_counted_event == 4'(slot));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic late_clk;
    logic [5:0] late_count;

    trex_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (late_enable[slot]),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
      late_count <= late_sum;
    end

    assign slot_late[slot] = late_count;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      late_valid <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push & (filling_event == 4'(slot))) begin
          late_valid[slot] <= 1'b0;
        end else begin
          late_valid[slot] <= late_valid[slot] | late_enable[slot];
        end
      end
    end
  end

  // SENDING
  // An event without a step reports zero times.
  logic head_stepped;

  assign head_stepped = track_valid & (track_event == head_event);
  assign status_late = late_valid[head_event] ? slot_late[head_event] : 6'd0;
  assign status_first = head_stepped ? track_first : 10'd0;
  assign status_last = head_stepped ? track_last : 10'd0;
  assign status_gap = head_stepped ? {track_gap, 1'b0} : 8'd0;

endmodule
