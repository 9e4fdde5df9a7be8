module tb_event_check;

  logic       clk = 1'b0;
  logic       reset = 1'b1;
  logic       pulse = 1'b0;
  logic [3:0] early_count;
  logic [3:0] missing_count;

  always #5 clk = ~clk;

  trex_event_check dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic expect_counts(input int early, input int missing, input string what);
    checks++;
    if (early_count != 4'(early) || missing_count != 4'(missing)) begin
      errors++;
      $display("FAIL %s: early %0d missing %0d, expected %0d and %0d", what, early_count, missing_count, early, missing);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // A pulse for one cycle, then the rest of the spacing without one.
  task automatic pulse_after(input int spacing);
    pulse = 1'b1;
    @(negedge clk);
    pulse = 1'b0;
    idle(spacing - 1);
  endtask

  initial begin
    #100000000;
    $display("FAIL tb_event_check: timeout");
    $finish;
  end

  initial begin
    @(negedge clk);
    idle(2);
    reset = 1'b0;

    // NOTHING BEFORE THE FIRST PULSE
    idle(1000);
    expect_counts(0, 0, "no pulse yet");

    // NOMINAL AND LIMIT SPACINGS
    pulse_after(432);
    pulse_after(432);
    pulse_after(424);
    pulse_after(440);
    pulse_after(432);
    expect_counts(0, 0, "spacings 432, 424 and 440");

    // EARLY
    pulse_after(423);
    pulse_after(432);
    expect_counts(1, 0, "spacing 423 is early");
    pulse_after(2);
    pulse_after(432);
    expect_counts(2, 0, "a doubled pulse is early");

    // MISSING
    pulse_after(441);
    expect_counts(2, 1, "spacing 441 misses one");
    pulse_after(432);
    pulse_after(872);
    expect_counts(2, 2, "spacing 872 misses one");
    pulse_after(873);
    expect_counts(2, 4, "spacing 873 misses two");
    pulse_after(432);
    pulse_after(1304);
    expect_counts(2, 6, "spacing 1304 misses two");

    // SATURATION
    for (int index = 0; index < 20; index++) begin
      pulse_after(10);
    end
    expect_counts(15, 6, "early count saturates");
    pulse_after(432);
    idle(432 * 12);
    expect_counts(15, 15, "missing count saturates");

    // RESET
    reset = 1'b1;
    idle(3);
    reset = 1'b0;
    idle(1);
    expect_counts(0, 0, "reset clears the counts");
    idle(500);
    expect_counts(0, 0, "no check before the first pulse after reset");
    pulse_after(100);
    pulse_after(432);
    expect_counts(1, 0, "checked again from the first pulse");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_event_check");
    end else begin
      $display("FAIL tb_event_check");
    end
    $finish;
  end

endmodule
