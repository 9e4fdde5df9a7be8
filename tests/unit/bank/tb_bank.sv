// Replays one generated case on the bank and compares every output port in every cycle.
module tb_bank;

  parameter int COMPARATORS = 4;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORTS = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fill_valid = 1'b0;
  logic        fill_layer;
  logic [13:0] fill_x;
  logic [13:0] fill_y;
  logic [3:0]  fill_evt;
  logic        fill_hold;
  logic [1:0]  fill_credit;
  logic [1:0]  fill_full;
  logic [1:0]  fill_full_parity;
  logic        cfg_valid = 1'b0;
  logic        cfg_layer;
  logic [15:0] cfg_data;
  logic        evt_open = 1'b0;
  logic [3:0]  evt_open_num;
  logic        evt_gate = 1'b0;
  logic [3:0]  evt_gate_num;
  logic        evt_done;
  logic [3:0]  evt_done_num;
  logic [7:0]  evt_drop_late;
  logic        req_valid = 1'b0;
  logic        req_layer;
  logic [15:0] req_x;
  logic [15:0] req_y;
  logic [15:0] req_sx;
  logic [15:0] req_sy;
  logic [3:0]  req_evt;
  logic [3:0]  req_tag;
  logic        rsp_valid;
  logic        rsp_stale;
  logic        rsp_found;
  logic [13:0] rsp_x;
  logic [13:0] rsp_y;
  logic [3:0]  rsp_tag;
  logic [1:0]  scan_out;

  trex_bank #(
    .COMPARATORS (COMPARATORS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fill_valid    (fill_valid),
    .fill_layer    (fill_layer),
    .fill_x        (fill_x),
    .fill_y        (fill_y),
    .fill_evt      (fill_evt),
    .fill_hold     (fill_hold),
    .fill_credit   (fill_credit),
    .fill_full     (fill_full),
    .fill_full_parity (fill_full_parity),
    .cfg_valid     (cfg_valid),
    .cfg_layer     (cfg_layer),
    .cfg_data      (cfg_data),
    .evt_open      (evt_open),
    .evt_open_num  (evt_open_num),
    .evt_gate      (evt_gate),
    .evt_gate_num  (evt_gate_num),
    .evt_done      (evt_done),
    .evt_done_num  (evt_done_num),
    .evt_drop_late (evt_drop_late),
    .req_valid     (req_valid),
    .req_layer     (req_layer),
    .req_x         (req_x),
    .req_y         (req_y),
    .req_sx        (req_sx),
    .req_sy        (req_sy),
    .req_evt       (req_evt),
    .req_tag       (req_tag),
    .rsp_valid     (rsp_valid),
    .rsp_stale     (rsp_stale),
    .rsp_found     (rsp_found),
    .rsp_x         (rsp_x),
    .rsp_y         (rsp_y),
    .rsp_tag       (rsp_tag),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  always #5 clk = !clk;

  logic [143:0] stimulus [MAX_CYCLES];
  logic [63:0]  expected [MAX_CYCLES];

  // A cycle runs from one rising edge to the next: inputs change just after
  // the edge and outputs are compared just before the next one.
  initial begin
    string       folder;
    int          file;
    int          cycles;
    int          mismatches;
    int          responses;
    int          founds;
    int          reports;
    logic        check;
    logic [53:0] wanted;
    logic [53:0] seen;

    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    file = $fopen({folder, "/cycles"}, "r");
    if (file == 0 || $fscanf(file, "%d", cycles) != 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "cannot read the cycle count of %s", folder);
    end
    $fclose(file);
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycles - 1);

    mismatches = 0;
    responses = 0;
    founds = 0;
    reports = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      {rst_n, fill_valid, fill_layer, fill_x, fill_y, fill_evt, fill_hold, cfg_valid, cfg_layer, cfg_data,
       evt_open, evt_open_num, evt_gate, evt_gate_num, req_valid, req_layer, req_x, req_y,
       req_sx, req_sy, req_evt, req_tag} = stimulus[cycle][137:0];
      #7;
      {check, wanted} = expected[cycle][54:0];
      seen = {fill_credit, fill_full, fill_full_parity, evt_done, evt_done_num, evt_drop_late,
              rsp_valid, rsp_stale, rsp_found, rsp_x, rsp_y, rsp_tag};
      if (check && (seen !== wanted)) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("cycle %0d: credit %b/%b full %b/%b parity %b/%b done %b/%b num %0d/%0d late %0d/%0d", cycle,
                   seen[53:52], wanted[53:52], seen[51:50], wanted[51:50], seen[49:48], wanted[49:48],
                   seen[47], wanted[47], seen[46:43], wanted[46:43], seen[42:35], wanted[42:35]);
          $display("          rsp valid %b/%b stale %b/%b found %b/%b x %0d/%0d y %0d/%0d tag %0d/%0d",
                   seen[34], wanted[34], seen[33], wanted[33], seen[32], wanted[32],
                   seen[31:18], wanted[31:18], seen[17:4], wanted[17:4], seen[3:0], wanted[3:0]);
        end
      end
      responses += int'(check & wanted[34]);
      founds += int'(check & wanted[34] & wanted[32]);
      reports += int'(check & wanted[47]);
      if (scan_out !== 2'b00) begin
        mismatches++;
      end
    end

    // A case that compared no response and no report checked nothing.
    if (mismatches == 0 && (responses + reports) > 0) begin
      $display("CASE %s PASS cycles %0d responses %0d found %0d reports %0d", folder, cycles, responses, founds, reports);
    end else begin
      $display("CASE %s FAIL mismatches %0d cycles %0d responses %0d reports %0d", folder, mismatches, cycles, responses, reports);
    end
    $finish;
  end

endmodule
