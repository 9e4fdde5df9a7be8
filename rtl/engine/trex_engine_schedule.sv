// Slot schedule, track admission and context SRAM control of the engine.
module trex_engine_schedule (
  input  logic       clk,
  input  logic       reset,

  input  logic       head_valid,        // seed register
  input  logic [3:0] head_event,

  input  logic       filling,
  input  logic [3:0] filling_event,
  input  logic       gating,
  input  logic [3:0] gating_event,
  input  logic       gate_seen,
  input  logic       status_ready,
  input  logic       status_settled,
  input  logic [3:0] status_event,

  input  logic [4:0] queued,            // result queue entries in use
  input  logic       result_push,       // a track's last step sends its result

  input  logic       step20_valid,      // step at edge 20
  input  logic [3:0] step20_slot,
  input  logic [2:0] step20_layer,

  output logic [9:0] count,             // edges since reset, modulo 1024
  output logic       issue_edge,        // the coming edge is even
  output logic       issue_valid,       // for edge 0
  output logic       issue_first,
  output logic [3:0] issue_slot,
  output logic [2:0] issue_layer,
  output logic [3:0] issue_event,
  output logic       late_return,
  output logic       status_taken,

  output logic       context_enable,    // context SRAM inputs, registered
  output logic       context_write,
  output logic [5:0] context_address
);

  // CYCLE COUNT
  // Slot s issues on the edges where the count is 2 s modulo 24; issue_slot
  // moves on after each even edge, so between two even edges it names the
  // slot of the next one.
  assign issue_edge = ~count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 10'd0;
      issue_slot <= 4'd0;
    end else begin
      count <= count + 10'd1;
      if (issue_edge) begin
        issue_slot <= (issue_slot == 4'd11) ? 4'd0 : issue_slot + 4'd1;
      end
    end
  end

  // SLOT TABLE
  logic       slot_busy [12];
  logic [2:0] slot_layer [12];          // layer of the slot's next step
  logic [3:0] slot_event [12];
  logic [4:0] slot_index [12];          // admission count within the event

  // Slots 12 to 15 never occur, so the reads below give 0 there.
  logic       current_busy;
  logic [2:0] current_layer;
  logic [3:0] current_event;
  logic [4:0] current_index;
  logic [3:0] write_event;
  logic [4:0] write_index;

  always_comb begin
    current_busy = 1'b0;
    current_layer = 3'd0;
    current_event = 4'd0;
    current_index = 5'd0;
    write_event = 4'd0;
    write_index = 5'd0;
    for (int slot = 0; slot < 12; slot++) begin
      if (issue_slot == 4'(slot)) begin
        current_busy = slot_busy[slot];
        current_layer = slot_layer[slot];
        current_event = slot_event[slot];
        current_index = slot_index[slot];
      end
      if (step20_slot == 4'(slot)) begin
        write_event = slot_event[slot];
        write_index = slot_index[slot];
      end
    end
  end

  // ADMISSION
  logic [3:0] in_flight;
  logic [3:0] last_event;               // event of the latest admitted track
  logic [4:0] admit_count;
  logic [4:0] admit_index;
  logic       room;
  logic       other_in_flight;
  logic       for_filling;
  logic       for_gating;
  logic       admit;
  logic       status_wanted;

  assign room = ({1'b0, in_flight} + queued) < 5'd16;
  assign other_in_flight = (in_flight != 4'd0) & (last_event != head_event);
  assign for_filling = filling & (head_event == filling_event);
  assign for_gating = gating & (head_event == gating_event);
  assign admit_index = (head_event == last_event) ? admit_count : 5'd0;

  // A record that is due and settled goes ahead of a track's admission, so that the
  // steps of one event at a time are waiting to be reported. A record that waits to
  // settle has no steps, and tracks are admitted meanwhile.
  assign status_wanted = status_ready & ~((in_flight != 4'd0) & (last_event == status_event));
  assign admit = issue_edge & head_valid & ~for_filling & for_gating & gate_seen & ~current_busy & room & ~other_in_flight
               & ~(status_wanted & status_settled);
  assign late_return = issue_edge & head_valid & ~for_filling & ~for_gating & room;
  assign status_taken = issue_edge & status_wanted & status_settled & room & ~late_return;

  assign issue_valid = current_busy | admit;
  assign issue_first = ~current_busy;
  assign issue_layer = current_busy ? current_layer : 3'd0;
  assign issue_event = current_busy ? current_event : head_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 4'd0;
      last_event <= 4'd0;
      admit_count <= 5'd0;
    end else begin
      if (admit) begin
        in_flight <= in_flight + 4'd1;
        last_event <= head_event;
        admit_count <= admit_index + 5'd1;
      end else if (result_push) begin
        in_flight <= in_flight - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 12; slot++) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
      end else if (issue_edge & (issue_slot == 4'(slot))) begin
        slot_busy[slot] <= current_busy ? (current_layer != 3'd7) : admit;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 12; slot++) begin
      if (issue_edge & (issue_slot == 4'(slot))) begin
        if (current_busy) begin
          slot_layer[slot] <= current_layer + 3'd1;
        end else if (admit) begin
          slot_layer[slot] <= 3'd1;
          slot_event[slot] <= head_event;
          slot_index[slot] <= admit_index;
        end
      end
    end
  end

  // CONTEXT SRAM
  // Odd edges set up the read of the next issuing slot, even edges the
  // write of the step at edge 22. A last step writes nothing.
  always_ff @(posedge clk) begin
    if (reset) begin
      context_enable <= 1'b0;
    end else if (issue_edge) begin
      context_enable <= step20_valid & (step20_layer != 3'd7);
    end else begin
      context_enable <= current_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_edge) begin
      context_write <= 1'b1;
      context_address <= {write_event[0], write_index};
    end else begin
      context_write <= 1'b0;
      context_address <= {current_event[0], current_index};
    end
  end

endmodule
