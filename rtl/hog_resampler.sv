// Bilinear resampler that builds the scale-1 and scale-2 rows of each octave from the scale-0 ring.
module hog_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clear,
  input  logic [15:0] cfg_gain1,
  input  logic [15:0] cfg_gain2,

  // OCTAVE QUEUE
  input  logic        rs_oct_valid,
  input  logic [1:0]  rs_oct_octave,
  output logic        rs_oct_pop,

  // RING STATE
  input  logic        in_row_done,
  input  logic [2:1]  ring_free,
  output logic [2:1]  rs_row_start,
  output logic [2:1]  rs_row_done,
  output logic        rs_release0,

  // BANK ACCESS
  output logic        rs_req_valid,
  input  logic        rs_req_ready,
  output logic        rs_req_write,
  output logic [2:0]  rs_req_bank,
  output logic [8:0]  rs_req_addr,
  output logic [63:0] rs_req_wdata,
  input  logic        rs_rsp_valid,
  input  logic [63:0] rs_rsp_data
);

  import hog_pkg::*;

  // first word of a slot pair, (slot >> 1) * 80
  function automatic logic [8:0] pair_base(input logic [2:0] pair);
    return {pair, 6'd0} + {2'd0, pair, 4'd0};
  endfunction

  function automatic logic [3:0] slot_add(input logic [3:0] slot, input logic [2:0] step);
    logic [4:0] sum;
    sum = 5'(slot) + 5'(step);
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : sum[3:0];
  endfunction

  // OCTAVE GEOMETRY
  logic       active_q;
  logic [1:0] octave_q;
  logic [5:0] octave_rows;
  logic [2:0] octave_rows_mod12;
  logic [6:0] width [1:2];
  logic [5:0] stored [1:2];

  always_comb begin
    case (octave_q)
      2'd0: begin
        octave_rows = 6'(scale_height(0, 0));
        width[1] = 7'(scale_width(0, 1));
        width[2] = 7'(scale_width(0, 2));
        stored[1] = 6'(stored_rows(0, 1));
        stored[2] = 6'(stored_rows(0, 2));
      end
      2'd1: begin
        octave_rows = 6'(scale_height(1, 0));
        width[1] = 7'(scale_width(1, 1));
        width[2] = 7'(scale_width(1, 2));
        stored[1] = 6'(stored_rows(1, 1));
        stored[2] = 6'(stored_rows(1, 2));
      end
      default: begin
        octave_rows = 6'(scale_height(2, 0));
        width[1] = 7'(scale_width(2, 1));
        width[2] = 7'(scale_width(2, 2));
        stored[1] = 6'(stored_rows(2, 1));
        stored[2] = 6'(stored_rows(2, 2));
      end
    endcase
  end

  // 60, 30 and 15 rows move the scale-0 slot by 0, 6 and 3
  always_comb begin
    case (octave_q)
      2'd0: octave_rows_mod12 = 3'd0;
      2'd1: octave_rows_mod12 = 3'd6;
      default: octave_rows_mod12 = 3'd3;
    endcase
  end

  // SCALE STATE
  logic [5:0]  row_q [1:2];            // next row of the scale in this octave
  logic        row_open_q [1:2];       // its ring slot is reserved and cells are being built
  logic [6:0]  x_q [1:2];
  logic [18:0] u_q [1:2];              // x * STEP, Q12
  logic [17:0] v_q [1:2];              // row * STEP, Q12
  logic [3:0]  slot_q [1:2];           // ring slot of the next row of the scale
  logic [3:0]  source_slot_q [1:2];    // scale-0 slot of source row y0
  logic [3:0]  source_base_q;          // scale-0 slot of the octave's row 0
  logic [5:0]  release_row_q;          // next scale-0 row of the octave to release
  logic [3:0]  held_rows_q;            // scale-0 rows written and not released here
  logic [5:0]  y0 [1:2];
  logic        scale_done [1:2];
  logic        source_ready [1:2];
  logic        may_release [1:2];
  logic [6:0]  rows_present;

  assign rows_present = 7'(release_row_q) + 7'(held_rows_q);

  always_comb begin
    for (int scale = 1; scale <= 2; scale++) begin
      y0[scale] = v_q[scale][17:12];
      scale_done[scale] = (row_q[scale] == stored[scale]);
      source_ready[scale] = (7'(y0[scale]) + 7'd2 <= rows_present);
      may_release[scale] = scale_done[scale] | (release_row_q < y0[scale]);
      rs_row_start[scale] = active_q & ~scale_done[scale] & ~row_open_q[scale] & ring_free[scale]
                          & source_ready[scale];
    end
  end

  assign rs_release0 = active_q & (held_rows_q != 4'd0) & (release_row_q != octave_rows)
                     & may_release[1] & may_release[2];
  assign rs_oct_pop = active_q & scale_done[1] & scale_done[2] & (release_row_q == octave_rows);

  // CELL SEQUENCE
  typedef enum logic [2:0] {
    S_IDLE,
    S_READ,
    S_WAIT,
    S_CALC,
    S_DRAIN,
    S_WRITE
  } state_t;

  state_t      state_q;
  logic        cell_scale_q;           // 0 for scale 1, 1 for scale 2
  logic        last_scale_q;
  logic [1:0]  read_count_q;
  logic [2:0]  response_count_q;
  logic [2:0]  channel_q;
  logic [3:0]  output_count_q;
  logic [8:0]  addr_top_q;
  logic [8:0]  addr_bottom_q;
  logic        bank_top_q;
  logic [7:0]  fx_q;
  logic [7:0]  fy_q;
  logic [15:0] gain_q;
  logic [63:0] source_q [4];           // cells a, b, c, d
  logic [63:0] out_word_q;
  logic        pick;
  logic        pick_scale;
  logic        out_valid;
  logic        cell_last;
  logic        write_done;
  logic [1:0]  y0_step;
  logic [17:0] v_next;

  always_comb begin
    if (row_open_q[1] && row_open_q[2]) begin
      pick_scale = ~last_scale_q;
    end else begin
      pick_scale = row_open_q[2];
    end
  end

  assign pick = (state_q == S_IDLE) & (row_open_q[1] | row_open_q[2]);
  assign cell_last = (x_q[2'(cell_scale_q) + 2'd1] + 7'd1 == width[2'(cell_scale_q) + 2'd1]);
  assign write_done = (state_q == S_WRITE) & rs_req_ready;
  assign v_next = v_q[2'(cell_scale_q) + 2'd1] + (cell_scale_q ? 18'(STEP_2) : 18'(STEP_1));
  assign y0_step = 2'(v_next[17:12] - y0[2'(cell_scale_q) + 2'd1]);

  always_comb begin
    for (int scale = 1; scale <= 2; scale++) begin
      rs_row_done[scale] = write_done & cell_last & (cell_scale_q == 1'(scale - 1));
    end
  end

  // BANK REQUESTS
  always_comb begin
    rs_req_valid = 1'b0;
    rs_req_write = 1'b0;
    rs_req_bank = {2'b00, bank_top_q ^ read_count_q[1]};
    rs_req_addr = (read_count_q[1] ? addr_bottom_q : addr_top_q) + 9'(read_count_q[0]);
    rs_req_wdata = out_word_q;
    if (state_q == S_READ) begin
      rs_req_valid = 1'b1;
    end else if (state_q == S_WRITE) begin
      rs_req_valid = 1'b1;
      rs_req_write = 1'b1;
      rs_req_bank = {cell_scale_q, ~cell_scale_q, slot_q[2'(cell_scale_q) + 2'd1][0]};
      rs_req_addr = pair_base(slot_q[2'(cell_scale_q) + 2'd1][3:1]) + 9'(x_q[2'(cell_scale_q) + 2'd1]);
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      active_q <= 1'b0;
      octave_q <= 2'd0;
      release_row_q <= 6'd0;
      held_rows_q <= 4'd0;
      source_base_q <= 4'd0;
      last_scale_q <= 1'b0;
      cell_scale_q <= 1'b0;
      read_count_q <= 2'd0;
      response_count_q <= 3'd0;
      channel_q <= 3'd0;
      output_count_q <= 4'd0;
      for (int scale = 1; scale <= 2; scale++) begin
        row_q[scale] <= 6'd0;
        row_open_q[scale] <= 1'b0;
        x_q[scale] <= 7'd0;
        u_q[scale] <= 19'd0;
        v_q[scale] <= 18'd0;
        slot_q[scale] <= 4'd0;
        source_slot_q[scale] <= 4'd0;
      end
    end else if (ctl_clear) begin
      state_q <= S_IDLE;
      active_q <= 1'b0;
      release_row_q <= 6'd0;
      held_rows_q <= 4'd0;
      source_base_q <= 4'd0;
      for (int scale = 1; scale <= 2; scale++) begin
        row_open_q[scale] <= 1'b0;
        slot_q[scale] <= 4'd0;
        source_slot_q[scale] <= 4'd0;
      end
    end else begin
      // octave start and end
      if (!active_q && rs_oct_valid) begin
        active_q <= 1'b1;
        octave_q <= rs_oct_octave;
        release_row_q <= 6'd0;
        for (int scale = 1; scale <= 2; scale++) begin
          row_q[scale] <= 6'd0;
          x_q[scale] <= 7'd0;
          u_q[scale] <= 19'd0;
          v_q[scale] <= 18'd0;
          source_slot_q[scale] <= source_base_q;
        end
      end else if (rs_oct_pop) begin
        active_q <= 1'b0;
        source_base_q <= slot_add(source_base_q, octave_rows_mod12);
      end

      // scale-0 rows held for the resampler
      if (rs_release0) begin
        release_row_q <= release_row_q + 6'd1;
      end
      held_rows_q <= held_rows_q + 4'(in_row_done) - 4'(rs_release0);

      for (int scale = 1; scale <= 2; scale++) begin
        if (rs_row_start[scale]) begin
          row_open_q[scale] <= 1'b1;
        end
      end

      case (state_q)
        S_IDLE: begin
          if (pick) begin
            state_q <= S_READ;
            cell_scale_q <= pick_scale;
            last_scale_q <= pick_scale;
            read_count_q <= 2'd0;
          end
        end

        S_READ: begin
          if (rs_req_ready) begin
            read_count_q <= read_count_q + 2'd1;
            if (read_count_q == 2'd3) begin
              state_q <= S_WAIT;
            end
          end
        end

        S_WAIT: begin
          if (response_count_q == 3'd4) begin
            state_q <= S_CALC;
            channel_q <= 3'd0;
          end
        end

        S_CALC: begin
          channel_q <= channel_q + 3'd1;
          if (channel_q == 3'd7) begin
            state_q <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (output_count_q == 4'd8) begin
            state_q <= S_WRITE;
          end
        end

        S_WRITE: begin
          if (rs_req_ready) begin
            state_q <= S_IDLE;
            for (int scale = 1; scale <= 2; scale++) begin
              if (cell_scale_q == 1'(scale - 1)) begin
                if (cell_last) begin
                  row_open_q[scale] <= 1'b0;
                  row_q[scale] <= row_q[scale] + 6'd1;
                  x_q[scale] <= 7'd0;
                  u_q[scale] <= 19'd0;
                  v_q[scale] <= v_next;
                  slot_q[scale] <= slot_add(slot_q[scale], 3'd1);
                  source_slot_q[scale] <= slot_add(source_slot_q[scale], 3'(y0_step));
                end else begin
                  x_q[scale] <= x_q[scale] + 7'd1;
                  u_q[scale] <= u_q[scale] + (scale == 1 ? 19'(STEP_1) : 19'(STEP_2));
                end
              end
            end
          end
        end

        default: state_q <= S_IDLE;
      endcase

      // response and output counts
      if (state_q == S_IDLE) begin
        response_count_q <= 3'd0;
      end else if (rs_rsp_valid) begin
        response_count_q <= response_count_q + 3'd1;
      end
      if (state_q == S_IDLE) begin
        output_count_q <= 4'd0;
      end else if (out_valid) begin
        output_count_q <= output_count_q + 4'd1;
      end
    end
  end

  // CELL PARAMETERS
  logic [1:0]  pick_index;
  logic [6:0]  pick_x0;
  logic [3:0]  pick_source_slot;
  logic [2:0]  pick_bottom_pair;

  assign pick_index = 2'(pick_scale) + 2'd1;
  assign pick_x0 = u_q[pick_index][18:12];
  assign pick_source_slot = source_slot_q[pick_index];

  // row y0 + 1 is in the same slot pair when y0 sits in an even slot
  always_comb begin
    if (!pick_source_slot[0]) begin
      pick_bottom_pair = pick_source_slot[3:1];
    end else if (pick_source_slot[3:1] == 3'd5) begin
      pick_bottom_pair = 3'd0;
    end else begin
      pick_bottom_pair = pick_source_slot[3:1] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      addr_top_q <= pair_base(pick_source_slot[3:1]) + 9'(pick_x0);
      addr_bottom_q <= pair_base(pick_bottom_pair) + 9'(pick_x0);
      bank_top_q <= pick_source_slot[0];
      fx_q <= u_q[pick_index][11:4];
      fy_q <= v_q[pick_index][11:4];
      gain_q <= pick_scale ? cfg_gain2 : cfg_gain1;
    end

    if (rs_rsp_valid) begin
      source_q[0] <= source_q[1];
      source_q[1] <= source_q[2];
      source_q[2] <= source_q[3];
      source_q[3] <= rs_rsp_data;
    end else if (state_q == S_CALC) begin
      for (int index = 0; index < 4; index++) begin
        source_q[index] <= {8'd0, source_q[index][63:8]};
      end
    end
  end

  // CHANNEL PIPELINE
  // One channel a cycle, in the difference form top = 256a + (b - a)fx and
  // v = 256 top + (bottom - top)fy, which is exact. The gain product is taken as four
  // 24 x 4 slices and summed with the rounding constant in the next stage.
  logic [5:0]         stage_valid_q;
  logic signed [16:0] top_step_q;       // (b - a) * fx
  logic signed [16:0] bottom_step_q;    // (d - c) * fx
  logic [7:0]         a_q;
  logic [7:0]         c_q;
  logic [15:0]        top_q;
  logic signed [16:0] span_q;           // bottom - top
  logic [15:0]        top_delay_q;
  logic signed [20:0] span_low_q;       // span * fy[3:0]
  logic signed [20:0] span_high_q;      // span * fy[7:4]
  logic [23:0]        blend_q;
  logic [27:0]        gain_slice_q [4];
  logic [10:0]        rounded_q;        // (g + 2^29) >> 30
  logic [7:0]         saturated;
  logic [15:0]        top_next;
  logic [15:0]        bottom_next;
  logic [23:0]        blend_next;

  assign out_valid = stage_valid_q[5];
  assign top_next = 16'({a_q, 8'd0} + 17'(top_step_q));
  assign bottom_next = 16'({c_q, 8'd0} + 17'(bottom_step_q));

  // modulo 2^24, since the blend itself always lies in [0, 2^24)
  assign blend_next = {top_delay_q, 8'd0} + 24'(span_low_q) + (24'(span_high_q) << 4);
  assign saturated = (rounded_q[10:8] != 3'd0) ? 8'd255 : rounded_q[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 6'd0;
    end else if (ctl_clear) begin
      stage_valid_q <= 6'd0;
    end else begin
      stage_valid_q <= {stage_valid_q[4:0], state_q == S_CALC};
    end
  end

  always_ff @(posedge clk) begin
    top_step_q <= 17'($signed({1'b0, source_q[1][7:0]}) - $signed({1'b0, source_q[0][7:0]}))
                * $signed({9'd0, fx_q});
    bottom_step_q <= 17'($signed({1'b0, source_q[3][7:0]}) - $signed({1'b0, source_q[2][7:0]}))
                   * $signed({9'd0, fx_q});
    a_q <= source_q[0][7:0];
    c_q <= source_q[2][7:0];

    top_q <= top_next;
    span_q <= $signed({1'b0, bottom_next}) - $signed({1'b0, top_next});

    span_low_q <= 21'(span_q) * $signed({17'd0, fy_q[3:0]});
    span_high_q <= 21'(span_q) * $signed({17'd0, fy_q[7:4]});
    top_delay_q <= top_q;

    blend_q <= blend_next;

    for (int slice = 0; slice < 4; slice++) begin
      gain_slice_q[slice] <= 28'(blend_q) * 28'(gain_q[4 * slice +: 4]);
    end

    rounded_q <= 11'((41'(gain_slice_q[0]) + (41'(gain_slice_q[1]) << 4) + (41'(gain_slice_q[2]) << 8)
                    + (41'(gain_slice_q[3]) << 12) + 41'(1 << 29)) >> 30);

    if (out_valid) begin
      out_word_q <= {saturated, out_word_q[63:8]};
    end
  end

endmodule
