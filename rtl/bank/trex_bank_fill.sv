// Hit queue and read-modify-write fill engine of one layer.
module trex_bank_fill (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // HIT FROM THE FILL PORT REGISTER
  input  logic              push,
  input  logic              push_accept,       // its event fills or closes after this edge
  input  logic              push_parity,
  input  logic [13:0]       push_x,
  input  logic [13:0]       push_y,
  output logic              credit,

  // EVENT CONTROL
  input  logic [1:0]        filling,           // per buffer
  input  logic [1:0]        closing,
  input  logic              budget_load,
  input  logic [1:0]        kill,              // drop the queued hits of that buffer
  input  logic [1:0]        cancel,            // drop its pending write too
  input  logic [1:0]        clear,
  output logic [1:0][4:0]   queued,            // live hits in the queue, per buffer
  output logic [1:0]        in_flight,
  output logic              budget_empty,
  output logic              drop_late,
  output logic              drop_full,
  output logic              drop_full_parity,

  // BUFFER PORTS
  output logic [1:0]        sram_enable,
  output logic              sram_write,
  output logic [7:0]        sram_address,
  output logic [127:0]      sram_write_data,
  input  logic [1:0][127:0] sram_read_data,

  // WRITTEN FLAG LOOKUP FOR THE GATE
  input  logic              gate_parity,
  input  logic [7:0]        gate_bin,
  output logic              gate_written
);

  // QUEUE STORAGE
  // An entry keeps only the buffer parity of its event, since a hit is
  // queued live only while its event owns that buffer, and every change of
  // owner kills the live hits of that parity.
  logic [13:0] entry_x      [16];
  logic [13:0] entry_y      [16];
  logic        entry_parity [16];
  logic [15:0] entry_live;
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;

  for (genvar entry = 0; entry < 16; entry++) begin : gen_entry
    logic        entry_clk;
    logic [13:0] stored_x;
    logic [13:0] stored_y;
    logic        stored_parity;

    trex_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (reset | (push & (write_pointer[3:0] == entry[3:0]))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_x <= push_x;
      stored_y <= push_y;
      stored_parity <= push_parity;
    end

    assign entry_x[entry] = stored_x;
    assign entry_y[entry] = stored_y;
    assign entry_parity[entry] = stored_parity;
  end

  // HEAD OF QUEUE
  // A live head is written unless its buffer changes owner at this edge or
  // the closing event has used its budget. The bin is read at the pop edge,
  // so a pop that needs the engine waits while a write is pending.
  logic        queue_empty;
  logic        head_live;
  logic        head_parity;
  logic [13:0] head_x;
  logic [13:0] head_y;
  logic        head_closing;
  logic        head_killed;
  logic        head_over_budget;
  logic        head_needs_engine;
  logic        pop;
  logic        pop_engine;
  logic [3:0]  budget;
  logic        merge_valid;

  assign queue_empty = write_pointer == read_pointer;
  assign head_live = entry_live[read_pointer[3:0]];
  assign head_parity = entry_parity[read_pointer[3:0]];
  assign head_x = entry_x[read_pointer[3:0]];
  assign head_y = entry_y[read_pointer[3:0]];
  assign head_closing = closing[head_parity];
  assign head_killed = kill[head_parity];
  assign head_over_budget = head_live & head_closing & (budget == 4'd0);
  assign head_needs_engine = head_live & !head_killed & !head_over_budget;
  assign pop = !queue_empty & (!head_needs_engine | !merge_valid);
  assign pop_engine = pop & head_needs_engine;

  // QUEUE CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      entry_live <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      for (int entry = 0; entry < 16; entry++) begin
        if (push & (write_pointer[3:0] == entry[3:0])) begin
          entry_live[entry] <= push_accept;
        end else if (pop & (read_pointer[3:0] == entry[3:0])) begin
          entry_live[entry] <= 1'b0;
        end else if (kill[entry_parity[entry]]) begin
          entry_live[entry] <= 1'b0;
        end
      end
      credit <= pop;
    end
  end

  // LIVE HITS PER BUFFER
  for (genvar parity = 0; parity < 2; parity++) begin : gen_count
    logic added;
    logic removed;

    assign added = push & push_accept & (push_parity == parity[0]);
    assign removed = pop & head_live & (head_parity == parity[0]);

    always_ff @(posedge clk) begin
      if (reset) begin
        queued[parity] <= '0;
      end else if (kill[parity]) begin
        queued[parity] <= {4'd0, added};
      end else if (added != removed) begin
        queued[parity] <= added ? queued[parity] + 5'd1 : queued[parity] - 5'd1;
      end
    end
  end

  // CLOSE BUDGET
  // A hit of the filling event taken at the open edge is the first of the
  // fifteen that its close keeps.
  always_ff @(posedge clk) begin
    if (reset) begin
      budget <= '0;
    end else if (budget_load) begin
      budget <= (pop_engine & filling[head_parity]) ? 4'd14 : 4'd15;
    end else if (pop_engine & head_closing) begin
      budget <= budget - 4'd1;
    end
  end

  assign budget_empty = budget == 4'd0;
  assign drop_late = pop & head_over_budget & !head_killed;

  // MERGE AND WRITE STAGE
  logic         merge_parity;
  logic [13:0]  merge_x;
  logic [13:0]  merge_y;
  logic         merge_written;
  logic [127:0] old_word;
  logic [2:0]   old_count;
  logic         merge_cancel;
  logic         merge_store;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= pop_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_engine) begin
      merge_parity <= head_parity;
      merge_x <= head_x;
      merge_y <= head_y;
    end
  end

  // The merged hit's flag is read in the merge cycle, from the merge registers, and equals
  // the flag at its pop: no merge is in flight at a pop, so none sets a flag at that edge,
  // and a buffer is cleared only by an open that kills the live hits of its parity at the
  // head, which then take no engine.
  assign old_word = sram_read_data[merge_parity];
  assign old_count = merge_written ? old_word[114:112] : 3'd0;
  assign merge_cancel = cancel[merge_parity];
  assign merge_store = merge_valid & !old_count[2] & !merge_cancel;
  assign drop_full = merge_valid & old_count[2] & !merge_cancel;
  assign drop_full_parity = merge_parity;

  // A new hit goes into the slot after the stored ones, and a word whose
  // flag is clear counts as empty whatever the SRAM still holds.
  always_comb begin
    sram_write_data = '0;
    sram_write_data[114:112] = old_count + 3'd1;
    for (int slot = 0; slot < 4; slot++) begin
      if (old_count == slot[2:0]) begin
        sram_write_data[28 * slot +: 28] = {merge_x, merge_y};
      end else if (slot[2:0] < old_count) begin
        sram_write_data[28 * slot +: 28] = old_word[28 * slot +: 28];
      end
    end
  end

  // BUFFER PORTS
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      sram_enable[parity] = (pop_engine & (head_parity == parity[0])) | (merge_store & (merge_parity == parity[0]));
      in_flight[parity] = merge_valid & (merge_parity == parity[0]);
    end
  end

  assign sram_write = merge_valid;
  assign sram_address = merge_valid ? {merge_x[13:10], merge_y[13:10]} : {head_x[13:10], head_y[13:10]};

  // WRITTEN FLAGS
  trex_bank_flags u_flags (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .set          (merge_store),
    .set_parity   (merge_parity),
    .set_bin      ({merge_x[13:10], merge_y[13:10]}),
    .clear        (clear),
    .active       (filling | closing),
    .fill_parity  (merge_parity),
    .fill_bin     ({merge_x[13:10], merge_y[13:10]}),
    .fill_written (merge_written),
    .gate_parity  (gate_parity),
    .gate_bin     (gate_bin),
    .gate_written (gate_written)
  );

endmodule
