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
  input  logic             fp_rsp_valid,      // in request order, no closer than the requests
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
  logic [1:0]             prep_count [2];     // cells received
  logic [15:0]            prep_scale [2];
  logic [3:0]             prep_half [2];
  logic [2:0]             prep_rf_slot [2];
  logic [1:0]             prep_release [2];
  logic [1:0]             prep_release_scale [2];
  logic [1:0][255:0]      prep_cells;

  // FETCH ISSUE
  // Each request is formed from the previous one. A cycle is left free after every request, so
  // that the squares of a cell can take two cycles. The tag carries the lane and cell, and marks
  // the last cell of a block whose fetch frees ring rows.
  logic issue_active;
  logic issue_release;
  logic job_accept;
  logic job_fetch;
  logic request_taken;

  // A job may take a lane's preparation registers in the cycle its prepared block starts writing.
  assign job_ready = ((prep_state[job_lane] == PREP_EMPTY) || lane_start[job_lane]) && !issue_active;
  assign job_accept = job_valid && job_ready;
  assign job_fetch = job_accept && !job_zero;
  assign request_taken = nrm_rd_valid && nrm_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_release <= 1'b0;
    end else if (clear) begin
      issue_active <= 1'b0;
    end else if (job_fetch) begin
      issue_active <= 1'b1;
      issue_release <= (job_release != 2'd0);
    end else if (request_taken && (nrm_rd_tag[1:0] == 2'd3)) begin
      issue_active <= 1'b0;
    end
  end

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
      nrm_rd_valid <= 1'b0;
      if (nrm_rd_tag[1:0] == 2'd1) begin
        nrm_rd_slot <= (nrm_rd_slot == 4'd11) ? 4'd0 : nrm_rd_slot + 4'd1;
      end
      nrm_rd_x <= nrm_rd_tag[0] ? nrm_rd_x - 7'd1 : nrm_rd_x + 7'd1;
      nrm_rd_tag <= {issue_release && (nrm_rd_tag[1:0] == 2'd2), nrm_rd_tag[2], nrm_rd_tag[1:0] + 2'd1};
    end else if (issue_active) begin
      nrm_rd_valid <= 1'b1;
    end
  end

  // RESPONSES
  // Responses count only for a lane that waits for them, so a stray one after a clear is dropped.
  logic       response_lane;
  logic [1:0] take_job;
  logic [1:0] take_cell;

  assign response_lane = fp_rsp_tag[2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      take_job[lane] = job_accept && (job_lane == 1'(lane));
      take_cell[lane] = fp_rsp_valid && (response_lane == 1'(lane)) && (prep_state[lane] == PREP_FETCH);
    end
  end

  // SUM OF SQUARES
  // The low half of a cell is squared as it arrives and the high half in the next cycle. The
  // cells of a block arrive together, so one sum serves both lanes.
  function automatic logic [15:0] square(input logic [7:0] value);
    return 16'(value) * 16'(value);
  endfunction

  logic        upper_valid;
  logic        upper_last;
  logic        upper_lane;
  logic [31:0] upper_half;
  logic [31:0] square_input;
  logic [17:0] half_squares;
  logic        sum_ready;
  logic        sum_lane;
  logic [20:0] block_sum;

  assign square_input = upper_valid ? upper_half : fp_rsp_data[31:0];

  always_comb begin
    half_squares = '0;
    for (int bin = 0; bin < 4; bin++) begin
      half_squares = half_squares + 18'(square(square_input[8 * bin +: 8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_valid <= 1'b0;
      upper_last <= 1'b0;
      upper_lane <= 1'b0;
      upper_half <= '0;
      sum_ready <= 1'b0;
      sum_lane <= 1'b0;
      block_sum <= '0;
    end else if (clear) begin
      upper_valid <= 1'b0;
      sum_ready <= 1'b0;
    end else begin
      upper_valid <= (take_cell != 2'b00);
      upper_last <= (prep_count[response_lane] == 2'd3);
      upper_lane <= response_lane;
      upper_half <= fp_rsp_data[63:32];
      sum_ready <= upper_valid && upper_last;
      sum_lane <= upper_lane;
      if (upper_valid) begin
        block_sum <= block_sum + 21'(half_squares);
      end else if (take_cell != 2'b00) begin
        block_sum <= ((prep_count[response_lane] == 2'd0) ? 21'd1 : block_sum) + 21'(half_squares);
      end
    end
  end

  // RECIPROCAL SQUARE ROOT
  // Sums complete at least eight cycles apart, because a block's four cells are requested
  // together, two cycles apart.
  logic        root_valid;
  logic        root_lane;
  logic [15:0] root_scale;
  logic [3:0]  root_half_shift;
  logic [1:0]  take_root;
  logic [1:0]  take_sum;

  hog_rsqrt u_rsqrt (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .in_valid       (sum_ready),
    .in_lane        (sum_lane),
    .in_sum         (block_sum),
    .out_valid      (root_valid),
    .out_lane       (root_lane),
    .out_scale      (root_scale),
    .out_half_shift (root_half_shift)
  );

  // LANES
  logic [1:0]       write_busy;
  logic [1:0][4:0]  write_index;
  logic [1:0][15:0] write_scale;
  logic [1:0][3:0]  write_half;
  logic [1:0][2:0]  write_rf_slot;
  logic [1:0][7:0]  feature;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      take_sum[lane] = sum_ready && (sum_lane == 1'(lane)) && (prep_state[lane] == PREP_FETCH);
      take_root[lane] = root_valid && (root_lane == 1'(lane)) && (prep_state[lane] == PREP_ROOT);

      // a prepared block may start while the previous one writes its last entry
      lane_ready[lane] = (prep_state[lane] == PREP_READY) && (!write_busy[lane] || (write_index[lane] == 5'd31));
    end
  end

  // CELL STORAGE
  // Cells arrive in order and shift in from the top, so cell c of a block ends at bits 64c.
  // A lane's write copy is loaded when its block starts writing, which frees the preparation
  // registers for the next block. Both are clocked only when they load, which saves a hold
  // multiplexer per bit.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic             prep_clk;
    logic             write_clk;
    logic [255:0]     cells;
    logic [255:0]     write_cells;
    logic [15:0]      scale;
    logic [3:0]       half;
    logic [2:0]       rf_slot;

    hog_clock_gate u_prep_gate (
      .clk         (clk),
      .enable      (take_cell[lane]),
      .test_enable (scan_en),
      .gated_clk   (prep_clk)
    );

    always_ff @(posedge prep_clk or negedge rst_n) begin
      if (!rst_n) begin
        cells <= '0;
      end else begin
        cells <= {fp_rsp_data, cells[255:64]};
      end
    end

    assign prep_cells[lane] = cells;

    hog_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (lane_start[lane]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_cells <= '0;
        scale <= '0;
        half <= '0;
        rf_slot <= '0;
      end else begin
        write_cells <= cells;
        scale <= prep_scale[lane];
        half <= prep_half[lane];
        rf_slot <= prep_rf_slot[lane];
      end
    end

    assign feature[lane] = write_cells[8 * write_index[lane] +: 8];
    assign write_scale[lane] = scale;
    assign write_half[lane] = half;
    assign write_rf_slot[lane] = rf_slot;
  end

  // PREPARATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        prep_state[lane] <= PREP_EMPTY;
        prep_count[lane] <= '0;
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
          prep_count[lane] <= '0;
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
        end else begin
          if (take_cell[lane]) begin
            prep_count[lane] <= prep_count[lane] + 2'd1;
          end
          if (take_sum[lane]) begin
            prep_state[lane] <= PREP_ROOT;
          end
        end
      end
    end
  end

  // WRITE SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= '0;
      write_index <= '0;
    end else if (clear) begin
      write_busy <= '0;
      write_index <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_start[lane]) begin
          write_busy[lane] <= 1'b1;
          write_index[lane] <= '0;
        end else if (write_busy[lane]) begin
          write_index[lane] <= write_index[lane] + 5'd1;
          if (write_index[lane] == 5'd31) begin
            write_busy[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // FEATURE TIMES y1
  logic [1:0]       product_valid;
  logic [1:0][23:0] product;
  logic [1:0][4:0]  product_entry;
  logic [1:0][2:0]  product_slot;
  logic [1:0][3:0]  product_half;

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
      product_valid <= write_busy;
      for (int lane = 0; lane < 2; lane++) begin
        product[lane] <= 24'(feature[lane]) * 24'(write_scale[lane]);
      end
      product_entry <= write_index;
      product_slot <= write_rf_slot;
      product_half <= write_half;
    end
  end

  // SHIFT, ROUND AND SATURATE
  // Rounding half up at bit 18 - p/2 is rounding the product shifted down by one bit less.
  logic [1:0][23:0] shifted;
  logic [1:0][7:0]  rounded;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shifted[lane] = product[lane] >> (5'd17 - 5'(product_half[lane]));
      if ((shifted[lane][23:9] != '0) || (shifted[lane][8:0] == 9'h1FF)) begin
        rounded[lane] = 8'd255;
      end else begin
        rounded[lane] = shifted[lane][8:1] + 8'(shifted[lane][0]);
      end
    end
  end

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
        wr_data[lane] <= rounded[lane];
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
      release_valid <= (take_cell != 2'b00) && fp_rsp_tag[3];
      if ((take_cell != 2'b00) && fp_rsp_tag[3]) begin
        release_scale <= prep_release_scale[response_lane];
        release_count <= prep_release[response_lane];
      end
    end
  end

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

  for (genvar lane = 0; lane < 2; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear)
      take_cell[lane] |-> fp_rsp_tag[1:0] == prep_count[lane]);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear) !((take_cell != 2'b00) && upper_valid));
`endif

endmodule
