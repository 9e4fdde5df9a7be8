// Buffer ownership by event, fill close and the per-event drop records.
module trex_bank_events (
  input  logic                 clk,
  input  logic                 reset,

  input  logic                 open,
  input  logic [3:0]           open_number,

  input  logic                 push,
  input  logic [3:0]           push_event,
  output logic                 push_accept,
  input  logic                 hold,         // hits of the closing event still at the crossbar

  // FILL ENGINES, INDEXED BY LAYER
  input  logic [1:0][1:0][4:0] queued,       // [layer][buffer]
  input  logic [1:0][1:0]      in_flight,    // [layer][buffer]
  input  logic [1:0]           budget_empty,
  input  logic [1:0]           drop_late,

  // BUFFER STATE, INDEXED BY BUFFER
  output logic [1:0]           filling,
  output logic [1:0]           closing,
  output logic [1:0]           closed,
  output logic [1:0][2:0]      tag,          // event number bits 3:1; bit 0 is the buffer
  output logic [1:0]           kill,
  output logic [1:0]           cancel,
  output logic [1:0]           clear,
  output logic                 budget_load,

  output logic                 done,
  output logic [3:0]           done_number,
  output logic [7:0]           done_late
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] CLOSING = 2'd2;
  localparam logic [1:0] CLOSED = 2'd3;

  logic [1:0] state [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      filling[parity] = state[parity] == FILLING;
      closing[parity] = state[parity] == CLOSING;
      closed[parity] = state[parity] == CLOSED;
    end
  end

  // CLOSE AND REPORT
  // A closing event is drained once the crossbar holds none of its hits and
  // its last hit has left the layer queues, or the layer has spent its
  // budget. It is reported at the edge of its last write, which still
  // completes. An open reports the closing event at once and cancels its
  // pending write; opening over a buffer that is still filling (a missing or
  // doubled event number) reports both events, the closing one first.
  logic       closing_any;
  logic       closing_parity;
  logic       open_parity;
  logic       closing_push;
  logic [1:0] layer_drained;
  logic       drained;
  logic       report_old;
  logic       report_new;

  assign closing_any = closing[0] | closing[1];
  assign closing_parity = closing[1];
  assign open_parity = open_number[0];
  assign closing_push = push & (push_event[0] == closing_parity);

  always_comb begin
    for (int layer = 0; layer < 2; layer++) begin
      layer_drained[layer] = (queued[layer][closing_parity] == 5'd0) | budget_empty[layer];
    end
  end

  assign drained = closing_any & !hold & !closing_push & layer_drained[0] & layer_drained[1];
  assign report_old = closing_any & (open | drained);
  assign report_new = open & filling[open_parity];
  assign budget_load = open & filling[!open_parity];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      kill[parity] = (report_old & (closing_parity == parity[0])) | (report_new & (open_parity == parity[0]));
      cancel[parity] = open & kill[parity];
      clear[parity] = open & (open_parity == parity[0]);
    end
  end

  // NEXT OWNERS
  logic [1:0] next_state [2];
  logic [2:0] next_tag   [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      next_state[parity] = state[parity];
      next_tag[parity] = tag[parity];
      if (clear[parity]) begin
        next_state[parity] = FILLING;
        next_tag[parity] = open_number[3:1];
      end else if (report_old & (closing_parity == parity[0])) begin
        next_state[parity] = CLOSED;
      end else if (open & filling[parity]) begin
        next_state[parity] = CLOSING;
      end
    end
  end

  // A hit is accepted against the owners after this edge, so the first hit
  // of a window may arrive together with its open.
  logic [1:0] push_state;

  assign push_state = next_state[push_event[0]];
  assign push_accept = ((push_state == FILLING) | (push_state == CLOSING)) & (next_tag[push_event[0]] == push_event[3:1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int parity = 0; parity < 2; parity++) begin
        state[parity] <= EMPTY;
        tag[parity] <= '0;
      end
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        state[parity] <= next_state[parity];
        tag[parity] <= next_tag[parity];
      end
    end
  end

  // LATE DROPS PER BUFFER
  logic [7:0] late_count [2];
  logic [1:0] late_add   [2];
  logic [8:0] late_sum   [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      late_add[parity] = '0;
      for (int layer = 0; layer < 2; layer++) begin
        late_add[parity] = late_add[parity] + {1'b0, drop_late[layer] & (closing_parity == parity[0])};
      end
      late_sum[parity] = (clear[parity] ? 9'd0 : {1'b0, late_count[parity]}) + {7'd0, late_add[parity]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int parity = 0; parity < 2; parity++) begin
        late_count[parity] <= '0;
      end
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        late_count[parity] <= late_sum[parity][8] ? 8'hFF : late_sum[parity][7:0];
      end
    end
  end

  // REPORT SLOTS
  // Hits still queued for a reported event, and on an open its cancelled
  // writes and a hit of it refused in that cycle, are added to its late drops
  // here.
  logic [5:0] remaining [2];

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      remaining[parity] = {1'b0, queued[0][parity]} + {1'b0, queued[1][parity]};
      if (open) begin
        remaining[parity] = remaining[parity] + {5'd0, in_flight[0][parity]} + {5'd0, in_flight[1][parity]}
                            + {5'd0, push & !push_accept & (push_event[0] == parity[0])};
      end
    end
  end

  logic       first_valid;
  logic       first_parity;
  logic [1:0] slot_valid;
  logic [3:0] slot_number    [2];
  logic [7:0] slot_late      [2];
  logic [5:0] slot_remaining [2];

  assign first_valid = report_old | report_new;
  assign first_parity = report_old ? closing_parity : open_parity;

  // The second slot is needed only after a double report, and at most one
  // report can follow in the next cycle, so two slots never overflow.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else if (slot_valid[1]) begin
      slot_valid <= {first_valid, 1'b1};
    end else begin
      slot_valid <= {report_old & report_new, first_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[1]) begin
      slot_number[0] <= slot_number[1];
      slot_late[0] <= slot_late[1];
      slot_remaining[0] <= slot_remaining[1];
      slot_number[1] <= {tag[first_parity], first_parity};
      slot_late[1] <= late_count[first_parity];
      slot_remaining[1] <= remaining[first_parity];
    end else begin
      slot_number[0] <= {tag[first_parity], first_parity};
      slot_late[0] <= late_count[first_parity];
      slot_remaining[0] <= remaining[first_parity];
      slot_number[1] <= {tag[open_parity], open_parity};
      slot_late[1] <= late_count[open_parity];
      slot_remaining[1] <= remaining[open_parity];
    end
  end

  // DONE PORT
  logic [8:0] late_total;

  assign late_total = {1'b0, slot_late[0]} + {3'd0, slot_remaining[0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      done_number <= '0;
      done_late <= '0;
    end else begin
      done <= slot_valid[0];
      if (slot_valid[0]) begin
        done_number <= slot_number[0];
        done_late <= late_total[8] ? 8'hFF : late_total[7:0];
      end
    end
  end

endmodule
