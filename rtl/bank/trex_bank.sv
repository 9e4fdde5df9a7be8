// Hit bank partition: two layers of binned hits and the chi-square gate.
module trex_bank #(
  parameter int COMPARATORS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // FILL PORT
  input  logic        fill_valid,
  input  logic        fill_layer,
  input  logic [13:0] fill_x,
  input  logic [13:0] fill_y,
  input  logic [3:0]  fill_evt,
  output logic [1:0]  fill_credit,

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
  output logic [7:0]  evt_drop_full,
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

  // HIT BUFFERS
  // Index is {layer, buffer}; the port logic is not in place yet.
  logic         sram_enable     [4];
  logic         sram_write      [4];
  logic [7:0]   sram_address    [4];
  logic [127:0] sram_write_data [4];
  logic [127:0] sram_read_data  [4];

  trex_sram_256x128 u_sram_layer0_buffer0 (
    .clk        (clk),
    .enable     (sram_enable[0]),
    .write      (sram_write[0]),
    .address    (sram_address[0]),
    .write_data (sram_write_data[0]),
    .read_data  (sram_read_data[0])
  );

  trex_sram_256x128 u_sram_layer0_buffer1 (
    .clk        (clk),
    .enable     (sram_enable[1]),
    .write      (sram_write[1]),
    .address    (sram_address[1]),
    .write_data (sram_write_data[1]),
    .read_data  (sram_read_data[1])
  );

  trex_sram_256x128 u_sram_layer1_buffer0 (
    .clk        (clk),
    .enable     (sram_enable[2]),
    .write      (sram_write[2]),
    .address    (sram_address[2]),
    .write_data (sram_write_data[2]),
    .read_data  (sram_read_data[2])
  );

  trex_sram_256x128 u_sram_layer1_buffer1 (
    .clk        (clk),
    .enable     (sram_enable[3]),
    .write      (sram_write[3]),
    .address    (sram_address[3]),
    .write_data (sram_write_data[3]),
    .read_data  (sram_read_data[3])
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sram_enable[i] = 1'b0;
      sram_write[i] = 1'b0;
      sram_address[i] = '0;
      sram_write_data[i] = '0;
    end
  end

  // OUTPUTS
  assign fill_credit = '0;
  assign evt_done = 1'b0;
  assign evt_done_num = '0;
  assign evt_drop_full = '0;
  assign evt_drop_late = '0;
  assign rsp_valid = 1'b0;
  assign rsp_stale = 1'b0;
  assign rsp_found = 1'b0;
  assign rsp_x = '0;
  assign rsp_y = '0;
  assign rsp_tag = '0;

  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
