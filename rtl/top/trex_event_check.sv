// Check of the hit_evt spacing against the 432-cycle event period.
module trex_event_check (
  input  logic       clk,
  input  logic       reset,
  input  logic       pulse,
  output logic [3:0] early_count,
  output logic [3:0] missing_count
);

  localparam logic [8:0] EARLY_BELOW = 9'd424;
  localparam logic [8:0] MISSING_AT = 9'd440;
  localparam logic [8:0] PERIOD = 9'd432;

  // A pulse loads 1, so the count equals the spacing in cycles at the next pulse.
  logic [8:0] since_pulse;
  logic       started;
  logic       overdue;      // a missing pulse was counted since the last one

  logic early;
  logic missing;

  assign early = pulse && started && !overdue && since_pulse < EARLY_BELOW;
  assign missing = !pulse && started && since_pulse == MISSING_AT;

  // SPACING
  always_ff @(posedge clk) begin
    if (reset) begin
      since_pulse <= 9'd0;
      started <= 1'b0;
      overdue <= 1'b0;
    end else if (pulse) begin
      since_pulse <= 9'd1;
      started <= 1'b1;
      overdue <= 1'b0;
    end else if (missing) begin
      // Wind back one period so the next miss is counted 432 cycles later.
      since_pulse <= MISSING_AT - PERIOD + 9'd1;
      overdue <= 1'b1;
    end else if (started) begin
      since_pulse <= since_pulse + 9'd1;
    end
  end

  // SATURATING COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      early_count <= 4'd0;
      missing_count <= 4'd0;
    end else begin
      if (early && early_count != 4'hf) begin
        early_count <= early_count + 4'd1;
      end
      if (missing && missing_count != 4'hf) begin
        missing_count <= missing_count + 4'd1;
      end
    end
  end

endmodule
