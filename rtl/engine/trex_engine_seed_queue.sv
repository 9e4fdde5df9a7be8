// Two-entry queue of seeds from the top, with the seed register at its head.
module trex_engine_seed_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        trk_valid,
  input  logic [75:0] trk_data,
  output logic        trk_credit,
  input  logic        pop,
  output logic        head_valid,
  output logic [75:0] head
);

  // The input register is the second entry. The top holds two credits, so
  // a new seed only comes while the head is empty or leaving.
  logic        tail_valid;
  logic [75:0] tail;
  logic        advance;

  assign advance = tail_valid & (~head_valid | pop);

  always_ff @(posedge clk) begin
    if (trk_valid) begin
      tail <= trk_data;
    end
    if (advance) begin
      head <= tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid <= 1'b0;
      head_valid <= 1'b0;
      trk_credit <= 1'b0;
    end else begin
      tail_valid <= trk_valid | (tail_valid & ~advance);
      head_valid <= advance | (head_valid & ~pop);
      trk_credit <= pop;
    end
  end

endmodule
