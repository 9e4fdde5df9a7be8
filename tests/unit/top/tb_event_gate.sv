module tb_event_gate;

  logic            clk = 1'b0;
  logic            reset = 1'b1;
  logic            window_open = 1'b0;
  logic [3:0]      window_number = '0;
  logic [3:0]      done_valid = '0;
  logic [3:0][3:0] done_number = '0;
  logic            evt_gate;
  logic [3:0]      evt_gate_num;

  always #5 clk = ~clk;

  trex_event_gate dut (.*);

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

  // MONITOR
  // Gate pulses as a partition port register captures them.
  int gate_edges[$];
  int gate_numbers[$];
  int done_edges[$];

  always @(posedge clk) begin
    edge_number++;
    if (evt_gate) begin
      gate_edges.push_back(edge_number);
      gate_numbers.push_back(int'(evt_gate_num));
    end
    if (done_valid != 4'b0000) begin
      done_edges.push_back(edge_number);
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // One cycle of bank reports, driven as the banks' registers would be after an edge.
  task automatic report(input logic [3:0] banks, input logic [3:0][3:0] numbers);
    done_valid = banks;
    done_number = numbers;
    @(negedge clk);
    done_valid = 4'b0000;
  endtask

  task automatic open_window(input int number);
    window_open = 1'b1;
    window_number = 4'(number);
    @(negedge clk);
    window_open = 1'b0;
  endtask

  task automatic clear_records();
    gate_edges.delete();
    gate_numbers.delete();
    done_edges.delete();
  endtask

  initial begin
    #100000;
    $display("FAIL tb_event_gate: timeout");
    $finish;
  end

  initial begin
    @(negedge clk);
    idle(2);
    reset = 1'b0;
    idle(1);

    // ALL FOUR BANKS
    open_window(3);
    open_window(4);
    report(4'b0101, {4{4'd3}});
    idle(3);
    report(4'b0010, {4{4'd3}});
    idle(4);
    expect_true(gate_edges.size() == 0, "no gate before every bank is done");
    report(4'b1000, {4{4'd3}});
    idle(5);
    expect_true(gate_edges.size() == 1 && gate_numbers[0] == 3, "one gate pulse for event 3");
    expect_true(gate_edges.size() == 1 && gate_edges[0] == done_edges[2] + 2, "the gate at the partitions 2 edges after the last bank's done");
    clear_records();

    // REPEATED REPORT
    report(4'b1111, {4{4'd3}});
    idle(5);
    expect_true(gate_edges.size() == 0, "an event is gated once");

    // TWO EVENTS CLOSING TOGETHER
    // After a doubled hit_evt, bank 0 reports event 4 and 5 while the others lag.
    open_window(5);
    open_window(6);
    report(4'b0001, {4'd0, 4'd0, 4'd0, 4'd4});
    report(4'b0001, {4'd0, 4'd0, 4'd0, 4'd5});
    report(4'b0110, {4'd0, 4'd4, 4'd4, 4'd0});
    report(4'b0110, {4'd0, 4'd5, 4'd5, 4'd0});
    report(4'b1000, {4'd4, 4'd0, 4'd0, 4'd0});
    report(4'b1000, {4'd5, 4'd0, 4'd0, 4'd0});
    idle(5);
    expect_true(gate_numbers.size() == 2 && gate_numbers[0] == 4 && gate_numbers[1] == 5, "events 4 and 5 gated in order");
    expect_true(gate_edges.size() == 2 && gate_edges[1] == gate_edges[0] + 1, "in consecutive cycles");
    clear_records();

    // TWO EVENTS COMPLETE AT ONE EDGE
    // The lower number goes first and the other follows in the next cycle.
    open_window(7);
    open_window(8);
    report(4'b1110, {4'd6, 4'd6, 4'd6, 4'd0});
    report(4'b1101, {4'd7, 4'd7, 4'd0, 4'd7});
    report(4'b0011, {4'd0, 4'd0, 4'd7, 4'd6});
    idle(5);
    expect_true(gate_numbers.size() == 2 && gate_numbers[0] == 6 && gate_numbers[1] == 7, "events 6 and 7 gated");
    expect_true(gate_edges.size() == 2 && gate_edges[1] == gate_edges[0] + 1, "one cycle apart");
    clear_records();

    // A NEW WINDOW CLEARS ITS MASK
    report(4'b0111, {4{4'd9}});
    open_window(9);
    report(4'b1000, {4{4'd9}});
    idle(5);
    expect_true(gate_edges.size() == 0, "reports before the window opened are cleared");
    report(4'b0111, {4{4'd9}});
    idle(5);
    expect_true(gate_numbers.size() == 1 && gate_numbers[0] == 9, "event 9 gated after its own reports");
    clear_records();

    // RESET CLEARS THE MASKS
    report(4'b0111, {4{4'd10}});
    reset = 1'b1;
    idle(3);
    reset = 1'b0;
    idle(1);
    report(4'b1000, {4{4'd10}});
    idle(5);
    expect_true(gate_edges.size() == 0, "reset clears every mask");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_event_gate");
    end else begin
      $display("FAIL tb_event_gate");
    end
    $finish;
  end

endmodule
