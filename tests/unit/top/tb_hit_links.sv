module tb_hit_links;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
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

  always #5 clk = ~clk;

  trex_hit_links dut (.*);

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
  // An entry is what a bank's port register captures at that edge.
  typedef struct {
    int         edge_number;
    int         bank;
    bit         layer;
    logic [13:0] x;
    logic [13:0] y;
    logic [3:0] event_number;
    bit         hold;
  } fill_t;

  fill_t fills[$];
  int    open_edges[$];
  int    open_numbers[$];
  int    hit_edges[$];
  int    pulse_edges[$];
  int    received_total = 0;
  int    overflow_total = 0;

  // Credits the bench model of the banks owes back, per bank and layer.
  int  owed [4][2];
  bit  automatic_credit = 1'b1;
  bit  extra_credit = 1'b0;   // one credit of bank 0, layer 0, at the next falling edge

  always @(posedge clk) begin
    edge_number++;
    for (int bank = 0; bank < 4; bank++) begin
      if (fill_valid[bank]) begin
        fills.push_back('{edge_number, bank, fill_layer[bank], fill_x[bank], fill_y[bank], fill_evt[bank], fill_hold[bank]});
        owed[bank][fill_layer[bank]]++;
      end
    end
    if (evt_open) begin
      open_edges.push_back(edge_number);
      open_numbers.push_back(int'(evt_open_num));
    end
    if (!reset && hit_valid != 4'b0000) begin
      hit_edges.push_back(edge_number);
    end
    if (!reset && hit_evt) begin
      pulse_edges.push_back(edge_number);
    end
    received_total += int'(received_count);
    overflow_total += int'(overflow_count);
  end

  always @(negedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int layer = 0; layer < 2; layer++) begin
        fill_credit[bank][layer] = automatic_credit && owed[bank][layer] > 0;
        if (fill_credit[bank][layer]) begin
          owed[bank][layer]--;
        end
      end
    end
    if (extra_credit) begin
      fill_credit[0][0] = 1'b1;
      extra_credit = 1'b0;
    end
  end

  function automatic logic [31:0] hit_word(input int layer, input int x, input int y);
    return {3'(layer), 1'b0, 14'(x), 14'(y)};
  endfunction

  // Drives one cycle of the links from a falling edge to the next.
  task automatic cycle(input logic [3:0] valid, input logic [3:0][31:0] data, input bit pulse = 1'b0, input int number = 0);
    hit_valid = valid;
    hit_data = data;
    hit_evt = pulse;
    hit_evt_num = 4'(number);
    @(negedge clk);
    hit_valid = 4'b0000;
    hit_evt = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic clear_records();
    fills.delete();
    open_edges.delete();
    open_numbers.delete();
    hit_edges.delete();
    pulse_edges.delete();
    received_total = 0;
    overflow_total = 0;
  endtask

  initial begin
    #100000;
    $display("FAIL tb_hit_links: timeout at edge %0d", edge_number);
    $finish;
  end

  initial begin
    logic [3:0][31:0] words;
    fill_t            fill;

    @(negedge clk);
    idle(2);
    reset = 1'b0;
    idle(1);

    // NO EVENT OPEN
    cycle(4'b0001, {4{hit_word(2, 11, 12)}});
    idle(6);
    expect_true(fills.size() == 0 && received_total == 0, "hits before the first hit_evt are dropped uncounted");
    clear_records();

    // LATENCY AND TAGGING
    // A hit taken with hit_evt belongs to the new event.
    words = {4{hit_word(3, 100, 200)}};
    cycle(4'b0010, words, 1'b1, 5);
    idle(6);
    expect_true(open_edges.size() == 1 && open_numbers[0] == 5, "evt_open carries the event number");
    expect_true(open_edges[0] == pulse_edges[0] + 2, "evt_open at the partitions two edges after hit_evt");
    expect_true(fills.size() == 1, "one fill");
    fill = fills[0];
    expect_true(fill.bank == 1 && fill.layer == 1'b1 && fill.x == 14'd100 && fill.y == 14'd200, "layer 3 goes to bank 1, local layer 1");
    expect_true(fill.event_number == 4'd5, "the hit is tagged with the new event");
    expect_true(fill.edge_number == hit_edges[0] + 3, "a hit at a bank port three edges after the link");
    expect_true(fill.edge_number > open_edges[0], "evt_open reaches the bank before the event's first hit");
    expect_true(received_total == 1, "received count");
    clear_records();

    // LAYER ROUTER
    for (int layer = 0; layer < 8; layer++) begin
      words = '0;
      words[layer % 4] = hit_word(layer, layer * 16, 1000 + layer);
      cycle(4'b0001 << (layer % 4), words);
      idle(1);
    end
    idle(6);
    expect_true(fills.size() == 8, "eight fills");
    foreach (fills[index]) begin
      int layer;
      layer = int'(fills[index].y) - 1000;
      expect_true(fills[index].bank == layer / 2 && fills[index].layer == layer[0], $sformatf("route of layer %0d", layer));
      expect_true(fills[index].x == 14'(layer * 16) && fills[index].event_number == 4'd5, $sformatf("fields of layer %0d", layer));
    end
    expect_true(received_total == 8, "eight received");
    clear_records();

    // LOWEST LINK FIRST
    words = {hit_word(5, 3, 0), hit_word(4, 2, 0), hit_word(5, 1, 0), hit_word(4, 0, 0)};
    cycle(4'b1111, words);
    idle(8);
    expect_true(fills.size() == 4, "four fills to bank 2");
    foreach (fills[index]) begin
      expect_true(fills[index].bank == 2 && fills[index].x == 14'(index), "links in order 0 to 3");
      expect_true(fills[index].edge_number == hit_edges[0] + 3 + index, "one hit a cycle to a bank");
    end
    clear_records();

    // FOUR BANKS IN ONE CYCLE
    words = {hit_word(6, 3, 0), hit_word(4, 2, 0), hit_word(2, 1, 0), hit_word(0, 0, 0)};
    cycle(4'b1111, words);
    idle(6);
    expect_true(fills.size() == 4, "four fills");
    foreach (fills[index]) begin
      expect_true(fills[index].edge_number == hit_edges[0] + 3, "every bank takes a hit in the same cycle");
    end
    clear_records();

    // LAYER CREDITS
    // Without returns a bank layer takes 16 hits. Four more wait in the bank's queue,
    // and a returned credit releases the oldest, link 0's of the ninth edge.
    automatic_credit = 1'b0;
    for (int index = 0; index < 10; index++) begin
      words = {hit_word(0, 0, 0), hit_word(0, 0, 0), hit_word(0, 400 + index * 2 + 1, 0), hit_word(0, 400 + index * 2, 0)};
      cycle(4'b0011, words);
      idle(1);
    end
    idle(6);
    expect_true(fills.size() == 16, "sixteen hits on sixteen credits");
    expect_true(overflow_total == 0, "no overflow");
    foreach (fills[index]) begin
      expect_true(int'(fills[index].x) == 400 + index, "hits leave in the order taken, edge first and link second");
    end
    extra_credit = 1'b1;
    idle(6);
    expect_true(fills.size() == 17, "a returned credit releases one hit");
    expect_true(fills[16].bank == 0 && fills[16].x == 14'd416, "the released hit is link 0's");

    // BANK QUEUE OVERFLOW
    // Bank 0's queue holds its three waiting hits plus five, and two more are dropped.
    for (int index = 0; index < 7; index++) begin
      words = '0;
      words[2] = hit_word(0, 900 + index, 0);
      cycle(4'b0100, words);
      idle(1);
    end
    idle(2);
    expect_true(overflow_total == 2, $sformatf("two overflows, counted %0d", overflow_total));

    // DRAIN AT THE NEXT EVENT
    // Everything still queued drains behind the next hit_evt with the closed event's
    // number, and fill_hold stays high with every hit of it but the bank's last. Bank 0
    // holds eight hits, and link 0 takes one for bank 1 two cycles before hit_evt.
    fills.delete();
    words = '0;
    words[0] = hit_word(2, 77, 0);
    cycle(4'b0001, words);
    idle(1);
    cycle(4'b0000, words, 1'b1, 6);
    automatic_credit = 1'b1;
    idle(14);
    expect_true(fills.size() == 9, $sformatf("all nine queued hits reach a bank, counted %0d", fills.size()));
    foreach (fills[index]) begin
      expect_true(fills[index].event_number == 4'd5, "a drained hit keeps event 5");
      if (fills[index].bank == 0) begin
        expect_true(fills[index].hold == (fills[index].x != 14'd904), "fill_hold until bank 0's last hit of event 5");
      end else begin
        expect_true(!fills[index].hold, "no hold where a bank's last hit of event 5 leaves");
      end
    end
    expect_true(overflow_total == 2, "nothing more is dropped");
    clear_records();
    words = '0;
    words[0] = hit_word(0, 55, 0);
    cycle(4'b0001, words);
    idle(6);
    expect_true(fills.size() == 1 && fills[0].event_number == 4'd6 && fills[0].x == 14'd55, "the new event's hits pass");
    clear_records();

    // OLD HITS IN THE PULSE CYCLE
    // A hit one cycle before hit_evt belongs to the closing event, one with hit_evt to
    // the new event, and both reach the bank.
    words = {4{hit_word(7, 1, 2)}};
    cycle(4'b0001, words);
    cycle(4'b0010, words, 1'b1, 7);
    idle(6);
    expect_true(fills.size() == 2 && fills[0].event_number == 4'd6 && fills[1].event_number == 4'd7, "the old hit keeps event 6, the new one takes 7");
    expect_true(received_total == 2 && overflow_total == 0, "two received, none dropped");
    clear_records();

    // RESET IN MID-TRAFFIC
    automatic_credit = 1'b0;
    for (int index = 0; index < 4; index++) begin
      cycle(4'b1111, {4{hit_word(2, index, 0)}});
      idle(1);
    end
    reset = 1'b1;
    idle(3);
    for (int bank = 0; bank < 4; bank++) begin
      owed[bank][0] = 0;
      owed[bank][1] = 0;
    end
    automatic_credit = 1'b1;
    fills.delete();
    reset = 1'b0;
    cycle(4'b0001, {4{hit_word(2, 9, 9)}}, 1'b1, 9);
    idle(8);
    expect_true(fills.size() == 1 && fills[0].event_number == 4'd9 && fills[0].x == 14'd9, "a hit and hit_evt in the first cycle after reset are taken, queued hits are gone");
    automatic_credit = 1'b0;
    for (int index = 0; index < 17; index++) begin
      cycle(4'b0001, {4{hit_word(2, index, 0)}});
      idle(1);
    end
    idle(6);
    expect_true(fills.size() == 17, "sixteen layer credits again after reset");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_hit_links");
    end else begin
      $display("FAIL tb_hit_links");
    end
    $finish;
  end

endmodule
