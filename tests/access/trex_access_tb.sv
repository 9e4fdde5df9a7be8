// Gate access latency of every bank, measured at the engine's ports.
module trex_access_tb;

  localparam int TRACKS   = 12;
  localparam int FIRST    = 100;
  localparam int PERIOD   = 432;
  localparam int LAST     = FIRST + 2 * PERIOD + 500;
  localparam int EXPECTED = 14;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        hit0_valid;
  logic        hit1_valid;
  logic        hit2_valid;
  logic        hit3_valid;
  logic [31:0] hit0_data;
  logic [31:0] hit1_data;
  logic [31:0] hit2_data;
  logic [31:0] hit3_data;
  logic        hit_evt;
  logic [3:0]  hit_evt_num;
  logic        trk_in_valid;
  logic [95:0] trk_in_data;
  logic        trk_in_ready;
  logic        res_out_valid;
  logic [95:0] res_out_data;
  logic        res_out_ready;
  logic        scan_en;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;

  trex dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hit0_valid    (hit0_valid),
    .hit1_valid    (hit1_valid),
    .hit2_valid    (hit2_valid),
    .hit3_valid    (hit3_valid),
    .hit0_data     (hit0_data),
    .hit1_data     (hit1_data),
    .hit2_data     (hit2_data),
    .hit3_data     (hit3_data),
    .hit_evt       (hit_evt),
    .hit_evt_num   (hit_evt_num),
    .trk_in_valid  (trk_in_valid),
    .trk_in_data   (trk_in_data),
    .trk_in_ready  (trk_in_ready),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ready (res_out_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STATE
  real period_ns;
  int  cycle;
  int  tracks_sent;
  int  errors;
  int  request_edge [0:15];
  int  request_bank [0:15];
  bit  outstanding  [0:15];
  int  requests     [0:3];
  int  shortest     [0:3];
  int  longest      [0:3];

  // Track t runs straight at the middle of bin (t, 15 - t), so its hits are easy to place.
  function automatic logic [15:0] track_x(int track);
    return 16'(track * 4096 + 2048);
  endfunction

  function automatic logic [15:0] track_y(int track);
    return 16'((15 - track) * 4096 + 2048);
  endfunction

  // STIMULUS
  always @(negedge clk) begin
    int next;
    next = cycle + 1;
    rst_n <= next >= 16;
    hit_evt <= 1'b0;
    hit0_valid <= 1'b0;
    hit1_valid <= 1'b0;
    hit2_valid <= 1'b0;
    hit3_valid <= 1'b0;
    if (next >= FIRST && (next - FIRST) % PERIOD == 0) begin
      hit_evt <= 1'b1;
      hit_evt_num <= 4'(1 + (next - FIRST) / PERIOD);
    end

    // one hit on every layer of every track in the first window
    if (next >= FIRST + 20 && next < FIRST + 20 + 8 * TRACKS * 2 && (next - FIRST) % 2 == 0) begin
      int step;
      int track;
      int layer;
      step = (next - FIRST - 20) / 2;
      track = step / 8;
      layer = step % 8;
      hit0_valid <= 1'b1;
      hit0_data <= {3'(layer), 1'b0, 14'(track_x(track) >> 2), 14'(track_y(track) >> 2)};
    end

    if (next >= FIRST + 40 && tracks_sent < TRACKS) begin
      trk_in_valid <= 1'b1;
      trk_in_data <= {2'b00, 2'b00, 8'(tracks_sent), 4'd1, 16'd0, track_x(tracks_sent), 16'd0,
                      track_y(tracks_sent), 16'd0};
    end else begin
      trk_in_valid <= 1'b0;
    end
  end

  // MEASUREMENT
  // A request is loaded into the engine's port register one edge before it is seen there,
  // and a response is taken into the engine's register at the edge where it is seen.
  always @(posedge clk) begin
    if (trk_in_valid && trk_in_ready) begin
      tracks_sent++;
    end
    if (cycle >= 20) begin
      if (dut.u_engine.req_valid) begin
        int tag;
        tag = int'(dut.u_engine.req_tag);
        if (outstanding[tag]) begin
          errors++;
          $display("access: request of tag %0d at edge %0d while one is outstanding", tag, cycle - 1);
        end
        outstanding[tag] = 1'b1;
        request_edge[tag] = cycle - 1;
        request_bank[tag] = int'(dut.u_engine.req_layer) / 2;
      end
      if (dut.u_engine.rsp_valid) begin
        int tag;
        int latency;
        int bank;
        tag = int'(dut.u_engine.rsp_tag);
        if (!outstanding[tag]) begin
          errors++;
          $display("access: response of tag %0d at edge %0d without a request", tag, cycle);
        end else begin
          outstanding[tag] = 1'b0;
          latency = cycle - request_edge[tag];
          bank = request_bank[tag];
          requests[bank]++;
          if (latency < shortest[bank]) begin
            shortest[bank] = latency;
          end
          if (latency > longest[bank]) begin
            longest[bank] = latency;
          end
        end
      end
    end
    cycle++;
    if (cycle == LAST) begin
      report();
    end
  end

  task automatic report();
    for (int tag = 0; tag < 16; tag++) begin
      if (outstanding[tag]) begin
        errors++;
        $display("access: request of tag %0d at edge %0d got no response", tag, request_edge[tag]);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (requests[bank] == 0) begin
        errors++;
        $display("FIGURE access_bank%0d 0", bank);
        $display("access: bank %0d was never gated", bank);
      end else begin
        $display("FIGURE access_bank%0d %0d", bank, longest[bank]);
        $display("access: bank %0d answered %0d requests", bank, requests[bank]);
        if (shortest[bank] != EXPECTED || longest[bank] != EXPECTED) begin
          errors++;
          $display("access: bank %0d took %0d to %0d cycles over %0d requests, not %0d", bank,
                   shortest[bank], longest[bank], requests[bank], EXPECTED);
        end
      end
    end
    if (errors != 0) begin
      $display("ACCESS FAIL");
      $error("access latency");
    end else begin
      $display("ACCESS PASS");
    end
    $finish;
  endtask

  // START
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.03958;
    end
    clk = 1'b0;
    rst_n = 1'b0;
    hit_evt = 1'b0;
    hit_evt_num = 4'd0;
    hit0_valid = 1'b0;
    hit1_valid = 1'b0;
    hit2_valid = 1'b0;
    hit3_valid = 1'b0;
    hit0_data = 32'd0;
    hit1_data = 32'd0;
    hit2_data = 32'd0;
    hit3_data = 32'd0;
    trk_in_valid = 1'b0;
    trk_in_data = 96'd0;
    res_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 6'd0;
    cycle = 0;
    tracks_sent = 0;
    errors = 0;
    for (int tag = 0; tag < 16; tag++) begin
      outstanding[tag] = 1'b0;
      request_edge[tag] = 0;
      request_bank[tag] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      requests[bank] = 0;
      shortest[bank] = 1 << 30;
      longest[bank] = 0;
    end
    /* verilator lint_off ZERODLY */
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
    /* verilator lint_on ZERODLY */
  end

endmodule
