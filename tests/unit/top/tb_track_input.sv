module tb_track_input;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        port_reset;
  logic        trk_in_valid = 1'b0;
  logic [95:0] trk_in_data = '0;
  logic        trk_in_ready;
  logic        trk_valid;
  logic [75:0] trk_data;
  logic        trk_credit = 1'b0;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [3:0]  cfg_bank_valid;

  always #5 clk = ~clk;

  // The port stops with the logic here.
  assign port_reset = reset;

  trex_track_input dut (.*);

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
  // Each edge records what a partition port register would capture there.
  typedef struct {
    int          edge_number;
    bit          is_track;
    logic [75:0] track;
    logic [5:0]  address;
    logic [15:0] value;
    logic [3:0]  banks;
  } output_t;

  output_t outputs[$];
  int      taken_edges[$];

  always @(posedge clk) begin
    edge_number++;
    if (trk_valid) begin
      outputs.push_back('{edge_number, 1'b1, trk_data, 6'd0, 16'd0, 4'd0});
    end
    if (cfg_valid) begin
      outputs.push_back('{edge_number, 1'b0, 76'd0, cfg_addr, cfg_data, cfg_bank_valid});
    end
    if (trk_in_valid && trk_in_ready) begin
      taken_edges.push_back(edge_number);
    end
  end

  function automatic logic [95:0] track_word(input int track, input int event_number, input int seed);
    logic [95:0] word;
    word = '0;
    word[95:94] = 2'b00;
    word[93:92] = 2'b11;          // reserved bits are ignored
    word[91:84] = 8'(track);
    word[83:80] = 4'(event_number);
    word[79:64] = 16'hdead;
    word[63:0] = {16'(seed), 16'(seed + 1), 16'(seed + 2), 16'(seed + 3)};
    return word;
  endfunction

  function automatic logic [95:0] config_word(input int address, input int value);
    logic [95:0] word;
    word = '0;
    word[95:94] = 2'b01;
    word[93:22] = {72{1'b1}};
    word[21:16] = 6'(address);
    word[15:0] = 16'(value);
    return word;
  endfunction

  // The bench drives and checks at falling edges. A word is offered until it is taken.
  task automatic send(input logic [95:0] word);
    bit ready;
    trk_in_valid = 1'b1;
    trk_in_data = word;
    do begin
      ready = trk_in_ready;
      @(negedge clk);
    end while (!ready);
    trk_in_valid = 1'b0;
  endtask

  task automatic return_credit();
    trk_credit = 1'b1;
    @(negedge clk);
    trk_credit = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    #200000;
    $display("FAIL tb_track_input: timeout at edge %0d", edge_number);
    $finish;
  end

  initial begin
    output_t result;
    int      first_edge;

    // RESET
    idle(3);
    expect_true(trk_in_ready == 1'b0, "ready is low in reset");
    reset = 1'b0;
    idle(1);
    expect_true(trk_in_ready == 1'b1, "ready rises at the first edge out of reset");

    // CONFIGURATION DECODE AND LATENCY
    // A packet taken at edge A is captured by the partitions at A + 2.
    send(config_word(6'h1b, 16'h0a5a));
    idle(3);
    expect_true(outputs.size() == 1 && taken_edges.size() == 1, "one packet out");
    result = outputs.pop_front();
    expect_true(!result.is_track && result.address == 6'h1b && result.value == 16'h0a5a, "packet fields");
    expect_true(result.banks == 4'b0010, "CUT[3] goes to bank 1 only");
    expect_true(result.edge_number == taken_edges.pop_front() + 2, "packet at the partitions two edges after it is taken");

    for (int address = 0; address < 64; address++) begin
      send(config_word(address, address * 3));
    end
    idle(4);
    expect_true(outputs.size() == 64, "every address is passed to the engine");
    for (int address = 0; address < 64; address++) begin
      logic [3:0] banks;
      result = outputs.pop_front();
      banks = (address >= 8'h18 && address < 8'h20) ? 4'b0001 << ((address - 8'h18) >> 1) : 4'b0000;
      expect_true(result.address == 6'(address) && result.value == 16'(address * 3), $sformatf("address %0d", address));
      expect_true(result.banks == banks, $sformatf("bank enables of address %0d", address));
    end
    taken_edges.delete();

    // BACK-TO-BACK THROUGHPUT
    // A word every cycle while the decoder drains packets.
    for (int index = 0; index < 10; index++) begin
      send(config_word(6'h10 + index, index));
    end
    idle(4);
    expect_true(taken_edges.size() == 10 && taken_edges[9] - taken_edges[0] == 9, "ten packets in ten cycles");
    expect_true(outputs.size() == 10, "ten packets out");
    for (int index = 0; index < 10; index++) begin
      result = outputs.pop_front();
      expect_true(result.address == 6'(6'h10 + index), "packet order");
      expect_true(result.edge_number == taken_edges[index] + 2, "packet latency in a stream");
    end
    taken_edges.delete();

    // DISCARDED TYPES
    send({2'b10, 94'h123});
    send({2'b11, 94'h456});
    idle(4);
    expect_true(outputs.size() == 0, "types 10 and 11 leave nothing");
    taken_edges.delete();

    // TRACK CREDITS
    // Two credits at reset. Four tracks give two out, then one a returned credit.
    send(track_word(1, 3, 100));
    send(track_word(2, 3, 200));
    send(track_word(3, 3, 300));
    send(track_word(4, 3, 400));
    idle(2);
    expect_true(trk_in_ready == 1'b0, "a full buffer holds ready low");
    idle(4);
    expect_true(outputs.size() == 2, "two tracks on two credits");
    result = outputs.pop_front();
    expect_true(result.is_track && result.track == {8'd1, 4'd3, 16'd100, 16'd101, 16'd102, 16'd103}, "track word 1");
    first_edge = result.edge_number;
    result = outputs.pop_front();
    expect_true(result.is_track && result.track[75:68] == 8'd2, "track word 2");
    expect_true(result.edge_number == first_edge + 1, "tracks back to back");
    expect_true(result.edge_number == taken_edges[1] + 2, "track latency");
    return_credit();
    idle(3);
    expect_true(outputs.size() == 1 && outputs[0].track[75:68] == 8'd3, "third track on a returned credit");
    void'(outputs.pop_front());

    // ORDER OF TRACKS AND PACKETS
    // A packet passes a track that waits for a credit.
    send(config_word(6'h19, 16'h0777));
    idle(4);
    expect_true(outputs.size() == 1, "the packet passes the waiting track");
    result = outputs.pop_front();
    expect_true(!result.is_track && result.address == 6'h19 && result.banks == 4'b0001, "the packet first");
    expect_true(result.edge_number == taken_edges[taken_edges.size() - 1] + 2, "packet latency behind a waiting track");
    expect_true(trk_in_ready == 1'b1, "the packet leaves room for a track");
    return_credit();
    idle(4);
    expect_true(outputs.size() == 1, "the track after the credit");
    result = outputs.pop_front();
    expect_true(result.is_track && result.track[75:68] == 8'd4, "then the track");

    // RESET IN MID-TRAFFIC
    send(track_word(5, 4, 500));
    send(track_word(6, 4, 600));
    reset = 1'b1;
    idle(3);
    expect_true(trk_in_ready == 1'b0, "ready is low in reset");
    outputs.delete();
    reset = 1'b0;
    idle(4);
    expect_true(outputs.size() == 0, "a reset drops queued words");
    send(track_word(7, 5, 700));
    send(track_word(8, 5, 800));
    send(track_word(9, 5, 900));
    idle(4);
    expect_true(outputs.size() == 2, "credits are back to two after reset");

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("PASS tb_track_input");
    end else begin
      $display("FAIL tb_track_input");
    end
    $finish;
  end

endmodule
