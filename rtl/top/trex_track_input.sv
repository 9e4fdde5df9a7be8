// Track input buffer, configuration decoder and the registered configuration bus.
module trex_track_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,     // rst_n sampled low, until the logic leaves reset

  input  logic        trk_in_valid,
  input  logic [95:0] trk_in_data,
  output logic        trk_in_ready,

  output logic        trk_valid,
  output logic [75:0] trk_data,
  input  logic        trk_credit,

  output logic        cfg_valid,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_data,
  output logic [3:0]  cfg_bank_valid
);

  localparam logic [1:0] TYPE_TRACK = 2'b00;
  localparam logic [1:0] TYPE_CONFIG = 2'b01;
  localparam logic [2:0] CUT_KIND = 3'b011;

  // INPUT BUFFER
  // Tracks alone wait here, entry 0 at the head. A free entry samples the port in
  // every cycle, so the late trk_in_valid moves only the count.
  logic        arriving_track;
  logic        arriving_config;
  logic [75:0] entries [2];
  logic [75:0] arriving;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [75:0] head;

  assign arriving_track = trk_in_data[95:94] == TYPE_TRACK;
  assign arriving_config = trk_in_data[95:94] == TYPE_CONFIG;
  assign arriving = {trk_in_data[91:80], trk_in_data[63:0]};
  assign push = trk_in_valid && trk_in_ready && arriving_track;
  assign head = entries[0];
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (pop || count == 2'd0) begin
      entries[0] <= count == 2'd2 ? entries[1] : arriving;
    end
    if (pop || count != 2'd2) begin
      entries[1] <= arriving;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // A reset stops the port from the first edge that samples rst_n low, ahead of
  // the reset of the logic, so that no word is taken while it is being reset.
  // Waiting tracks hold back tracks only: a packet that the port refused is still
  // offered in the next cycle, since the sender holds valid and data until the
  // transfer, so ready rises for it while the buffer is full.
  logic packet_held;

  assign packet_held = trk_in_valid && !trk_in_ready && arriving_config;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      trk_in_ready <= 1'b0;
    end else begin
      trk_in_ready <= count_next != 2'd2 || packet_held;
    end
  end

  // TRACK CREDITS
  logic [1:0] credits;

  assign pop = count != 2'd0 && credits != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + {1'b0, trk_credit} - {1'b0, pop};
    end
  end

  // TRACK REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    trk_data <= head;
  end

  // CONFIGURATION BUS
  // A packet passes the waiting tracks and goes straight to the bus, so that it is
  // in the register set 3 edges after it is taken. Types 10 and 11 are taken and
  // dropped.
  logic        packet_valid;
  logic [21:0] packet;

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= trk_in_valid && trk_in_ready && arriving_config;
    end
  end

  always_ff @(posedge clk) begin
    packet <= trk_in_data[21:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
      cfg_bank_valid <= 4'b0000;
    end else begin
      cfg_valid <= packet_valid;
      for (int bank = 0; bank < 4; bank++) begin
        cfg_bank_valid[bank] <= packet_valid && packet[21:19] == CUT_KIND && packet[18:17] == bank[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= packet[21:16];
    cfg_data <= packet[15:0];
  end

endmodule
