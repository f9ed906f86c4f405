`timescale 1ns / 1ps

// Engine harness: the scoring units wired as in the top level, fed from a behavioural
// feature plane and checked record by record against the reference model.
module engine_tb;
  import hog_pkg::*;

  parameter int NUM_COLUMNS = 5;

  localparam int MAX_OCTAVES = 16;
  localparam int MAX_CELLS = 20000;
  localparam int MAX_RECORDS = 20000;
  localparam real PERIOD = 8.333;

  // SETTINGS
  string       vectors;
  int          row_cycles;
  int          resampled_row_cycles;   // pace of the scale 1 and 2 writers
  int          fetch_hold_percent;
  int          det_hold_percent;
  int          run_gap_period;
  int          clear_at;
  int          seed;
  bit          group_bound;            // check the group rate within items
  int          group_bound_min;
  int          group_bound_max;
  int          group_bound_count;      // groups that must be measured

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;  // driven on falling edges
  logic scan_en = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // ENGINE BOUNDARY
  logic        ctl_run;
  logic        ctl_clear;
  logic [27:0] cfg_bias0;
  logic [27:0] cfg_bias1;
  logic [27:0] cfg_thresh0;
  logic [27:0] cfg_thresh1;
  logic        eng_idle;
  logic        det_empty;
  logic        wcpu_req;
  logic        wcpu_write;
  logic [9:0]  wcpu_addr;
  logic [31:0] wcpu_wdata;
  logic [31:0] wcpu_rdata;
  logic        wcpu_done;
  logic [2:0]  fp_ring_full;
  logic [2:0]  seq_release;
  logic        fp_oct_valid;
  logic [1:0]  fp_oct_octave;
  logic [7:0]  fp_oct_frame;
  logic        seq_oct_pop;
  logic        nrm_rd_valid;
  logic        nrm_rd_ready;
  logic [1:0]  nrm_rd_scale;
  logic [3:0]  nrm_rd_slot;
  logic [6:0]  nrm_rd_x;
  logic [3:0]  nrm_rd_tag;
  logic        fp_rsp_valid;
  logic [3:0]  fp_rsp_tag;
  logic [63:0] fp_rsp_data;
  logic        det_valid;
  logic        det_ready;
  logic [63:0] det_data;

  // ENGINE, WIRED AS IN THE TOP LEVEL
  logic        job_valid;
  logic        job_ready;
  logic        job_lane;
  logic        job_zero;
  logic [1:0]  job_scale;
  logic [3:0]  job_ring_slot;
  logic [6:0]  job_x;
  logic [2:0]  job_rf_slot;
  logic [1:0]  job_release;
  logic        release_valid;
  logic [1:0]  release_scale;
  logic [1:0]  release_count;
  logic [1:0]  lane_ready;
  logic [1:0]  lane_start;

  logic [1:0]                   rf_wr_valid;
  logic [1:0][2:0]              rf_wr_slot;
  logic [1:0][4:0]              rf_wr_entry;
  logic [1:0][7:0]              rf_wr_data;
  logic                         rf_rd_valid;
  logic [NUM_COLUMNS-1:0][2:0]  rf_rd_slot;
  logic [NUM_COLUMNS-1:0][4:0]  rf_rd_entry;
  logic [NUM_COLUMNS-1:0][7:0]  rf_rd_data;

  logic                         weight_ready;
  logic                         weight_advance;
  logic [15:0]                  weight_pair;
  logic                         col_valid;
  logic                         col_first;
  logic                         result_load;
  logic                         result_clk;
  logic [NUM_COLUMNS-1:0][27:0] col_result0;
  logic [NUM_COLUMNS-1:0][27:0] col_result1;

  logic        group_valid;
  logic [6:0]  group_x;
  logic [5:0]  group_y;
  logic [1:0]  group_scale;
  logic [1:0]  group_octave;
  logic [7:0]  group_frame;
  logic [2:0]  group_columns;
  logic        det_busy;

  hog_sequencer #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en          (scan_en),
    .ctl_run        (ctl_run),
    .ctl_clear      (ctl_clear),
    .fp_ring_full   (fp_ring_full),
    .seq_release    (seq_release),
    .fp_oct_valid   (fp_oct_valid),
    .fp_oct_octave  (fp_oct_octave),
    .fp_oct_frame   (fp_oct_frame),
    .seq_oct_pop    (seq_oct_pop),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_lane       (job_lane),
    .job_zero       (job_zero),
    .job_scale      (job_scale),
    .job_ring_slot  (job_ring_slot),
    .job_x          (job_x),
    .job_rf_slot    (job_rf_slot),
    .job_release    (job_release),
    .release_valid  (release_valid),
    .release_scale  (release_scale),
    .release_count  (release_count),
    .fetch_stall    (nrm_rd_valid && !nrm_rd_ready),
    .lane_ready     (lane_ready),
    .lane_start     (lane_start),
    .weight_ready   (weight_ready),
    .rd_valid       (rf_rd_valid),
    .rd_slot        (rf_rd_slot),
    .rd_entry       (rf_rd_entry),
    .weight_advance (weight_advance),
    .col_valid      (col_valid),
    .col_first      (col_first),
    .result_load    (result_load),
    .group_valid    (group_valid),
    .group_x        (group_x),
    .group_y        (group_y),
    .group_scale    (group_scale),
    .group_octave   (group_octave),
    .group_frame    (group_frame),
    .group_columns  (group_columns),
    .det_busy       (det_busy),
    .eng_idle       (eng_idle)
  );

  hog_normalizer u_normalizer (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (ctl_clear),
    .scan_en       (scan_en),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_lane      (job_lane),
    .job_zero      (job_zero),
    .job_scale     (job_scale),
    .job_ring_slot (job_ring_slot),
    .job_x         (job_x),
    .job_rf_slot   (job_rf_slot),
    .job_release   (job_release),
    .nrm_rd_valid  (nrm_rd_valid),
    .nrm_rd_ready  (nrm_rd_ready),
    .nrm_rd_scale  (nrm_rd_scale),
    .nrm_rd_slot   (nrm_rd_slot),
    .nrm_rd_x      (nrm_rd_x),
    .nrm_rd_tag    (nrm_rd_tag),
    .fp_rsp_valid  (fp_rsp_valid),
    .fp_rsp_tag    (fp_rsp_tag),
    .fp_rsp_data   (fp_rsp_data),
    .release_valid (release_valid),
    .release_scale (release_scale),
    .release_count (release_count),
    .lane_ready    (lane_ready),
    .lane_start    (lane_start),
    .wr_valid      (rf_wr_valid),
    .wr_slot       (rf_wr_slot),
    .wr_entry      (rf_wr_entry),
    .wr_data       (rf_wr_data)
  );

  hog_operand_rf #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_operand_rf (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (ctl_clear),
    .scan_en  (scan_en),
    .wr_valid (rf_wr_valid),
    .wr_slot  (rf_wr_slot),
    .wr_entry (rf_wr_entry),
    .wr_data  (rf_wr_data),
    .rd_valid (rf_rd_valid),
    .rd_slot  (rf_rd_slot),
    .rd_entry (rf_rd_entry),
    .rd_data  (rf_rd_data)
  );

  hog_weight_mem u_weight_mem (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en      (scan_en),
    .clear      (ctl_clear),
    .advance    (weight_advance),
    .ready      (weight_ready),
    .pair       (weight_pair),
    .wcpu_req   (wcpu_req),
    .wcpu_write (wcpu_write),
    .wcpu_addr  (wcpu_addr),
    .wcpu_wdata (wcpu_wdata),
    .wcpu_rdata (wcpu_rdata),
    .wcpu_done  (wcpu_done)
  );

  hog_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    hog_column u_column (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (ctl_clear),
      .result_clk (result_clk),
      .in_valid   (col_valid),
      .in_first   (col_first),
      .in_feature (rf_rd_data[c]),
      .in_weights (weight_pair),
      .bias0      (cfg_bias0),
      .bias1      (cfg_bias1),
      .result0    (col_result0[c]),
      .result1    (col_result1[c])
    );
  end

  hog_detect #(
    .NUM_COLUMNS (NUM_COLUMNS)
  ) u_detect (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en         (scan_en),
    .clear         (ctl_clear),
    .group_valid   (group_valid),
    .group_x       (group_x),
    .group_y       (group_y),
    .group_scale   (group_scale),
    .group_octave  (group_octave),
    .group_frame   (group_frame),
    .group_columns (group_columns),
    .result0       (col_result0),
    .result1       (col_result1),
    .thresh0       (cfg_thresh0),
    .thresh1       (cfg_thresh1),
    .busy          (det_busy),
    .empty         (det_empty),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data)
  );

  // VECTORS
  logic [39:0] octave_table [MAX_OCTAVES];
  logic [63:0] cell_table [MAX_CELLS];
  logic [63:0] weight_table [512];
  logic [31:0] config_table [8];
  logic [63:0] expect_table [MAX_RECORDS];
  int          octave_count;
  int          record_count;
  int          cell_base [MAX_OCTAVES][3];

  function automatic int octave_of(int index);
    return int'(octave_table[index][31:24]);
  endfunction

  function automatic int rows_of(int index, int scale);
    return int'(octave_table[index][8 * (2 - scale) +: 8]);
  endfunction

  // BEHAVIOURAL FEATURE PLANE
  logic [63:0] ring [3][RING_ROWS][ROW_WORDS];
  int          ring_width [3][RING_ROWS];
  int          written [3];
  int          released [3];
  int          writer_octave [3];
  int          writer_row [3];
  int          writer_wait [3];
  int          queue_pushed;
  int          queue_head;
  int          cycle = 0;
  bit          feeding;

  typedef struct {
    int          due;
    logic [3:0]  tag;
    logic [63:0] data;
  } response_t;

  response_t responses [$];
  int        last_due;
  int        last_request;

  assign fp_oct_valid = feeding && (queue_head < queue_pushed);
  assign fp_oct_octave = 2'(octave_of(queue_head));
  assign fp_oct_frame = octave_table[queue_head][39:32];

  task automatic reset_plane();
    for (int s = 0; s < 3; s++) begin
      written[s] = 0;
      released[s] = 0;
      writer_octave[s] = 0;
      writer_row[s] = 0;
      writer_wait[s] = (s == 0) ? row_cycles : resampled_row_cycles;
    end
    queue_pushed = 0;
    queue_head = 0;
    responses.delete();
    last_due = 0;
    last_request = 0;
  endtask

  function automatic bit slot_holds_row(int scale, int slot);
    for (int n = released[scale]; n < written[scale]; n++) begin
      if (n % RING_ROWS == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // The ring reads full only for releases two or more cycles old, the slowest the plane may be.
    for (int s = 0; s < 3; s++) begin
      fp_ring_full[s] <= rst_n && feeding && ((written[s] - released[s]) >= RING_ROWS);
    end

    if (rst_n && feeding) begin
      // releases of this cycle
      for (int s = 0; s < 3; s++) begin
        if (seq_release[s]) begin
          if (released[s] >= written[s]) begin
            $error("scale %0d released a row that was never written", s);
          end
          released[s] = released[s] + 1;
        end
      end

      if (seq_oct_pop) begin
        if (queue_head >= queue_pushed) begin
          $error("octave queue popped while empty");
        end
        queue_head = queue_head + 1;
      end

      // ring writers, one row per scale after row_cycles
      for (int s = 0; s < 3; s++) begin
        while ((writer_octave[s] < octave_count) && (writer_row[s] >= rows_of(writer_octave[s], s))) begin
          if ((s == 0) && (writer_octave[s] + 1 > queue_pushed)) begin
            queue_pushed = writer_octave[s] + 1;
          end
          writer_octave[s] = writer_octave[s] + 1;
          writer_row[s] = 0;
        end
        if ((writer_octave[s] < octave_count) && (written[s] - released[s] < RING_ROWS)) begin
          if (writer_wait[s] > 0) begin
            writer_wait[s] = writer_wait[s] - 1;
          end else begin
            for (int x = 0; x < scale_width(octave_of(writer_octave[s]), s); x++) begin
              ring[s][written[s] % RING_ROWS][x] = cell_table[cell_base[writer_octave[s]][s]
                                                   + writer_row[s] * scale_width(octave_of(writer_octave[s]), s) + x];
            end
            ring_width[s][written[s] % RING_ROWS] = scale_width(octave_of(writer_octave[s]), s);
            if ((s == 0) && (writer_octave[s] + 1 > queue_pushed)) begin
              queue_pushed = writer_octave[s] + 1;
            end
            written[s] = written[s] + 1;
            writer_row[s] = writer_row[s] + 1;
            writer_wait[s] = (s == 0) ? row_cycles : resampled_row_cycles;
          end
        end
      end

      // read requests
      if (nrm_rd_valid && nrm_rd_ready) begin
        response_t response;
        int due;
        if (!slot_holds_row(int'(nrm_rd_scale), int'(nrm_rd_slot))) begin
          $error("read of scale %0d slot %0d, which holds no row", nrm_rd_scale, nrm_rd_slot);
        end else if (int'(nrm_rd_x) >= ring_width[nrm_rd_scale][nrm_rd_slot]) begin
          $error("read of scale %0d slot %0d beyond the row at x %0d", nrm_rd_scale, nrm_rd_slot, nrm_rd_x);
        end
        due = cycle + 1 + ($urandom % 6);
        // responses keep their order and at least the spacing of their requests
        if (due < last_due + (cycle - last_request)) begin
          due = last_due + (cycle - last_request);
        end
        last_due = due;
        last_request = cycle;
        response.due = due;
        response.tag = nrm_rd_tag;
        response.data = ring[nrm_rd_scale][nrm_rd_slot][nrm_rd_x];
        responses.push_back(response);
      end
    end

    nrm_rd_ready <= ($urandom % 100) >= fetch_hold_percent;
    if ((responses.size() != 0) && (responses[0].due <= cycle + 1)) begin
      fp_rsp_valid <= 1'b1;
      fp_rsp_tag <= responses[0].tag;
      fp_rsp_data <= responses[0].data;
      void'(responses.pop_front());
    end else begin
      fp_rsp_valid <= 1'b0;
    end
  end

  // RECORDS
  int  received;
  int  errors;
  int  first_beat_cycle;
  int  last_record_cycle;

  always @(posedge clk) begin
    det_ready <= ($urandom % 100) >= det_hold_percent;
    if (rst_n && det_valid && det_ready) begin
      if (received >= record_count) begin
        $display("ERROR extra record %016h", det_data);
        errors++;
      end else if (det_data !== expect_table[received]) begin
        $display("ERROR record %0d is %016h, expected %016h", received, det_data, expect_table[received]);
        errors++;
      end
      if (errors > 10) begin
        $fatal(1, "too many record errors");
      end
      received = received + 1;
      last_record_cycle = cycle;
    end
  end

  // REFILL STATISTICS
  int row_stalls [64];
  int group_stalls [64];
  int excused_changes;
  int group_start_cycle;
  int group_cycles_min;
  int group_cycles_max;
  longint group_cycles_sum;
  int group_cycles_count;
  bit previous_group_excused;

  always @(posedge clk) begin
    if (rst_n && u_sequencer.step_begin && (u_sequencer.step_column == 3'd0)) begin
      if (u_sequencer.check_excused) begin
        excused_changes++;
      end else if (!u_sequencer.step_group) begin
        group_stalls[(u_sequencer.check_stalls < 63) ? u_sequencer.check_stalls : 63]++;
      end else begin
        row_stalls[(u_sequencer.check_stalls < 63) ? u_sequencer.check_stalls : 63]++;
      end
      if (!u_sequencer.step_group) begin
        if ((group_start_cycle > 0) && !previous_group_excused && !u_sequencer.check_excused) begin
          group_cycles_min = (group_cycles_count == 0 || cycle - group_start_cycle < group_cycles_min) ? cycle - group_start_cycle : group_cycles_min;
          group_cycles_max = (cycle - group_start_cycle > group_cycles_max) ? cycle - group_start_cycle : group_cycles_max;
          group_cycles_sum += longint'(cycle - group_start_cycle);
          group_cycles_count++;
        end
        group_start_cycle = cycle;
        previous_group_excused = u_sequencer.check_excused;
      end
    end
  end

  // GROUP RATE WITHIN ITEMS
  // Only a full group that follows another group of the same item is timed, because the
  // first group of an item includes the item change and a partial group ends the row.
  int        item_group_cycles_min;
  int        item_group_cycles_max;
  longint    item_group_cycles_sum;
  int        item_group_count;
  int        item_group_outside;
  bit        previous_group_seen;
  int        previous_group_cycle;
  int        previous_group_x;
  logic [17:0] previous_group_item;

  always @(posedge clk) begin
    if (rst_n && group_valid) begin
      logic [17:0] item;
      int cycles;
      item = {group_frame, group_octave, group_scale, group_y};
      cycles = cycle - previous_group_cycle;
      if (previous_group_seen && (item == previous_group_item) && (int'(group_x) == previous_group_x + NUM_COLUMNS)
          && (int'(group_columns) == NUM_COLUMNS)) begin
        item_group_cycles_min = (item_group_count == 0 || cycles < item_group_cycles_min) ? cycles : item_group_cycles_min;
        item_group_cycles_max = (cycles > item_group_cycles_max) ? cycles : item_group_cycles_max;
        item_group_cycles_sum += longint'(cycles);
        item_group_count++;
        if (group_bound && ((cycles < group_bound_min) || (cycles > group_bound_max))) begin
          if (item_group_outside < 5) begin
            $display("ERROR group at octave %0d scale %0d row %0d x %0d took %0d cycles, allowed %0d to %0d",
                     group_octave, group_scale, group_y, group_x, cycles, group_bound_min, group_bound_max);
          end
          item_group_outside++;
        end
      end
      previous_group_seen = 1'b1;
      previous_group_cycle = cycle;
      previous_group_x = int'(group_x);
      previous_group_item = item;
    end
  end

  // REGISTER ACCESS
  task automatic weight_access(input bit write, input int half, input logic [31:0] data, output logic [31:0] answer);
    int waited;
    // inputs change on the falling edge, clear of every register and clock-gate latch
    @(negedge clk);
    wcpu_req = 1'b1;
    wcpu_write = write;
    wcpu_addr = 10'(half);
    wcpu_wdata = data;
    @(negedge clk);
    wcpu_req = 1'b0;
    waited = 0;
    while (!wcpu_done) begin
      @(negedge clk);
      waited++;
      if (waited > 20) begin
        $error("weight access %0d got no answer", half);
        errors++;
        break;
      end
    end
    answer = wcpu_rdata;
  endtask

  task automatic load_weights();
    logic [31:0] answer;
    for (int word = 0; word < 512; word++) begin
      weight_access(1'b1, 2 * word, weight_table[word][31:0], answer);
      weight_access(1'b1, 2 * word + 1, weight_table[word][63:32], answer);
    end
    for (int k = 0; k < 40; k++) begin
      int half;
      half = (k < 4) ? k : int'($urandom % 1024);
      weight_access(1'b0, half, '0, answer);
      if (answer !== weight_table[half / 2][32 * (half % 2) +: 32]) begin
        $error("weight half %0d reads %08h, expected %08h", half, answer, weight_table[half / 2][32 * (half % 2) +: 32]);
        errors++;
      end
    end
  endtask

  // RUN
  initial begin
    int cells;
    int index;
    int timeout;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors folder given");
    end
    if (!$value$plusargs("row_cycles=%d", row_cycles)) row_cycles = 80;
    if (!$value$plusargs("resampled_row_cycles=%d", resampled_row_cycles)) resampled_row_cycles = row_cycles;
    if (!$value$plusargs("fetch_hold=%d", fetch_hold_percent)) fetch_hold_percent = 0;
    if (!$value$plusargs("det_hold=%d", det_hold_percent)) det_hold_percent = 0;
    if (!$value$plusargs("run_gap=%d", run_gap_period)) run_gap_period = 0;
    if (!$value$plusargs("clear_at=%d", clear_at)) clear_at = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    group_bound = 1'b0;
    if ($value$plusargs("group_cycles_min=%d", group_bound_min)) group_bound = 1'b1;
    else group_bound_min = 0;
    if ($value$plusargs("group_cycles_max=%d", group_bound_max)) group_bound = 1'b1;
    else group_bound_max = 32'h7fff_ffff;
    if ($value$plusargs("groups_min=%d", group_bound_count)) group_bound = 1'b1;
    else group_bound_count = 1;
    void'($urandom(seed));

    $readmemh({vectors, "/octaves.hex"}, octave_table);
    $readmemh({vectors, "/cells.hex"}, cell_table);
    $readmemh({vectors, "/weights.hex"}, weight_table);
    $readmemh({vectors, "/config.hex"}, config_table);
    octave_count = int'(config_table[4]);
    cells = int'(config_table[5]);
    record_count = int'(config_table[6]);
    if (record_count > 0) begin
      $readmemh({vectors, "/expect.hex"}, expect_table, 0, record_count - 1);
    end

    index = 0;
    for (int o = 0; o < octave_count; o++) begin
      for (int s = 0; s < 3; s++) begin
        cell_base[o][s] = index;
        index += rows_of(o, s) * scale_width(octave_of(o), s);
      end
    end
    if (index != cells) begin
      $fatal(1, "cell count %0d does not match the table's %0d", index, cells);
    end

    ctl_run = 1'b0;
    ctl_clear = 1'b0;
    cfg_bias0 = config_table[0][27:0];
    cfg_bias1 = config_table[1][27:0];
    cfg_thresh0 = config_table[2][27:0];
    cfg_thresh1 = config_table[3][27:0];
    wcpu_req = 1'b0;
    wcpu_write = 1'b0;
    wcpu_addr = '0;
    wcpu_wdata = '0;
    feeding = 1'b0;
    received = 0;
    errors = 0;
    reset_plane();

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    load_weights();

    @(negedge clk);
    first_beat_cycle = cycle;
    feeding = 1'b1;
    ctl_run = 1'b1;

    // optional drain and clear part way, after which the case runs again from the start
    if (clear_at > 0) begin
      repeat (clear_at) @(negedge clk);
      ctl_run = 1'b0;
      timeout = 0;
      while (!(eng_idle && det_empty)) begin
        @(negedge clk);
        timeout++;
        if (timeout > 20000) begin
          $fatal(1, "drain did not finish");
        end
      end
      $display("drain done at cycle %0d after %0d records", cycle, received);
      feeding = 1'b0;
      ctl_clear = 1'b1;
      @(negedge clk);
      ctl_clear = 1'b0;
      reset_plane();
      received = 0;

      // register reads while idle restart the weight stream
      for (int k = 0; k < 3; k++) begin
        logic [31:0] answer;
        weight_access(1'b0, 2 * k + 1, '0, answer);
        if (answer !== weight_table[k][63:32]) begin
          $display("ERROR weight half %0d reads %08h after the clear", 2 * k + 1, answer);
          errors++;
        end
      end

      @(negedge clk);
      feeding = 1'b1;
      ctl_run = 1'b1;
    end

    timeout = 0;
    while ((received < record_count) || !(eng_idle && det_empty) || (queue_head < octave_count)) begin
      @(negedge clk);
      timeout++;
      if ((run_gap_period > 0) && (timeout % run_gap_period == 0)) begin
        ctl_run = 1'b0;
      end else if ((run_gap_period > 0) && (timeout % run_gap_period == run_gap_period / 4)) begin
        ctl_run = 1'b1;
      end
      if (timeout > 8000000) begin
        $error("watchdog: %0d of %0d records after %0d cycles", received, record_count, timeout);
        errors++;
        break;
      end
      // an open last octave never pops
      if ((received == record_count) && eng_idle && det_empty && (queue_head == octave_count - 1)
          && (rows_of(octave_count - 1, 0) < scale_height(octave_of(octave_count - 1), 0))) begin
        break;
      end
    end
    ctl_run = 1'b1;
    repeat (3000) @(negedge clk);

    $display("records %0d of %0d, errors %0d", received, record_count, errors);
    $display("cycles from the first row to the last record: %0d", last_record_cycle - first_beat_cycle);
    if (group_cycles_count > 0) begin
      $display("group cycles with rows present: min %0d, max %0d, mean %0.1f over %0d groups",
               group_cycles_min, group_cycles_max, real'(group_cycles_sum) / group_cycles_count, group_cycles_count);
    end
    if (item_group_count > 0) begin
      $display("group cycles within items: min %0d, max %0d, mean %0.1f over %0d groups",
               item_group_cycles_min, item_group_cycles_max, real'(item_group_cycles_sum) / item_group_count,
               item_group_count);
    end
    if (group_bound) begin
      if (item_group_outside > 0) begin
        $display("ERROR %0d of %0d groups within items outside %0d to %0d cycles", item_group_outside,
                 item_group_count, group_bound_min, group_bound_max);
        errors++;
      end
      if (item_group_count < group_bound_count) begin
        $display("ERROR %0d groups within items timed, at least %0d needed", item_group_count, group_bound_count);
        errors++;
      end
    end
    for (int k = 0; k < 64; k++) begin
      if (row_stalls[k] != 0) $display("row changes with %0d stall cycles: %0d", k, row_stalls[k]);
    end
    for (int k = 0; k < 64; k++) begin
      if (group_stalls[k] != 0) $display("group changes with %0d stall cycles: %0d", k, group_stalls[k]);
    end
    $display("changes after a wait for rows, octave or run: %0d", excused_changes);
    if ((errors == 0) && (received == record_count)) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL");
    end
    $finish;
  end

endmodule
