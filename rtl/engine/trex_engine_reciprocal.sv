// Normalized reciprocal of the innovation variance by radix-4 restoring division.
module trex_engine_reciprocal (
  input  logic        clk_even,
  input  logic        clk_odd,
  input  logic [15:0] variance,   // edge 4, port register
  output logic [15:0] mantissa,   // edge 15
  output logic [3:0]  shift       // edge 15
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
  logic [15:0] variance_5;

  always_ff @(posedge clk_odd) begin
    variance_5 <= variance;
  end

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

  assign triple = {2'b00, variance_5} + {1'b0, variance_5, 1'b0};
  assign zero8 = (variance_5[15:8] == 8'h00);
  assign value8 = zero8 ? {variance_5[7:0], 8'h00} : variance_5;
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

  logic [15:0] divisor_7;
  logic [17:0] divisor3_7;
  logic [3:0]  shift_7;

  always_ff @(posedge clk_odd) begin
    divisor_7 <= value1;
    divisor3_7 <= triple1;
    shift_7 <= {zero8, zero4, zero2, zero1};
  end

  // DIVIDE
  // Divisor registers move every second edge and serve two digits each.
  logic [17:0] step1;
  logic [17:0] step2;
  logic [17:0] step3;
  logic [17:0] step4;
  logic [17:0] step5;
  logic [17:0] step6;
  logic [17:0] step7;
  logic [17:0] step8;

  logic [15:0] remainder_8;
  logic [1:0]  quotient_8;
  logic [15:0] remainder_9;
  logic [3:0]  quotient_9;
  logic [15:0] remainder_10;
  logic [5:0]  quotient_10;
  logic [15:0] remainder_11;
  logic [7:0]  quotient_11;
  logic [15:0] remainder_12;
  logic [9:0]  quotient_12;
  logic [15:0] remainder_13;
  logic [11:0] quotient_13;
  logic [15:0] remainder_14;
  logic [13:0] quotient_14;
  logic [15:0] divisor_9;
  logic [17:0] divisor3_9;
  logic [3:0]  shift_9;
  logic [15:0] divisor_11;
  logic [17:0] divisor3_11;
  logic [3:0]  shift_11;
  logic [15:0] divisor_13;
  logic [17:0] divisor3_13;
  logic [3:0]  shift_13;

  assign step1 = divide_step(16'h8000, divisor_7, divisor3_7);
  assign step2 = divide_step(remainder_8, divisor_7, divisor3_7);
  assign step3 = divide_step(remainder_9, divisor_9, divisor3_9);
  assign step4 = divide_step(remainder_10, divisor_9, divisor3_9);
  assign step5 = divide_step(remainder_11, divisor_11, divisor3_11);
  assign step6 = divide_step(remainder_12, divisor_11, divisor3_11);
  assign step7 = divide_step(remainder_13, divisor_13, divisor3_13);
  assign step8 = divide_step(remainder_14, divisor_13, divisor3_13);

  always_ff @(posedge clk_even) begin
    remainder_8 <= step1[15:0];
    quotient_8 <= step1[17:16];
    remainder_10 <= step3[15:0];
    quotient_10 <= {quotient_9, step3[17:16]};
    remainder_12 <= step5[15:0];
    quotient_12 <= {quotient_11, step5[17:16]};
    remainder_14 <= step7[15:0];
    quotient_14 <= {quotient_13, step7[17:16]};
  end

  always_ff @(posedge clk_odd) begin
    remainder_9 <= step2[15:0];
    quotient_9 <= {quotient_8, step2[17:16]};
    divisor_9 <= divisor_7;
    divisor3_9 <= divisor3_7;
    shift_9 <= shift_7;
    remainder_11 <= step4[15:0];
    quotient_11 <= {quotient_10, step4[17:16]};
    divisor_11 <= divisor_9;
    divisor3_11 <= divisor3_9;
    shift_11 <= shift_9;
    remainder_13 <= step6[15:0];
    quotient_13 <= {quotient_12, step6[17:16]};
    divisor_13 <= divisor_11;
    divisor3_13 <= divisor3_11;
    shift_13 <= shift_11;
    mantissa <= {quotient_14, step8[17:16]};
    shift <= shift_13;
  end

endmodule
