// Top of the Gopalganj-TREX track extrapolator: crossbar, engine and four hit banks.
module trex (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        hit0_valid,
  input  logic [31:0] hit0_data,
  input  logic        hit1_valid,
  input  logic [31:0] hit1_data,
  input  logic        hit2_valid,
  input  logic [31:0] hit2_data,
  input  logic        hit3_valid,
  input  logic [31:0] hit3_data,
  input  logic        hit_evt,
  input  logic [3:0]  hit_evt_num,

  input  logic        trk_in_valid,
  input  logic [95:0] trk_in_data,
  output logic        trk_in_ready,

  output logic        res_out_valid,
  output logic [95:0] res_out_data,
  input  logic        res_out_ready,

  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // RESET
  // The partitions register rst_n once more, and the top's own logic takes the third
  // stage here, so every level leaves reset at the same edge. The ports take rst_n
  // itself and every stage, so they stop at the first edge that samples it low and
  // stay stopped until the logic leaves reset.
  logic rst_stage1;
  logic partition_rst_n;
  logic reset;
  logic port_reset;

  always_ff @(posedge clk) begin
    rst_stage1 <= rst_n;
    partition_rst_n <= rst_stage1;
    reset <= !partition_rst_n;
  end

  assign port_reset = !rst_n || !rst_stage1 || !partition_rst_n || reset;

  // TRACK INPUT AND CONFIGURATION
  logic        trk_valid;
  logic [75:0] trk_data;
  logic        trk_credit;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic [3:0]  cfg_bank_valid;

  trex_track_input u_track_input (
    .clk            (clk),
    .reset          (reset),
    .port_reset     (port_reset),
    .trk_in_valid   (trk_in_valid),
    .trk_in_data    (trk_in_data),
    .trk_in_ready   (trk_in_ready),
    .trk_valid      (trk_valid),
    .trk_data       (trk_data),
    .trk_credit     (trk_credit),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_bank_valid (cfg_bank_valid)
  );

  // HIT LINKS
  logic [3:0]       fill_valid;
  logic [3:0]       fill_layer;
  logic [3:0][13:0] fill_x;
  logic [3:0][13:0] fill_y;
  logic [3:0][3:0]  fill_evt;
  logic [3:0]       fill_hold;
  logic [3:0][1:0]  fill_credit;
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

  trex_hit_links u_hit_links (
    .clk              (clk),
    .reset            (reset),
    .hit_valid        ({hit3_valid, hit2_valid, hit1_valid, hit0_valid}),
    .hit_data         ({hit3_data, hit2_data, hit1_data, hit0_data}),
    .hit_evt          (hit_evt),
    .hit_evt_num      (hit_evt_num),
    .fill_credit      (fill_credit),
    .fill_valid       (fill_valid),
    .fill_layer       (fill_layer),
    .fill_x           (fill_x),
    .fill_y           (fill_y),
    .fill_evt         (fill_evt),
    .fill_hold        (fill_hold),
    .evt_open         (evt_open),
    .evt_open_num     (evt_open_num),
    .window_open      (window_open),
    .window_number    (window_number),
    .received_count   (received_count),
    .overflow_count   (overflow_count),
    .stale_old_count  (stale_old_count),
    .stale_old_number (stale_old_number),
    .stale_new_count  (stale_new_count),
    .stale_new_number (stale_new_number)
  );

  // EVENT CHECK
  logic [3:0] early_count;
  logic [3:0] missing_count;

  trex_event_check u_event_check (
    .clk           (clk),
    .reset         (reset),
    .pulse         (window_open),
    .early_count   (early_count),
    .missing_count (missing_count)
  );

  // GATE PULSE
  logic             evt_gate;
  logic [3:0]       evt_gate_num;
  logic [3:0]       done_valid;
  logic [3:0][3:0]  done_number;
  logic [3:0][7:0]  done_late;
  logic [3:0][1:0]  full_drop;
  logic [3:0][1:0]  full_parity;

  trex_event_gate u_event_gate (
    .clk           (clk),
    .reset         (reset),
    .window_open   (window_open),
    .window_number (window_number),
    .done_valid    (done_valid),
    .done_number   (done_number),
    .evt_gate      (evt_gate),
    .evt_gate_num  (evt_gate_num)
  );

  // EVENT COUNTERS
  logic [3:0]  read_number;
  logic [11:0] read_received;
  logic [11:0] read_crossbar;
  logic [9:0]  read_late;
  logic [11:0] read_full;
  logic [7:0]  read_gate;

  trex_event_counters u_event_counters (
    .clk              (clk),
    .reset            (reset),
    .window_open      (window_open),
    .window_number    (window_number),
    .received_count   (received_count),
    .overflow_count   (overflow_count),
    .stale_old_count  (stale_old_count),
    .stale_old_number (stale_old_number),
    .stale_new_count  (stale_new_count),
    .stale_new_number (stale_new_number),
    .done_valid       (done_valid),
    .done_number      (done_number),
    .done_late        (done_late),
    .full_drop        (full_drop),
    .full_parity      (full_parity),
    .gate             (evt_gate),
    .gate_number      (evt_gate_num),
    .read_number      (read_number),
    .read_received    (read_received),
    .read_crossbar    (read_crossbar),
    .read_late        (read_late),
    .read_full        (read_full),
    .read_gate        (read_gate)
  );

  // GATE ACCESS STATIONS
  logic             req_valid;
  logic [2:0]       req_layer;
  logic [15:0]      req_x;
  logic [15:0]      req_y;
  logic [15:0]      req_sx;
  logic [15:0]      req_sy;
  logic [3:0]       req_evt;
  logic [3:0]       req_tag;
  logic [3:0]       bank_req_valid;
  logic             bank_req_layer;
  logic [15:0]      bank_req_x;
  logic [15:0]      bank_req_y;
  logic [15:0]      bank_req_sx;
  logic [15:0]      bank_req_sy;
  logic [3:0]       bank_req_evt;
  logic [3:0]       bank_req_tag;
  logic [3:0]       bank_rsp_valid;
  logic [3:0]       bank_rsp_stale;
  logic [3:0]       bank_rsp_found;
  logic [3:0][13:0] bank_rsp_x;
  logic [3:0][13:0] bank_rsp_y;
  logic [3:0][3:0]  bank_rsp_tag;
  logic             rsp_valid;
  logic             rsp_stale;
  logic             rsp_found;
  logic [13:0]      rsp_x;
  logic [13:0]      rsp_y;
  logic [3:0]       rsp_tag;

  trex_gate_stations u_gate_stations (
    .clk            (clk),
    .reset          (reset),
    .req_valid      (req_valid),
    .req_layer      (req_layer),
    .req_x          (req_x),
    .req_y          (req_y),
    .req_sx         (req_sx),
    .req_sy         (req_sy),
    .req_evt        (req_evt),
    .req_tag        (req_tag),
    .bank_req_valid (bank_req_valid),
    .bank_req_layer (bank_req_layer),
    .bank_req_x     (bank_req_x),
    .bank_req_y     (bank_req_y),
    .bank_req_sx    (bank_req_sx),
    .bank_req_sy    (bank_req_sy),
    .bank_req_evt   (bank_req_evt),
    .bank_req_tag   (bank_req_tag),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_stale (bank_rsp_stale),
    .bank_rsp_found (bank_rsp_found),
    .bank_rsp_x     (bank_rsp_x),
    .bank_rsp_y     (bank_rsp_y),
    .bank_rsp_tag   (bank_rsp_tag),
    .rsp_valid      (rsp_valid),
    .rsp_stale      (rsp_stale),
    .rsp_found      (rsp_found),
    .rsp_x          (rsp_x),
    .rsp_y          (rsp_y),
    .rsp_tag        (rsp_tag)
  );

  // RESULT PATH
  logic        res_valid;
  logic [95:0] res_data;
  logic        res_credit;

  trex_result_path u_result_path (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (port_reset),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .read_number   (read_number),
    .read_received (read_received),
    .read_crossbar (read_crossbar),
    .read_late     (read_late),
    .read_full     (read_full),
    .read_gate     (read_gate),
    .early_count   (early_count),
    .missing_count (missing_count),
    .res_out_valid (res_out_valid),
    .res_out_data  (res_out_data),
    .res_out_ready (res_out_ready)
  );

  // ENGINE
  logic [1:0] engine_scan_out;

  trex_engine u_engine (
    .clk          (clk),
    .rst_n        (partition_rst_n),
    .trk_valid    (trk_valid),
    .trk_data     (trk_data),
    .trk_credit   (trk_credit),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .evt_open     (evt_open),
    .evt_open_num (evt_open_num),
    .evt_gate     (evt_gate),
    .evt_gate_num (evt_gate_num),
    .req_valid    (req_valid),
    .req_layer    (req_layer),
    .req_x        (req_x),
    .req_y        (req_y),
    .req_sx       (req_sx),
    .req_sy       (req_sy),
    .req_evt      (req_evt),
    .req_tag      (req_tag),
    .rsp_valid    (rsp_valid),
    .rsp_stale    (rsp_stale),
    .rsp_found    (rsp_found),
    .rsp_x        (rsp_x),
    .rsp_y        (rsp_y),
    .rsp_tag      (rsp_tag),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .scan_en      (scan_en),
    .scan_in      ({engine_scan_out[0], scan_in[4]}),
    .scan_out     (engine_scan_out)
  );

  // BANKS
  // Chain k enters bank k at its chain 0 and leaves it after its chain 1.
  logic [3:0][1:0] bank_scan_out;

  trex_bank u_bank0 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .fill_valid       (fill_valid[0]),
    .fill_layer       (fill_layer[0]),
    .fill_x           (fill_x[0]),
    .fill_y           (fill_y[0]),
    .fill_evt         (fill_evt[0]),
    .fill_hold        (fill_hold[0]),
    .fill_credit      (fill_credit[0]),
    .fill_full        (full_drop[0]),
    .fill_full_parity (full_parity[0]),
    .cfg_valid        (cfg_bank_valid[0]),
    .cfg_layer        (cfg_addr[0]),
    .cfg_data         (cfg_data),
    .evt_open         (evt_open),
    .evt_open_num     (evt_open_num),
    .evt_gate         (evt_gate),
    .evt_gate_num     (evt_gate_num),
    .evt_done         (done_valid[0]),
    .evt_done_num     (done_number[0]),
    .evt_drop_late    (done_late[0]),
    .req_valid        (bank_req_valid[0]),
    .req_layer        (bank_req_layer),
    .req_x            (bank_req_x),
    .req_y            (bank_req_y),
    .req_sx           (bank_req_sx),
    .req_sy           (bank_req_sy),
    .req_evt          (bank_req_evt),
    .req_tag          (bank_req_tag),
    .rsp_valid        (bank_rsp_valid[0]),
    .rsp_stale        (bank_rsp_stale[0]),
    .rsp_found        (bank_rsp_found[0]),
    .rsp_x            (bank_rsp_x[0]),
    .rsp_y            (bank_rsp_y[0]),
    .rsp_tag          (bank_rsp_tag[0]),
    .scan_en          (scan_en),
    .scan_in          ({bank_scan_out[0][0], scan_in[0]}),
    .scan_out         (bank_scan_out[0])
  );

  trex_bank u_bank1 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .fill_valid       (fill_valid[1]),
    .fill_layer       (fill_layer[1]),
    .fill_x           (fill_x[1]),
    .fill_y           (fill_y[1]),
    .fill_evt         (fill_evt[1]),
    .fill_hold        (fill_hold[1]),
    .fill_credit      (fill_credit[1]),
    .fill_full        (full_drop[1]),
    .fill_full_parity (full_parity[1]),
    .cfg_valid        (cfg_bank_valid[1]),
    .cfg_layer        (cfg_addr[0]),
    .cfg_data         (cfg_data),
    .evt_open         (evt_open),
    .evt_open_num     (evt_open_num),
    .evt_gate         (evt_gate),
    .evt_gate_num     (evt_gate_num),
    .evt_done         (done_valid[1]),
    .evt_done_num     (done_number[1]),
    .evt_drop_late    (done_late[1]),
    .req_valid        (bank_req_valid[1]),
    .req_layer        (bank_req_layer),
    .req_x            (bank_req_x),
    .req_y            (bank_req_y),
    .req_sx           (bank_req_sx),
    .req_sy           (bank_req_sy),
    .req_evt          (bank_req_evt),
    .req_tag          (bank_req_tag),
    .rsp_valid        (bank_rsp_valid[1]),
    .rsp_stale        (bank_rsp_stale[1]),
    .rsp_found        (bank_rsp_found[1]),
    .rsp_x            (bank_rsp_x[1]),
    .rsp_y            (bank_rsp_y[1]),
    .rsp_tag          (bank_rsp_tag[1]),
    .scan_en          (scan_en),
    .scan_in          ({bank_scan_out[1][0], scan_in[1]}),
    .scan_out         (bank_scan_out[1])
  );

  trex_bank u_bank2 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .fill_valid       (fill_valid[2]),
    .fill_layer       (fill_layer[2]),
    .fill_x           (fill_x[2]),
    .fill_y           (fill_y[2]),
    .fill_evt         (fill_evt[2]),
    .fill_hold        (fill_hold[2]),
    .fill_credit      (fill_credit[2]),
    .fill_full        (full_drop[2]),
    .fill_full_parity (full_parity[2]),
    .cfg_valid        (cfg_bank_valid[2]),
    .cfg_layer        (cfg_addr[0]),
    .cfg_data         (cfg_data),
    .evt_open         (evt_open),
    .evt_open_num     (evt_open_num),
    .evt_gate         (evt_gate),
    .evt_gate_num     (evt_gate_num),
    .evt_done         (done_valid[2]),
    .evt_done_num     (done_number[2]),
    .evt_drop_late    (done_late[2]),
    .req_valid        (bank_req_valid[2]),
    .req_layer        (bank_req_layer),
    .req_x            (bank_req_x),
    .req_y            (bank_req_y),
    .req_sx           (bank_req_sx),
    .req_sy           (bank_req_sy),
    .req_evt          (bank_req_evt),
    .req_tag          (bank_req_tag),
    .rsp_valid        (bank_rsp_valid[2]),
    .rsp_stale        (bank_rsp_stale[2]),
    .rsp_found        (bank_rsp_found[2]),
    .rsp_x            (bank_rsp_x[2]),
    .rsp_y            (bank_rsp_y[2]),
    .rsp_tag          (bank_rsp_tag[2]),
    .scan_en          (scan_en),
    .scan_in          ({bank_scan_out[2][0], scan_in[2]}),
    .scan_out         (bank_scan_out[2])
  );

  trex_bank u_bank3 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .fill_valid       (fill_valid[3]),
    .fill_layer       (fill_layer[3]),
    .fill_x           (fill_x[3]),
    .fill_y           (fill_y[3]),
    .fill_evt         (fill_evt[3]),
    .fill_hold        (fill_hold[3]),
    .fill_credit      (fill_credit[3]),
    .fill_full        (full_drop[3]),
    .fill_full_parity (full_parity[3]),
    .cfg_valid        (cfg_bank_valid[3]),
    .cfg_layer        (cfg_addr[0]),
    .cfg_data         (cfg_data),
    .evt_open         (evt_open),
    .evt_open_num     (evt_open_num),
    .evt_gate         (evt_gate),
    .evt_gate_num     (evt_gate_num),
    .evt_done         (done_valid[3]),
    .evt_done_num     (done_number[3]),
    .evt_drop_late    (done_late[3]),
    .req_valid        (bank_req_valid[3]),
    .req_layer        (bank_req_layer),
    .req_x            (bank_req_x),
    .req_y            (bank_req_y),
    .req_sx           (bank_req_sx),
    .req_sy           (bank_req_sy),
    .req_evt          (bank_req_evt),
    .req_tag          (bank_req_tag),
    .rsp_valid        (bank_rsp_valid[3]),
    .rsp_stale        (bank_rsp_stale[3]),
    .rsp_found        (bank_rsp_found[3]),
    .rsp_x            (bank_rsp_x[3]),
    .rsp_y            (bank_rsp_y[3]),
    .rsp_tag          (bank_rsp_tag[3]),
    .scan_en          (scan_en),
    .scan_in          ({bank_scan_out[3][0], scan_in[3]}),
    .scan_out         (bank_scan_out[3])
  );

  // SCAN OUTPUTS
  // Chain 5 is the top's own, stitched after synthesis.
  assign scan_out[0] = bank_scan_out[0][1];
  assign scan_out[1] = bank_scan_out[1][1];
  assign scan_out[2] = bank_scan_out[2][1];
  assign scan_out[3] = bank_scan_out[3][1];
  assign scan_out[4] = engine_scan_out[1];
  assign scan_out[5] = 1'b0;

endmodule
