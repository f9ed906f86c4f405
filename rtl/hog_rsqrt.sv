// Reciprocal square root of a block's sum of squares, by seed table and one Newton step.
module hog_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,       // at least five cycles apart
  input  logic        in_lane,
  input  logic [20:0] in_sum,         // S = 1 + sum of squares, from a register

  output logic        out_valid,      // five cycles after the input
  output logic        out_lane,
  output logic [15:0] out_scale,      // y1
  output logic [3:0]  out_half_shift  // p / 2
);

  // TABLES
  // SEED[k] = floor(2^18 / sqrt(k + 0.5) + 0.5) is the largest y with (2y - 1)^2 (2k + 1) <= 2^39.
  // SQUARE[k] = SEED[k]^2 >> 15 is q, and SCALED[k] = k q is the part of M q that the index alone
  // sets, so the multiplier forms only L q, with L the low 16 bits of M, and y0 r.
  // Indexes below 16 cannot occur; they repeat the entries of 32 to 47 so that the tables
  // decode from all six bits without extra logic.
  typedef logic [15:0] seed_table_t [64];
  typedef logic [16:0] square_table_t [64];
  typedef logic [20:0] scaled_table_t [64];

  function automatic seed_table_t seed_table();
    seed_table_t table_value;
    longint low;
    longint high;
    longint middle;
    for (int k = 16; k < 64; k++) begin
      low = 1;
      high = 65535;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if ((2 * middle - 1) * (2 * middle - 1) * (2 * k + 1) <= (longint'(1) << 39)) begin
          low = middle;
        end else begin
          high = middle - 1;
        end
      end
      table_value[k] = 16'(low);
    end
    for (int k = 0; k < 16; k++) begin
      table_value[k] = table_value[k + 32];
    end
    return table_value;
  endfunction

  localparam seed_table_t SEED = seed_table();

  function automatic square_table_t square_table();
    square_table_t table_value;
    for (int k = 0; k < 64; k++) begin
      table_value[k] = 17'((longint'(SEED[k]) * longint'(SEED[k])) >> 15);
    end
    return table_value;
  endfunction

  localparam square_table_t SQUARE = square_table();

  function automatic scaled_table_t scaled_table();
    scaled_table_t table_value;
    for (int k = 0; k < 64; k++) begin
      table_value[k] = 21'(((k < 16) ? k + 32 : k) * int'(SQUARE[k]));
    end
    return table_value;
  endfunction

  localparam scaled_table_t SCALED = scaled_table();

  // EVEN SHIFT INTO [2^20, 2^22)
  logic [3:0]  half_shift;
  logic [21:0] mantissa;

  always_comb begin
    half_shift = '0;
    for (int k = 1; k <= 10; k++) begin
      if (22'(in_sum) < (22'd1 << (22 - 2 * k))) begin
        half_shift = 4'(k);
      end
    end
  end

  assign mantissa = 22'(in_sum) << (2 * half_shift);

  // SEQUENCE
  // step[0] and step[1] form L q in two passes, step[2] forms t and r, and step[3] and
  // step[4] form y0 r in two passes.
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (clear) begin
      step <= '0;
    end else begin
      step <= {step[3:0], in_valid};
    end
  end

  // MULTIPLIER
  // A product of 16 by 17 bits is formed in two passes over the low 9 and the high 8 bits of its
  // second factor. The second pass adds the first one's result shifted down by 9, which gives the
  // product shifted down by 9 exactly.
  logic [5:0]  index;
  logic [15:0] factor_a;
  logic [16:0] factor_b;
  logic [17:0] result;              // product bits 24 to 7 of the last pass
  logic        second_pass;
  logic [24:0] product;
  logic [16:0] error;

  assign second_pass = step[1] || step[4];
  assign product = 25'(factor_a) * 25'(second_pass ? factor_b[16:9] : factor_b[8:0])
                 + 25'(second_pass ? result[17:2] : 16'd0);

  // The low 16 bits of L q meet only zeros of k q 2^16, so they carry nothing into t.
  assign error = 17'((22'(SCALED[index]) + 22'(result[16:0])) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_lane <= 1'b0;
      out_half_shift <= '0;
      index <= '0;
      factor_a <= '0;
      factor_b <= '0;
      result <= '0;
    end else begin
      if (in_valid) begin
        out_lane <= in_lane;
        out_half_shift <= half_shift;
        index <= mantissa[21:16];
        factor_a <= mantissa[15:0];
        factor_b <= SQUARE[mantissa[21:16]];
      end else if (step[2]) begin
        factor_a <= SEED[index];
        factor_b <= 17'(3 * 2 ** 15) - error;
      end
      result <= product[24:7];
    end
  end

  assign out_valid = step[4];
  assign out_scale = product[22:7];

  // CHECKS
`ifndef SYNTHESIS
  // From a random start the synchronized reset can read released at the first edges, so the checks wait until this
  // block has seen its reset.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear) in_valid |-> step[3:0] == '0);
`endif

endmodule
