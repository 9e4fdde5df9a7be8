// Engine partition of the track extrapolator.
module trex_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         trk_valid,
  input  logic [75:0]  trk_data,
  output logic         trk_credit,

  input  logic         cfg_valid,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_data,

  input  logic         evt_open,
  input  logic [3:0]   evt_open_num,
  input  logic         evt_gate,
  input  logic [3:0]   evt_gate_num,

  output logic         req_valid,
  output logic [2:0]   req_layer,
  output logic [15:0]  req_x,
  output logic [15:0]  req_y,
  output logic [15:0]  req_sx,
  output logic [15:0]  req_sy,
  output logic [3:0]   req_evt,
  output logic [3:0]   req_tag,

  input  logic         rsp_valid,
  input  logic         rsp_stale,
  input  logic         rsp_found,
  input  logic [13:0]  rsp_x,
  input  logic [13:0]  rsp_y,
  input  logic [3:0]   rsp_tag,

  output logic         res_valid,
  output logic [95:0]  res_data,
  input  logic         res_credit,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // RESET
  logic reset;

  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // CONTEXT SRAM
  logic         context_enable;
  logic         context_write;
  logic [5:0]   context_address;
  logic [255:0] context_write_data;
  logic [255:0] context_read_data;

  trex_sram_64x256 u_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .read_data  (context_read_data)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

endmodule
