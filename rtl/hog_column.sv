// Scoring column: one window against both templates, one feature per cycle.
module hog_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        result_clk,     // pulses after the last feature of a window

  input  logic        in_valid,
  input  logic        in_first,       // first feature of a window
  input  logic [7:0]  in_feature,
  input  logic [15:0] in_weights,     // template 1 in the upper byte
  input  logic [27:0] bias0,
  input  logic [27:0] bias1,

  output logic [27:0] result0,
  output logic [27:0] result1
);

  // OPERAND AND WEIGHT PAIR
  // An idle cycle carries a zero operand, so the accumulators need no enable.
  logic        operand_first;
  logic [7:0]  operand;
  logic [15:0] weight_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_first <= 1'b0;
      operand <= '0;
      weight_pair <= '0;
    end else if (clear) begin
      operand_first <= 1'b0;
      operand <= '0;
    end else begin
      operand_first <= in_valid && in_first;
      operand <= in_valid ? in_feature : 8'd0;
      weight_pair <= in_weights;
    end
  end

  // PRODUCTS
  logic        product_first;
  logic [15:0] product0;
  logic [15:0] product1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_first <= 1'b0;
      product0 <= '0;
      product1 <= '0;
    end else begin
      product_first <= operand_first;
      product0 <= 16'(signed'({1'b0, operand}) * signed'(weight_pair[7:0]));
      product1 <= 16'(signed'({1'b0, operand}) * signed'(weight_pair[15:8]));
    end
  end

  // ACCUMULATE
  logic [27:0] accumulator0;
  logic [27:0] accumulator1;
  logic [27:0] sum0;
  logic [27:0] sum1;

  assign sum0 = (product_first ? bias0 : accumulator0) + 28'(signed'(product0));
  assign sum1 = (product_first ? bias1 : accumulator1) + 28'(signed'(product1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator0 <= '0;
      accumulator1 <= '0;
    end else begin
      accumulator0 <= sum0;
      accumulator1 <= sum1;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result0 <= '0;
      result1 <= '0;
    end else begin
      result0 <= sum0;
      result1 <= sum1;
    end
  end

endmodule
