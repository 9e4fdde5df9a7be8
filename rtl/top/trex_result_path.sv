// Result buffer toward res_out, with the completion of event status records.
module trex_result_path (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,     // rst_n sampled low, until the logic leaves reset

  input  logic        res_valid,
  input  logic [95:0] res_data,
  output logic        res_credit,

  output logic [3:0]  read_number,
  input  logic [11:0] read_received,
  input  logic [11:0] read_crossbar,
  input  logic [9:0]  read_late,
  input  logic [11:0] read_full,
  input  logic [7:0]  read_gate,
  input  logic [3:0]  early_count,
  input  logic [3:0]  missing_count,

  output logic        res_out_valid,
  output logic [95:0] res_out_data,
  input  logic        res_out_ready
);

  // COUNTER READ
  logic        arrival_valid;
  logic [95:0] arrival_record;
  logic [11:0] arrival_received;
  logic [11:0] arrival_crossbar;
  logic [9:0]  arrival_late;
  logic [11:0] arrival_full;
  logic [7:0]  arrival_gate;

  assign read_number = res_data[93:90];

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_record <= res_data;
    arrival_received <= read_received;
    arrival_crossbar <= read_crossbar;
    arrival_late <= read_late;
    arrival_full <= read_full;
    arrival_gate <= read_gate;
  end

  // STATUS COMPLETION
  logic [12:0] crossbar_total;
  logic [11:0] crossbar_field;
  logic [95:0] completed;

  assign crossbar_total = {1'b0, arrival_crossbar} + {3'd0, arrival_late};
  assign crossbar_field = crossbar_total[12] ? 12'hfff : crossbar_total[11:0];

  always_comb begin
    completed = arrival_record;
    if (arrival_record[95:94] == 2'b11) begin
      completed[89:78] = arrival_received;
      completed[77:66] = crossbar_field;
      completed[65:54] = arrival_full;
      completed[47:44] = early_count;
      completed[43:40] = missing_count;
      completed[11:4] = arrival_gate;
    end
  end

  // RESULT BUFFER
  // Four entries match the engine's four credits, so a push always finds room.
  logic [95:0] entries [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        load;

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      entries[write_pointer] <= completed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {1'b0, arrival_valid};
      read_pointer <= read_pointer + {1'b0, load};
      count <= count + {2'b00, arrival_valid} - {2'b00, load};
    end
  end

  // OUTPUT SLOTS
  // res_out_ready arrives late in the cycle, so it steers only the slot valids and the
  // select. The data registers load from registered state alone: a slot emptied by a
  // transfer refills one edge later, while the other slot is sent.
  logic [1:0]  slot_valid;
  logic [1:0]  slot_valid_next;
  logic [95:0] slot_data [2];
  logic        slot_select;           // the slot on res_out
  logic        slot_select_next;
  logic        load_slot;             // the slot that loads next
  logic        transfer;

  assign load = count != 3'd0 && !slot_valid[load_slot];
  assign transfer = res_out_valid && res_out_ready;
  assign slot_select_next = slot_select ^ transfer;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_valid_next[slot] = (load && load_slot == 1'(slot)) || (slot_valid[slot] && !(transfer && slot_select == 1'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      slot_data[load_slot] <= entries[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 2'b00;
      slot_select <= 1'b0;
      load_slot <= 1'b0;
      res_credit <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_select <= slot_select_next;
      load_slot <= load_slot ^ load;
      res_credit <= load;
    end
  end

  // The port stops at the first edge that samples rst_n low, ahead of the reset of
  // the slots, so that no record is taken while they are being reset.
  always_ff @(posedge clk) begin
    if (port_reset) begin
      res_out_valid <= 1'b0;
    end else begin
      res_out_valid <= slot_valid_next[slot_select_next];
    end
  end

  assign res_out_data = slot_data[slot_select];

endmodule
