// Bilinear resampler that builds the scale-1 and scale-2 rows of each octave from the scale-0 ring.
module hog_resampler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  // Rows are built one at a time and share the column position. The position moves on when a
  // cell's last group has arrived, while the cell still being computed keeps its own copy.
  logic [5:0]  row_q [1:2];            // next row of the scale in this octave
  logic [17:0] v_q [1:2];              // row * STEP, Q12
  logic [3:0]  slot_q [1:2];           // ring slot of the scale's current row
  logic [3:0]  source_slot_q [1:2];    // scale-0 slot of source row y0
  logic [3:0]  source_base_q;          // scale-0 slot of the octave's row 0
  logic [5:0]  release_row_q;          // next scale-0 row of the octave to release
  logic [3:0]  held_rows_q;            // scale-0 rows written and not released here
  logic [5:0]  y0 [1:2];
  logic        scale_done [1:2];
  logic        source_ready [1:2];
  logic        may_release [1:2];
  logic        can_start [1:2];
  logic [6:0]  rows_present;
  logic        row_open_q;             // a ring slot is reserved and the row's cells are fetched
  logic        row_scale_q;            // 0 for scale 1, 1 for scale 2
  logic        last_scale_q;
  logic        start_scale;
  logic [1:0]  row_index;
  logic [6:0]  x_q;
  logic [18:0] u_q;                    // x * STEP, Q12
  logic        cell_last;

  assign rows_present = 7'(release_row_q) + 7'(held_rows_q);

  always_comb begin
    for (int scale = 1; scale <= 2; scale++) begin
      y0[scale] = v_q[scale][17:12];
      scale_done[scale] = (row_q[scale] == stored[scale]);
      source_ready[scale] = (7'(y0[scale]) + 7'd2 <= rows_present);
      may_release[scale] = scale_done[scale] | (release_row_q < y0[scale]);
      can_start[scale] = active_q & ~row_open_q & ~scale_done[scale] & ring_free[scale]
                       & source_ready[scale];
    end
  end

  // scales take turns by row when both can start
  always_comb begin
    if (can_start[1] && can_start[2]) begin
      start_scale = ~last_scale_q;
    end else begin
      start_scale = can_start[2];
    end
    rs_row_start[1] = can_start[1] & ~start_scale;
    rs_row_start[2] = can_start[2] & start_scale;
  end

  assign row_index = 2'(row_scale_q) + 2'd1;
  assign cell_last = (x_q + 7'd1 == width[row_index]);

  assign rs_release0 = active_q & (held_rows_q != 4'd0) & (release_row_q != octave_rows)
                     & may_release[1] & may_release[2];

  // CELL FETCH
  // A cell is fetched as four groups of two channels. Each group reads the source cells a, b, c
  // and d (x0 and x0 + 1 of rows y0 and y0 + 1) and keeps the group's two bytes of each.
  typedef enum logic [1:0] {
    SOURCE_EMPTY,
    SOURCE_FILLING,
    SOURCE_FULL,
    SOURCE_IN_USE
  } source_state_t;

  source_state_t source_state_q;
  logic [1:0]    fetch_group_q;
  logic [1:0]    request_word_q;
  logic [1:0]    response_word_q;
  logic [15:0]   source_q [4];          // a, b, c, d
  logic          read_request;
  logic          read_taken;
  logic          group_arrived;
  logic          cell_fetched;
  logic          write_pending_q;

  assign read_request = row_open_q & ~write_pending_q
                      & (source_state_q == SOURCE_EMPTY
                         || (source_state_q == SOURCE_FILLING && request_word_q != 2'd0));
  assign read_taken = read_request & rs_req_ready;
  assign group_arrived = rs_rsp_valid & (response_word_q == 2'd3);
  assign cell_fetched = group_arrived & (fetch_group_q == 2'd3);

  // row y0 + 1 is in the same slot pair when y0 sits in an even slot
  logic [3:0] fetch_source_slot;
  logic [2:0] bottom_pair;
  logic [8:0] top_addr;
  logic [8:0] bottom_addr;
  logic [8:0] read_addr;

  assign fetch_source_slot = source_slot_q[row_index];

  always_comb begin
    if (!fetch_source_slot[0]) begin
      bottom_pair = fetch_source_slot[3:1];
    end else if (fetch_source_slot[3:1] == 3'd5) begin
      bottom_pair = 3'd0;
    end else begin
      bottom_pair = fetch_source_slot[3:1] + 3'd1;
    end
  end

  assign top_addr = pair_base(fetch_source_slot[3:1]) + 9'(u_q[18:12]);
  assign bottom_addr = pair_base(bottom_pair) + 9'(u_q[18:12]);
  assign read_addr = (request_word_q[1] ? bottom_addr : top_addr) + 9'(request_word_q[0]);

  // COMPUTE WHEEL
  // Each channel takes six passes through the one multiplier. A six-cycle turn starts a channel
  // with p1, p2 and p3 in slots 0, 1 and 4, and finishes the previous turn's channel with p4, p5
  // and p6 in slots 2, 3 and 5. The wheel never stops, which keeps every operand at a fixed
  // distance in the delay line.
  logic [5:0] wheel_q;                 // one-hot slot of the turn
  logic       cell_open_q;             // a cell has started and its word is not yet written
  logic       channels_left_q;         // the open cell has channels still to start
  logic [2:0] channel_q;               // next channel of the open cell
  logic       channel_busy_q;          // a channel started in this turn
  logic       busy_last_q;
  logic       channel_finish_q;        // the channel of the previous turn finishes in this turn
  logic       finish_last_q;
  logic       byte_due_q;              // p6 issued, its byte enters the word at slot 2
  logic       byte_last_q;
  logic       start_cell;
  logic       start_channel;

  assign start_cell = wheel_q[0] & ~cell_open_q & (source_state_q == SOURCE_FULL);
  assign start_channel = start_cell
                       | (wheel_q[0] & cell_open_q & channels_left_q
                          & (channel_q[0] | source_state_q == SOURCE_FULL));

  // CELL CLOCK GATE
  // The source cells, the cell parameters, the multiplier pipeline and the output word are clocked
  // only while a cell is fetched or computed. Between cells the pipeline holds its last values
  // where it used to run empty. A cell's first pass loads every operand it uses and its output
  // word is written before the cell closes, so no output sees the held values.
  logic cell_clk;

  hog_clock_gate u_cell_gate (
    .clk         (clk),
    .enable      (cell_open_q | (source_state_q != SOURCE_EMPTY) | rs_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (cell_clk)
  );

  // CELL PARAMETERS
  logic       cell_scale_q;
  logic [7:0] cell_fx_q;
  logic [7:0] cell_fy_q;
  logic [8:0] cell_addr_q;
  logic       cell_bank_q;
  logic       cell_row_last_q;

  always_ff @(posedge cell_clk) begin
    if (start_cell) begin
      cell_scale_q <= row_scale_q;
      cell_fx_q <= u_q[11:4];
      cell_fy_q <= v_q[row_index][11:4];
      cell_addr_q <= pair_base(slot_q[row_index][3:1]) + 9'(x_q);
      cell_bank_q <= slot_q[row_index][0];
      cell_row_last_q <= cell_last;
    end
  end

  // BANK REQUESTS
  // The finished word goes first, because the next cell cannot start before it is written.
  logic [63:0] out_word_q;
  logic        write_done;

  assign write_done = write_pending_q & rs_req_ready;
  assign rs_req_valid = write_pending_q | read_request;
  assign rs_req_write = write_pending_q;
  assign rs_req_wdata = out_word_q;

  always_comb begin
    if (write_pending_q) begin
      rs_req_bank = {cell_scale_q, ~cell_scale_q, cell_bank_q};
      rs_req_addr = cell_addr_q;
    end else begin
      rs_req_bank = {2'b00, fetch_source_slot[0] ^ request_word_q[1]};
      rs_req_addr = read_addr;
    end
  end

  always_comb begin
    for (int scale = 1; scale <= 2; scale++) begin
      rs_row_done[scale] = write_done & cell_row_last_q & (cell_scale_q == 1'(scale - 1));
    end
  end

  assign rs_oct_pop = active_q & scale_done[1] & scale_done[2] & (release_row_q == octave_rows);

  // CONTROL
  logic [12:0] step;
  logic [18:0] u_next;
  logic [17:0] v_next;
  logic [1:0]  y0_step;

  // y0 moves by one or two rows, and two bits of it give the step
  assign step = row_scale_q ? 13'(STEP_2) : 13'(STEP_1);
  assign u_next = u_q + 19'(step);
  assign v_next = v_q[row_index] + 18'(step);
  assign y0_step = v_next[13:12] - v_q[row_index][13:12];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      octave_q <= 2'd0;
      release_row_q <= 6'd0;
      held_rows_q <= 4'd0;
      source_base_q <= 4'd0;
      last_scale_q <= 1'b0;
      row_open_q <= 1'b0;
      row_scale_q <= 1'b0;
      x_q <= 7'd0;
      u_q <= 19'd0;
      fetch_group_q <= 2'd0;
      request_word_q <= 2'd0;
      response_word_q <= 2'd0;
      source_state_q <= SOURCE_EMPTY;
      write_pending_q <= 1'b0;
      for (int scale = 1; scale <= 2; scale++) begin
        row_q[scale] <= 6'd0;
        v_q[scale] <= 18'd0;
        slot_q[scale] <= 4'd0;
        source_slot_q[scale] <= 4'd0;
      end
    end else if (ctl_clear) begin
      active_q <= 1'b0;
      release_row_q <= 6'd0;
      held_rows_q <= 4'd0;
      source_base_q <= 4'd0;
      row_open_q <= 1'b0;
      x_q <= 7'd0;
      u_q <= 19'd0;
      fetch_group_q <= 2'd0;
      request_word_q <= 2'd0;
      response_word_q <= 2'd0;
      source_state_q <= SOURCE_EMPTY;
      write_pending_q <= 1'b0;
      for (int scale = 1; scale <= 2; scale++) begin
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

      if (rs_row_start[1] || rs_row_start[2]) begin
        row_open_q <= 1'b1;
        row_scale_q <= start_scale;
        last_scale_q <= start_scale;
      end

      // requests and responses of a group
      if (read_taken) begin
        request_word_q <= request_word_q + 2'd1;
      end
      if (rs_rsp_valid) begin
        response_word_q <= response_word_q + 2'd1;
      end

      case (source_state_q)
        SOURCE_EMPTY: begin
          if (read_taken) begin
            source_state_q <= SOURCE_FILLING;
          end
        end

        SOURCE_FILLING: begin
          if (group_arrived) begin
            source_state_q <= SOURCE_FULL;
          end
        end

        SOURCE_FULL: begin
          if (start_channel) begin
            source_state_q <= SOURCE_IN_USE;
          end
        end

        // A response arrives three cycles after its request. The next group is requested from
        // slot 3 on, which lands a and b after the second channel's slot 0 and c and d after its
        // slot 1.
        default: begin
          if (wheel_q[2]) begin
            source_state_q <= SOURCE_EMPTY;
          end
        end
      endcase

      // the scale moves to its next cell once the cell's last group has arrived
      if (group_arrived) begin
        fetch_group_q <= fetch_group_q + 2'd1;
      end
      if (cell_fetched) begin
        if (cell_last) begin
          row_open_q <= 1'b0;
          x_q <= 7'd0;
          u_q <= 19'd0;
        end else begin
          x_q <= x_q + 7'd1;
          u_q <= u_next;
        end
        for (int scale = 1; scale <= 2; scale++) begin
          if (cell_last && row_scale_q == 1'(scale - 1)) begin
            row_q[scale] <= row_q[scale] + 6'd1;
            v_q[scale] <= v_next;
            slot_q[scale] <= slot_add(slot_q[scale], 3'd1);
            source_slot_q[scale] <= slot_add(source_slot_q[scale], 3'(y0_step));
          end
        end
      end

      // write of the finished word
      if (write_done) begin
        write_pending_q <= 1'b0;
      end else if (wheel_q[2] && byte_due_q && byte_last_q) begin
        write_pending_q <= 1'b1;
      end
    end
  end

  // SOURCE CELLS
  logic [15:0] response_slice;

  assign response_slice = rs_rsp_data[16 * fetch_group_q +: 16];

  always_ff @(posedge cell_clk) begin
    for (int word = 0; word < 4; word++) begin
      if (rs_rsp_valid && response_word_q == 2'(word)) begin
        source_q[word] <= response_slice;
      end
    end
  end

  // WHEEL CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wheel_q <= 6'b000001;
      cell_open_q <= 1'b0;
      channels_left_q <= 1'b0;
      channel_q <= 3'd0;
      channel_busy_q <= 1'b0;
      busy_last_q <= 1'b0;
      channel_finish_q <= 1'b0;
      finish_last_q <= 1'b0;
      byte_due_q <= 1'b0;
      byte_last_q <= 1'b0;
    end else if (ctl_clear) begin
      cell_open_q <= 1'b0;
      channels_left_q <= 1'b0;
      channel_q <= 3'd0;
      channel_busy_q <= 1'b0;
      busy_last_q <= 1'b0;
      channel_finish_q <= 1'b0;
      finish_last_q <= 1'b0;
      byte_due_q <= 1'b0;
      byte_last_q <= 1'b0;
    end else begin
      wheel_q <= {wheel_q[4:0], ~|wheel_q[4:0]};

      if (start_cell) begin
        cell_open_q <= 1'b1;
        channels_left_q <= 1'b1;
      end else if (write_done) begin
        cell_open_q <= 1'b0;
      end

      // the channel number moves after slot 1, so that p1 and p2 both see it
      if (wheel_q[0]) begin
        channel_busy_q <= start_channel;
        busy_last_q <= start_channel & (channel_q == 3'd7);
      end
      if (wheel_q[1] && channel_busy_q) begin
        channel_q <= channel_q + 3'd1;
        if (channel_q == 3'd7) begin
          channels_left_q <= 1'b0;
        end
      end

      if (wheel_q[5]) begin
        channel_finish_q <= channel_busy_q;
        finish_last_q <= busy_last_q;
        byte_due_q <= channel_finish_q;
        byte_last_q <= finish_last_q;
      end
    end
  end

  // OPERAND STAGE
  // Slot 0: p1 = (b - a) * fx.  Slot 1: p2 = (d - c) * fx.  Slot 4: p3 = (bottom - top) * fy.
  // Slots 2, 3, 5: p4, p5, p6 = gain * byte 0, 1, 2 of v.
  logic [24:0]        line_q [1:2];    // pass results, one cycle apart
  logic [23:0]        line_tail_q [3:4];
  logic [7:0]         line_last_q;     // byte 2 of line_tail_q[4], a cycle later
  logic [7:0]         channel_byte [4];
  logic signed [16:0] minuend;
  logic signed [16:0] subtrahend;
  logic signed [16:0] difference;
  logic [15:0]        gain;
  logic               gain_pass;
  logic [7:0]         digit;
  logic signed [16:0] operand_q;
  logic [7:0]         digit_q;
  logic [7:0]         base_q;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      channel_byte[word] = channel_q[0] ? source_q[word][15:8] : source_q[word][7:0];
    end

    if (wheel_q[0]) begin
      minuend = 17'(channel_byte[1]);
      subtrahend = 17'(channel_byte[0]);
    end else if (wheel_q[1]) begin
      minuend = 17'(channel_byte[3]);
      subtrahend = 17'(channel_byte[2]);
    end else begin
      minuend = 17'(line_q[1][15:0]);
      subtrahend = 17'(line_q[2][15:0]);
    end

    // the first channel of a cell starts in the cycle that loads the cell's parameters
    digit = 8'd0;
    if (wheel_q[0] && start_cell) begin
      digit = u_q[11:4];
    end else if (wheel_q[0] && start_channel) begin
      digit = cell_fx_q;
    end else if (wheel_q[1] && channel_busy_q) begin
      digit = cell_fx_q;
    end else if (wheel_q[2] && channel_finish_q) begin
      digit = line_q[2][7:0];
    end else if (wheel_q[3] && channel_finish_q) begin
      digit = line_tail_q[3][15:8];
    end else if (wheel_q[4] && channel_busy_q) begin
      digit = cell_fy_q;
    end else if (wheel_q[5] && channel_finish_q) begin
      digit = line_last_q;
    end
  end

  assign difference = minuend - subtrahend;
  assign gain = cell_scale_q ? cfg_gain2 : cfg_gain1;
  assign gain_pass = wheel_q[2] | wheel_q[3] | wheel_q[5];

  always_ff @(posedge cell_clk) begin
    operand_q <= gain_pass ? signed'({1'b0, gain}) : difference;
    digit_q <= digit;
    base_q <= wheel_q[0] ? channel_byte[0] : channel_byte[2];
  end

  // MULTIPLY STAGE
  // The digit is split into halves and the sum stage adds both products, because a whole 17 x 8
  // product fills the cycle at the slow corner.
  logic signed [20:0] product_low_q;
  logic signed [20:0] product_high_q;
  logic [7:0]         product_base_q;

  always_ff @(posedge cell_clk) begin
    product_low_q <= operand_q * signed'({1'b0, digit_q[3:0]});
    product_high_q <= operand_q * signed'({1'b0, digit_q[7:4]});
    product_base_q <= base_q;
  end

  // SUM STAGE
  // The sum stage runs two slots behind the operand stage. The rounding constant 2^29 enters at
  // p5 as 2^21. p5 and p6 add to the previous sum shifted right by eight bits, because the bits
  // dropped there never carry into the result.
  logic [24:0] addend;
  logic [24:0] sum;
  logic [7:0]  out_byte_q;             // p6 result, taken at slot 2

  always_comb begin
    if (wheel_q[2] || wheel_q[3]) begin
      addend = {9'd0, product_base_q, 8'd0};                             // p1, p2
    end else if (wheel_q[5]) begin
      addend = {3'd0, 1'b1, 5'd0, line_q[1][23:8]};                      // p5
    end else if (wheel_q[0]) begin
      addend = {1'b0, line_tail_q[4][15:0], 8'd0};                       // p3
    end else if (wheel_q[1]) begin
      addend = {8'd0, line_q[2][24:8]};                                  // p6
    end else begin
      addend = 25'd0;                                                    // p4
    end
  end

  assign sum = addend + {{4{product_low_q[20]}}, product_low_q} + {product_high_q, 4'd0};

  always_ff @(posedge cell_clk) begin
    line_q[1] <= sum;
    line_q[2] <= line_q[1];
    line_tail_q[3] <= line_q[2][23:0];
    line_tail_q[4] <= line_tail_q[3];
    line_last_q <= line_tail_q[4][23:16];
    out_byte_q <= (sum[24:22] != 3'd0) ? 8'd255 : sum[21:14];

    if (wheel_q[2] && byte_due_q) begin
      out_word_q <= {out_byte_q, out_word_q[63:8]};
    end
  end

endmodule
