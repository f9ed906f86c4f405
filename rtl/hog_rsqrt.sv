// Reciprocal square root of a block's sum of squares, by seed table and one Newton step.
module hog_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,       // at least three cycles apart
  input  logic        in_lane,
  input  logic [20:0] in_sum,         // S = 1 + sum of squares, from a register

  output logic        out_valid,
  output logic        out_lane,
  output logic [15:0] out_scale,      // y1
  output logic [3:0]  out_half_shift  // p / 2
);

  // TABLES
  // SEED[k] = floor(2^18 / sqrt(k + 0.5) + 0.5) is the largest y with (2y - 1)^2 (2k + 1) <= 2^39.
  // SQUARE[k] = SEED[k]^2 >> 15 is q, and SCALED[k] = k * SQUARE[k] is the part of M q that the
  // index alone sets, so that the multiplier is only needed for the low bits of M and for y0 r.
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

  // STAGE 1: EVEN SHIFT INTO [2^20, 2^22) AND q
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

  logic        valid1;
  logic        lane1;
  logic [3:0]  half1;
  logic [5:0]  index1;
  logic [15:0] low1;
  logic [16:0] square1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      lane1 <= 1'b0;
      half1 <= '0;
      index1 <= '0;
      low1 <= '0;
      square1 <= '0;
    end else if (clear) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      lane1 <= in_lane;
      half1 <= half_shift;
      index1 <= mantissa[21:16];
      low1 <= mantissa[15:0];
      square1 <= SQUARE[mantissa[21:16]];
    end
  end

  // MULTIPLIER
  // Stage 1 forms the low part of M q and stage 3 forms y0 r. Inputs at least three cycles
  // apart never have both stages busy in one cycle.
  logic        valid3;
  logic [15:0] seed3;
  logic [16:0] correction3;
  logic [15:0] factor_a;
  logic [16:0] factor_b;
  logic [32:0] product;

  assign factor_a = valid3 ? seed3 : low1;
  assign factor_b = valid3 ? correction3 : square1;
  assign product = 33'(factor_a) * 33'(factor_b);

  // STAGE 2: LOW PART OF M q
  logic        valid2;
  logic        lane2;
  logic [3:0]  half2;
  logic [5:0]  index2;
  logic [16:0] partial2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      lane2 <= 1'b0;
      half2 <= '0;
      index2 <= '0;
      partial2 <= '0;
    end else if (clear) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      lane2 <= lane1;
      half2 <= half1;
      index2 <= index1;
      partial2 <= product[32:16];
    end
  end

  // STAGE 3: t = (M q) >> 22 AND r = 3 * 2^15 - t
  // The low 16 bits of L q meet only zeros of k q 2^16, so they carry nothing into t.
  logic [16:0] error;
  logic        lane3;
  logic [3:0]  half3;

  assign error = 17'((22'(SCALED[index2]) + 22'(partial2)) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      lane3 <= 1'b0;
      half3 <= '0;
      seed3 <= '0;
      correction3 <= '0;
    end else if (clear) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      lane3 <= lane2;
      half3 <= half2;
      seed3 <= SEED[index2];
      correction3 <= 17'(3 * 2 ** 15) - error;
    end
  end

  // STAGE 4: y1 = (y0 r) >> 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= 1'b0;
      out_scale <= '0;
      out_half_shift <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid3;
      out_lane <= lane3;
      out_scale <= product[31:16];
      out_half_shift <= half3;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || clear) !(valid1 && valid3));

endmodule
