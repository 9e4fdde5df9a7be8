module tb_result_path;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             port_reset;

  // HIT SIDE
  logic [3:0]       hit_valid = '0;
  logic [3:0][31:0] hit_data = '0;
  logic             hit_evt = 1'b0;
  logic [3:0]       hit_evt_num = '0;
  logic [3:0][1:0]  fill_credit = '0;
  logic [3:0]       fill_valid;
  logic [3:0]       fill_layer;
  logic [3:0][13:0] fill_x;
  logic [3:0][13:0] fill_y;
  logic [3:0][3:0]  fill_evt;
  logic [3:0]       fill_hold;
  logic             evt_open;
  logic [3:0]       evt_open_num;
  logic             window_open;
  logic [3:0]       window_number;
  logic [2:0]       received_count;
  logic [2:0]       overflow_count;
  logic [5:0]       stale_old_count;
  logic [3:0]       stale_old_number;
  logic [5:0]       stale_new_count;
  logic [3:0]       stale_new_number;

  // BANK REPORTS
  logic [3:0]       done_valid = '0;
  logic [3:0][3:0]  done_number = '0;
  logic [3:0][7:0]  done_late = '0;
  logic [3:0][1:0]  full_drop = '0;
  logic [3:0][1:0]  full_parity = '0;
  logic             gate = 1'b0;
  logic [3:0]       gate_number = '0;

  // RESULTS
  logic             res_valid = 1'b0;
  logic [95:0]      res_data = '0;
  logic             res_credit;
  logic [3:0]       read_number;
  logic [11:0]      read_received;
  logic [11:0]      read_crossbar;
  logic [9:0]       read_late;
  logic [11:0]      read_full;
  logic [7:0]       read_gate;
  logic [3:0]       early_count;
  logic [3:0]       missing_count;
  logic             res_out_valid;
  logic [95:0]      res_out_data;
  logic             res_out_ready = 1'b1;

  always #5 clk = ~clk;

  // The port stops with the logic here.
  assign port_reset = reset;

  trex_hit_links u_hit_links (.*);

  trex_event_check u_event_check (
    .clk           (clk),
    .reset         (reset),
    .pulse         (window_open),
    .early_count   (early_count),
    .missing_count (missing_count)
  );

  trex_event_counters u_event_counters (.*);

  trex_result_path u_result_path (.*);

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
  logic [95:0] received_records[$];
  int          received_edges[$];
  int          sent_edges[$];
  int          credits = 4;
  bit          bank_credits = 1'b1;

  always @(posedge clk) begin
    edge_number++;
    if (res_out_valid && res_out_ready) begin
      received_records.push_back(res_out_data);
      received_edges.push_back(edge_number);
    end
    if (res_credit) begin
      credits++;
    end
    if (res_valid) begin
      sent_edges.push_back(edge_number);
    end
  end

  // Every fill is credited back at once, except where the bench holds bank 3's credits.
  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      fill_credit[bank][0] = fill_valid[bank] && !fill_layer[bank] && (bank_credits || bank != 3);
      fill_credit[bank][1] = fill_valid[bank] && fill_layer[bank] && (bank_credits || bank != 3);
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Sends a record as the engine does, on a credit.
  task automatic send(input logic [95:0] record);
    while (credits == 0) begin
      @(negedge clk);
    end
    credits--;
    res_valid = 1'b1;
    res_data = record;
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  task automatic pulse(input int number);
    hit_evt = 1'b1;
    hit_evt_num = 4'(number);
    @(negedge clk);
    hit_evt = 1'b0;
  endtask

  // One hit on a link, then one cycle without, which is the links' full rate.
  task automatic hits(input int count, input int layer, input logic [3:0] links);
    for (int index = 0; index < count; index++) begin
      hit_valid = links;
      for (int link = 0; link < 4; link++) begin
        hit_data[link] = {3'(layer), 1'b0, 14'(index), 14'(link)};
      end
      @(negedge clk);
      hit_valid = 4'b0000;
      @(negedge clk);
    end
  endtask

  // Each bank reports the event, then flags its full-bin drops, one a cycle on layer 0.
  task automatic report(input int number, input logic [3:0][11:0] full, input logic [3:0][7:0] late);
    int most;
    done_valid = 4'b1111;
    done_number = {4{4'(number)}};
    done_late = late;
    @(negedge clk);
    done_valid = 4'b0000;
    most = 0;
    for (int bank = 0; bank < 4; bank++) begin
      most = int'(full[bank]) > most ? int'(full[bank]) : most;
    end
    for (int cycle = 0; cycle < most; cycle++) begin
      for (int bank = 0; bank < 4; bank++) begin
        full_drop[bank] = {1'b0, cycle < int'(full[bank])};
        full_parity[bank] = {1'b0, full_drop[bank][0] && number % 2 == 1};
      end
      @(negedge clk);
    end
    full_drop = '0;
    full_parity = '0;
  endtask

  function automatic logic [95:0] status(input int number, input int late_tracks);
    logic [95:0] record;
    record = {96{1'b1}};
    record[95:94] = 2'b11;
    record[93:90] = 4'(number);
    record[53:48] = 6'(late_tracks);
    record[39:0] = step_times(number);
    return record;
  endfunction

  // The engine's step times pass through unchanged.
  function automatic logic [39:0] step_times(input int number);
    return {10'(11 + number), 10'(393 - number), 8'(24 + 2 * number), 12'd0};
  endfunction

  function automatic logic [95:0] expected_status(input int number, input int received, input int crossbar,
                                                  input int full, input int late_tracks, input int early, input int missing);
    return {2'b11, 4'(number), 12'(received), 12'(crossbar), 12'(full), 6'(late_tracks), 4'(early), 4'(missing), step_times(number)};
  endfunction

  initial begin
    #10000000;
    $display("FAIL tb_result_path: timeout");
    $finish;
  end

  initial begin
    logic [95:0] record;

    @(negedge clk);
    idle(2);
    expect_true(res_out_valid == 1'b0, "res_out_valid low in reset");
    reset = 1'b0;
    idle(2);

    // RESULTS PASS UNCHANGED
    record = {2'b00, 94'h1234_5678_9abc_def0_1357_9bd};
    send(record);
    idle(6);
    expect_true(received_records.size() == 1 && received_records[0] == record, "a result passes unchanged");
    expect_true(received_edges.size() == 1 && received_edges[0] == sent_edges[0] + 3, "res_out three edges after res");
    expect_true(credits == 4, "its credit is returned");
    received_records.delete();
    received_edges.delete();
    sent_edges.delete();

    // EVENT 2
    // 10 hits pass. Bank 3 takes 16 hits of layer 6 on its credits, 8 more wait in
    // its queue, and 2 are dropped there. The 8 drain once credits return.
    pulse(2);
    hits(5, 1, 4'b0011);
    bank_credits = 1'b0;
    hits(26, 6, 4'b0001);
    idle(4);
    pulse(3);
    bank_credits = 1'b1;
    report(2, {12'd4, 12'd3, 12'd2, 12'd1}, {8'd0, 8'd7, 8'd0, 8'd5});
    hits(3, 0, 4'b0100);
    idle(10);
    send(status(2, 5));
    send({2'b01, 94'd77});
    idle(8);
    expect_true(received_records.size() == 2, "two records");
    expect_true(received_records[0] == expected_status(2, 36, 2 + 12, 10, 5, 1, 0), $sformatf("status of event 2: %h", received_records[0]));
    expect_true(received_records[1] == {2'b01, 94'd77}, "a late record passes unchanged");
    received_records.delete();

    // EVENT 3 AND A MISSING PULSE
    idle(450);
    pulse(4);
    report(3, {12'd0, 12'd0, 12'd0, 12'd255}, {8'd255, 8'd255, 8'd255, 8'd255});
    idle(10);
    send(status(3, 0));
    send(status(12, 63));
    idle(8);
    expect_true(received_records.size() == 2, "two status records");
    expect_true(received_records[0] == expected_status(3, 3, 1020, 255, 0, 1, 1), $sformatf("status of event 3: %h", received_records[0]));
    expect_true(received_records[1] == expected_status(12, 0, 0, 0, 63, 1, 1), "an event never opened reads zero");
    received_records.delete();

    // SATURATION OF THE HIT COUNT
    hits(1100, 2, 4'b1111);
    pulse(5);
    report(4, '0, '0);
    idle(10);
    send(status(4, 0));
    idle(8);
    expect_true(received_records.size() == 1 && received_records[0][89:78] == 12'hfff, "received hits saturate");
    received_records.delete();

    // REPORTS OF TWO EVENTS CLOSING TOGETHER
    // Events 6 and 7 drop hits in full bins on the two buffers at once, and after a
    // doubled hit_evt the banks report them in staggered cycles.
    pulse(6);
    pulse(7);
    idle(5);
    for (int cycle = 0; cycle < 100; cycle++) begin
      full_drop[0] = {cycle < 100, cycle < 1};
      full_drop[1] = {cycle < 40, cycle < 8};
      full_drop[2] = {cycle < 30, cycle < 4};
      full_drop[3] = {cycle < 20, cycle < 2};
      for (int bank = 0; bank < 4; bank++) begin
        full_parity[bank] = {full_drop[bank][1], 1'b0};
      end
      @(negedge clk);
    end
    full_drop = '0;
    full_parity = '0;
    pulse(8);
    done_valid = 4'b0001;
    done_number = {4'd0, 4'd0, 4'd0, 4'd6};
    done_late = {8'd0, 8'd0, 8'd0, 8'd16};
    @(negedge clk);
    done_valid = 4'b1111;
    done_number = {4'd6, 4'd6, 4'd6, 4'd7};
    done_late = {8'd32, 8'd64, 8'd128, 8'd200};
    @(negedge clk);
    done_valid = 4'b1110;
    done_number = {4'd7, 4'd7, 4'd7, 4'd0};
    done_late = {8'd2, 8'd3, 8'd4, 8'd0};
    @(negedge clk);
    done_valid = 4'b0000;
    idle(12);
    send(status(6, 0));
    send(status(7, 0));
    idle(8);
    expect_true(received_records.size() == 2, "two status records");
    expect_true(received_records[0][65:54] == 12'd15 && received_records[0][77:66] == 12'd240, "bank drops of event 6");
    expect_true(received_records[1][65:54] == 12'd190 && received_records[1][77:66] == 12'd209, "bank drops of event 7");
    received_records.delete();

    // BACKPRESSURE
    // Eight records with res_out_ready low: the engine's four credits stop it, and
    // every record leaves in order once ready returns.
    res_out_ready = 1'b0;
    sent_edges.delete();
    fork
      begin
        for (int index = 0; index < 8; index++) begin
          send({2'b00, 94'(index)});
        end
      end
      begin
        idle(40);
        expect_true(received_records.size() == 0, "nothing leaves while ready is low");
        expect_true(res_out_valid == 1'b1 && res_out_data == {2'b00, 94'd0}, "valid and data held");
        expect_true(sent_edges.size() == 6 && credits == 0, "four in the buffer and two in the output slots");
        res_out_ready = 1'b1;
      end
    join
    idle(10);
    expect_true(received_records.size() == 8, "eight records out");
    foreach (received_records[index]) begin
      expect_true(received_records[index] == {2'b00, 94'(index)}, "records in order");
    end
    expect_true(credits == 4, "every credit returned");
    received_records.delete();

    // READY TOGGLING
    fork
      begin
        for (int index = 0; index < 12; index++) begin
          send({2'b10, 94'(index)});
        end
      end
      begin
        for (int index = 0; index < 60; index++) begin
          res_out_ready = index % 3 != 0;
          @(negedge clk);
        end
        res_out_ready = 1'b1;
      end
    join
    idle(10);
    expect_true(received_records.size() == 12, "twelve records out");
    foreach (received_records[index]) begin
      expect_true(received_records[index] == {2'b10, 94'(index)}, "records in order under toggling ready");
    end
    received_records.delete();

    // RESET IN MID-TRAFFIC
    res_out_ready = 1'b0;
    send({2'b00, 94'd1});
    send({2'b00, 94'd2});
    idle(4);
    reset = 1'b1;
    idle(1);
    res_out_ready = 1'b1;
    idle(2);
    expect_true(res_out_valid == 1'b0, "res_out_valid low in reset");
    credits = 4;
    reset = 1'b0;
    send(status(2, 0));
    idle(8);
    expect_true(received_records.size() == 1, "a reset drops queued results, and a record in the first cycle after it passes");
    expect_true(received_records.size() == 1 && received_records[0] == expected_status(2, 0, 0, 0, 0, 0, 0), "counters cleared by reset");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_result_path");
    end else begin
      $display("FAIL tb_result_path");
    end
    $finish;
  end

endmodule
