// Hit queue, layer credits and fill register toward one bank.
module trex_fill_port (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       push,          // a hit of that link for this bank
  input  logic [3:0][32:0] push_data,     // event, local layer, x, y
  input  logic             pulse,         // a hit_evt takes effect
  input  logic             reopen,        // it reopens the buffer of the filling event
  input  logic [1:0]       fill_credit,
  output logic [3:0]       overflow,      // hits that found the queue full
  output logic [3:0]       stale_old,     // hits of the closing event dropped at the pulse
  output logic [3:0]       stale_new,     // hits of the filling event dropped at the pulse
  output logic             fill_valid,
  output logic             fill_layer,
  output logic [13:0]      fill_x,
  output logic [13:0]      fill_y,
  output logic [3:0]       fill_evt,
  output logic             fill_hold      // hits of the closing event still queued
);

  localparam int DEPTH = 8;

  logic [32:0] entries [DEPTH];
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;
  logic [3:0]  closing_count;   // entries at the head that belong to the closing event

  // HEAD AND GRANT
  logic [32:0] head;
  logic        head_layer;
  logic        grant;
  logic [4:0]  credits [2];
  logic [1:0]  available;       // credits of the layer are nonzero
  logic [1:0]  spent;

  assign head = entries[read_pointer];
  assign head_layer = head[28];
  assign grant = count != 4'd0 && available[head_layer];
  assign spent[0] = grant && !head_layer;
  assign spent[1] = grant && head_layer;

  // CLOSING ENTRIES
  // A pulse drops the entries left of the event that was already closing,
  // and all of them where it reopens the filling event's buffer; the rest
  // become the closing event's. The entries leaving at a pulse do not depend
  // on the grant, since a granted head is one of them, which keeps the grant
  // off the pointer arithmetic.
  logic       closing_any;
  logic       pop_closing;
  logic [3:0] removed;      // entries leaving the queue in this cycle
  logic [3:0] next_closing;
  logic       next_hold;

  assign closing_any = closing_count != 4'd0;
  assign pop_closing = grant && closing_any;

  always_comb begin
    stale_old = 4'd0;
    stale_new = 4'd0;
    removed = {3'd0, grant};
    next_closing = closing_count - {3'd0, pop_closing};
    next_hold = closing_count > 4'd1 || (closing_count == 4'd1 && !grant);
    if (pulse) begin
      stale_old = closing_count - {3'd0, pop_closing};
      removed = closing_any ? closing_count : {3'd0, grant};
      next_closing = count - removed;
      next_hold = count != removed;
      if (reopen) begin
        stale_new = count - removed;
        removed = count;
        next_closing = 4'd0;
        next_hold = 1'b0;
      end
    end
  end

  // PUSH ORDER
  // Hits of one edge are queued in link order, as far as there is room.
  logic [3:0]      accepted;
  logic [3:0][2:0] rank;
  logic [3:0]      free;
  logic [2:0]      accepted_count;

  assign free = 4'(DEPTH) - count;

  always_comb begin
    accepted_count = 3'd0;
    for (int link = 0; link < 4; link++) begin
      rank[link] = accepted_count;
      accepted[link] = push[link] && {1'b0, accepted_count} < free;
      accepted_count = accepted_count + {2'b00, accepted[link]};
    end
  end

  assign overflow = push & ~accepted;

  // QUEUE
  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      if (accepted[link]) begin
        entries[write_pointer + rank[link]] <= push_data[link];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
      closing_count <= 4'd0;
    end else begin
      read_pointer <= read_pointer + removed[2:0];
      write_pointer <= write_pointer + accepted_count;
      count <= count - removed + {1'b0, accepted_count};
      closing_count <= next_closing;
    end
  end

  // LAYER CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits[0] <= 5'd16;
      credits[1] <= 5'd16;
      available <= 2'b11;
    end else begin
      for (int layer = 0; layer < 2; layer++) begin
        if (fill_credit[layer] && !spent[layer]) begin
          credits[layer] <= credits[layer] + 5'd1;
        end else if (spent[layer] && !fill_credit[layer]) begin
          credits[layer] <= credits[layer] - 5'd1;
        end
        available[layer] <= fill_credit[layer] || credits[layer] != (spent[layer] ? 5'd1 : 5'd0);
      end
    end
  end

  // FILL REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_hold <= 1'b0;
    end else begin
      fill_valid <= grant;
      fill_hold <= next_hold;
    end
  end

  always_ff @(posedge clk) begin
    fill_evt <= head[32:29];
    fill_layer <= head_layer;
    fill_x <= head[27:14];
    fill_y <= head[13:0];
  end

endmodule
