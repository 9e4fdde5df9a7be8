// Hit bank partition: two layers of binned hits and the chi-square gate.
module trex_bank #(
  parameter int COMPARATORS = 2    // chi-square units, 2 to 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // FILL PORT
  input  logic        fill_valid,
  input  logic        fill_layer,
  input  logic [13:0] fill_x,
  input  logic [13:0] fill_y,
  input  logic [3:0]  fill_evt,
  input  logic        fill_hold,
  output logic [1:0]  fill_credit,
  output logic [1:0]  fill_full,          // a hit of that layer dropped in a full bin
  output logic [1:0]  fill_full_parity,   // buffer of that hit

  // CUT CONFIGURATION
  input  logic        cfg_valid,
  input  logic        cfg_layer,
  input  logic [15:0] cfg_data,

  // EVENT CONTROL
  input  logic        evt_open,
  input  logic [3:0]  evt_open_num,
  input  logic        evt_gate,
  input  logic [3:0]  evt_gate_num,
  output logic        evt_done,
  output logic [3:0]  evt_done_num,
  output logic [7:0]  evt_drop_late,

  // GATE REQUEST AND RESPONSE
  input  logic        req_valid,
  input  logic        req_layer,
  input  logic [15:0] req_x,
  input  logic [15:0] req_y,
  input  logic [15:0] req_sx,
  input  logic [15:0] req_sy,
  input  logic [3:0]  req_evt,
  input  logic [3:0]  req_tag,
  output logic        rsp_valid,
  output logic        rsp_stale,
  output logic        rsp_found,
  output logic [13:0] rsp_x,
  output logic [13:0] rsp_y,
  output logic [3:0]  rsp_tag,

  // SCAN
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // INPUT PORT REGISTERS
  logic        fill_valid_q;
  logic        fill_layer_q;
  logic [13:0] fill_x_q;
  logic [13:0] fill_y_q;
  logic [3:0]  fill_evt_q;
  logic        fill_hold_q;
  logic        cfg_valid_q;
  logic        cfg_layer_q;
  logic [15:0] cfg_data_q;
  logic        evt_open_q;
  logic [3:0]  evt_open_num_q;
  logic        evt_gate_q;
  logic        evt_gate_parity_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid_q <= 1'b0;
      fill_hold_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      evt_open_q <= 1'b0;
      evt_gate_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
      fill_hold_q <= fill_hold;
      cfg_valid_q <= cfg_valid;
      evt_open_q <= evt_open;
      evt_gate_q <= evt_gate;
    end
  end

  always_ff @(posedge clk) begin
    fill_layer_q <= fill_layer;
    fill_x_q <= fill_x;
    fill_y_q <= fill_y;
    fill_evt_q <= fill_evt;
    cfg_layer_q <= cfg_layer;
    cfg_data_q <= cfg_data;
    evt_open_num_q <= evt_open_num;
    evt_gate_parity_q <= evt_gate_num[0];
  end

  // EVENTS AND BUFFER OWNERS
  logic                 push_accept;
  logic [1:0][1:0][4:0] queued;
  logic [1:0][1:0]      in_flight;
  logic [1:0]           budget_empty;
  logic [1:0]           drop_late;
  logic [1:0]           drop_full;
  logic [1:0]           drop_full_parity;
  logic [1:0]           filling;
  logic [1:0]           closing;
  logic [1:0]           closed;
  logic [1:0][2:0]      tag;
  logic [1:0]           kill;
  logic [1:0]           cancel;
  logic [1:0]           clear;
  logic                 budget_load;

  trex_bank_events u_events (
    .clk              (clk),
    .reset            (reset),
    .open             (evt_open_q),
    .open_number      (evt_open_num_q),
    .push             (fill_valid_q),
    .push_event       (fill_evt_q),
    .push_accept      (push_accept),
    .hold             (fill_hold_q),
    .queued           (queued),
    .in_flight        (in_flight),
    .budget_empty     (budget_empty),
    .drop_late        (drop_late),
    .filling          (filling),
    .closing          (closing),
    .closed           (closed),
    .tag              (tag),
    .kill             (kill),
    .cancel           (cancel),
    .clear            (clear),
    .budget_load      (budget_load),
    .done             (evt_done),
    .done_number      (evt_done_num),
    .done_late        (evt_drop_late)
  );

  // FILL ENGINES
  logic                  lookup_parity;
  logic [7:0]            lookup_bin;
  logic [1:0]            lookup_written;
  logic [1:0][1:0]       fill_enable;       // [layer][buffer]
  logic [1:0]            fill_write;
  logic [1:0][7:0]       fill_address;
  logic [1:0][127:0]     fill_write_data;
  logic [3:0][127:0]     sram_read_data;    // [{layer, buffer}]

  for (genvar layer = 0; layer < 2; layer++) begin : gen_layer
    trex_bank_fill u_fill (
      .clk              (clk),
      .reset            (reset),
      .scan_en          (scan_en),
      .push             (fill_valid_q & (fill_layer_q == layer[0])),
      .push_accept      (push_accept),
      .push_parity      (fill_evt_q[0]),
      .push_x           (fill_x_q),
      .push_y           (fill_y_q),
      .credit           (fill_credit[layer]),
      .filling          (filling),
      .closing          (closing),
      .budget_load      (budget_load),
      .kill             (kill),
      .cancel           (cancel),
      .clear            (clear),
      .queued           (queued[layer]),
      .in_flight        (in_flight[layer]),
      .budget_empty     (budget_empty[layer]),
      .drop_late        (drop_late[layer]),
      .drop_full        (drop_full[layer]),
      .drop_full_parity (drop_full_parity[layer]),
      .sram_enable      (fill_enable[layer]),
      .sram_write       (fill_write[layer]),
      .sram_address     (fill_address[layer]),
      .sram_write_data  (fill_write_data[layer]),
      .sram_read_data   (sram_read_data[2 * layer +: 2]),
      .gate_parity      (lookup_parity),
      .gate_bin         (lookup_bin),
      .gate_written     (lookup_written[layer])
    );
  end

  // FULL-BIN DROPS
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_full <= 2'b00;
      fill_full_parity <= 2'b00;
    end else begin
      fill_full <= drop_full;
      fill_full_parity <= drop_full & drop_full_parity;
    end
  end

  // GATE PIPELINE
  logic [3:0] gate_read_enable;

  trex_bank_gate #(
    .COMPARATORS (COMPARATORS)
  ) u_gate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_layer       (req_layer),
    .req_x           (req_x),
    .req_y           (req_y),
    .req_sx          (req_sx),
    .req_sy          (req_sy),
    .req_evt         (req_evt),
    .req_tag         (req_tag),
    .rsp_valid       (rsp_valid),
    .rsp_stale       (rsp_stale),
    .rsp_found       (rsp_found),
    .rsp_x           (rsp_x),
    .rsp_y           (rsp_y),
    .rsp_tag         (rsp_tag),
    .cfg_valid       (cfg_valid_q),
    .cfg_layer       (cfg_layer_q),
    .cfg_data        (cfg_data_q),
    .cut_load        (evt_gate_q),
    .cut_load_parity (evt_gate_parity_q),
    .closed          (closed),
    .tag             (tag),
    .lookup_parity   (lookup_parity),
    .lookup_bin      (lookup_bin),
    .lookup_written  (lookup_written),
    .read_enable     (gate_read_enable),
    .read_data       (sram_read_data)
  );

  // HIT BUFFERS
  // The port of each SRAM follows the state of its buffer: the fill engine
  // owns it while the buffer fills or closes, the gate once it is closed.
  logic [3:0]       sram_enable;
  logic [3:0]       sram_write;
  logic [3:0][7:0]  sram_address;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (filling[index % 2] | closing[index % 2]) begin
        sram_enable[index] = fill_enable[index / 2][index % 2];
        sram_write[index] = fill_write[index / 2];
        sram_address[index] = fill_address[index / 2];
      end else begin
        sram_enable[index] = gate_read_enable[index];
        sram_write[index] = 1'b0;
        sram_address[index] = lookup_bin;
      end
    end
  end

  trex_sram_256x128 u_sram_layer0_buffer0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (fill_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  trex_sram_256x128 u_sram_layer0_buffer1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (fill_write_data[0]),
    .read_data  (sram_read_data[1])
  );

  trex_sram_256x128 u_sram_layer1_buffer0 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (fill_write_data[1]),
    .read_data  (sram_read_data[2])
  );

  trex_sram_256x128 u_sram_layer1_buffer1 (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (fill_write_data[1]),
    .read_data  (sram_read_data[3])
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
