module tb_gate_stations;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             req_valid = 1'b0;
  logic [2:0]       req_layer = '0;
  logic [15:0]      req_x = '0;
  logic [15:0]      req_y = '0;
  logic [15:0]      req_sx = '0;
  logic [15:0]      req_sy = '0;
  logic [3:0]       req_evt = '0;
  logic [3:0]       req_tag = '0;
  logic [3:0]       bank_req_valid;
  logic             bank_req_layer;
  logic [15:0]      bank_req_x;
  logic [15:0]      bank_req_y;
  logic [15:0]      bank_req_sx;
  logic [15:0]      bank_req_sy;
  logic [3:0]       bank_req_evt;
  logic [3:0]       bank_req_tag;
  logic [3:0]       bank_rsp_valid = '0;
  logic [3:0]       bank_rsp_stale = '0;
  logic [3:0]       bank_rsp_found = '0;
  logic [3:0][13:0] bank_rsp_x = '0;
  logic [3:0][13:0] bank_rsp_y = '0;
  logic [3:0][3:0]  bank_rsp_tag = '0;
  logic             rsp_valid;
  logic             rsp_stale;
  logic             rsp_found;
  logic [13:0]      rsp_x;
  logic [13:0]      rsp_y;
  logic [3:0]       rsp_tag;

  always #5 clk = ~clk;

  trex_gate_stations dut (.*);

  int errors = 0;
  int checks = 0;
  int edge_number = 0;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL edge %0d: %s", edge_number, what);
    end
  endtask

  // BANK MODEL
  // A bank's port register takes a request at edge P, and its response register is
  // loaded at P + 9, as the bank port table gives. The model answers with the local
  // layer as the stale flag and tag bit 0 as the found flag, so both are traced.
  typedef struct {
    int         due;
    int         bank;
    logic [3:0] tag;
    logic [13:0] x;
    logic [13:0] y;
    bit         stale;
    bit         found;
  } answer_t;

  answer_t answers[$];
  int      request_edges[int];   // engine port edge of each tag
  int      bank_edges[$];
  int      bank_of_tag[int];

  always @(posedge clk) begin
    edge_number++;
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_req_valid[bank]) begin
        bank_edges.push_back(edge_number);
        bank_of_tag[int'(bank_req_tag)] = bank;
        checks++;
        if (bank_req_x != {bank_req_tag, 12'h123} || bank_req_y != {bank_req_tag, 12'h456}
            || bank_req_sx != 16'h0101 || bank_req_sy != 16'h0202 || bank_req_evt != 4'd9) begin
          errors++;
          $display("FAIL edge %0d: request fields at bank %0d", edge_number, bank);
        end
        answers.push_back('{edge_number + 9, bank, bank_req_tag, bank_req_x[13:0], bank_req_y[13:0], bank_req_layer, bank_req_tag[0]});
      end
    end
  end

  always @(negedge clk) begin
    bank_rsp_valid = '0;
    foreach (answers[index]) begin
      if (answers[index].due == edge_number) begin
        bank_rsp_valid[answers[index].bank] = 1'b1;
        bank_rsp_tag[answers[index].bank] = answers[index].tag;
        bank_rsp_x[answers[index].bank] = answers[index].x;
        bank_rsp_y[answers[index].bank] = answers[index].y;
        bank_rsp_stale[answers[index].bank] = answers[index].stale;
        bank_rsp_found[answers[index].bank] = answers[index].found;
      end
    end
  end

  // ENGINE SIDE
  int response_count = 0;

  always @(posedge clk) begin
    if (rsp_valid) begin
      int tag;
      tag = int'(rsp_tag);
      response_count++;
      checks++;
      if (!request_edges.exists(tag) || edge_number - request_edges[tag] != 14) begin
        errors++;
        $display("FAIL edge %0d: tag %0d answered after %0d edges", edge_number, tag, edge_number - request_edges[tag]);
      end
      checks++;
      if (rsp_x != {tag[1:0], 12'h123} || rsp_y != {tag[1:0], 12'h456} || rsp_found != tag[0] || rsp_stale != tag[0]) begin
        errors++;
        $display("FAIL edge %0d: response fields of tag %0d", edge_number, tag);
      end
    end
  end

  initial begin
    #100000;
    $display("FAIL tb_gate_stations: timeout");
    $finish;
  end

  initial begin
    @(negedge clk);
    repeat (2) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // One request every 2 cycles, tag t on layer t mod 8, as the engine issues them.
    // The engine's port register is loaded at the rising edge before each drive.
    for (int tag = 0; tag < 16; tag++) begin
      req_valid = 1'b1;
      req_layer = 3'(tag % 8);
      req_tag = 4'(tag);
      req_x = {4'(tag), 12'h123};
      req_y = {4'(tag), 12'h456};
      req_sx = 16'h0101;
      req_sy = 16'h0202;
      req_evt = 4'd9;
      request_edges[tag] = edge_number;
      @(negedge clk);
      req_valid = 1'b0;
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    expect_true(response_count == 16, $sformatf("sixteen responses, seen %0d", response_count));
    for (int tag = 0; tag < 16; tag++) begin
      expect_true(bank_of_tag.exists(tag) && bank_of_tag[tag] == (tag % 8) / 2, $sformatf("tag %0d routed by layer", tag));
    end
    foreach (bank_edges[index]) begin
      expect_true(bank_edges[index] == request_edges[index] + 2, "the bank port register takes a request 2 edges after the engine's");
    end

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_gate_stations");
    end else begin
      $display("FAIL tb_gate_stations");
    end
    $finish;
  end

endmodule
