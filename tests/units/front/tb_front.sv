// Unit harness of the input, feature plane and resampler against a behavioural reference.
`timescale 1ns / 1ps

module tb_front;

  import hog_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Testbench threads drive 1 ns after a rising edge, so that no drive races the edge that samples it.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // DUT WIRING
  logic        ctl_run = 1'b0;
  logic        ctl_clear = 1'b0;
  logic [15:0] cfg_gain1 = 16'h4000;
  logic [15:0] cfg_gain2 = 16'h4000;
  logic        hist_valid = 1'b0;
  logic        hist_ready;
  logic [63:0] hist_data = 64'd0;
  logic [1:0]  hist_octave = 2'd0;
  logic        hist_row_last = 1'b0;
  logic        hist_frame_first = 1'b0;
  logic        in_wr_valid;
  logic        in_wr_ready;
  logic        in_wr_bank;
  logic [8:0]  in_wr_addr;
  logic [63:0] in_wr_data;
  logic        in_row_start;
  logic        in_row_done;
  logic        oct_push;
  logic [1:0]  oct_push_octave;
  logic [7:0]  oct_push_frame;
  logic        oct_space;
  logic        fp_oct_valid;
  logic [1:0]  fp_oct_octave;
  logic [7:0]  fp_oct_frame;
  logic        seq_oct_pop = 1'b0;
  logic        rs_oct_valid;
  logic [1:0]  rs_oct_octave;
  logic        rs_oct_pop;
  logic        rs_req_valid;
  logic        rs_req_ready;
  logic        rs_req_write;
  logic [2:0]  rs_req_bank;
  logic [8:0]  rs_req_addr;
  logic [63:0] rs_req_wdata;
  logic        rs_rsp_valid;
  logic [63:0] rs_rsp_data;
  logic [2:1]  rs_row_start;
  logic [2:1]  rs_row_done;
  logic        rs_release0;
  logic [2:0]  ring_free;
  logic [2:0]  fp_ring_full;
  logic [2:0]  seq_release = 3'd0;
  logic        nrm_rd_valid = 1'b0;
  logic        nrm_rd_ready;
  logic [1:0]  nrm_rd_scale = 2'd0;
  logic [3:0]  nrm_rd_slot = 4'd0;
  logic [6:0]  nrm_rd_x = 7'd0;
  logic [3:0]  nrm_rd_tag = 4'd0;
  logic        fp_rsp_valid;
  logic [3:0]  fp_rsp_tag;
  logic [63:0] fp_rsp_data;
  logic        st_row_long;
  logic        st_row_short;
  logic        st_octave_short;
  logic        st_rows_extra;
  logic        st_octave_bad;
  logic [7:0]  st_frame;

  hog_input u_input (
    .clk, .rst_n, .scan_en (1'b0), .ctl_run, .ctl_clear,
    .hist_valid, .hist_ready, .hist_data, .hist_octave, .hist_row_last, .hist_frame_first,
    .in_wr_valid, .in_wr_ready, .in_wr_bank, .in_wr_addr, .in_wr_data,
    .ring_free (ring_free[0]), .in_row_start, .in_row_done,
    .oct_push, .oct_push_octave, .oct_push_frame, .oct_space,
    .st_row_long, .st_row_short, .st_octave_short, .st_rows_extra, .st_octave_bad, .st_frame
  );

  hog_feature_plane u_feature_plane (
    .clk, .rst_n, .scan_en (1'b0), .ctl_clear,
    .in_wr_valid, .in_wr_ready, .in_wr_bank, .in_wr_addr, .in_wr_data, .in_row_start, .in_row_done,
    .oct_push, .oct_push_octave, .oct_push_frame, .oct_space,
    .fp_oct_valid, .fp_oct_octave, .fp_oct_frame, .seq_oct_pop,
    .rs_oct_valid, .rs_oct_octave, .rs_oct_pop,
    .rs_req_valid, .rs_req_ready, .rs_req_write, .rs_req_bank, .rs_req_addr, .rs_req_wdata,
    .rs_rsp_valid, .rs_rsp_data, .rs_row_start, .rs_row_done, .rs_release0,
    .ring_free, .fp_ring_full, .seq_release,
    .nrm_rd_valid, .nrm_rd_ready, .nrm_rd_scale, .nrm_rd_slot, .nrm_rd_x, .nrm_rd_tag,
    .fp_rsp_valid, .fp_rsp_tag, .fp_rsp_data
  );

  hog_resampler u_resampler (
    .clk, .rst_n, .scan_en (1'b0), .ctl_clear, .cfg_gain1, .cfg_gain2,
    .rs_oct_valid, .rs_oct_octave, .rs_oct_pop,
    .in_row_done, .ring_free (ring_free[2:1]), .rs_row_start, .rs_row_done, .rs_release0,
    .rs_req_valid, .rs_req_ready, .rs_req_write, .rs_req_bank, .rs_req_addr, .rs_req_wdata,
    .rs_rsp_valid, .rs_rsp_data
  );

  // UNGATED COPIES
  // These copies take the same inputs with their clock gates held open through the test enable, so
  // their registers hold what the gated ones would hold on clk. Their outputs go nowhere.
  hog_feature_plane u_feature_plane_ungated (
    .clk, .rst_n, .scan_en (1'b1), .ctl_clear,
    .in_wr_valid, .in_wr_ready (), .in_wr_bank, .in_wr_addr, .in_wr_data, .in_row_start, .in_row_done,
    .oct_push, .oct_push_octave, .oct_push_frame, .oct_space (),
    .fp_oct_valid (), .fp_oct_octave (), .fp_oct_frame (), .seq_oct_pop,
    .rs_oct_valid (), .rs_oct_octave (), .rs_oct_pop,
    .rs_req_valid, .rs_req_ready (), .rs_req_write, .rs_req_bank, .rs_req_addr, .rs_req_wdata,
    .rs_rsp_valid (), .rs_rsp_data (), .rs_row_start, .rs_row_done, .rs_release0,
    .ring_free (), .fp_ring_full (), .seq_release,
    .nrm_rd_valid, .nrm_rd_ready (), .nrm_rd_scale, .nrm_rd_slot, .nrm_rd_x, .nrm_rd_tag,
    .fp_rsp_valid (), .fp_rsp_tag (), .fp_rsp_data ()
  );

  hog_resampler u_resampler_ungated (
    .clk, .rst_n, .scan_en (1'b1), .ctl_clear, .cfg_gain1, .cfg_gain2,
    .rs_oct_valid, .rs_oct_octave, .rs_oct_pop (),
    .in_row_done, .ring_free (ring_free[2:1]), .rs_row_start (), .rs_row_done (), .rs_release0 (),
    .rs_req_valid (), .rs_req_ready, .rs_req_write (), .rs_req_bank (), .rs_req_addr (), .rs_req_wdata (),
    .rs_rsp_valid, .rs_rsp_data
  );

  // REFERENCE STATE
  // Filled from the beats that the DUT accepts, following the input rules of the specification.
  localparam int MAX_OCTAVES = 64;

  typedef struct {
    int octave;
    int frame;
  } octave_entry_t;

  logic [63:0]   image [MAX_OCTAVES][60][80];
  octave_entry_t expected_octaves [$];
  int            model_synced = 0;
  int            model_octave = 0;
  int            model_frame = 0;
  int            model_frame_count = 0;
  int            model_x = 0;
  int            model_y = 0;
  int            expected_events [5];   // long, short, octave short, extra, bad
  int            seen_events [5];
  int            errors = 0;

  function automatic int width_of(int octave, int scale);
    return scale_width(octave, scale);
  endfunction

  function automatic int rows_of(int octave, int scale);
    return (scale == 0) ? scale_height(octave, 0) : stored_rows(octave, scale);
  endfunction

  task automatic model_beat(input logic [63:0] data, input int octave, input bit row_last,
                            input bit frame_first);
    int index;
    int width;
    int height;

    if (octave == 3) begin
      expected_events[4]++;
      return;
    end
    if (!model_synced && !frame_first) return;

    if (!model_synced || frame_first || octave != model_octave) begin
      if (model_synced && (model_y < scale_height(model_octave, 0)
                           || model_x == scale_width(model_octave, 0))) begin
        expected_events[2]++;
      end
      if (frame_first) begin
        model_frame = model_frame_count;
        model_frame_count = (model_frame_count + 1) % 256;
      end
      expected_octaves.push_back('{octave: octave, frame: model_frame});
      index = (expected_octaves.size() - 1) % MAX_OCTAVES;
      for (int y = 0; y < 60; y++) begin
        for (int x = 0; x < 80; x++) begin
          image[index][y][x] = 64'd0;
        end
      end
      model_synced = 1;
      model_octave = octave;
      model_x = 0;
      model_y = 0;
    end

    width = scale_width(model_octave, 0);
    height = scale_height(model_octave, 0);
    index = (expected_octaves.size() - 1) % MAX_OCTAVES;

    if (model_x == width) begin
      expected_events[0]++;
      if (row_last) model_x = 0;
      return;
    end
    if (model_x == 0 && model_y == height) begin
      expected_events[3]++;
      return;
    end

    image[index][model_y][model_x] = data;
    model_x++;
    if (model_x == width) begin
      model_y++;
      if (row_last) model_x = 0;
    end else if (row_last) begin
      expected_events[1]++;
      model_y++;
      model_x = 0;
    end
  endtask

  always @(posedge clk) begin
    if (hist_valid && hist_ready) begin
      model_beat(hist_data, int'(hist_octave), hist_row_last, hist_frame_first);
    end
    if (st_row_long) seen_events[0]++;
    if (st_row_short) seen_events[1]++;
    if (st_octave_short) seen_events[2]++;
    if (st_rows_extra) seen_events[3]++;
    if (st_octave_bad) seen_events[4]++;
  end

  // Bilinear resampling of one cell, written from the block specification.
  function automatic logic [63:0] resample(int index, int scale, int x, int y, int gain);
    longint step;
    longint u;
    longint v;
    int x0;
    int y0;
    longint fx;
    longint fy;
    longint top;
    longint bottom;
    longint blend;
    longint product;
    longint result;
    logic [63:0] sample;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;

    step = (scale == 1) ? 5161 : 6502;
    u = x * step;
    v = y * step;
    x0 = int'(u >> 12);
    y0 = int'(v >> 12);
    fx = (u >> 4) & 255;
    fy = (v >> 4) & 255;
    a = image[index][y0][x0];
    b = image[index][y0][x0 + 1];
    c = image[index][y0 + 1][x0];
    d = image[index][y0 + 1][x0 + 1];
    for (int channel = 0; channel < 8; channel++) begin
      top = longint'(a[8 * channel +: 8]) * (256 - fx) + longint'(b[8 * channel +: 8]) * fx;
      bottom = longint'(c[8 * channel +: 8]) * (256 - fx) + longint'(d[8 * channel +: 8]) * fx;
      blend = top * (256 - fy) + bottom * fy;
      product = blend * longint'(gain);
      result = (product + (longint'(1) << 29)) >> 30;
      if (result > 255) result = 255;
      sample[8 * channel +: 8] = 8'(result);
    end
    return sample;
  endfunction

  // CELLS FROM THE REFERENCE MODEL
  // Filled from model_vectors.py for the model run, laid out as [octave][scale][row][column].
  bit          use_model = 0;
  logic [63:0] model_cells [MAX_OCTAVES * 3 * 60 * 80];
  logic [75:0] model_beats [200000];
  logic [31:0] model_config [MAX_OCTAVES + 6];

  function automatic logic [63:0] expected_cell(int index, int octave, int scale, int x, int y);
    if (use_model) return model_cells[((index * 3 + scale) * 60 + y) * 80 + x];
    if (scale == 0) return image[index][y][x];
    return resample(index, scale, x, y, int'(scale == 1 ? cfg_gain1 : cfg_gain2));
  endfunction

  // RESPONSE CHECK
  typedef struct {
    logic [3:0]  tag;
    logic [63:0] data;
    bit          care;
    longint      issued;
    int          scale;
    int          x;
    int          y;
  } read_t;

  read_t outstanding [$];
  int    responses = 0;

  always @(posedge clk) begin
    if (fp_rsp_valid) begin
      read_t expected;
      if (outstanding.size() == 0) begin
        $error("response with no request outstanding");
        errors++;
      end else begin
        expected = outstanding.pop_front();
        if (fp_rsp_tag != expected.tag) begin
          $error("response tag %0d, expected %0d", fp_rsp_tag, expected.tag);
          errors++;
        end
        if (cycle - expected.issued > 6) begin
          $error("response %0d cycles after its request", cycle - expected.issued);
          errors++;
        end
        if (expected.care && fp_rsp_data !== expected.data) begin
          $error("scale %0d cell (%0d, %0d): read %h, expected %h", expected.scale, expected.x,
                 expected.y, fp_rsp_data, expected.data);
          errors++;
        end
        responses++;
      end
    end
  end

  // RESAMPLER PACE
  // Cycles between successive cell writes of one row, which leaves out the waits for source
  // rows and ring slots before a row starts.
  localparam int PACE_LIMIT = 64;

  longint last_write [1:2];
  bit     row_first [1:2] = '{1'b1, 1'b1};
  longint pace_cycles = 0;
  longint pace_cells = 0;

  always @(posedge clk) begin
    if (ctl_clear || !rst_n) begin
      row_first[1] = 1'b1;
      row_first[2] = 1'b1;
    end else if (rs_req_valid && rs_req_ready && rs_req_write) begin
      int scale;
      scale = rs_req_bank[2] ? 2 : 1;
      if (!row_first[scale]) begin
        pace_cycles += cycle - last_write[scale];
        pace_cells++;
      end
      last_write[scale] = cycle;
      row_first[scale] = rs_row_done[scale];
    end
  end

  // RING COUNTS AND FULL FLAGS
  int written [3];
  int released [3];

  always @(posedge clk) begin
    if (ctl_clear || !rst_n) begin
      for (int scale = 0; scale < 3; scale++) begin
        written[scale] = 0;
        released[scale] = 0;
      end
    end else begin
      if (in_row_done) written[0]++;
      if (rs_row_done[1]) written[1]++;
      if (rs_row_done[2]) written[2]++;
      for (int scale = 0; scale < 3; scale++) begin
        if (seq_release[scale]) released[scale]++;
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n) begin
      for (int scale = 0; scale < 3; scale++) begin
        if (fp_ring_full[scale] !== (written[scale] - released[scale] == 12)) begin
          $error("fp_ring_full[%0d] is %b with %0d rows held", scale, fp_ring_full[scale],
                 written[scale] - released[scale]);
          errors++;
        end
        if (written[scale] - released[scale] > 12) begin
          $error("ring %0d holds %0d rows", scale, written[scale] - released[scale]);
          errors++;
        end
      end
      if (!ctl_run && hist_ready) begin
        $error("hist_ready high while ctl_run is low");
        errors++;
      end
      if (nrm_rd_ready !== 1'b1) begin
        $error("normalizer read refused");
        errors++;
      end
    end
  end

  // FAKE NORMALIZER AND SEQUENCER
  // Reads each ring row in full and releases it only when the ring is full or the octave's
  // remaining rows are all written, which is the latest that the real sequencer may.
  bit abort_sequencer = 0;
  bit sequencer_busy = 0;
  int octaves_done = 0;
  int noise_percent = 20;

  task automatic issue_read(input int scale, input int slot, input int x, input logic [3:0] tag,
                            input bit care, input logic [63:0] data, input int y);
    nrm_rd_valid <= 1'b1;
    nrm_rd_scale <= 2'(scale);
    nrm_rd_slot <= 4'(slot);
    nrm_rd_x <= 7'(x);
    nrm_rd_tag <= tag;
    outstanding.push_back('{tag: tag, data: data, care: care, issued: cycle + 1, scale: scale,
                            x: x, y: y});
    step();
    nrm_rd_valid <= 1'b0;
  endtask

  task automatic idle_cycle();
    if ($urandom_range(99) < noise_percent) begin
      issue_read($urandom_range(2), $urandom_range(11), $urandom_range(79), 4'd15, 1'b0, 64'd0, 0);
    end else begin
      step();
    end
  endtask

  task automatic read_row(input int index, input int octave, input int scale, input int row);
    int slot;
    slot = released[scale] % 12;
    for (int x = 0; x < width_of(octave, scale); x++) begin
      if (abort_sequencer) return;
      issue_read(scale, slot, x, 4'(x % 15), 1'b1, expected_cell(index, octave, scale, x, row), row);
      if ($urandom_range(3) == 0) idle_cycle();
    end
  endtask

  task automatic run_sequencer();
    int k;
    int index;
    int octave;
    int base [3];
    bit pending;

    k = 0;
    forever begin
      while (!fp_oct_valid) begin
        if (abort_sequencer) return;
        idle_cycle();
      end
      if (k >= expected_octaves.size()) begin
        $error("octave queue holds an octave that the reference has not seen");
        errors++;
        return;
      end
      octave = expected_octaves[k].octave;
      index = k % MAX_OCTAVES;
      if (int'(fp_oct_octave) != octave || int'(fp_oct_frame) != expected_octaves[k].frame) begin
        $error("octave queue head %0d frame %0d, expected %0d frame %0d", fp_oct_octave,
               fp_oct_frame, octave, expected_octaves[k].frame);
        errors++;
      end
      for (int scale = 0; scale < 3; scale++) begin
        base[scale] = released[scale];
      end
      sequencer_busy = 1;

      pending = 1;
      while (pending) begin
        if (abort_sequencer) return;
        pending = 0;
        for (int scale = 0; scale < 3; scale++) begin
          int last;
          last = base[scale] + rows_of(octave, scale);
          if (released[scale] < last) begin
            pending = 1;
            if (written[scale] > released[scale]
                && (written[scale] - released[scale] == 12 || written[scale] >= last)) begin
              read_row(index, octave, scale, released[scale] - base[scale]);
              if (abort_sequencer) return;
              seq_release[scale] <= 1'b1;
              step();
              seq_release[scale] <= 1'b0;
              step();
            end
          end
        end
        idle_cycle();
      end

      seq_oct_pop <= 1'b1;
      step();
      seq_oct_pop <= 1'b0;
      k++;
      octaves_done = k;
      sequencer_busy = 0;
    end
  endtask

  // STREAM SOURCE
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  octave;
    logic        row_last;
    logic        frame_first;
  } beat_t;

  beat_t beats [$];
  int    valid_percent = 80;
  int    pause_percent = 0;

  initial begin
    forever begin
      if (beats.size() > 0 && $urandom_range(99) < valid_percent) begin
        beat_t beat;
        beat = beats.pop_front();
        hist_valid <= 1'b1;
        hist_data <= beat.data;
        hist_octave <= beat.octave;
        hist_row_last <= beat.row_last;
        hist_frame_first <= beat.frame_first;
        forever begin
          bit accepted;
          @(negedge clk);
          accepted = hist_ready;
          step();
          if (accepted) break;
        end
        hist_valid <= 1'b0;
      end else begin
        step();
      end
    end
  end

  function automatic logic [63:0] random_cell();
    return {$urandom(), $urandom()};
  endfunction

  // Defects: 0 none, 1 long row, 2 short row, 3 row without row_last, 4 early end,
  // 5 extra rows, 6 octave-3 beats, 7 early end inside a row, 8 last row without row_last
  task automatic add_octave(input int octave, input bit frame_first, input int defect);
    int width;
    int height;
    int rows;
    int defect_row;

    width = scale_width(octave, 0);
    height = scale_height(octave, 0);
    rows = height;
    defect_row = $urandom_range(height - 2);
    if (defect == 4) rows = $urandom_range(height - 1, 1);
    if (defect == 5) rows = height + $urandom_range(2, 1);
    if (defect == 7) rows = $urandom_range(height - 1, 1);

    for (int y = 0; y < rows; y++) begin
      int length;
      bit last_flag;
      length = width;
      last_flag = 1;
      if (y == defect_row && defect == 1) length = width + (($urandom_range(1) == 1) ? 6 : 1);
      if (y == defect_row && defect == 2) length = width - $urandom_range(width - 1, 1);
      if (y == defect_row && defect == 3) last_flag = 0;
      if (y == rows - 1 && defect == 8) last_flag = 0;
      if (y == rows - 1 && defect == 7) begin
        length = $urandom_range(width - 1, 1);
        last_flag = 0;
      end
      for (int x = 0; x < length; x++) begin
        beat_t beat;
        beat.data = random_cell();
        beat.octave = 2'(octave);
        beat.row_last = last_flag && (x == length - 1);
        beat.frame_first = frame_first && (y == 0) && (x == 0);
        beats.push_back(beat);
        if (defect == 6 && y == defect_row && x == 3) begin
          beat.octave = 2'd3;
          beat.frame_first = 1'b0;
          beats.push_back(beat);
          beat.row_last = 1'b1;
          beat.frame_first = 1'b1;
          beats.push_back(beat);
        end
      end
    end
  endtask

  task automatic add_garbage(input int count);
    for (int n = 0; n < count; n++) begin
      beat_t beat;
      beat.data = random_cell();
      beat.octave = 2'($urandom_range(3));
      beat.row_last = 1'($urandom_range(1));
      beat.frame_first = 1'b0;
      beats.push_back(beat);
    end
  endtask

  // Drops ctl_run for short stretches while traffic runs.
  bit run_pauses = 0;

  initial begin
    forever begin
      step();
      if (run_pauses && ctl_run && $urandom_range(999) < pause_percent) begin
        ctl_run <= 1'b0;
        repeat ($urandom_range(40, 1)) step();
        ctl_run <= 1'b1;
      end
    end
  end

  task automatic wait_drained(input int expected_total, input longint limit);
    longint start;
    start = cycle;
    while (octaves_done < expected_total) begin
      step();
      if (cycle - start > limit) begin
        $error("stalled: %0d of %0d octaves done, rings %0d/%0d/%0d written %0d/%0d/%0d released",
               octaves_done, expected_total, written[0], written[1], written[2], released[0],
               released[1], released[2]);
        errors++;
        return;
      end
    end
  endtask

  task automatic check_events(input string label);
    string names [5] = '{"ROW_LONG", "ROW_SHORT", "OCTAVE_SHORT", "ROWS_EXTRA", "OCTAVE_BAD"};
    for (int n = 0; n < 5; n++) begin
      if (seen_events[n] != expected_events[n]) begin
        $error("%s: %s pulsed %0d times, expected %0d", label, names[n], seen_events[n],
               expected_events[n]);
        errors++;
      end
    end
  endtask

  task automatic pulse_clear();
    ctl_run <= 1'b0;
    repeat (4) step();
    abort_sequencer = 1;
    repeat (2) step();
    nrm_rd_valid <= 1'b0;
    seq_release <= 3'd0;
    seq_oct_pop <= 1'b0;
    repeat (8) step();
    outstanding.delete();
    ctl_clear <= 1'b1;
    step();
    ctl_clear <= 1'b0;
    step();
    expected_octaves.delete();
    model_synced = 0;
    model_frame_count = int'(st_frame);
    octaves_done = 0;
    abort_sequencer = 0;
  endtask

  // RESAMPLER WRITES
  // Each write of the resampler must carry the next cell of its scale, at the word and bank of the
  // ring slot that follows the cells written since the last clear or reset.
  localparam int WRITE_REPORTS = 5;

  bit     check_writes = 0;
  int     write_octave [1:2];
  int     write_row [1:2];
  int     write_x [1:2];
  int     write_rows [1:2];
  longint writes_since_cut = 0;
  longint writes_checked = 0;
  int     write_errors = 0;
  string  cut_name = "start";

  always @(posedge clk) begin
    if (ctl_clear || !rst_n) begin
      for (int scale = 1; scale <= 2; scale++) begin
        write_octave[scale] = 0;
        write_row[scale] = 0;
        write_x[scale] = 0;
        write_rows[scale] = 0;
      end
      writes_since_cut = 0;
    end else if (check_writes && rs_req_valid && rs_req_ready && rs_req_write) begin
      int scale;
      int octave;
      int slot;
      int bank;
      int address;
      logic [63:0] data;

      scale = rs_req_bank[2] ? 2 : 1;
      writes_since_cut++;
      writes_checked++;
      while (write_octave[scale] < expected_octaves.size()
             && rows_of(expected_octaves[write_octave[scale]].octave, scale) == 0) begin
        write_octave[scale]++;
      end

      if (write_octave[scale] >= expected_octaves.size()) begin
        $display("ERROR resampler write %0d after the %s at cycle %0d: scale %0d holds no row to write",
                 writes_since_cut, cut_name, cycle, scale);
        errors++;
      end else begin
        octave = expected_octaves[write_octave[scale]].octave;
        slot = write_rows[scale] % 12;
        bank = 2 * scale + slot % 2;
        address = (slot / 2) * 80 + write_x[scale];
        data = expected_cell(write_octave[scale] % MAX_OCTAVES, octave, scale, write_x[scale], write_row[scale]);
        if (int'(rs_req_bank) != bank || int'(rs_req_addr) != address || rs_req_wdata !== data) begin
          string detail;
          detail = $sformatf("scale %0d cell (%0d, %0d) went to bank %0d word %0d as %h,", scale, write_x[scale],
                             write_row[scale], rs_req_bank, rs_req_addr, rs_req_wdata);
          detail = $sformatf("%s expected bank %0d word %0d as %h", detail, bank, address, data);
          errors++;
          write_errors++;
          if (write_errors <= WRITE_REPORTS) begin
            $display("ERROR resampler write %0d after the %s at cycle %0d: %s", writes_since_cut, cut_name, cycle,
                     detail);
          end
        end
        if (rs_row_done[scale] !== (write_x[scale] == width_of(octave, scale) - 1)) begin
          errors++;
          write_errors++;
          if (write_errors <= WRITE_REPORTS) begin
            $display("ERROR resampler write %0d after the %s at cycle %0d: rs_row_done[%0d] is %b at column %0d",
                     writes_since_cut, cut_name, cycle, scale, rs_row_done[scale], write_x[scale]);
          end
        end

        write_x[scale]++;
        if (write_x[scale] == width_of(octave, scale)) begin
          write_x[scale] = 0;
          write_row[scale]++;
          write_rows[scale]++;
          if (write_row[scale] == rows_of(octave, scale)) begin
            write_row[scale] = 0;
            write_octave[scale]++;
          end
        end
      end
    end
  end

  // The resampler must stay off the banks after a clear or a reset until it starts a row.
  bit after_cut = 0;

  always @(posedge clk) begin
    if (ctl_clear || !rst_n) begin
      after_cut = check_writes;
    end else if (after_cut) begin
      if (rs_row_start != 2'b00) begin
        after_cut = 0;
      end else if (rs_req_valid || rs_row_done != 2'b00) begin
        $display("ERROR resampler active after the %s at cycle %0d before a row started: request %b, row done %b",
                 cut_name, cycle, rs_req_valid, rs_row_done);
        errors++;
        after_cut = 0;
      end
    end
  end

  // CUTS INSIDE A CELL
  // The traffic stops as for a drain, and the cut waits until the open cell has taken the given
  // number of source groups and started a later channel. It reads the resampler's registers for
  // that, because the ports show neither.
  int cuts = 0;

  task automatic cut_cell(input bit reset, input int group);
    longint start;
    int channel;

    ctl_run <= 1'b0;
    abort_sequencer = 1;
    repeat (6) step();
    nrm_rd_valid <= 1'b0;
    seq_release <= 3'd0;
    seq_oct_pop <= 1'b0;
    repeat (8) step();
    outstanding.delete();

    start = cycle;
    while (u_resampler.fetch_group_q != 2'(group) || u_resampler.channel_q == 3'd0
           || $urandom_range(2) != 0) begin
      if (cycle - start > 4000) begin
        $display("ERROR cut %0d found no cell at fetch group %0d within 4000 cycles", cuts + 1, group);
        errors++;
        break;
      end
      step();
    end
    cuts++;
    channel = int'(u_resampler.channel_q);
    cut_name = $sformatf("%s %0d (fetch group %0d, channel %0d)", reset ? "reset" : "clear", cuts, group,
                         channel);
    $display("- %s at cycle %0d", cut_name, cycle);

    if (reset) begin
      rst_n <= 1'b0;
      repeat (12) step();
      rst_n <= 1'b1;
    end else begin
      ctl_clear <= 1'b1;
      step();
      ctl_clear <= 1'b0;
    end
    step();

    if (fp_oct_valid || fp_ring_full != 3'd0 || ring_free != 3'b111 || rs_req_valid) begin
      $display("ERROR state left after the %s", cut_name);
      errors++;
    end
    beats.delete();
    expected_octaves.delete();
    model_synced = 0;
    model_frame_count = int'(st_frame);
    octaves_done = 0;
    for (int n = 0; n < 5; n++) begin
      expected_events[n] = 0;
      seen_events[n] = 0;
    end
    abort_sequencer = 0;
  endtask

  task automatic wait_writes(input int count);
    longint start;
    longint target;
    start = cycle;
    target = writes_since_cut + count;
    while (writes_since_cut < target) begin
      step();
      if (cycle - start > 20000) begin
        $display("ERROR %0d resampler writes after the %s, waited for %0d", writes_since_cut, cut_name, count);
        errors++;
        return;
      end
    end
  endtask

  // ACTIVITY GATE CHECKS
  // Whenever a reader takes a register behind an activity gate, the register must equal its
  // ungated copy. The control registers of both copies are equal, so the gated copy's decode gives
  // the cycles in which each reader takes its value.
  localparam int ACTIVITY_GATES = 4;
  localparam int STALE_REPORTS = 5;
  localparam int CELL_GATE = 3;

  string  activity_gate [ACTIVITY_GATES] = '{"u_feature_plane.g_scale[0].u_bank_gate",
                                             "u_feature_plane.g_scale[1].u_bank_gate",
                                             "u_feature_plane.g_scale[2].u_bank_gate",
                                             "u_resampler.u_cell_gate"};
  longint reads_checked [ACTIVITY_GATES] = '{0, 0, 0, 0};
  longint stale_reads [ACTIVITY_GATES] = '{0, 0, 0, 0};

  typedef enum int {
    BANK_ADDRESS, BANK_WRITE_DATA, NORMALIZER_READ, RESAMPLER_READ,
    SOURCE_CELL, CELL_FX, CELL_FY, CELL_SCALE, CELL_BANK, CELL_ADDRESS, CELL_ROW_LAST,
    OPERAND, DIGIT, BASE, PRODUCT_LOW, PRODUCT_HIGH, PRODUCT_BASE, LINE, LINE_TAIL, LINE_LAST,
    OUTPUT_BYTE, OUTPUT_WORD
  } read_point_t;

  function automatic string read_name(read_point_t point, int index);
    case (point)
      BANK_ADDRESS:    return $sformatf("addr_q of bank %0d (macro access)", index);
      BANK_WRITE_DATA: return $sformatf("wdata_q for bank %0d (macro write)", index);
      NORMALIZER_READ: return $sformatf("rdata_q of bank %0d (normalizer read)", index);
      RESAMPLER_READ:  return $sformatf("rdata_q of bank %0d (resampler read)", index);
      SOURCE_CELL:     return $sformatf("source_q[%0d]", index);
      CELL_FX:         return "cell_fx_q";
      CELL_FY:         return "cell_fy_q";
      CELL_SCALE:      return "cell_scale_q";
      CELL_BANK:       return "cell_bank_q";
      CELL_ADDRESS:    return "cell_addr_q";
      CELL_ROW_LAST:   return "cell_row_last_q";
      OPERAND:         return "operand_q";
      DIGIT:           return "digit_q";
      BASE:            return "base_q";
      PRODUCT_LOW:     return "product_low_q";
      PRODUCT_HIGH:    return "product_high_q";
      PRODUCT_BASE:    return "product_base_q";
      LINE:            return $sformatf("line_q[%0d]", index);
      LINE_TAIL:       return $sformatf("line_tail_q[%0d]", index);
      LINE_LAST:       return "line_last_q";
      OUTPUT_BYTE:     return "out_byte_q";
      OUTPUT_WORD:     return "out_word_q (bank write)";
      default:         return "?";
    endcase
  endfunction

  task automatic check_read(input int gate, input read_point_t point, input int index, input logic [63:0] gated,
                            input logic [63:0] ungated);
    reads_checked[gate]++;
    if (gated !== ungated) begin
      stale_reads[gate]++;
      errors++;
      if (stale_reads[gate] <= STALE_REPORTS) begin
        $display("ERROR stale read behind %s at cycle %0d: %s is %h, the ungated copy holds %h",
                 activity_gate[gate], cycle, read_name(point, index), gated, ungated);
      end
    end
  endtask

  // bank registers
  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 6; bank++) begin
        if (u_feature_plane.bank_cs_q[bank]) begin
          check_read(bank / 2, BANK_ADDRESS, bank, 64'(u_feature_plane.bank_addr_q[bank]),
                     64'(u_feature_plane_ungated.bank_addr_q[bank]));
        end
        if (u_feature_plane.bank_cs_q[bank] && u_feature_plane.bank_we_q[bank]) begin
          check_read(bank / 2, BANK_WRITE_DATA, bank, u_feature_plane.scale_wdata_q[bank / 2],
                     u_feature_plane_ungated.scale_wdata_q[bank / 2]);
        end
        if (u_feature_plane.nrm_valid_q[2] && !ctl_clear && u_feature_plane.nrm_select_q[2][bank]) begin
          check_read(bank / 2, NORMALIZER_READ, bank, u_feature_plane.bank_rdata_q[bank],
                     u_feature_plane_ungated.bank_rdata_q[bank]);
        end
      end
      if (u_feature_plane.rs_valid_q[2]) begin
        check_read(0, RESAMPLER_READ, int'(u_feature_plane.rs_bank_q[2]),
                   u_feature_plane.bank_rdata_q[u_feature_plane.rs_bank_q[2]],
                   u_feature_plane_ungated.bank_rdata_q[u_feature_plane.rs_bank_q[2]]);
      end
    end
  end

  // resampler passes
  // A channel issues p1, p2 and p3 at slots 0, 1 and 4 of its turn, and p4, p5 and p6 at slots 2, 3
  // and 5 of the next. The multiply stage takes a pass one cycle after its issue and the sum stage
  // two cycles after.
  logic [5:0] wheel;
  logic [6:1] issue;
  logic [6:1] multiply_q = '0;
  logic [6:1] sum_q = '0;
  logic       write_done;

  assign wheel = u_resampler.wheel_q;
  assign issue[1] = wheel[0] & u_resampler.start_channel;
  assign issue[2] = wheel[1] & u_resampler.channel_busy_q;
  assign issue[3] = wheel[4] & u_resampler.channel_busy_q;
  assign issue[4] = wheel[2] & u_resampler.channel_finish_q;
  assign issue[5] = wheel[3] & u_resampler.channel_finish_q;
  assign issue[6] = wheel[5] & u_resampler.channel_finish_q;
  assign write_done = u_resampler.write_pending_q & rs_req_ready;

  // A clear drops the passes in flight.
  always @(posedge clk) begin
    multiply_q <= (rst_n && !ctl_clear) ? issue : '0;
    sum_q <= (rst_n && !ctl_clear) ? multiply_q : '0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // operand stage
      if (issue[1]) begin
        check_read(CELL_GATE, SOURCE_CELL, 0, 64'(u_resampler.source_q[0]),
                   64'(u_resampler_ungated.source_q[0]));
        check_read(CELL_GATE, SOURCE_CELL, 1, 64'(u_resampler.source_q[1]),
                   64'(u_resampler_ungated.source_q[1]));
        if (!u_resampler.start_cell) begin
          check_read(CELL_GATE, CELL_FX, 0, 64'(u_resampler.cell_fx_q), 64'(u_resampler_ungated.cell_fx_q));
        end
      end
      if (issue[2]) begin
        check_read(CELL_GATE, SOURCE_CELL, 2, 64'(u_resampler.source_q[2]),
                   64'(u_resampler_ungated.source_q[2]));
        check_read(CELL_GATE, SOURCE_CELL, 3, 64'(u_resampler.source_q[3]),
                   64'(u_resampler_ungated.source_q[3]));
        check_read(CELL_GATE, CELL_FX, 0, 64'(u_resampler.cell_fx_q), 64'(u_resampler_ungated.cell_fx_q));
      end
      if (issue[3]) begin
        check_read(CELL_GATE, LINE, 1, 64'(u_resampler.line_q[1]), 64'(u_resampler_ungated.line_q[1]));
        check_read(CELL_GATE, LINE, 2, 64'(u_resampler.line_q[2]), 64'(u_resampler_ungated.line_q[2]));
        check_read(CELL_GATE, CELL_FY, 0, 64'(u_resampler.cell_fy_q), 64'(u_resampler_ungated.cell_fy_q));
      end
      if (issue[4]) begin
        check_read(CELL_GATE, LINE, 2, 64'(u_resampler.line_q[2]), 64'(u_resampler_ungated.line_q[2]));
      end
      if (issue[5]) begin
        check_read(CELL_GATE, LINE_TAIL, 3, 64'(u_resampler.line_tail_q[3]),
                   64'(u_resampler_ungated.line_tail_q[3]));
      end
      if (issue[6]) begin
        check_read(CELL_GATE, LINE_LAST, 0, 64'(u_resampler.line_last_q), 64'(u_resampler_ungated.line_last_q));
      end
      if (issue[4] || issue[5] || issue[6]) begin
        check_read(CELL_GATE, CELL_SCALE, 0, 64'(u_resampler.cell_scale_q),
                   64'(u_resampler_ungated.cell_scale_q));
      end

      // multiply stage
      if (multiply_q != '0) begin
        check_read(CELL_GATE, OPERAND, 0, 64'(u_resampler.operand_q), 64'(u_resampler_ungated.operand_q));
        check_read(CELL_GATE, DIGIT, 0, 64'(u_resampler.digit_q), 64'(u_resampler_ungated.digit_q));
      end
      if (multiply_q[1] || multiply_q[2]) begin
        check_read(CELL_GATE, BASE, 0, 64'(u_resampler.base_q), 64'(u_resampler_ungated.base_q));
      end

      // sum stage
      if (sum_q != '0) begin
        check_read(CELL_GATE, PRODUCT_LOW, 0, 64'(u_resampler.product_low_q),
                   64'(u_resampler_ungated.product_low_q));
        check_read(CELL_GATE, PRODUCT_HIGH, 0, 64'(u_resampler.product_high_q),
                   64'(u_resampler_ungated.product_high_q));
      end
      if (sum_q[1] || sum_q[2]) begin
        check_read(CELL_GATE, PRODUCT_BASE, 0, 64'(u_resampler.product_base_q),
                   64'(u_resampler_ungated.product_base_q));
      end
      if (sum_q[3]) begin
        check_read(CELL_GATE, LINE_TAIL, 4, 64'(u_resampler.line_tail_q[4]),
                   64'(u_resampler_ungated.line_tail_q[4]));
      end
      if (sum_q[5]) begin
        check_read(CELL_GATE, LINE, 1, 64'(u_resampler.line_q[1]), 64'(u_resampler_ungated.line_q[1]));
      end
      if (sum_q[6]) begin
        check_read(CELL_GATE, LINE, 2, 64'(u_resampler.line_q[2]), 64'(u_resampler_ungated.line_q[2]));
      end

      // output word and its bank write
      if (wheel[2] && u_resampler.byte_due_q) begin
        check_read(CELL_GATE, OUTPUT_BYTE, 0, 64'(u_resampler.out_byte_q), 64'(u_resampler_ungated.out_byte_q));
      end
      if (u_resampler.write_pending_q) begin
        check_read(CELL_GATE, CELL_SCALE, 0, 64'(u_resampler.cell_scale_q),
                   64'(u_resampler_ungated.cell_scale_q));
        check_read(CELL_GATE, CELL_BANK, 0, 64'(u_resampler.cell_bank_q), 64'(u_resampler_ungated.cell_bank_q));
        check_read(CELL_GATE, CELL_ADDRESS, 0, 64'(u_resampler.cell_addr_q),
                   64'(u_resampler_ungated.cell_addr_q));
      end
      if (write_done) begin
        check_read(CELL_GATE, OUTPUT_WORD, 0, u_resampler.out_word_q, u_resampler_ungated.out_word_q);
        check_read(CELL_GATE, CELL_ROW_LAST, 0, 64'(u_resampler.cell_row_last_q),
                   64'(u_resampler_ungated.cell_row_last_q));
      end
    end
  end

  task automatic report_activity_reads();
    for (int gate = 0; gate < ACTIVITY_GATES; gate++) begin
      $display("- %s: %0d reads checked, %0d stale", activity_gate[gate], reads_checked[gate], stale_reads[gate]);
      if (reads_checked[gate] == 0) begin
        $display("ERROR no read checked behind %s", activity_gate[gate]);
        errors++;
      end
    end
  endtask

  // TESTS
  int    seed = 1;
  string test = "rules";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    for (int n = 0; n < 5; n++) begin
      expected_events[n] = 0;
      seen_events[n] = 0;
    end

    repeat (5) step();
    rst_n <= 1'b1;
    repeat (3) step();

    if (test == "rules") begin
      // DR-7 cases one by one, then a random mix
      cfg_gain1 <= 16'h4000;
      cfg_gain2 <= 16'h5A82;
      add_garbage(25);
      add_octave(1, 1, 0);
      add_octave(2, 0, 1);
      add_octave(1, 1, 2);
      add_octave(2, 0, 3);
      add_octave(0, 1, 4);
      add_octave(1, 0, 0);
      add_octave(2, 1, 5);
      add_octave(1, 1, 6);
      add_octave(2, 0, 7);
      add_octave(1, 1, 3);
      add_octave(2, 0, 8);
      add_octave(2, 1, 8);
      add_octave(1, 0, 0);
      for (int n = 0; n < 6; n++) begin
        add_octave($urandom_range(2), 1'($urandom_range(1)), $urandom_range(8));
      end
      add_octave(2, 1, 0);
      add_octave(2, 1, 0);
      run_pauses = 1;
      pause_percent = 5;
    end else if (test == "frames") begin
      // full frames with random gains, saturation included
      cfg_gain1 <= 16'($urandom_range(65535));
      cfg_gain2 <= 16'hFFFF;
      noise_percent = 40;
      for (int frame = 0; frame < 2; frame++) begin
        add_octave(0, 1, 0);
        add_octave(1, 0, 0);
        add_octave(2, 0, 0);
      end
      add_octave(2, 1, 0);
    end else if (test == "model") begin
      // the reference model's stream, cells and status
      string vectors;
      if (!$value$plusargs("vectors=%s", vectors)) begin
        $error("model run without +vectors");
        errors++;
      end
      $readmemh({vectors, "/config.hex"}, model_config);
      $readmemh({vectors, "/beats.hex"}, model_beats, 0, model_config[0] - 1);
      $readmemh({vectors, "/cells.hex"}, model_cells, 0, model_config[1] * 3 * 60 * 80 - 1);
      use_model = 1;
      cfg_gain1 <= model_config[2][15:0];
      cfg_gain2 <= model_config[3][15:0];
      noise_percent = 30;
      for (int n = 0; n < int'(model_config[0]); n++) begin
        beat_t beat;
        beat.frame_first = model_beats[n][72];
        beat.row_last = model_beats[n][68];
        beat.octave = model_beats[n][65:64];
        beat.data = model_beats[n][63:0];
        beats.push_back(beat);
      end
    end else if (test == "clear") begin
      // clear in mid-traffic, then a clean restart that must discard until a frame start
      cfg_gain1 <= 16'h3000;
      cfg_gain2 <= 16'h2000;
      add_octave(1, 1, 0);
      add_octave(0, 0, 0);
    end else if (test == "cell_clear" || test == "cell_reset") begin
      // clears or resets inside a cell, each followed by a whole frame
      cfg_gain1 <= 16'($urandom_range(16'h6000, 16'h2000));
      cfg_gain2 <= 16'($urandom_range(16'h6000, 16'h2000));
      check_writes = 1;
      add_octave(1, 1, 0);
    end else begin
      $error("unknown test %s", test);
      errors++;
    end

    ctl_run <= 1'b1;
    fork
      run_sequencer();
    join_none

    if (test == "clear") begin
      repeat ($urandom_range(12000, 4000)) step();
      pulse_clear();
      beats.delete();
      for (int n = 0; n < 5; n++) begin
        expected_events[n] = 0;
        seen_events[n] = 0;
      end
      if (fp_oct_valid || fp_ring_full != 3'd0 || ring_free != 3'b111) begin
        $error("state left after clear");
        errors++;
      end
      add_garbage(40);
      add_octave(1, 1, 0);
      add_octave(2, 0, 0);
      add_octave(2, 1, 0);
      ctl_run <= 1'b1;
      fork
        run_sequencer();
      join_none
    end

    if (test == "cell_clear" || test == "cell_reset") begin
      for (int group = 1; group <= 3; group++) begin
        wait_writes($urandom_range(40, 2));
        cut_cell(test == "cell_reset", group);
        add_garbage($urandom_range(20));
        add_octave(1, 1, 0);
        ctl_run <= 1'b1;
        fork
          run_sequencer();
        join_none

        // the whole frame, then the frame of the next cut
        if (group < 3) begin
          while (beats.size() > 0) step();
          wait_drained(expected_octaves.size(), 200000);
          add_octave(1, 1, 0);
        end
      end
    end

    while (beats.size() > 0) step();
    wait_drained(expected_octaves.size(), 400000);
    abort_sequencer = 1;
    repeat (20) step();
    check_events(test);

    for (int scale = 0; scale < 3; scale++) begin
      if (written[scale] != released[scale]) begin
        $error("ring %0d: %0d rows written, %0d released", scale, written[scale], released[scale]);
        errors++;
      end
    end
    if (outstanding.size() != 0) begin
      $error("%0d reads without a response", outstanding.size());
      errors++;
    end

    if (use_model) begin
      logic [31:0] status;
      status = 32'd0;
      for (int n = 0; n < 5; n++) begin
        if (seen_events[n] != 0) status[ST_ROW_LONG + n] = 1'b1;
      end
      if (status != model_config[4]) begin
        $error("status bits %h, model %h", status, model_config[4]);
        errors++;
      end
      if (32'(st_frame) != model_config[5]) begin
        $error("frame counter %0d, model %0d", st_frame, model_config[5]);
        errors++;
      end
      if (octaves_done != int'(model_config[1])) begin
        $error("%0d octaves, model %0d", octaves_done, model_config[1]);
        errors++;
      end
      for (int k = 0; k < expected_octaves.size() && k < int'(model_config[1]); k++) begin
        if (expected_octaves[k].octave * 256 + expected_octaves[k].frame != int'(model_config[6 + k])) begin
          $error("octave %0d differs from the model", k);
          errors++;
        end
      end
    end

    if (test == "model" || test == "frames") begin
      if (pace_cells == 0) begin
        $error("no resampled cells to time");
        errors++;
      end else if (pace_cycles > longint'(PACE_LIMIT) * pace_cells) begin
        $error("resampler takes %0.1f cycles a cell, limit %0d", real'(pace_cycles) / pace_cells,
               PACE_LIMIT);
        errors++;
      end
    end

    if (check_writes) begin
      $display("- %0d resampler writes checked, %0d wrong", writes_checked, write_errors);
      if (writes_checked == 0) begin
        $display("ERROR no resampler write checked");
        errors++;
      end
    end

    report_activity_reads();
    $display("%s: %0d octaves, %0d reads, events %0d/%0d/%0d/%0d/%0d, %0.1f cycles a resampled cell, %0d cycles",
             test, octaves_done, responses, seen_events[0], seen_events[1], seen_events[2],
             seen_events[3], seen_events[4], pace_cells == 0 ? 0.0 : real'(pace_cycles) / pace_cells,
             cycle);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(8 * 4000000);
    $error("watchdog");
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
