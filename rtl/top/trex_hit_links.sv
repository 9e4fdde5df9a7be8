// Hit link receivers, event tagging and the queued fill ports of the four banks.
module trex_hit_links (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       hit_valid,
  input  logic [3:0][31:0] hit_data,
  input  logic             hit_evt,
  input  logic [3:0]       hit_evt_num,
  input  logic [3:0][1:0]  fill_credit,
  output logic [3:0]       fill_valid,
  output logic [3:0]       fill_layer,
  output logic [3:0][13:0] fill_x,
  output logic [3:0][13:0] fill_y,
  output logic [3:0][3:0]  fill_evt,
  output logic [3:0]       fill_hold,
  output logic             evt_open,
  output logic [3:0]       evt_open_num,
  output logic             window_open,      // a hit_evt pulse takes effect
  output logic [3:0]       window_number,    // event of the hits received this cycle
  output logic [2:0]       received_count,
  output logic [2:0]       overflow_count,   // hits dropped at full bank queues
  output logic [5:0]       stale_old_count,  // queued hits dropped at a pulse, of two events
  output logic [3:0]       stale_old_number,
  output logic [5:0]       stale_new_count,
  output logic [3:0]       stale_new_number
);

  // INPUT REGISTERS
  logic [3:0]       link_valid;
  logic [3:0][32:0] link_hit;      // bank (one-hot), local layer, x, y
  logic             pulse;
  logic [3:0]       pulse_number;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 4'b0000;
      pulse <= 1'b0;
    end else begin
      // A masked hit (bit 28) is dropped, as if the link had been idle
      link_valid <= hit_valid & ~{hit_data[3][28], hit_data[2][28], hit_data[1][28], hit_data[0][28]};
      pulse <= hit_evt;
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < 4; link++) begin
      link_hit[link] <= {4'b0001 << hit_data[link][31:30], hit_data[link][29], hit_data[link][27:0]};
    end
    pulse_number <= hit_evt_num;
  end

  // EVENT STATE
  logic       started;
  logic [3:0] current_event;
  logic [3:0] closing_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      current_event <= 4'd0;
      closing_event <= 4'd0;
    end else if (pulse) begin
      started <= 1'b1;
      current_event <= pulse_number;
      closing_event <= current_event;
    end
  end

  assign window_open = pulse;
  assign window_number = pulse ? pulse_number : current_event;

  // EVENT DISTRIBUTION
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_open <= 1'b0;
    end else begin
      evt_open <= pulse;
    end
  end

  always_ff @(posedge clk) begin
    evt_open_num <= pulse_number;
  end

  // BANK QUEUES
  // Each bank queues the hits taken for it in the order taken, edge first and link
  // number second, and each queued hit keeps the event of the window that took it.
  // Hits of a closed window drain to the bank behind its evt_open, and fill_hold tells
  // the bank that more of them are queued. A pulse that repeats the parity of the
  // filling event reopens its buffer in every bank, so its queued hits go too.
  logic [3:0]      taken;
  logic            reopen;
  logic [3:0][3:0] overflow;
  logic [3:0][3:0] stale_old;
  logic [3:0][3:0] stale_new;

  // Hits before the first hit_evt after reset belong to no event and are not counted.
  assign taken = link_valid & {4{pulse || started}};
  assign reopen = started && pulse_number[0] == current_event[0];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]       push;
    logic [3:0][32:0] push_data;

    always_comb begin
      for (int link = 0; link < 4; link++) begin
        push[link] = taken[link] && link_hit[link][29 + bank];
        push_data[link] = {window_number, link_hit[link][28:0]};
      end
    end

    trex_fill_port u_fill (
      .clk         (clk),
      .reset       (reset),
      .push        (push),
      .push_data   (push_data),
      .pulse       (pulse),
      .reopen      (reopen),
      .fill_credit (fill_credit[bank]),
      .overflow    (overflow[bank]),
      .stale_old   (stale_old[bank]),
      .stale_new   (stale_new[bank]),
      .fill_valid  (fill_valid[bank]),
      .fill_layer  (fill_layer[bank]),
      .fill_x      (fill_x[bank]),
      .fill_y      (fill_y[bank]),
      .fill_evt    (fill_evt[bank]),
      .fill_hold   (fill_hold[bank])
    );
  end

  // DROP AND RECEIVE COUNTS
  always_comb begin
    received_count = 3'd0;
    overflow_count = 3'd0;
    stale_old_count = 6'd0;
    stale_new_count = 6'd0;
    for (int link = 0; link < 4; link++) begin
      received_count = received_count + {2'b00, taken[link]};
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int link = 0; link < 4; link++) begin
        overflow_count = overflow_count + {2'b00, overflow[bank][link]};
      end
      stale_old_count = stale_old_count + {2'b00, stale_old[bank]};
      stale_new_count = stale_new_count + {2'b00, stale_new[bank]};
    end
  end

  assign stale_old_number = closing_event;
  assign stale_new_number = current_event;

endmodule
