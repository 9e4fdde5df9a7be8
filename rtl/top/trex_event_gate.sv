// Fill-done masks by event and the gate pulse to the engine and the banks.
module trex_event_gate (
  input  logic            clk,
  input  logic            reset,
  input  logic            window_open,
  input  logic [3:0]      window_number,
  input  logic [3:0]      done_valid,
  input  logic [3:0][3:0] done_number,
  output logic            evt_gate,
  output logic [3:0]      evt_gate_num
);

  // Two events can be closing at once after a doubled hit_evt, so every event number
  // keeps its own mask of the banks that have written it.
  logic [3:0]  done_mask [16];
  logic [15:0] gated;       // pulse sent since the window opened
  logic [15:0] complete;
  logic [15:0] selected;
  logic [3:0]  selected_number;

  always_comb begin
    for (int event_index = 0; event_index < 16; event_index++) begin
      complete[event_index] = done_mask[event_index] == 4'b1111 && !gated[event_index];
    end
  end

  // LOWEST COMPLETE EVENT
  always_comb begin
    selected = 16'd0;
    selected_number = 4'd0;
    for (int event_index = 15; event_index >= 0; event_index--) begin
      if (complete[event_index]) begin
        selected = 16'd1 << event_index;
        selected_number = event_index[3:0];
      end
    end
  end

  // MASKS
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int event_index = 0; event_index < 16; event_index++) begin
        done_mask[event_index] <= 4'b0000;
      end
    end else begin
      for (int event_index = 0; event_index < 16; event_index++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (window_open && window_number == event_index[3:0]) begin
            done_mask[event_index][bank] <= 1'b0;
          end else if (done_valid[bank] && done_number[bank] == event_index[3:0]) begin
            done_mask[event_index][bank] <= 1'b1;
          end
        end
      end
    end
  end

  // An event is gated once a window, even where a bank reports it again.
  always_ff @(posedge clk) begin
    if (reset) begin
      gated <= 16'd0;
    end else begin
      for (int event_index = 0; event_index < 16; event_index++) begin
        if (window_open && window_number == event_index[3:0]) begin
          gated[event_index] <= 1'b0;
        end else if (selected[event_index]) begin
          gated[event_index] <= 1'b1;
        end
      end
    end
  end

  // GATE PULSE
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_gate <= 1'b0;
    end else begin
      evt_gate <= complete != 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    evt_gate_num <= selected_number;
  end

endmodule
