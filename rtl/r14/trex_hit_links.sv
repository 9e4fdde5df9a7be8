// Hit link receivers, event tagging, link queues and the fill ports of the four banks.
// Release 1.4's copy of rtl/top/trex_hit_links.sv: the valid registers drop masked hits
// (doc/interface.rst, "Hit word"). rtl/r14/trex_hit_links.diff is the whole difference.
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
  output logic             evt_open,
  output logic [3:0]       evt_open_num,
  output logic             window_open,      // a hit_evt pulse takes effect
  output logic [3:0]       window_number,    // event of the hits received this cycle
  output logic [2:0]       received_count,
  output logic [2:0]       overflow_count    // hits dropped at full link queues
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
      // Release 1.4: a masked hit (bit 28 set) is dropped, as if the link had been idle.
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

  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      current_event <= 4'd0;
    end else if (pulse) begin
      started <= 1'b1;
      current_event <= pulse_number;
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

  // LINK QUEUES
  logic [3:0]       taken;
  logic [3:0]       accepted;
  logic [3:0]       overflow;
  logic [3:0]       pop;
  logic [3:0]       head_valid;
  logic [3:0][36:0] head_data;
  logic [3:0]       full;

  // Hits before the first hit_evt after reset belong to no event and are not counted.
  assign taken = link_valid & {4{pulse || started}};
  assign accepted = taken & ~full;
  assign overflow = taken & ~accepted;

  for (genvar link = 0; link < 4; link++) begin : g_link
    trex_link_queue u_queue (
      .clk        (clk),
      .reset      (reset),
      .push       (accepted[link]),
      .push_data  ({window_number, link_hit[link]}),
      .pop        (pop[link]),
      .head_valid (head_valid[link]),
      .head_data  (head_data[link]),
      .full       (full[link])
    );
  end

  // DROP AND RECEIVE COUNTS
  always_comb begin
    received_count = 3'd0;
    overflow_count = 3'd0;
    for (int link = 0; link < 4; link++) begin
      received_count = received_count + {2'b00, taken[link]};
      overflow_count = overflow_count + {2'b00, overflow[link]};
    end
  end

  // LAYER ROUTER
  // Each queued hit keeps the event of the window that took it, so hits of a closed
  // window drain to the banks behind its evt_open; the bank counts them against the
  // closing event's budget of 15. The bank of a hit is decoded before its queue, to
  // keep the arbiters short.
  logic [3:0][3:0]  request;
  logic [3:0][3:0]  grant;
  logic [3:0]       head_layer;
  logic [3:0][3:0]  head_event;
  logic [3:0][13:0] head_x;
  logic [3:0][13:0] head_y;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      head_event[link] = head_data[link][36:33];
      head_layer[link] = head_data[link][28];
      head_x[link] = head_data[link][27:14];
      head_y[link] = head_data[link][13:0];
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int link = 0; link < 4; link++) begin
        request[bank][link] = head_valid[link] && head_data[link][29 + bank];
      end
    end
  end

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      pop[link] = grant[0][link] || grant[1][link] || grant[2][link] || grant[3][link];
    end
  end

  // FILL PORTS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    trex_fill_port u_fill (
      .clk          (clk),
      .reset        (reset),
      .request      (request[bank]),
      .head_layer   (head_layer),
      .head_x       (head_x),
      .head_y       (head_y),
      .head_event   (head_event),
      .fill_credit  (fill_credit[bank]),
      .grant        (grant[bank]),
      .fill_valid   (fill_valid[bank]),
      .fill_layer   (fill_layer[bank]),
      .fill_x       (fill_x[bank]),
      .fill_y       (fill_y[bank]),
      .fill_evt     (fill_evt[bank])
    );
  end

endmodule
