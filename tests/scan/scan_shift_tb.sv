// Scan shift check of a final netlist: patterns through every chain with scan_en held high.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CHAINS = 16;
  localparam int MARGIN = 8;  // bits beyond the longest chain in each phase
  localparam real PERIOD_NS = 10.0;  // shift clock, 100 MHz

  logic                  clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int chains;
  int length [MAX_CHAINS];
  int invert [MAX_CHAINS];
  int longest;
  int phase_bits;
  int stream_bits;

  // PATTERN
  // Three phases, each longer than the longest chain: alternating bits, a single one in
  // zeros and a single zero in ones. The phase and the lone bit's place depend on the
  // chain, so two chains of equal length that were swapped show a mismatch.
  function automatic logic pattern(int chain, int position);
    int phase;
    int offset;
    if (position < 0 || position >= stream_bits) begin
      return 1'b0;
    end
    phase = position / phase_bits;
    offset = position % phase_bits;
    case (phase)
      0: return logic'((offset + chain) % 2);
      1: return logic'(offset == chain + 1);
      default: return logic'(offset != chain + 1);
    endcase
  endfunction

  // CHAIN TABLE
  task automatic read_table();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_invert;
    int fields;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    chains = 0;
    longest = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", index, chain_length, chain_invert);
      if (fields <= 0) begin
        break;
      end
      if (fields != 3 || index != chains || index >= MAX_CHAINS || chain_length < 1) begin
        $fatal(1, "SCAN FAIL: bad line %0d in %s", chains + 1, path);
      end
      length[index] = chain_length;
      invert[index] = chain_invert;
      if (chain_length > longest) begin
        longest = chain_length;
      end
      chains++;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "SCAN FAIL: no chain in %s", path);
    end
  endtask

  // SHIFT AND CHECK
  // Bit k enters before rising edge k, so after edge n the last flop of a chain of
  // length L holds bit n - L + 1, inverted by the chain's parity.
  int checked [MAX_CHAINS];
  int matched [MAX_CHAINS];
  int unknown [MAX_CHAINS];
  int first_miss [MAX_CHAINS];

  initial begin
    int cycles;
    int failures;
    logic expected;

    read_table();
    phase_bits = longest + MARGIN;
    stream_bits = 3 * phase_bits;
    cycles = stream_bits + longest;
    for (int chain = 0; chain < chains; chain++) begin
      first_miss[chain] = -1;
      $display("chain %0d: %0d flops, %s", chain, length[chain], invert[chain] ? "inverting" : "not inverting");
    end

    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern(chain, edge_index);
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      for (int chain = 0; chain < chains; chain++) begin
        if (edge_index < length[chain] - 1) begin
          continue;
        end
        expected = pattern(chain, edge_index - length[chain] + 1) ^ logic'(invert[chain]);
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] === expected) begin
          matched[chain]++;
        end
        if (scan_out[chain] !== expected && first_miss[chain] < 0) begin
          first_miss[chain] = edge_index;
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < chains; chain++) begin
      if (matched[chain] == checked[chain]) begin
        $display("chain %0d: %0d bits checked, all match", chain, checked[chain]);
      end else begin
        failures++;
        $display("chain %0d: %0d of %0d bits mismatch (%0d unknown), the first after edge %0d%s",
                 chain, checked[chain] - matched[chain], checked[chain], unknown[chain],
                 first_miss[chain], matched[chain] == 0 ? ", the pattern never shows" : "");
      end
    end
    if (failures > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, chains);
    end
    $display("SCAN PASS: %0d chains, %0d cycles", chains, cycles);
    $finish;
  end

endmodule
