// Four-state check that no control output of any level is unknown once reset has acted.
module trex_reset_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       hit_valid = 4'b0000;
  logic [3:0][31:0] hit_data = '0;
  logic             hit_evt = 1'b0;
  logic [3:0]       hit_evt_num = 4'd0;
  logic             trk_in_valid = 1'b0;
  logic [95:0]      trk_in_data = '0;
  logic             trk_in_ready;
  logic             res_out_valid;
  logic [95:0]      res_out_data;
  logic             res_out_ready = 1'b1;
  logic             scan_en = 1'b0;
  logic [5:0]       scan_in = '0;
  logic [5:0]       scan_out;

  trex dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (hit_valid[0]),
    .hit1_valid    (hit_valid[1]),
    .hit2_valid    (hit_valid[2]),
    .hit3_valid    (hit_valid[3]),
    .hit0_data     (hit_data[0]),
    .hit1_data     (hit_data[1]),
    .hit2_data     (hit_data[2]),
    .hit3_data     (hit_data[3]),
    .hit_evt       (hit_evt),
    .hit_evt_num   (hit_evt_num),
    .trk_in_valid  (trk_in_valid),
    .trk_in_data   (trk_in_data),
    .trk_in_ready  (trk_in_ready),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ready (res_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #0.5 clk = ~clk;

  // CONTROL OUTPUTS
  // The top's handshakes and every partition's valid, credit and done outputs.
  logic [31:0] control;

  assign control = {
    trk_in_ready,
    res_out_valid,
    dut.u_engine.trk_credit,
    dut.u_engine.req_valid,
    dut.u_engine.res_valid,
    dut.u_bank0.rsp_valid, dut.u_bank0.evt_done, dut.u_bank0.fill_credit,
    dut.u_bank1.rsp_valid, dut.u_bank1.evt_done, dut.u_bank1.fill_credit,
    dut.u_bank2.rsp_valid, dut.u_bank2.evt_done, dut.u_bank2.fill_credit,
    dut.u_bank3.rsp_valid, dut.u_bank3.evt_done, dut.u_bank3.fill_credit,
    11'd0
  };

  int checked = 0;
  int errors = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (armed) begin
      checked++;
      if ($isunknown(control)) begin
        errors++;
        $error("control output unknown after reset: %b", control);
      end
      if (res_out_valid && $isunknown(res_out_data)) begin
        errors++;
        $error("res_out_data unknown while res_out_valid is high");
      end
    end
  end

  // STIMULUS
  // Reset for 8 cycles from an unknown start, then a window, a configuration packet,
  // a track and hits, and idle time for the result to leave.
  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    armed = 1'b1;

    hit_evt = 1'b1;
    hit_evt_num = 4'd1;
    @(negedge clk);
    hit_evt = 1'b0;

    trk_in_valid = 1'b1;
    trk_in_data = {2'b01, 72'd0, 6'h18, 16'h0900};
    @(negedge clk);
    while (!trk_in_ready) @(negedge clk);
    trk_in_data = {2'b00, 2'b00, 8'd7, 4'd1, 16'd0, 16'h4000, 16'h0010, 16'h4000, 16'hfff0};
    @(negedge clk);
    while (!trk_in_ready) @(negedge clk);
    trk_in_valid = 1'b0;

    for (int index = 0; index < 16; index++) begin
      hit_valid = 4'(1 << (index % 4));
      hit_data[index % 4] = {3'(index % 8), 1'b0, 14'h1000 + 14'(index), 14'h1000 + 14'(index)};
      @(negedge clk);
      hit_valid = 4'b0000;
      @(negedge clk);
    end

    repeat (400) @(negedge clk);
    hit_evt = 1'b1;
    hit_evt_num = 4'd2;
    @(negedge clk);
    hit_evt = 1'b0;
    repeat (500) @(negedge clk);

    $display("checked %0d cycles, %0d errors", checked, errors);
    if (checked < 900 || errors != 0) begin
      $error("RESET CHECK FAIL");
    end else begin
      $display("RESET CHECK PASS");
    end
    $finish;
  end

endmodule
