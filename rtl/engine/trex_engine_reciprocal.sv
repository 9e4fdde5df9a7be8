// Normalized reciprocal of the innovation variance by radix-4 restoring division.
module trex_engine_reciprocal (
  input  logic        clk,
  input  logic [15:0] variance,   // at least 1
  output logic [14:0] mantissa,   // 8 edges later; the leading bit is always 1
  output logic [3:0]  shift
);

  // One quotient digit of 2^31 / divisor. A remainder equal to the divisor,
  // which only 0x8000 reaches, keeps giving digit 3, so the saturated
  // mantissa 0xFFFF needs no special case.
  function automatic logic [17:0] divide_step(
    input logic [15:0] remainder,
    input logic [15:0] divisor,
    input logic [17:0] divisor3
  );
    logic [18:0] less1;
    logic [18:0] less2;
    logic [18:0] less3;
    less1 = {1'b0, remainder, 2'b00} - {3'b000, divisor};
    less2 = {1'b0, remainder, 2'b00} - {2'b00, divisor, 1'b0};
    less3 = {1'b0, remainder, 2'b00} - {1'b0, divisor3};
    if (!less3[18]) begin
      divide_step = {2'd3, less3[15:0]};
    end else if (!less2[18]) begin
      divide_step = {2'd2, less2[15:0]};
    end else if (!less1[18]) begin
      divide_step = {2'd1, less1[15:0]};
    end else begin
      divide_step = {2'd0, remainder[13:0], 2'b00};
    end
  endfunction

  // NORMALIZE
  logic [17:0] triple;
  logic        zero8;
  logic        zero4;
  logic        zero2;
  logic        zero1;
  logic [15:0] value8;
  logic [15:0] value4;
  logic [15:0] value2;
  logic [15:0] value1;
  logic [17:0] triple8;
  logic [17:0] triple4;
  logic [17:0] triple2;
  logic [17:0] triple1;

  assign triple = {2'b00, variance} + {1'b0, variance, 1'b0};
  assign zero8 = (variance[15:8] == 8'h00);
  assign value8 = zero8 ? {variance[7:0], 8'h00} : variance;
  assign triple8 = zero8 ? {triple[9:0], 8'h00} : triple;
  assign zero4 = (value8[15:12] == 4'h0);
  assign value4 = zero4 ? {value8[11:0], 4'h0} : value8;
  assign triple4 = zero4 ? {triple8[13:0], 4'h0} : triple8;
  assign zero2 = (value4[15:14] == 2'b00);
  assign value2 = zero2 ? {value4[13:0], 2'b00} : value4;
  assign triple2 = zero2 ? {triple4[15:0], 2'b00} : triple4;
  assign zero1 = ~value2[15];
  assign value1 = zero1 ? {value2[14:0], 1'b0} : value2;
  assign triple1 = zero1 ? {triple2[16:0], 1'b0} : triple2;

  // DIVIDE
  // Stage i holds the divisor, its triple and the remainder after i digits.
  // The first digit is 2 or 3, since the remainder starts at 0x8000 and the
  // divisor is below 0x10000, so its upper bit is dropped.
  logic [15:0] divisor [8];
  logic [17:0] divisor3 [8];
  logic [3:0]  scale [8];
  logic [15:0] remainder [1:7];
  logic [17:0] step [8];

  assign step[0] = divide_step(16'h8000, divisor[0], divisor3[0]);
  for (genvar i = 1; i < 8; i++) begin : g_step
    assign step[i] = divide_step(remainder[i], divisor[i], divisor3[i]);
  end

  always_ff @(posedge clk) begin
    divisor[0] <= value1;
    divisor3[0] <= triple1;
    scale[0] <= {zero8, zero4, zero2, zero1};
    for (int i = 1; i < 8; i++) begin
      divisor[i] <= divisor[i - 1];
      divisor3[i] <= divisor3[i - 1];
      scale[i] <= scale[i - 1];
      remainder[i] <= step[i - 1][15:0];
    end
  end

  // QUOTIENT
  logic        quotient1;
  logic [2:0]  quotient2;
  logic [4:0]  quotient3;
  logic [6:0]  quotient4;
  logic [8:0]  quotient5;
  logic [10:0] quotient6;
  logic [12:0] quotient7;

  always_ff @(posedge clk) begin
    quotient1 <= step[0][16];
    quotient2 <= {quotient1, step[1][17:16]};
    quotient3 <= {quotient2, step[2][17:16]};
    quotient4 <= {quotient3, step[3][17:16]};
    quotient5 <= {quotient4, step[4][17:16]};
    quotient6 <= {quotient5, step[5][17:16]};
    quotient7 <= {quotient6, step[6][17:16]};
    mantissa <= {quotient7, step[7][17:16]};
    shift <= scale[7];
  end

endmodule
