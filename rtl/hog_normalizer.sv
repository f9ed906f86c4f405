// Two block normalizer lanes that fetch 2x2 cells and write 32 features into the operand register file.
module hog_normalizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             scan_en,

  // BLOCK JOBS
  input  logic             job_valid,
  output logic             job_ready,
  input  logic             job_lane,
  input  logic             job_zero,          // beyond the last block column: write zeros
  input  logic [1:0]       job_scale,
  input  logic [3:0]       job_ring_slot,     // ring slot of the block's top cell row
  input  logic [6:0]       job_x,
  input  logic [2:0]       job_rf_slot,
  input  logic [1:0]       job_release,       // ring rows freed once the block is fetched

  // FEATURE PLANE READS
  output logic             nrm_rd_valid,
  input  logic             nrm_rd_ready,
  output logic [1:0]       nrm_rd_scale,
  output logic [3:0]       nrm_rd_slot,
  output logic [6:0]       nrm_rd_x,
  output logic [3:0]       nrm_rd_tag,
  input  logic             fp_rsp_valid,
  input  logic [3:0]       fp_rsp_tag,
  input  logic [63:0]      fp_rsp_data,

  // RING RELEASE
  output logic             release_valid,
  output logic [1:0]       release_scale,
  output logic [1:0]       release_count,

  // WRITE CONTROL
  output logic [1:0]       lane_ready,
  input  logic [1:0]       lane_start,

  // REGISTER FILE WRITE PORTS
  output logic [1:0]       wr_valid,
  output logic [1:0][2:0]  wr_slot,
  output logic [1:0][4:0]  wr_entry,
  output logic [1:0][7:0]  wr_data
);

  typedef enum logic [1:0] {
    PREP_EMPTY,
    PREP_FETCH,
    PREP_ROOT,
    PREP_READY
  } prep_state_t;

  // PREPARATION STATE PER LANE
  prep_state_t            prep_state [2];
  logic [1:0][3:0][63:0]  prep_cells;
  logic [20:0]            prep_sum [2];
  logic [15:0]            prep_scale [2];
  logic [3:0]             prep_half [2];
  logic [2:0]             prep_rf_slot [2];
  logic [1:0]             prep_release [2];
  logic [1:0]             prep_release_scale [2];

  // FETCH ISSUE
  logic                   issue_active;
  logic [1:0]             issue_cell;
  logic                   issue_lane;
  logic [3:0]             issue_top_slot;
  logic [3:0]             issue_bottom_slot;
  logic [6:0]             issue_x;
  logic                   issue_release;

  logic job_accept;
  logic job_fetch;
  logic request_taken;

  assign job_ready = (prep_state[job_lane] == PREP_EMPTY) && !issue_active;
  assign job_accept = job_valid && job_ready;
  assign job_fetch = job_accept && !job_zero;
  assign request_taken = nrm_rd_valid && nrm_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_cell <= '0;
      issue_lane <= 1'b0;
      issue_top_slot <= '0;
      issue_bottom_slot <= '0;
      issue_x <= '0;
      issue_release <= 1'b0;
    end else if (clear) begin
      issue_active <= 1'b0;
      issue_cell <= '0;
    end else if (job_fetch) begin
      issue_active <= 1'b1;
      issue_cell <= '0;
      issue_lane <= job_lane;
      issue_top_slot <= job_ring_slot;
      issue_bottom_slot <= (job_ring_slot == 4'd11) ? 4'd0 : job_ring_slot + 4'd1;
      issue_x <= job_x;
      issue_release <= (job_release != 2'd0);
    end else if (request_taken) begin
      issue_cell <= issue_cell + 2'd1;
      if (issue_cell == 2'd3) begin
        issue_active <= 1'b0;
      end
    end
  end

  // Request fields are registered so that the bank decode starts from flops. The tag carries
  // the lane and cell, and marks the last cell of a block whose fetch frees ring rows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrm_rd_valid <= 1'b0;
      nrm_rd_scale <= '0;
      nrm_rd_slot <= '0;
      nrm_rd_x <= '0;
      nrm_rd_tag <= '0;
    end else if (clear) begin
      nrm_rd_valid <= 1'b0;
    end else if (job_fetch) begin
      nrm_rd_valid <= 1'b1;
      nrm_rd_scale <= job_scale;
      nrm_rd_slot <= job_ring_slot;
      nrm_rd_x <= job_x;
      nrm_rd_tag <= {1'b0, job_lane, 2'd0};
    end else if (request_taken) begin
      nrm_rd_valid <= (issue_cell != 2'd3);
      nrm_rd_slot <= (issue_cell == 2'd0) ? issue_top_slot : issue_bottom_slot;
      nrm_rd_x <= issue_cell[0] ? issue_x : issue_x + 7'd1;
      nrm_rd_tag <= {issue_release && (issue_cell == 2'd2), issue_lane, issue_cell + 2'd1};
    end
  end

  // RESPONSES
  logic        response_valid;
  logic        response_lane;
  logic [1:0]  response_cell;
  logic        response_release;
  logic [63:0] response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_lane <= 1'b0;
      response_cell <= '0;
      response_release <= 1'b0;
      response_data <= '0;
    end else if (clear) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fp_rsp_valid;
      response_lane <= fp_rsp_tag[2];
      response_cell <= fp_rsp_tag[1:0];
      response_release <= fp_rsp_tag[3];
      response_data <= fp_rsp_data;
    end
  end

  // SUM OF SQUARES
  logic [3:0][16:0] pair_square;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_square[k] = 17'(response_data[16 * k +: 8] * response_data[16 * k +: 8])
                     + 17'(response_data[16 * k + 8 +: 8] * response_data[16 * k + 8 +: 8]);
    end
  end

  logic             square_valid;
  logic             square_lane;
  logic             square_last;
  logic [3:0][16:0] square_pairs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_lane <= 1'b0;
      square_last <= 1'b0;
      square_pairs <= '0;
    end else if (clear) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= response_valid;
      square_lane <= response_lane;
      square_last <= (response_cell == 2'd3);
      square_pairs <= pair_square;
    end
  end

  logic [20:0] cell_square_sum;
  logic [20:0] block_sum;

  assign cell_square_sum = 21'(square_pairs[0]) + 21'(square_pairs[1]) + 21'(square_pairs[2]) + 21'(square_pairs[3]);
  assign block_sum = prep_sum[square_lane] + cell_square_sum;

  // LANES
  logic             root_valid;
  logic             root_lane;
  logic [15:0]      root_scale;
  logic [3:0]       root_half_shift;
  logic [1:0]       take_job;
  logic [1:0]       take_cell;
  logic [1:0]       take_square;
  logic [1:0]       take_root;

  logic [1:0]       write_busy;
  logic [1:0][4:0]  write_index;
  logic [1:0][3:0][63:0] write_cells;
  logic [1:0][15:0] write_scale;
  logic [1:0][3:0]  write_half;
  logic [1:0][2:0]  write_rf_slot;
  logic [1:0][7:0]  feature;

  logic [1:0]       product_valid;
  logic [1:0][23:0] product;
  logic [1:0][4:0]  product_entry;
  logic [1:0][2:0]  product_slot;
  logic [1:0][3:0]  product_half;
  logic [1:0][17:0] rounded;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      // responses count only for a lane that waits for them, so a stray one after a clear is dropped
      take_job[lane] = job_accept && (job_lane == 1'(lane));
      take_cell[lane] = response_valid && (response_lane == 1'(lane)) && (prep_state[lane] == PREP_FETCH);
      take_square[lane] = square_valid && (square_lane == 1'(lane)) && (prep_state[lane] == PREP_FETCH);
      take_root[lane] = root_valid && (root_lane == 1'(lane)) && (prep_state[lane] == PREP_ROOT);

      // a prepared block may start while the previous one writes its last entry
      lane_ready[lane] = (prep_state[lane] == PREP_READY) && (!write_busy[lane] || (write_index[lane] == 5'd31));

      feature[lane] = write_cells[lane][write_index[lane][4:3]][8 * write_index[lane][2:0] +: 8];
      rounded[lane] = 18'(((34'(product[lane]) << product_half[lane]) + 34'(2 ** 17)) >> 18);
    end
  end

  // RECIPROCAL SQUARE ROOT
  hog_rsqrt u_rsqrt (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .in_valid       ((take_square != 2'b00) && square_last),
    .in_lane        (square_lane),
    .in_sum         (block_sum),
    .out_valid      (root_valid),
    .out_lane       (root_lane),
    .out_scale      (root_scale),
    .out_half_shift (root_half_shift)
  );

  // CELL STORAGE
  // Each cell register is clocked only when it loads, which saves a hold multiplexer per bit.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar corner = 0; corner < 4; corner++) begin : g_cell
      logic        cell_clk;
      logic [63:0] value;

      hog_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_cell[lane] && (response_cell == 2'(corner))),
        .test_enable (scan_en),
        .gated_clk   (cell_clk)
      );

      always_ff @(posedge cell_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= response_data;
        end
      end

      assign prep_cells[lane][corner] = value;
    end

    logic             write_clk;
    logic [3:0][63:0] write_value;

    hog_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (lane_start[lane]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_value <= '0;
      end else begin
        write_value <= prep_cells[lane];
      end
    end

    assign write_cells[lane] = write_value;
  end

  // PREPARATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        prep_state[lane] <= PREP_EMPTY;
        prep_sum[lane] <= '0;
        prep_scale[lane] <= '0;
        prep_half[lane] <= '0;
        prep_rf_slot[lane] <= '0;
        prep_release[lane] <= '0;
        prep_release_scale[lane] <= '0;
      end
    end else if (clear) begin
      for (int lane = 0; lane < 2; lane++) begin
        prep_state[lane] <= PREP_EMPTY;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (take_job[lane]) begin
          prep_state[lane] <= job_zero ? PREP_READY : PREP_FETCH;
          prep_sum[lane] <= 21'd1;
          prep_rf_slot[lane] <= job_rf_slot;
          prep_release[lane] <= job_release;
          prep_release_scale[lane] <= job_scale;
          if (job_zero) begin
            prep_scale[lane] <= '0;
            prep_half[lane] <= '0;
          end
        end else if (lane_start[lane]) begin
          prep_state[lane] <= PREP_EMPTY;
        end else if (take_root[lane]) begin
          prep_state[lane] <= PREP_READY;
          prep_scale[lane] <= root_scale;
          prep_half[lane] <= root_half_shift;
        end else if (take_square[lane]) begin
          prep_sum[lane] <= block_sum;
          if (square_last) begin
            prep_state[lane] <= PREP_ROOT;
          end
        end
      end
    end
  end

  // WRITE SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        write_busy[lane] <= 1'b0;
        write_index[lane] <= '0;
        write_scale[lane] <= '0;
        write_half[lane] <= '0;
        write_rf_slot[lane] <= '0;
      end
    end else if (clear) begin
      write_busy <= '0;
      write_index <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_start[lane]) begin
          write_busy[lane] <= 1'b1;
          write_index[lane] <= '0;
          write_scale[lane] <= prep_scale[lane];
          write_half[lane] <= prep_half[lane];
          write_rf_slot[lane] <= prep_rf_slot[lane];
        end else if (write_busy[lane]) begin
          write_index[lane] <= write_index[lane] + 5'd1;
          if (write_index[lane] == 5'd31) begin
            write_busy[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // FEATURE SELECT
  logic [1:0]       select_valid;
  logic [1:0][7:0]  select_feature;
  logic [1:0][15:0] select_scale;
  logic [1:0][4:0]  select_entry;
  logic [1:0][2:0]  select_slot;
  logic [1:0][3:0]  select_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= '0;
      select_feature <= '0;
      select_scale <= '0;
      select_entry <= '0;
      select_slot <= '0;
      select_half <= '0;
    end else if (clear) begin
      select_valid <= '0;
    end else begin
      select_valid <= write_busy;
      select_feature <= feature;
      select_scale <= write_scale;
      select_entry <= write_index;
      select_slot <= write_rf_slot;
      select_half <= write_half;
    end
  end

  // FEATURE TIMES y1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product <= '0;
      product_entry <= '0;
      product_slot <= '0;
      product_half <= '0;
    end else if (clear) begin
      product_valid <= '0;
    end else begin
      product_valid <= select_valid;
      for (int lane = 0; lane < 2; lane++) begin
        product[lane] <= select_feature[lane] * select_scale[lane];
      end
      product_entry <= select_entry;
      product_slot <= select_slot;
      product_half <= select_half;
    end
  end

  // SHIFT, ROUND AND SATURATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_slot <= '0;
      wr_entry <= '0;
      wr_data <= '0;
    end else if (clear) begin
      wr_valid <= '0;
    end else begin
      wr_valid <= product_valid;
      for (int lane = 0; lane < 2; lane++) begin
        wr_slot[lane] <= product_slot[lane];
        wr_entry[lane] <= product_entry[lane];
        wr_data[lane] <= (rounded[lane] > 18'd255) ? 8'd255 : rounded[lane][7:0];
      end
    end
  end

  // RELEASE AFTER THE LAST CELL OF A MARKED BLOCK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_scale <= '0;
      release_count <= '0;
    end else if (clear) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= (take_cell != 2'b00) && response_release;
      if ((take_cell != 2'b00) && response_release) begin
        release_scale <= prep_release_scale[response_lane];
        release_count <= prep_release[response_lane];
      end
    end
  end

endmodule
