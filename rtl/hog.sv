// HOG pedestrian and cyclist detection engine: top level.
module hog #(
  parameter int NUM_COLUMNS = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  // HISTOGRAM INPUT
  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic [63:0] hist_data,
  input  logic [1:0]  hist_octave,
  input  logic        hist_row_last,
  input  logic        hist_frame_first,

  // DETECTION OUTPUT
  output logic        det_valid,
  input  logic        det_ready,
  output logic [63:0] det_data,

  // AHB-LITE SLAVE
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = 4'b0000;

  // CORE RESET
  logic core_rst_n;

  hog_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // ENGINE CONTROL AND PROGRAMMED STATE
  logic        ctl_run;
  logic        ctl_clear;
  logic [15:0] cfg_gain1;
  logic [15:0] cfg_gain2;
  logic [27:0] cfg_bias0;
  logic [27:0] cfg_bias1;
  logic [27:0] cfg_thresh0;
  logic [27:0] cfg_thresh1;
  logic [1:0]  cfg_template_off;
  logic        eng_idle;
  logic        det_empty;

  // WEIGHT MEMORY ACCESS FROM THE REGISTERS
  logic        wcpu_req;
  logic        wcpu_write;
  logic [9:0]  wcpu_addr;
  logic [31:0] wcpu_wdata;
  logic [31:0] wcpu_rdata;
  logic        wcpu_done;

  // INPUT STATUS
  logic        st_row_long;
  logic        st_row_short;
  logic        st_octave_short;
  logic        st_rows_extra;
  logic        st_octave_bad;
  logic [7:0]  st_frame;

  // RINGS AND OCTAVE QUEUE
  logic [2:0]  fp_ring_full;
  logic [2:0]  seq_release;
  logic        fp_oct_valid;
  logic [1:0]  fp_oct_octave;
  logic [7:0]  fp_oct_frame;
  logic        seq_oct_pop;

  // FEATURE PLANE READS FOR THE NORMALIZER
  logic        nrm_rd_valid;
  logic        nrm_rd_ready;
  logic [1:0]  nrm_rd_scale;
  logic [3:0]  nrm_rd_slot;
  logic [6:0]  nrm_rd_x;
  logic [3:0]  nrm_rd_tag;
  logic        fp_rsp_valid;
  logic [3:0]  fp_rsp_tag;
  logic [63:0] fp_rsp_data;

  // ==== CONTROL SECTION: begin ====
  // AHB HANDSHAKE
  logic        ahb_req;
  logic        ahb_hold_write;
  logic [10:0] ahb_hold_addr;
  logic [31:0] ahb_hold_wdata;
  logic        regs_ack;
  logic [31:0] regs_rsp_rdata;
  logic        regs_rsp_error;

  hog_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req_q         (ahb_req),
    .hold_write_q  (ahb_hold_write),
    .hold_addr_q   (ahb_hold_addr),
    .hold_wdata_q  (ahb_hold_wdata),
    .ack           (regs_ack),
    .rsp_rdata     (regs_rsp_rdata),
    .rsp_error     (regs_rsp_error)
  );

  hog_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hresetn         (hresetn),
    .req             (ahb_req),
    .hold_write      (ahb_hold_write),
    .hold_addr       (ahb_hold_addr),
    .hold_wdata      (ahb_hold_wdata),
    .ack_q           (regs_ack),
    .rsp_rdata_q     (regs_rsp_rdata),
    .rsp_error_q     (regs_rsp_error),
    .ctl_run         (ctl_run),
    .ctl_clear       (ctl_clear),
    .eng_idle        (eng_idle),
    .det_empty       (det_empty),
    .cfg_gain1       (cfg_gain1),
    .cfg_gain2       (cfg_gain2),
    .cfg_bias0       (cfg_bias0),
    .cfg_bias1       (cfg_bias1),
    .cfg_thresh0     (cfg_thresh0),
    .cfg_thresh1     (cfg_thresh1),
    .cfg_template_off (cfg_template_off),
    .wcpu_req        (wcpu_req),
    .wcpu_write      (wcpu_write),
    .wcpu_addr       (wcpu_addr),
    .wcpu_wdata      (wcpu_wdata),
    .wcpu_rdata      (wcpu_rdata),
    .wcpu_done       (wcpu_done),
    .st_row_long     (st_row_long),
    .st_row_short    (st_row_short),
    .st_octave_short (st_octave_short),
    .st_rows_extra   (st_rows_extra),
    .st_octave_bad   (st_octave_bad),
    .st_frame        (st_frame)
  );
  // ==== CONTROL SECTION: end ====

  // ==== FRONT END SECTION: begin ====
  // SCALE-0 RING WRITES
  logic        in_wr_valid;
  logic        in_wr_ready;
  logic        in_wr_bank;
  logic [8:0]  in_wr_addr;
  logic [63:0] in_wr_data;
  logic        in_row_start;
  logic        in_row_done;
  logic [2:0]  ring_free;

  // OCTAVE QUEUE ENTRIES
  logic        oct_push;
  logic [1:0]  oct_push_octave;
  logic [7:0]  oct_push_frame;
  logic        oct_space;
  logic        rs_oct_valid;
  logic [1:0]  rs_oct_octave;
  logic        rs_oct_pop;

  // RESAMPLER ACCESSES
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

  hog_input u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctl_run          (ctl_run),
    .ctl_clear        (ctl_clear),
    .hist_valid       (hist_valid),
    .hist_ready       (hist_ready),
    .hist_data        (hist_data),
    .hist_octave      (hist_octave),
    .hist_row_last    (hist_row_last),
    .hist_frame_first (hist_frame_first),
    .in_wr_valid      (in_wr_valid),
    .in_wr_ready      (in_wr_ready),
    .in_wr_bank       (in_wr_bank),
    .in_wr_addr       (in_wr_addr),
    .in_wr_data       (in_wr_data),
    .ring_free        (ring_free[0]),
    .in_row_start     (in_row_start),
    .in_row_done      (in_row_done),
    .oct_push         (oct_push),
    .oct_push_octave  (oct_push_octave),
    .oct_push_frame   (oct_push_frame),
    .oct_space        (oct_space),
    .st_row_long      (st_row_long),
    .st_row_short     (st_row_short),
    .st_octave_short  (st_octave_short),
    .st_rows_extra    (st_rows_extra),
    .st_octave_bad    (st_octave_bad),
    .st_frame         (st_frame)
  );

  hog_feature_plane u_feature_plane (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .ctl_clear       (ctl_clear),
    .in_wr_valid     (in_wr_valid),
    .in_wr_ready     (in_wr_ready),
    .in_wr_bank      (in_wr_bank),
    .in_wr_addr      (in_wr_addr),
    .in_wr_data      (in_wr_data),
    .in_row_start    (in_row_start),
    .in_row_done     (in_row_done),
    .oct_push        (oct_push),
    .oct_push_octave (oct_push_octave),
    .oct_push_frame  (oct_push_frame),
    .oct_space       (oct_space),
    .fp_oct_valid    (fp_oct_valid),
    .fp_oct_octave   (fp_oct_octave),
    .fp_oct_frame    (fp_oct_frame),
    .seq_oct_pop     (seq_oct_pop),
    .rs_oct_valid    (rs_oct_valid),
    .rs_oct_octave   (rs_oct_octave),
    .rs_oct_pop      (rs_oct_pop),
    .rs_req_valid    (rs_req_valid),
    .rs_req_ready    (rs_req_ready),
    .rs_req_write    (rs_req_write),
    .rs_req_bank     (rs_req_bank),
    .rs_req_addr     (rs_req_addr),
    .rs_req_wdata    (rs_req_wdata),
    .rs_rsp_valid    (rs_rsp_valid),
    .rs_rsp_data     (rs_rsp_data),
    .rs_row_start    (rs_row_start),
    .rs_row_done     (rs_row_done),
    .rs_release0     (rs_release0),
    .ring_free       (ring_free),
    .fp_ring_full    (fp_ring_full),
    .seq_release     (seq_release),
    .nrm_rd_valid    (nrm_rd_valid),
    .nrm_rd_ready    (nrm_rd_ready),
    .nrm_rd_scale    (nrm_rd_scale),
    .nrm_rd_slot     (nrm_rd_slot),
    .nrm_rd_x        (nrm_rd_x),
    .nrm_rd_tag      (nrm_rd_tag),
    .fp_rsp_valid    (fp_rsp_valid),
    .fp_rsp_tag      (fp_rsp_tag),
    .fp_rsp_data     (fp_rsp_data)
  );

  hog_resampler u_resampler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ctl_clear     (ctl_clear),
    .cfg_gain1     (cfg_gain1),
    .cfg_gain2     (cfg_gain2),
    .rs_oct_valid  (rs_oct_valid),
    .rs_oct_octave (rs_oct_octave),
    .rs_oct_pop    (rs_oct_pop),
    .in_row_done   (in_row_done),
    .ring_free     (ring_free[2:1]),
    .rs_row_start  (rs_row_start),
    .rs_row_done   (rs_row_done),
    .rs_release0   (rs_release0),
    .rs_req_valid  (rs_req_valid),
    .rs_req_ready  (rs_req_ready),
    .rs_req_write  (rs_req_write),
    .rs_req_bank   (rs_req_bank),
    .rs_req_addr   (rs_req_addr),
    .rs_req_wdata  (rs_req_wdata),
    .rs_rsp_valid  (rs_rsp_valid),
    .rs_rsp_data   (rs_rsp_data)
  );
  // ==== FRONT END SECTION: end ====

  // ==== ENGINE SECTION: begin ====
  // BLOCK JOBS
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

  // REGISTER FILE PORTS
  logic [1:0]                   rf_wr_valid;
  logic [1:0][2:0]              rf_wr_slot;
  logic [1:0][4:0]              rf_wr_entry;
  logic [1:0][7:0]              rf_wr_data;
  logic                         rf_rd_valid;
  logic [NUM_COLUMNS-1:0][2:0]  rf_rd_slot;
  logic [NUM_COLUMNS-1:0][4:0]  rf_rd_entry;
  logic [NUM_COLUMNS-1:0][7:0]  rf_rd_data;

  // COLUMNS
  logic                         weight_ready;
  logic                         weight_advance;
  logic [15:0]                  weight_pair;
  logic                         col_valid;
  logic                         col_first;
  logic                         result_load;
  logic                         result_clk;
  logic [NUM_COLUMNS-1:0][27:0] col_result0;
  logic [NUM_COLUMNS-1:0][27:0] col_result1;

  // RESULTS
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
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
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
    .rst_n         (core_rst_n),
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
    .rst_n    (core_rst_n),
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
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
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

  // One gate clocks the result registers of every column, which hold a group's sums for the
  // detection scan while the next group accumulates.
  hog_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar c = 0; c < NUM_COLUMNS; c++) begin : g_column
    hog_column u_column (
      .clk        (clk),
      .rst_n      (core_rst_n),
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
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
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
    .template_off  (cfg_template_off),
    .busy          (det_busy),
    .empty         (det_empty),
    .det_valid     (det_valid),
    .det_ready     (det_ready),
    .det_data      (det_data)
  );
  // ==== ENGINE SECTION: end ====

endmodule
