// Directed runs of the whole design for the crossbar order and rate, the bank close and the full-bin count.
module tb_crossbar;

  localparam int EDGES_MAX = 40000;

  // PORTS
  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       hit_valid = '0;
  logic [3:0][31:0] hit_data = '0;
  logic             hit_evt = 1'b0;
  logic [3:0]       hit_evt_num = '0;
  logic             trk_in_ready;
  logic             res_out_valid;
  logic [95:0]      res_out_data;
  logic [5:0]       scan_out;

  trex dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (hit_valid[0]),
    .hit0_data     (hit_data[0]),
    .hit1_valid    (hit_valid[1]),
    .hit1_data     (hit_data[1]),
    .hit2_valid    (hit_valid[2]),
    .hit2_data     (hit_data[2]),
    .hit3_valid    (hit_valid[3]),
    .hit3_data     (hit_data[3]),
    .hit_evt       (hit_evt),
    .hit_evt_num   (hit_evt_num),
    .trk_in_valid  (1'b0),
    .trk_in_data   (96'd0),
    .trk_in_ready  (trk_in_ready),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ready (1'b1),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  always #1 clk = ~clk;

  int edge_number = 0;
  int errors = 0;
  int checks = 0;
  string test_name;

  always @(posedge clk) begin
    edge_number++;
  end

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %s: %s", test_name, what);
    end
  endtask

  // SCHEDULE
  // Hits and pulses by the edge that samples them.
  logic [31:0] scheduled_hit [int][4];
  bit          scheduled_valid [int][4];
  int          scheduled_pulse [int];
  int          last_edge = 0;

  task automatic add_hit(input int at, input int link, input int layer, input int x, input int y);
    if (scheduled_valid.exists(at) && scheduled_valid[at][link]) begin
      $fatal(1, "two hits on link %0d at edge %0d", link, at);
    end
    if (!scheduled_valid.exists(at)) begin
      scheduled_valid[at] = '{0, 0, 0, 0};
      scheduled_hit[at] = '{0, 0, 0, 0};
    end
    scheduled_valid[at][link] = 1'b1;
    scheduled_hit[at][link] = {3'(layer), 1'b0, 14'(x), 14'(y)};
    last_edge = at > last_edge ? at : last_edge;
  endtask

  task automatic add_pulse(input int at, input int number);
    scheduled_pulse[at] = number;
    last_edge = at > last_edge ? at : last_edge;
  endtask

  // Inputs change at the falling edge before the rising edge that samples them.
  always @(negedge clk) begin
    int next;
    next = edge_number + 1;
    hit_valid = '0;
    hit_evt = 1'b0;
    if (scheduled_valid.exists(next)) begin
      for (int link = 0; link < 4; link++) begin
        hit_valid[link] = scheduled_valid[next][link];
        hit_data[link] = scheduled_hit[next][link];
      end
    end
    if (scheduled_pulse.exists(next)) begin
      hit_evt = 1'b1;
      hit_evt_num = 4'(scheduled_pulse[next]);
    end
  end

  // TAKEN HITS
  // A hit's key is its layer and coordinates, which every run keeps unique.
  int taken_index [logic [30:0]];
  int taken_count = 0;
  bit started = 1'b0;

  function automatic logic [30:0] key_of(input logic [2:0] layer, input logic [13:0] x, input logic [13:0] y);
    return {layer, x, y};
  endfunction

  always @(posedge clk) begin
    if (rst_n && hit_evt) begin
      started <= 1'b1;
    end
    if (rst_n && (started || hit_evt)) begin
      for (int link = 0; link < 4; link++) begin
        if (hit_valid[link]) begin
          taken_index[key_of(hit_data[link][31:29], hit_data[link][27:14], hit_data[link][13:0])] = taken_count;
          taken_count++;
        end
      end
    end
  end

  // BANK PORTS
  // Every hit that reaches a bank must come later in the order taken than the one
  // before it at that bank.
  int last_at_bank [4] = '{-1, -1, -1, -1};
  int order_errors = 0;
  int at_banks = 0;

  task automatic bank_fill(input int bank, input logic layer, input logic [13:0] x, input logic [13:0] y);
    logic [30:0] key;
    key = key_of({2'(bank), layer}, x, y);
    at_banks++;
    if (!taken_index.exists(key)) begin
      order_errors++;
      $display("FAIL %s: bank %0d received a hit never taken", test_name, bank);
    end else if (taken_index[key] <= last_at_bank[bank]) begin
      order_errors++;
      if (order_errors <= 5) begin
        $display("FAIL %s: bank %0d received hit %0d after hit %0d", test_name, bank, taken_index[key], last_at_bank[bank]);
      end
    end else begin
      last_at_bank[bank] = taken_index[key];
    end
  endtask

  // WRITES BY EVENT
  int written [16];

  always @(posedge clk) begin
    if (rst_n && hit_evt) begin
      written[hit_evt_num] = 0;
    end
  end

`define BANK_MONITOR(BANK) \
  always @(negedge clk) begin \
    if (dut.u_bank``BANK``.fill_valid) begin \
      bank_fill(BANK, dut.u_bank``BANK``.fill_layer, dut.u_bank``BANK``.fill_x, dut.u_bank``BANK``.fill_y); \
    end \
    for (int layer = 0; layer < 2; layer++) begin \
      logic store; \
      logic parity; \
      store = layer == 0 ? dut.u_bank``BANK``.gen_layer[0].u_fill.merge_store : dut.u_bank``BANK``.gen_layer[1].u_fill.merge_store; \
      parity = layer == 0 ? dut.u_bank``BANK``.gen_layer[0].u_fill.merge_parity : dut.u_bank``BANK``.gen_layer[1].u_fill.merge_parity; \
      if (store) begin \
        written[{dut.u_bank``BANK``.u_events.tag[parity], parity}]++; \
      end \
    end \
  end

  `BANK_MONITOR(0)
  `BANK_MONITOR(1)
  `BANK_MONITOR(2)
  `BANK_MONITOR(3)

  // Hits dropped at a full crossbar queue as they are taken, by event.
  int overflow_seen [16];

  always @(negedge clk) begin
    overflow_seen[dut.u_hit_links.window_number] += int'(dut.u_hit_links.overflow_count);
  end

  // STATUS RECORDS
  typedef struct {
    int number;
    int received;
    int crossbar;
    int full;
    int written;
    int gate;
  } status_t;

  status_t statuses [$];

  always @(negedge clk) begin
    if (res_out_valid && res_out_data[95:94] == 2'b11) begin
      statuses.push_back('{int'(res_out_data[93:90]), int'(res_out_data[89:78]), int'(res_out_data[77:66]),
                           int'(res_out_data[65:54]), written[res_out_data[93:90]], int'(res_out_data[11:4])});
    end
  end

  function automatic int status_index(input int number);
    foreach (statuses[index]) begin
      if (statuses[index].number == number) begin
        return index;
      end
    end
    return -1;
  endfunction

  // Every hit of an event is written or counted in that event's own record.
  task automatic expect_balance(input int number);
    int index;
    index = status_index(number);
    if (index < 0) begin
      expect_true(1'b0, $sformatf("event %0d has a status record", number));
      return;
    end
    expect_true(statuses[index].received == statuses[index].written + statuses[index].crossbar + statuses[index].full,
                $sformatf("event %0d: received %0d = written %0d + crossbar %0d + full %0d", number, statuses[index].received,
                          statuses[index].written, statuses[index].crossbar, statuses[index].full));
  endtask

  // The same from the top's counters of the event, for an event whose status record
  // the engine sends before the banks have reported it.
  task automatic expect_counted(input int number);
    int received;
    int dropped;
    received = int'(dut.u_event_counters.received[number]);
    dropped = int'(dut.u_event_counters.crossbar[number]) + int'(dut.u_event_counters.late[number])
              + int'(dut.u_event_counters.full[number]);
    expect_true(received == written[number] + dropped, $sformatf("event %0d: received %0d = written %0d + dropped %0d in its counters",
                                                               number, received, written[number], dropped));
  endtask

  function automatic int field(input int number, input string name);
    int index;
    index = status_index(number);
    if (index < 0) begin
      return -1;
    end
    case (name)
      "received": return statuses[index].received;
      "crossbar": return statuses[index].crossbar;
      "full": return statuses[index].full;
      default: return statuses[index].written;
    endcase
  endfunction

  task automatic run_schedule();
    int finish;
    finish = last_edge + 1300;
    if (finish > EDGES_MAX) begin
      $fatal(1, "schedule too long");
    end
    while (edge_number < finish) begin
      @(posedge clk);
    end
  endtask

  // Pulses every 432 edges from the given edge, numbered from the given number.
  task automatic regular_pulses(input int first, input int number, input int count);
    for (int index = 0; index < count; index++) begin
      add_pulse(first + 432 * index, (number + index) % 16);
    end
  endtask

  // Xorshift, so that every simulator draws the same hits.
  int unsigned random_state = 32'h1234_5678;

  function automatic int draw(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % range);
  endfunction

  function automatic int bin_x(input int bin, input int low);
    return (bin % 16) * 1024 + low;
  endfunction

  function automatic int bin_y(input int bin, input int low);
    return (bin / 16) * 1024 + low;
  endfunction

  // CLOSE
  // Hits of the closing event that wait at the crossbar behind the window's end are
  // written or counted in that event's record, also where a pulse ends the close.
  task automatic test_close();
    int h;
    regular_pulses(100, 1, 3);
    // Window 1 ends at h = H(2). Link 3 sends hits to banks 1 and 0 at h - 5 and h - 3,
    // while links 0 to 2 keep bank 1 busy, and hit P at h - 1 to layer 4 of bank 2,
    // which is otherwise idle.
    h = 532;
    add_hit(h - 5, 0, 2, bin_x(1, 1), bin_y(1, 1));
    add_hit(h - 5, 1, 3, bin_x(1, 2), bin_y(1, 2));
    add_hit(h - 5, 3, 2, bin_x(2, 3), bin_y(2, 3));
    add_hit(h - 3, 2, 3, bin_x(2, 4), bin_y(2, 4));
    add_hit(h - 3, 3, 0, bin_x(3, 5), bin_y(3, 5));
    add_hit(h - 1, 3, 4, bin_x(9, 6), bin_y(9, 6));
    // Window 2 ends at H(3) with the same input, and P is the fifth hit in a bin of
    // layer 5 that four hits of the event filled early.
    h = 964;
    for (int index = 0; index < 4; index++) begin
      add_hit(600 + 2 * index, 0, 5, bin_x(20, 10 + index), bin_y(20, 10 + index));
    end
    add_hit(h - 5, 0, 2, bin_x(1, 11), bin_y(1, 11));
    add_hit(h - 5, 1, 3, bin_x(1, 12), bin_y(1, 12));
    add_hit(h - 5, 3, 2, bin_x(2, 13), bin_y(2, 13));
    add_hit(h - 3, 2, 3, bin_x(2, 14), bin_y(2, 14));
    add_hit(h - 3, 3, 0, bin_x(3, 15), bin_y(3, 15));
    add_hit(h - 1, 3, 5, bin_x(20, 30), bin_y(20, 30));
    // Window 3 ends at H(4) = 1396 with 48 hits of layer 6 in its last 24 edges, so
    // that bank 3's layer queue and its crossbar queue are full at the close, and the
    // pulse of event 5 comes 6 edges later, while bank 3 still closes event 3.
    h = 1396;
    for (int index = 0; index < 12; index++) begin
      for (int link = 0; link < 4; link++) begin
        add_hit(h - 24 + 2 * index + link % 2, link, 6, bin_x(40 + link, 4 * index), bin_y(40 + link, 1));
      end
    end
    for (int index = 0; index < 12; index++) begin
      add_hit(h - 64 + 2 * index, 0, 6, bin_x(100 + index, 2), bin_y(100, 2));
    end
    add_pulse(h, 4);
    add_pulse(h + 6, 5);
    // Window 5 ends with a pulse that repeats its parity (event 7), and hits of event 5
    // still queued for bank 0 go with the buffer it reopens.
    h = h + 6 + 432;
    for (int index = 0; index < 6; index++) begin
      for (int link = 0; link < 4; link++) begin
        add_hit(h - 12 + 2 * index + link % 2, link, 1, bin_x(60 + link, 4 * index), bin_y(60 + link, 3));
      end
    end
    for (int index = 0; index < 12; index++) begin
      add_hit(h - 64 + 2 * index, 0, 1, bin_x(150 + index, 4), bin_y(150, 4));
    end
    add_pulse(h, 7);
    regular_pulses(h + 432, 8, 4);
    // Window 8 ends at H(9) = 2698 with 48 hits of layer 5 in its last 24 edges and
    // P for layer 4 at h - 1 behind them in bank 2's queue. Layer 5 spends its close
    // budget and its layer queue drains while P still waits at the crossbar.
    h = h + 864;
    for (int index = 0; index < 12; index++) begin
      for (int link = 0; link < 4; link++) begin
        add_hit(h - 24 + 2 * index + link % 2, link, 5, bin_x(80 + link, 4 * index), bin_y(80 + link, 5));
      end
    end
    add_hit(h - 1, 2, 4, bin_x(90, 6), bin_y(90, 6));
    run_schedule();

    foreach (statuses[index]) begin
      $display("  status of event %0d: received %0d, crossbar %0d, full %0d, written %0d, gate %0d", statuses[index].number,
               statuses[index].received, statuses[index].crossbar, statuses[index].full, statuses[index].written,
               statuses[index].gate);
    end
    // The engine ends event 3 at the early pulse and sends its record before bank 3
    // reports the close, so its balance is read from the counters.
    expect_balance(1);
    expect_balance(2);
    expect_counted(3);
    expect_balance(4);
    expect_balance(5);
    expect_balance(7);
    expect_balance(8);
    expect_balance(9);
    expect_true(field(1, "crossbar") == 0 && field(1, "full") == 0, "event 1 writes every hit");
    expect_true(field(2, "crossbar") == 0 && field(2, "full") == 1, "event 2 counts its fifth hit in the bin as a full-bin drop");
    expect_true(dut.u_event_counters.late[3] > 0, "event 3 counts the hits that its ended close left in bank 3");
    expect_true(int'(dut.u_event_counters.crossbar[3]) > overflow_seen[3], "event 3 counts the hits that its ended close left at the crossbar");
    expect_true(field(4, "crossbar") == 0 && field(4, "received") == 0, "event 4 counts no drop of event 3");
    expect_true(field(5, "crossbar") > 0, "event 5 counts the hits that its reopened buffer did not write");
    expect_true(field(7, "crossbar") == 0, "event 7 counts no drop of event 5");
    expect_true(field(9, "crossbar") == 0 && field(9, "received") == 0, "event 9 counts no drop of event 8");
  endtask

  // ORDER
  // Hits reach each bank in the order taken, edge first and link number second.
  task automatic test_order();
    int e;
    regular_pulses(100, 1, 4);
    // Hit A on link 3 is taken one edge before hit B on link 0, both for one bin of
    // bank 1, behind three hits of one edge for that bank.
    e = 300;
    add_hit(e, 0, 2, bin_x(1, 1), bin_y(1, 1));
    add_hit(e, 1, 3, bin_x(1, 2), bin_y(1, 2));
    add_hit(e, 3, 2, bin_x(1, 3), bin_y(1, 3));
    add_hit(e + 2, 3, 2, bin_x(5, 500), bin_y(5, 500));
    add_hit(e + 3, 0, 2, bin_x(5, 400), bin_y(5, 400));
    // Random hits at the links' full rate, two thirds of them to bank 1.
    random_state = 32'h0bad_cafe;
    for (int at = 400; at < 1300; at++) begin
      for (int link = 0; link < 4; link++) begin
        int layer;
        if ((at + link) % 2 == 0 && draw(8) != 0) begin
          layer = draw(3) != 0 ? 2 + draw(2) : draw(8);
          add_hit(at, link, layer, bin_x(draw(256), at % 1024), bin_y(draw(256), 8 + link + 4 * (at / 1024)));
        end
      end
    end
    run_schedule();
    expect_true(at_banks > 800, $sformatf("%0d hits reached the banks", at_banks));
    expect_true(order_errors == 0, $sformatf("%0d hits reached a bank out of the order taken", order_errors));
  endtask

  // RATE
  // Every link sends a hit every second cycle to layers and bins drawn uniformly for
  // the first 370 cycles of ten windows, and no hit is dropped.
  task automatic test_rate(input int stream);
    int dropped;
    random_state = 32'(stream * 7919 + 1);
    regular_pulses(100, 1, 12);
    for (int window = 0; window < 10; window++) begin
      for (int cycle = 0; cycle < 370; cycle++) begin
        int at;
        at = 100 + 432 * window + cycle;
        for (int link = 0; link < 4; link++) begin
          if ((cycle + link) % 2 == 0) begin
            add_hit(at, link, draw(8), bin_x(draw(256), at % 1024), bin_y(draw(256), link + 4 * (at / 1024)));
          end
        end
      end
    end
    run_schedule();
    dropped = 0;
    for (int number = 1; number <= 10; number++) begin
      expect_balance(number);
      if (field(number, "crossbar") > 0) begin
        dropped += field(number, "crossbar");
      end
    end
    expect_true(dropped == 0, $sformatf("stream %0d: %0d of %0d hits dropped at the crossbar", stream, dropped, taken_count));
    expect_true(order_errors == 0, $sformatf("stream %0d: %0d hits out of order", stream, order_errors));
  endtask

  // FULL-BIN COUNT
  // 330 hits into one bin from one link, and 4,584 into four bins of the four banks.
  task automatic test_full();
    add_pulse(100, 1);
    for (int index = 0; index < 330; index++) begin
      add_hit(120 + 2 * index, 1, 3, bin_x(77, index), bin_y(77, index));
    end
    add_pulse(800, 2);
    for (int index = 0; index < 1146; index++) begin
      for (int link = 0; link < 4; link++) begin
        add_hit(820 + 2 * index, link, 2 * link, bin_x(33, index % 1024), bin_y(33, link + 4 * (index / 1024)));
      end
    end
    add_pulse(3200, 3);
    regular_pulses(3632, 4, 2);
    run_schedule();
    expect_balance(1);
    expect_true(field(1, "full") == 326, $sformatf("event 1: full-bin field %0d, not 326", field(1, "full")));
    expect_true(dut.u_event_counters.full[2] == 12'd4095, $sformatf("event 2: full-bin count %0d for 4,568 drops, not 4,095",
                                                                 dut.u_event_counters.full[2]));
    expect_true(field(2, "full") == 4095, $sformatf("event 2: full-bin field %0d for 4,568 drops, not 4,095", field(2, "full")));
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $fatal(1, "no +test=NAME given");
    end
    repeat (5) @(posedge clk);
    #0.5 rst_n = 1'b1;
    case (test_name)
      "close": test_close();
      "order": test_order();
      "rate_1": test_rate(1);
      "rate_2": test_rate(2);
      "rate_3": test_rate(3);
      "rate_4": test_rate(4);
      "full": test_full();
      default: $fatal(1, "unknown test %s", test_name);
    endcase
    if (errors == 0 && checks > 0) begin
      $display("PASS %s (%0d checks)", test_name, checks);
    end else begin
      $display("FAIL %s (%0d of %0d checks failed)", test_name, errors, checks);
    end
    $finish;
  end

endmodule
