// One chi-square unit: the numerator dx^2 S_y + dy^2 S_x of one hit.
module trex_bank_chi (
  // Stage clocks, gated by the pass that is in each stage.
  input  logic        clk_difference,
  input  logic        clk_square,
  input  logic        clk_square_sum,
  input  logic        clk_product,
  input  logic        clk_value,

  // A hit and the prediction lie in the same bin, so they share the top four
  // bits of each coordinate and only the bits below the bin enter here.
  input  logic        present,
  input  logic [9:0]  hit_x,
  input  logic [9:0]  hit_y,
  input  logic [11:0] x_pred,
  input  logic [11:0] y_pred,
  input  logic [15:0] sx,           // in the product cycle
  input  logic [15:0] sy,

  output logic        value_present,
  output logic [9:0]  value_x,
  output logic [9:0]  value_y,
  output logic [40:0] value
);

  // DIFFERENCES
  // Both signs are formed at once, so a distance costs one add and a mux.
  logic [12:0] x_above;
  logic [11:0] x_below;
  logic [12:0] y_above;
  logic [11:0] y_below;
  logic        difference_present;
  logic [9:0]  difference_x;
  logic [9:0]  difference_y;
  logic [11:0] x_distance;
  logic [11:0] y_distance;

  assign x_above = {1'b0, hit_x, 2'b00} - {1'b0, x_pred};
  assign x_below = x_pred - {hit_x, 2'b00};
  assign y_above = {1'b0, hit_y, 2'b00} - {1'b0, y_pred};
  assign y_below = y_pred - {hit_y, 2'b00};

  always_ff @(posedge clk_difference) begin
    difference_present <= present;
    difference_x <= hit_x;
    difference_y <= hit_y;
    x_distance <= x_above[12] ? x_below : x_above[11:0];
    y_distance <= y_above[12] ? y_below : y_above[11:0];
  end

  // SQUARES, PARTIAL PRODUCTS
  logic        square_present;
  logic [9:0]  square_x;
  logic [9:0]  square_y;
  logic [15:0] x_low_low;
  logic [11:0] x_high_low;
  logic [7:0]  x_high_high;
  logic [15:0] y_low_low;
  logic [11:0] y_high_low;
  logic [7:0]  y_high_high;

  always_ff @(posedge clk_square) begin
    square_present <= difference_present;
    square_x <= difference_x;
    square_y <= difference_y;
    x_low_low <= x_distance[7:0] * x_distance[7:0];
    x_high_low <= x_distance[11:8] * x_distance[7:0];
    x_high_high <= x_distance[11:8] * x_distance[11:8];
    y_low_low <= y_distance[7:0] * y_distance[7:0];
    y_high_low <= y_distance[11:8] * y_distance[7:0];
    y_high_high <= y_distance[11:8] * y_distance[11:8];
  end

  // SQUARES, SUM
  logic        sum_present;
  logic [9:0]  sum_x;
  logic [9:0]  sum_y;
  logic [23:0] x_square;
  logic [23:0] y_square;

  always_ff @(posedge clk_square_sum) begin
    sum_present <= square_present;
    sum_x <= square_x;
    sum_y <= square_y;
    x_square <= {x_high_high, 16'd0} + {3'd0, x_high_low, 9'd0} + {8'd0, x_low_low};
    y_square <= {y_high_high, 16'd0} + {3'd0, y_high_low, 9'd0} + {8'd0, y_low_low};
  end

  // WEIGHTED SQUARES, PARTIAL PRODUCTS
  // Each 24 x 16 product is split into three products of 16 x 8 bits.
  logic        product_present;
  logic [9:0]  product_x;
  logic [9:0]  product_y;
  logic [23:0] x_part [3];
  logic [23:0] y_part [3];

  always_ff @(posedge clk_product) begin
    product_present <= sum_present;
    product_x <= sum_x;
    product_y <= sum_y;
    x_part[0] <= x_square[15:0] * sy[7:0];
    x_part[1] <= x_square[15:0] * sy[15:8];
    x_part[2] <= x_square[23:16] * sy;
    y_part[0] <= y_square[15:0] * sx[7:0];
    y_part[1] <= y_square[15:0] * sx[15:8];
    y_part[2] <= y_square[23:16] * sx;
  end

  // NUMERATOR
  always_ff @(posedge clk_value) begin
    value_present <= product_present;
    value_x <= product_x;
    value_y <= product_y;
    value <= {17'd0, x_part[0]} + {9'd0, x_part[1], 8'd0} + {1'd0, x_part[2], 16'd0}
           + {17'd0, y_part[0]} + {9'd0, y_part[1], 8'd0} + {1'd0, y_part[2], 16'd0};
  end

endmodule
