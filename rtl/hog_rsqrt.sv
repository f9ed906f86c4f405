// Reciprocal square root of a block's sum of squares, by seed table and one Newton step.
module hog_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        in_valid,
  input  logic        in_lane,
  input  logic [20:0] in_sum,         // S = 1 + sum of squares

  output logic        out_valid,
  output logic        out_lane,
  output logic [15:0] out_scale,      // y1
  output logic [3:0]  out_half_shift  // p / 2
);

  // SEED TABLE
  // SEED[k] = floor(2^18 / sqrt(k + 0.5) + 0.5) is the largest y with (2y - 1)^2 (2k + 1) <= 2^39.
  // Indexes below 16 cannot occur; they repeat the entries of 32 to 47 so that the table
  // decodes from all six bits without extra logic.
  typedef logic [15:0] seed_table_t [64];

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

  // STAGE 0: INPUT
  logic        valid0;
  logic        lane0;
  logic [20:0] sum0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      lane0 <= 1'b0;
      sum0 <= '0;
    end else if (clear) begin
      valid0 <= 1'b0;
    end else begin
      valid0 <= in_valid;
      lane0 <= in_lane;
      sum0 <= in_sum;
    end
  end

  // STAGE 1: EVEN SHIFT INTO [2^20, 2^22)
  logic [3:0] half_shift;

  always_comb begin
    half_shift = '0;
    for (int k = 1; k <= 10; k++) begin
      if (22'(sum0) < (22'd1 << (22 - 2 * k))) begin
        half_shift = 4'(k);
      end
    end
  end

  logic        valid1;
  logic        lane1;
  logic [21:0] mantissa1;
  logic [3:0]  half1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      lane1 <= 1'b0;
      mantissa1 <= '0;
      half1 <= '0;
    end else if (clear) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
      lane1 <= lane0;
      mantissa1 <= 22'(sum0) << (2 * half_shift);
      half1 <= half_shift;
    end
  end

  // STAGE 2: SEED
  logic        valid2;
  logic        lane2;
  logic [21:0] mantissa2;
  logic [3:0]  half2;
  logic [15:0] seed2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      lane2 <= 1'b0;
      mantissa2 <= '0;
      half2 <= '0;
      seed2 <= '0;
    end else if (clear) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
      lane2 <= lane1;
      mantissa2 <= mantissa1;
      half2 <= half1;
      seed2 <= SEED[mantissa1[21:16]];
    end
  end

  // STAGE 3: q = y0^2 >> 15
  logic [16:0] seed_square;
  assign seed_square = 17'((32'(seed2) * 32'(seed2)) >> 15);

  logic        valid3;
  logic        lane3;
  logic [21:0] mantissa3;
  logic [3:0]  half3;
  logic [15:0] seed3;
  logic [16:0] square3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      lane3 <= 1'b0;
      mantissa3 <= '0;
      half3 <= '0;
      seed3 <= '0;
      square3 <= '0;
    end else if (clear) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
      lane3 <= lane2;
      mantissa3 <= mantissa2;
      half3 <= half2;
      seed3 <= seed2;
      square3 <= seed_square;
    end
  end

  // STAGE 4: t = (M q) >> 22
  logic [16:0] error_product;
  assign error_product = 17'((39'(mantissa3) * 39'(square3)) >> 22);

  logic        valid4;
  logic        lane4;
  logic [3:0]  half4;
  logic [15:0] seed4;
  logic [16:0] error4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
      lane4 <= 1'b0;
      half4 <= '0;
      seed4 <= '0;
      error4 <= '0;
    end else if (clear) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
      lane4 <= lane3;
      half4 <= half3;
      seed4 <= seed3;
      error4 <= error_product;
    end
  end

  // STAGE 5: r = 3 * 2^15 - t
  logic        valid5;
  logic        lane5;
  logic [3:0]  half5;
  logic [15:0] seed5;
  logic [16:0] correction5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      lane5 <= 1'b0;
      half5 <= '0;
      seed5 <= '0;
      correction5 <= '0;
    end else if (clear) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
      lane5 <= lane4;
      half5 <= half4;
      seed5 <= seed4;
      correction5 <= 17'(3 * 2 ** 15) - error4;
    end
  end

  // STAGE 6: y1 = (y0 r) >> 16
  logic [15:0] newton_product;
  assign newton_product = 16'((33'(seed5) * 33'(correction5)) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= 1'b0;
      out_scale <= '0;
      out_half_shift <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid5;
      out_lane <= lane5;
      out_scale <= newton_product;
      out_half_shift <= half5;
    end
  end

endmodule
