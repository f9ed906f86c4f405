// Sequencer: orders the work of an octave, dispatches block jobs and steps the columns.
module hog_sequencer
  import hog_pkg::*;
#(
  parameter int NUM_COLUMNS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,          // unused, no clock gate in this unit
  input  logic                         ctl_run,
  input  logic                         ctl_clear,

  // RINGS AND OCTAVE QUEUE
  input  logic [2:0]                   fp_ring_full,
  output logic [2:0]                   seq_release,
  input  logic                         fp_oct_valid,
  input  logic [1:0]                   fp_oct_octave,
  input  logic [7:0]                   fp_oct_frame,
  output logic                         seq_oct_pop,

  // BLOCK JOBS
  output logic                         job_valid,
  input  logic                         job_ready,
  output logic                         job_lane,
  output logic                         job_zero,
  output logic [1:0]                   job_scale,
  output logic [3:0]                   job_ring_slot,
  output logic [6:0]                   job_x,
  output logic [2:0]                   job_rf_slot,
  output logic [1:0]                   job_release,
  input  logic                         release_valid,
  input  logic [1:0]                   release_scale,
  input  logic [1:0]                   release_count,
  input  logic                         fetch_stall,      // read request held by the feature plane

  // WRITE CONTROL
  input  logic [1:0]                   lane_ready,
  output logic [1:0]                   lane_start,

  // COLUMN READS
  input  logic                         weight_ready,
  output logic                         rd_valid,
  output logic [NUM_COLUMNS-1:0][2:0]  rd_slot,
  output logic [NUM_COLUMNS-1:0][4:0]  rd_entry,
  output logic                         weight_advance,
  output logic                         col_valid,
  output logic                         col_first,
  output logic                         result_load,     // column results take their sums

  // RESULTS
  output logic                         group_valid,
  output logic [6:0]                   group_x,
  output logic [5:0]                   group_y,
  output logic [1:0]                   group_scale,
  output logic [1:0]                   group_octave,
  output logic [7:0]                   group_frame,
  output logic [2:0]                   group_columns,
  input  logic                         det_busy,
  output logic                         eng_idle
);

  localparam int SLOTS = rf_slots(NUM_COLUMNS);
  localparam int SPARE_SLOTS = SLOTS - NUM_COLUMNS;
  localparam int ROW_BLOCKS = NUM_COLUMNS + BLK_X - 1;
  localparam int LAST_BLOCK_ROW = BLK_Y - 1;
  localparam int LAST_STEP = BLK_X - 1;
  localparam int REFILL_STALL_LIMIT = 2;

  // Slot fields are three bits wide, and two write ports feed at most six columns.
  if (NUM_COLUMNS < 4 || NUM_COLUMNS > 6) begin : g_columns_check
    $fatal(1, "NUM_COLUMNS is %0d, but 4 to 6 are offered", NUM_COLUMNS);
  end

  logic clear;
  assign clear = ctl_clear;

  // ==== DISPATCH ====

  typedef enum logic [2:0] {
    DISPATCH_IDLE,
    DISPATCH_PICK,
    DISPATCH_GROUP,
    DISPATCH_BLOCK,
    DISPATCH_END
  } dispatch_state_t;

  dispatch_state_t dispatch_state;

  // OCTAVE
  logic [1:0]       octave;
  logic [7:0]       frame;
  logic [1:0]       pop_wait;
  logic [2:0]       scale_used;

  // NEXT ITEM OF EACH SCALE
  logic [2:0][5:0]  items_left;
  logic [2:0][5:0]  item_row;          // highest octave row that the item reads
  logic [2:0][5:0]  item_window_row;
  logic [2:1][18:0] item_position;     // (wy + 11) * STEP in Q12, scales 1 and 2
  logic [2:0][3:0]  item_top_slot;

  // CURRENT ITEM AND GROUP
  logic [1:0]       scale;
  logic [5:0]       window_row;
  logic             last_window_row;
  logic [6:0]       windows;
  logic [6:0]       last_block_column;
  logic [3:0]       top_slot;
  logic [6:0]       group_start;
  logic             first_group;
  logic             last_group;
  logic [3:0]       block_row;
  logic [3:0]       block_index;
  logic [3:0]       row_slot;

  // BLOCK ORDER
  logic [2:0]       rf_slot;
  logic             lane;

  // RELEASES
  logic [2:0][3:0]  release_pending;
  logic [2:0][3:0]  release_owed;
  logic [2:0]       release_last;
  logic [2:0]       ring_ok;

  // GROUP QUEUE TO THE STEPPING SIDE
  logic [1:0][27:0] queue;
  logic [1:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;

  // item choice: lowest highest-row first, then lowest scale
  logic             pick_found;
  logic [1:0]       pick_scale;
  logic [5:0]       pick_row;

  always_comb begin
    pick_found = 1'b0;
    pick_scale = '0;
    pick_row = '0;
    for (int s = 0; s < 3; s++) begin
      if ((items_left[s] != 6'd0) && (!pick_found || (item_row[s] < pick_row))) begin
        pick_found = 1'b1;
        pick_scale = 2'(s);
        pick_row = item_row[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      ring_ok[s] = fp_ring_full[s] && (release_owed[s] == 4'd0) && !seq_release[s] && !release_last[s];
    end
  end

  // fields of the chosen and of the current scale
  logic [5:0]  picked_items_left;
  logic [5:0]  picked_window_row;
  logic [3:0]  picked_top_slot;
  logic        scale_ring_ok;
  logic [18:0] scale_position;
  logic [18:0] scale_step;

  always_comb begin
    picked_items_left = '0;
    picked_window_row = '0;
    picked_top_slot = '0;
    scale_ring_ok = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (pick_scale == 2'(s)) begin
        picked_items_left = items_left[s];
        picked_window_row = item_window_row[s];
        picked_top_slot = item_top_slot[s];
      end
      if (scale == 2'(s)) begin
        scale_ring_ok = ring_ok[s];
      end
    end
    scale_position = (scale == 2'd1) ? item_position[1] : item_position[2];
    scale_step = (scale == 2'd1) ? 19'(STEP_1) : 19'(STEP_2);
  end

  logic job_accept;
  logic row_end;
  logic group_end;
  logic group_begin;
  logic [6:0] group_remaining;
  logic [2:0] group_columns_next;

  assign job_valid = (dispatch_state == DISPATCH_BLOCK);
  assign job_accept = job_valid && job_ready;
  assign row_end = (block_index == 4'(ROW_BLOCKS - 1));
  assign group_end = row_end && (block_row == 4'(LAST_BLOCK_ROW));
  assign group_begin = (dispatch_state == DISPATCH_GROUP) && ctl_run && (queue_count != 2'd2) && (!first_group || scale_ring_ok);
  assign group_remaining = windows - group_start;
  assign group_columns_next = (group_remaining > 7'(NUM_COLUMNS)) ? 3'(NUM_COLUMNS) : group_remaining[2:0];
  assign queue_push = group_begin;

  // JOB FIELDS
  assign job_lane = lane;
  assign job_zero = (job_x > last_block_column);
  assign job_scale = scale;
  assign job_ring_slot = row_slot;
  assign job_rf_slot = rf_slot;

  always_comb begin
    job_release = 2'd0;
    if (last_group && (job_x == last_block_column)) begin
      if (last_window_row) begin
        job_release = (block_row == 4'(LAST_BLOCK_ROW)) ? 2'd2 : 2'd1;
      end else if (block_row == 4'd0) begin
        job_release = 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dispatch_state <= DISPATCH_IDLE;
      octave <= '0;
      frame <= '0;
      pop_wait <= '0;
      scale_used <= '0;
      items_left <= '0;
      item_row <= '0;
      item_window_row <= '0;
      item_position <= '0;
      item_top_slot <= '0;
      scale <= '0;
      window_row <= '0;
      last_window_row <= 1'b0;
      windows <= '0;
      last_block_column <= '0;
      top_slot <= '0;
      group_start <= '0;
      first_group <= 1'b0;
      last_group <= 1'b0;
      block_row <= '0;
      block_index <= '0;
      row_slot <= '0;
      job_x <= '0;
      rf_slot <= '0;
      lane <= 1'b0;
      seq_oct_pop <= 1'b0;
    end else if (clear) begin
      dispatch_state <= DISPATCH_IDLE;
      pop_wait <= '0;
      items_left <= '0;
      item_top_slot <= '0;
      rf_slot <= '0;
      lane <= 1'b0;
      seq_oct_pop <= 1'b0;
    end else begin
      seq_oct_pop <= 1'b0;
      if (pop_wait != 2'd0) begin
        pop_wait <= pop_wait - 2'd1;
      end

      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (fp_oct_valid && (pop_wait == 2'd0)) begin
            octave <= fp_oct_octave;
            frame <= fp_oct_frame;
            for (int s = 0; s < 3; s++) begin
              scale_used[s] <= (stored_rows(int'(fp_oct_octave), s) != 0);
              items_left[s] <= (stored_rows(int'(fp_oct_octave), s) != 0) ? 6'(scale_height(int'(fp_oct_octave), s) - WIN_H + 1) : 6'd0;
              item_window_row[s] <= '0;
            end
            item_row[0] <= 6'(WIN_H - 1);
            item_row[1] <= 6'((((WIN_H - 1) * STEP_1) >> STEP_FRAC) + 1);
            item_row[2] <= 6'((((WIN_H - 1) * STEP_2) >> STEP_FRAC) + 1);
            item_position[1] <= 19'((WIN_H - 1) * STEP_1);
            item_position[2] <= 19'((WIN_H - 1) * STEP_2);
            dispatch_state <= DISPATCH_PICK;
          end
        end

        DISPATCH_PICK: begin
          if (pick_found) begin
            scale <= pick_scale;
            window_row <= picked_window_row;
            last_window_row <= (picked_items_left == 6'd1);
            windows <= 7'(scale_width(int'(octave), int'(pick_scale)) - WIN_W + 1);
            last_block_column <= 7'(scale_width(int'(octave), int'(pick_scale)) - 2);
            top_slot <= picked_top_slot;
            group_start <= '0;
            first_group <= 1'b1;
            dispatch_state <= DISPATCH_GROUP;
          end else begin
            dispatch_state <= DISPATCH_END;
          end
        end

        DISPATCH_GROUP: begin
          if (group_begin) begin
            last_group <= (group_start + 7'(NUM_COLUMNS) >= windows);
            block_row <= '0;
            block_index <= '0;
            row_slot <= top_slot;
            job_x <= group_start;
            dispatch_state <= DISPATCH_BLOCK;
          end
        end

        DISPATCH_BLOCK: begin
          if (job_accept) begin
            rf_slot <= (rf_slot == 3'(SLOTS - 1)) ? 3'd0 : rf_slot + 3'd1;
            lane <= !lane;
            if (!row_end) begin
              block_index <= block_index + 4'd1;
              job_x <= job_x + 7'd1;
            end else if (!group_end) begin
              block_index <= '0;
              block_row <= block_row + 4'd1;
              row_slot <= (row_slot == 4'(RING_ROWS - 1)) ? 4'd0 : row_slot + 4'd1;
              job_x <= group_start;
            end else if (!last_group) begin
              group_start <= group_start + 7'(NUM_COLUMNS);
              first_group <= 1'b0;
              dispatch_state <= DISPATCH_GROUP;
            end else begin
              for (int s = 0; s < 3; s++) begin
                if (scale == 2'(s)) begin
                  items_left[s] <= items_left[s] - 6'd1;
                  item_window_row[s] <= item_window_row[s] + 6'd1;
                  item_top_slot[s] <= (item_top_slot[s] == 4'(RING_ROWS - 1)) ? 4'd0 : item_top_slot[s] + 4'd1;
                  if (s == 0) begin
                    item_row[s] <= item_row[s] + 6'd1;
                  end else begin
                    item_row[s] <= 6'(((scale_position + scale_step) >> STEP_FRAC) + 19'd1);
                  end
                end
              end
              if (scale == 2'd1) begin
                item_position[1] <= scale_position + scale_step;
              end else if (scale == 2'd2) begin
                item_position[2] <= scale_position + scale_step;
              end
              dispatch_state <= DISPATCH_PICK;
            end
          end
        end

        DISPATCH_END: begin
          if (release_owed == '0) begin
            // The next octave of a scale starts one row before the slot after its last item's top row.
            for (int s = 0; s < 3; s++) begin
              if (scale_used[s]) begin
                item_top_slot[s] <= (item_top_slot[s] == 4'd0) ? 4'(RING_ROWS - 1) : item_top_slot[s] - 4'd1;
              end
            end
            seq_oct_pop <= 1'b1;
            pop_wait <= 2'd3;
            dispatch_state <= DISPATCH_IDLE;
          end
        end

        default: begin
          dispatch_state <= DISPATCH_IDLE;
        end
      endcase
    end
  end

  // RING RELEASES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_pending <= '0;
      release_owed <= '0;
      seq_release <= '0;
      release_last <= '0;
    end else if (clear) begin
      release_pending <= '0;
      release_owed <= '0;
      seq_release <= '0;
      release_last <= '0;
    end else begin
      release_last <= seq_release;
      for (int s = 0; s < 3; s++) begin
        seq_release[s] <= (release_pending[s] != 4'd0);
        release_pending[s] <= release_pending[s]
                            + ((release_valid && (release_scale == 2'(s))) ? 4'(release_count) : 4'd0)
                            - 4'(release_pending[s] != 4'd0);
        release_owed[s] <= release_owed[s]
                         + ((job_accept && (scale == 2'(s))) ? 4'(job_release) : 4'd0)
                         - 4'(release_pending[s] != 4'd0);
      end
    end
  end

  // GROUP QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue[0] <= queue[1];
      end
      if (queue_push) begin
        queue[queue_count - 2'(queue_pop)] <= {group_columns_next, frame, octave, scale, window_row, group_start};
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // ==== STEPPING ====

  typedef enum logic [1:0] {
    RESULTS_NONE,
    RESULTS_HANDOFF,
    RESULTS_DETECT
  } results_state_t;

  logic              step_group;
  logic [3:0]        step_row;
  logic [2:0]        step_column;
  logic [4:0]        step_timer;
  logic signed [4:0] blocks_short;     // blocks the next step still waits for
  logic [3:0]        write_credit;     // blocks allowed to start their write
  logic              next_lane;
  logic [27:0]       step_info;
  logic [27:0]       result_info;
  results_state_t    results_state;

  logic              group_available;
  logic              last_step;
  logic              start_first;
  logic              start_second;
  logic [1:0]        start_count;
  logic signed [4:0] blocks_short_now;
  logic              step_ready;
  logic              step_begin;
  logic [3:0]        step_increment;

  assign group_available = (queue_count != 2'd0) && ctl_run;
  assign last_step = (step_row == 4'(LAST_BLOCK_ROW)) && (step_column == 3'(LAST_STEP));

  // Writes start in block order, and the lanes take blocks alternately.
  assign start_first = (write_credit != 4'd0) && lane_ready[next_lane];
  assign start_second = start_first && (write_credit >= 4'd2) && lane_ready[!next_lane];
  assign start_count = 2'(start_first) + 2'(start_second);

  always_comb begin
    lane_start = '0;
    lane_start[next_lane] = start_first;
    lane_start[!next_lane] = start_second;
  end

  // A step may begin in the cycle its last block starts writing, because the read
  // pipeline is one cycle longer than the write pipeline.
  assign blocks_short_now = blocks_short - 5'(start_count);
  assign step_ready = (step_timer == 5'd0) && weight_ready && (step_group || group_available)
                    && !(step_group && last_step && (results_state != RESULTS_NONE));
  assign step_begin = step_ready && (blocks_short_now <= 5'sd0);
  assign step_increment = (step_column == 3'(LAST_STEP)) ? 4'(NUM_COLUMNS) : 4'd1;
  assign queue_pop = step_begin && !step_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_group <= 1'b0;
      step_row <= '0;
      step_column <= '0;
      step_timer <= '0;
      blocks_short <= 5'(NUM_COLUMNS);
      write_credit <= 4'(SLOTS);
      next_lane <= 1'b0;
      step_info <= '0;
      result_info <= '0;
      results_state <= RESULTS_NONE;
    end else if (clear) begin
      step_group <= 1'b0;
      step_row <= '0;
      step_column <= '0;
      step_timer <= '0;
      blocks_short <= 5'(NUM_COLUMNS);
      write_credit <= 4'(SLOTS);
      next_lane <= 1'b0;
      results_state <= RESULTS_NONE;
    end else begin
      next_lane <= next_lane ^ (start_count == 2'd1);
      blocks_short <= blocks_short_now + (step_begin ? signed'(5'(step_increment)) : 5'sd0);
      write_credit <= write_credit - 4'(start_count) + (step_begin ? step_increment : 4'd0);

      if (step_begin) begin
        step_timer <= 5'd31;
      end else if (step_timer != 5'd0) begin
        step_timer <= step_timer - 5'd1;
      end

      if (step_begin) begin
        if (!step_group) begin
          step_group <= 1'b1;
          step_info <= queue[0];
        end
        if (step_column == 3'(LAST_STEP)) begin
          step_column <= '0;
          if (step_row == 4'(LAST_BLOCK_ROW)) begin
            step_row <= '0;
            step_group <= 1'b0;
          end else begin
            step_row <= step_row + 4'd1;
          end
        end else begin
          step_column <= step_column + 3'd1;
        end
      end

      case (results_state)
        RESULTS_NONE: begin
          if (step_begin && step_group && last_step) begin
            results_state <= RESULTS_HANDOFF;
            result_info <= step_info;
          end
        end
        RESULTS_HANDOFF: begin
          if (group_valid) begin
            results_state <= RESULTS_DETECT;
          end
        end
        default: begin
          if (!det_busy) begin
            results_state <= RESULTS_NONE;
          end
        end
      endcase
    end
  end

  assign eng_idle = !step_group && (results_state == RESULTS_NONE);

  // ==== READ ISSUE ====
  // A lane writes its first entry four cycles after its start, and a step reads its first entry
  // five cycles after its decision: the issue registers trail the decision by four cycles, and
  // the register file address register adds one. That puts every read one cycle behind the
  // writes that the same decision cycle allows, and every write exactly behind the last read of
  // the entry it replaces, so both pipelines must change together.
  localparam int ISSUE_DELAY = 3;

  logic [ISSUE_DELAY-1:0] begin_delay;
  logic [ISSUE_DELAY-1:0] row_start_delay;
  logic [ISSUE_DELAY-1:0] group_first_delay;
  logic [ISSUE_DELAY-1:0] group_last_delay;
  logic       issue_valid;
  logic [4:0] issue_entry;
  logic       issue_first_step;
  logic       issue_last_step;
  logic [NUM_COLUMNS-1:0][2:0] issue_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_delay <= '0;
      row_start_delay <= '0;
      group_first_delay <= '0;
      group_last_delay <= '0;
    end else if (clear) begin
      begin_delay <= '0;
    end else begin
      begin_delay <= {begin_delay[ISSUE_DELAY-2:0], step_begin};
      row_start_delay <= {row_start_delay[ISSUE_DELAY-2:0], step_column == 3'd0};
      group_first_delay <= {group_first_delay[ISSUE_DELAY-2:0], !step_group};
      group_last_delay <= {group_last_delay[ISSUE_DELAY-2:0], step_group && last_step};
    end
  end

  // Each column's slot moves up by one per step and back by the spare slots at a block row
  // change, since a row holds four blocks more than there are columns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_entry <= '0;
      issue_first_step <= 1'b0;
      issue_last_step <= 1'b0;
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        issue_slot[c] <= 3'((c + SPARE_SLOTS) % SLOTS);
      end
    end else if (clear) begin
      issue_valid <= 1'b0;
      issue_entry <= '0;
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        issue_slot[c] <= 3'((c + SPARE_SLOTS) % SLOTS);
      end
    end else if (begin_delay[ISSUE_DELAY-1]) begin
      issue_valid <= 1'b1;
      issue_entry <= '0;
      issue_first_step <= group_first_delay[ISSUE_DELAY-1];
      issue_last_step <= group_last_delay[ISSUE_DELAY-1];
      for (int c = 0; c < NUM_COLUMNS; c++) begin
        if (row_start_delay[ISSUE_DELAY-1]) begin
          issue_slot[c] <= (issue_slot[c] < 3'(SPARE_SLOTS)) ? issue_slot[c] + 3'(NUM_COLUMNS)
                                                              : issue_slot[c] - 3'(SPARE_SLOTS);
        end else begin
          issue_slot[c] <= (issue_slot[c] == 3'(SLOTS - 1)) ? 3'd0 : issue_slot[c] + 3'd1;
        end
      end
    end else if (issue_valid) begin
      issue_entry <= issue_entry + 5'd1;
      if (issue_entry == 5'd31) begin
        issue_valid <= 1'b0;
      end
    end
  end

  assign rd_valid = issue_valid;
  assign rd_slot = issue_slot;
  assign rd_entry = {NUM_COLUMNS{issue_entry}};
  assign weight_advance = issue_valid;

  // COLUMN CONTROL, ALIGNED WITH THE REGISTER FILE OUTPUT
  logic       issue_first;
  logic       issue_last;
  logic       operand_valid;
  logic       operand_first;
  logic       operand_last;
  logic       col_last;
  logic [2:0] result_delay;

  assign issue_first = issue_valid && issue_first_step && (issue_entry == 5'd0);
  assign issue_last = issue_valid && issue_last_step && (issue_entry == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      col_valid <= 1'b0;
      col_first <= 1'b0;
      col_last <= 1'b0;
      result_delay <= '0;
    end else if (clear) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      col_valid <= 1'b0;
      col_first <= 1'b0;
      col_last <= 1'b0;
      result_delay <= '0;
    end else begin
      operand_valid <= issue_valid;
      operand_first <= issue_first;
      operand_last <= issue_last;
      col_valid <= operand_valid;
      col_first <= operand_first;
      col_last <= operand_last;
      result_delay <= {result_delay[1:0], col_last};
    end
  end

  // RESULT HANDOFF
  assign result_load = result_delay[1];
  assign group_valid = result_delay[2];
  assign group_x = result_info[6:0];
  assign group_y = result_info[12:7];
  assign group_scale = result_info[14:13];
  assign group_octave = result_info[16:15];
  assign group_frame = result_info[24:17];
  assign group_columns = result_info[27:25];

  // ==== CHECKS ====
  // Block numbers as the schedule sees them in decision time, checked per slot.
  int                    check_written;
  int                    check_row_first;
  int                    check_block [SLOTS];
  logic [SLOTS-1:0]      check_free;
  int                    check_stalls;
  logic                  check_excused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_written <= 0;
      check_row_first <= 0;
      check_free <= '1;
      check_stalls <= 0;
      check_excused <= 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        check_block[s] <= -1;
      end
    end else if (clear) begin
      check_written <= 0;
      check_row_first <= 0;
      check_free <= '1;
      check_stalls <= 0;
      check_excused <= 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        check_block[s] <= -1;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (k < int'(start_count)) begin
          check_block[(check_written + k) % SLOTS] <= check_written + k;
          check_free[(check_written + k) % SLOTS] <= 1'b0;
        end
      end
      check_written <= check_written + int'(start_count);

      if (step_begin) begin
        for (int c = 0; c < NUM_COLUMNS; c++) begin
          if ((c == 0) || (step_column == 3'(LAST_STEP))) begin
            check_free[(check_row_first + c + int'(step_column)) % SLOTS] <= 1'b1;
          end
        end
        if (step_column == 3'(LAST_STEP)) begin
          check_row_first <= check_row_first + ROW_BLOCKS;
        end
      end

      if (step_begin) begin
        check_stalls <= 0;
      end else if (step_ready) begin
        check_stalls <= check_stalls + 1;
      end

      if (step_begin && (step_column == 3'd0)) begin
        check_excused <= 1'b0;
      end else if ((dispatch_state == DISPATCH_IDLE) || (dispatch_state == DISPATCH_END) || fetch_stall
                   || ((dispatch_state == DISPATCH_GROUP) && !group_begin)) begin
        check_excused <= 1'b1;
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

  // A write starts only into a slot whose previous block has begun its last read step.
  for (genvar k = 0; k < 2; k++) begin : g_write_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear)
      (k < int'(start_count)) |-> check_free[(check_written + k) % SLOTS]);
  end

  // A step reads only blocks that have started writing and not yet been replaced.
  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_read_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear)
      step_begin |-> (check_row_first + c + int'(step_column) < check_written + int'(start_count))
                     && ((check_block[(check_row_first + c + int'(step_column)) % SLOTS] == check_row_first + c + int'(step_column))
                         || (check_row_first + c + int'(step_column) >= check_written)));
  end

  // Refill stalls at a block row change while the rows are present.
  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear)
    step_begin && (step_column == 3'd0) && !check_excused |-> check_stalls <= REFILL_STALL_LIMIT);

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear) queue_push |-> queue_count != 2'd2);

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear) write_credit <= 4'(SLOTS));
`endif

endmodule
