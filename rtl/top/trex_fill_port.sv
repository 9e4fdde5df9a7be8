// Layer credits, link arbiter and fill register toward one bank.
module trex_fill_port (
  input  logic             clk,
  input  logic             reset,
  input  logic [3:0]       request,       // link head is for this bank
  input  logic [3:0]       head_layer,    // local layer of each link head
  input  logic [3:0][13:0] head_x,
  input  logic [3:0][13:0] head_y,
  input  logic [3:0][3:0]  head_event,    // event of each link head
  input  logic [1:0]       fill_credit,
  output logic [3:0]       grant,
  output logic             fill_valid,
  output logic             fill_layer,
  output logic [13:0]      fill_x,
  output logic [13:0]      fill_y,
  output logic [3:0]       fill_evt
);

  logic [4:0] credits [2];
  logic [1:0] available;   // credits of the layer are nonzero
  logic [3:0] eligible;
  logic [1:0] selected;
  logic [1:0] spent;

  // ELIGIBLE HEADS
  always_comb begin
    for (int link = 0; link < 4; link++) begin
      eligible[link] = request[link] && available[head_layer[link]];
    end
  end

  // LOWEST LINK FIRST
  assign grant[0] = eligible[0];
  assign grant[1] = eligible[1] && !eligible[0];
  assign grant[2] = eligible[2] && eligible[1:0] == 2'b00;
  assign grant[3] = eligible[3] && eligible[2:0] == 3'b000;

  assign selected[0] = grant[1] || grant[3];
  assign selected[1] = grant[2] || grant[3];

  assign spent[0] = (grant & ~head_layer) != 4'b0000;
  assign spent[1] = (grant & head_layer) != 4'b0000;

  // LAYER CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      credits[0] <= 5'd16;
      credits[1] <= 5'd16;
      available <= 2'b11;
    end else begin
      for (int layer = 0; layer < 2; layer++) begin
        if (fill_credit[layer] && !spent[layer]) begin
          credits[layer] <= credits[layer] + 5'd1;
        end else if (spent[layer] && !fill_credit[layer]) begin
          credits[layer] <= credits[layer] - 5'd1;
        end
        available[layer] <= fill_credit[layer] || credits[layer] != (spent[layer] ? 5'd1 : 5'd0);
      end
    end
  end

  // FILL REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= grant != 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    fill_layer <= head_layer[selected];
    fill_x <= head_x[selected];
    fill_y <= head_y[selected];
    fill_evt <= head_event[selected];
  end

endmodule
