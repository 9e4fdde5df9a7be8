// Track input buffer, configuration decoder and the registered configuration bus.
module trex_track_input (
  input  logic        clk,
  input  logic        reset,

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
  // Entry 0 is the head. An entry keeps the type and the fields that a track or a
  // packet uses. A free entry samples the port in every cycle, so the late
  // trk_in_valid moves only the count.
  logic [77:0] entries [2];
  logic [77:0] arriving;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        pop;
  logic [77:0] head;

  assign arriving = {trk_in_data[95:94], trk_in_data[91:80], trk_in_data[63:0]};
  assign push = trk_in_valid && trk_in_ready;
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
      trk_in_ready <= 1'b0;
    end else begin
      count <= count_next;
      trk_in_ready <= count_next != 2'd2;
    end
  end

  // DECODE
  logic       head_track;
  logic       head_config;
  logic [1:0] credits;
  logic       send_track;

  assign head_track = count != 2'd0 && head[77:76] == TYPE_TRACK;
  assign head_config = count != 2'd0 && head[77:76] == TYPE_CONFIG;
  assign send_track = head_track && credits != 2'd0;

  // Types 10 and 11 leave the buffer without effect.
  assign pop = count != 2'd0 && (!head_track || send_track);

  // TRACK CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + {1'b0, trk_credit} - {1'b0, send_track};
    end
  end

  // TRACK REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      trk_valid <= 1'b0;
    end else begin
      trk_valid <= send_track;
    end
  end

  always_ff @(posedge clk) begin
    trk_data <= head[75:0];
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid <= 1'b0;
      cfg_bank_valid <= 4'b0000;
    end else begin
      cfg_valid <= head_config;
      for (int bank = 0; bank < 4; bank++) begin
        cfg_bank_valid[bank] <= head_config && head[21:19] == CUT_KIND && head[18:17] == bank[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= head[21:16];
    cfg_data <= head[15:0];
  end

endmodule
