// Request and response stations of the gate access at the crossbar centre.
module trex_gate_stations (
  input  logic             clk,
  input  logic             reset,

  input  logic             req_valid,
  input  logic [2:0]       req_layer,
  input  logic [15:0]      req_x,
  input  logic [15:0]      req_y,
  input  logic [15:0]      req_sx,
  input  logic [15:0]      req_sy,
  input  logic [3:0]       req_evt,
  input  logic [3:0]       req_tag,

  output logic [3:0]       bank_req_valid,
  output logic             bank_req_layer,
  output logic [15:0]      bank_req_x,
  output logic [15:0]      bank_req_y,
  output logic [15:0]      bank_req_sx,
  output logic [15:0]      bank_req_sy,
  output logic [3:0]       bank_req_evt,
  output logic [3:0]       bank_req_tag,

  input  logic [3:0]       bank_rsp_valid,
  input  logic [3:0]       bank_rsp_stale,
  input  logic [3:0]       bank_rsp_found,
  input  logic [3:0][13:0] bank_rsp_x,
  input  logic [3:0][13:0] bank_rsp_y,
  input  logic [3:0][3:0]  bank_rsp_tag,

  output logic             rsp_valid,
  output logic             rsp_stale,
  output logic             rsp_found,
  output logic [13:0]      rsp_x,
  output logic [13:0]      rsp_y,
  output logic [3:0]       rsp_tag
);

  // REQUEST STATION
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_req_valid <= 4'b0000;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_req_valid[bank] <= req_valid && req_layer[2:1] == bank[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_req_layer <= req_layer[0];
    bank_req_x <= req_x;
    bank_req_y <= req_y;
    bank_req_sx <= req_sx;
    bank_req_sy <= req_sy;
    bank_req_evt <= req_evt;
    bank_req_tag <= req_tag;
  end

  // RESPONSE STATIONS
  logic [3:0]       station_valid;
  logic [3:0]       station_stale;
  logic [3:0]       station_found;
  logic [3:0][13:0] station_x;
  logic [3:0][13:0] station_y;
  logic [3:0][3:0]  station_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid <= 4'b0000;
    end else begin
      station_valid <= bank_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    station_stale <= bank_rsp_stale;
    station_found <= bank_rsp_found;
    station_x <= bank_rsp_x;
    station_y <= bank_rsp_y;
    station_tag <= bank_rsp_tag;
  end

  // MATCHING STAGE
  // Every bank answers a fixed time after its request and requests are at least two
  // cycles apart, so at most one station holds a response.
  logic        match_stale;
  logic        match_found;
  logic [13:0] match_x;
  logic [13:0] match_y;
  logic [3:0]  match_tag;

  always_comb begin
    match_stale = 1'b0;
    match_found = 1'b0;
    match_x = 14'd0;
    match_y = 14'd0;
    match_tag = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (station_valid[bank]) begin
        match_stale = match_stale | station_stale[bank];
        match_found = match_found | station_found[bank];
        match_x = match_x | station_x[bank];
        match_y = match_y | station_y[bank];
        match_tag = match_tag | station_tag[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= station_valid != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    rsp_stale <= match_stale;
    rsp_found <= match_found;
    rsp_x <= match_x;
    rsp_y <= match_y;
    rsp_tag <= match_tag;
  end

endmodule
