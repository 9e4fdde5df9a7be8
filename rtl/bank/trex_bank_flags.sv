// Written flags of the 256 bins of both buffers of one layer.
module trex_bank_flags (
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic       set,
  input  logic       set_parity,
  input  logic [7:0] set_bin,
  input  logic [1:0] clear,          // per buffer, a fill starts
  input  logic [1:0] active,         // per buffer, filling or closing

  input  logic       fill_parity,
  input  logic [7:0] fill_bin,
  output logic       fill_written,

  input  logic       gate_parity,
  input  logic [7:0] gate_bin,
  output logic       gate_written
);

  logic [15:0] written [2][16];    // [buffer][row], a row is bin[7:4]

  // ROWS OF SIXTEEN BINS
  // Each row has its own clock gate, because a row changes only when one of
  // its bins is written or its buffer starts a fill.
  for (genvar parity = 0; parity < 2; parity++) begin : gen_buffer
    logic wipe;

    assign wipe = reset | clear[parity];

    for (genvar row = 0; row < 16; row++) begin : gen_row
      logic row_set;
      logic row_clk;

      assign row_set = set & (set_parity == parity[0]) & (set_bin[7:4] == row[3:0]);

      trex_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (wipe | row_set),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      logic [15:0] row_written;

      always_ff @(posedge row_clk) begin
        for (int column = 0; column < 16; column++) begin
          if (wipe) begin
            row_written[column] <= 1'b0;
          end else if (set_bin[3:0] == column[3:0]) begin
            row_written[column] <= 1'b1;
          end
        end
      end

      assign written[parity][row] = row_written;
    end
  end

  // LOOKUPS
  // The fill engine reads only buffers that fill or close and the gate only
  // closed ones, so each buffer needs one read port, steered by its state.
  logic [1:0] buffer_written;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (active[parity]) begin
        buffer_written[parity] = written[parity][fill_bin[7:4]][fill_bin[3:0]];
      end else begin
        buffer_written[parity] = written[parity][gate_bin[7:4]][gate_bin[3:0]];
      end
    end
  end

  assign fill_written = buffer_written[fill_parity];
  assign gate_written = buffer_written[gate_parity];

endmodule
