// Two-entry queue of seeds from the top, with the seed register at its head.
module trex_engine_seed_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        trk_valid,
  input  logic [75:0] trk_data,
  output logic        trk_credit,
  input  logic        taken,          // the front seed is admitted or returned at this edge
  input  logic        late,           // the front seed is returned late at this edge
  input  logic        admitted,       // the head leaves, its first step has read it
  output logic        front_valid,
  output logic [75:0] front,
  output logic [75:0] head
);

  // The input register is the second entry and serves as the front while
  // the head is empty. A credit goes back when its seed is taken, so the top's
  // replacement can be admitted four edges later.
  logic        head_valid;
  logic        tail_valid;
  logic [75:0] tail;
  logic        head_stays;
  logic        tail_stays;
  logic        advance;

  assign front_valid = head_valid | tail_valid;
  assign front = head_valid ? head : tail;
  assign head_stays = head_valid & ~admitted & ~late;
  assign tail_stays = tail_valid & ~(late & ~head_valid);
  assign advance = tail_stays & ~head_stays;

  // A free input register samples the port, so the late trk_valid only sets its valid bit.
  always_ff @(posedge clk) begin
    if (~tail_stays | advance) begin
      tail <= trk_data;
    end
    if (advance) begin
      head <= tail;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      trk_credit <= 1'b0;
    end else begin
      head_valid <= head_stays | advance;
      tail_valid <= trk_valid | (tail_stays & ~advance);
      trk_credit <= taken;
    end
  end

endmodule
