// Result queue toward the top, sent on credits.
module trex_engine_result_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [95:0] record,
  output logic [4:0]  queued,
  output logic        res_valid,
  output logic [95:0] res_data,
  input  logic        res_credit     // input register
);

  // Every record has zeros in bits [73:64] (doc/interface.rst), so an entry
  // keeps the other 86 bits and the zeros are put back on the way out.
  logic [85:0] entry [16];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [2:0]  credits;
  logic        send;

  assign send = (queued != 5'd0) & (credits != 3'd0);

  // Each entry has its own clock gate in place of a write enable.
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic entry_clk;

    trex_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == 4'(index))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [85:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= {record[95:74], record[63:0]};
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= {entry[read_pointer][85:64], 10'd0, entry[read_pointer][63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      queued <= 5'd0;
      credits <= 3'd4;
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 4'd1;
      end
      queued <= queued + 5'(push) - 5'(send);
      credits <= credits + 3'(res_credit) - 3'(send);
      res_valid <= send;
    end
  end

endmodule
