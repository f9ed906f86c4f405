// HOG pedestrian and cyclist detection engine: top level.
module hog #(
  parameter int NUM_COLUMNS = 5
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
  // ==== CONTROL SECTION: end ====

  // ==== FRONT END SECTION: begin ====
  // ==== FRONT END SECTION: end ====

  // ==== ENGINE SECTION: begin ====
  // ==== ENGINE SECTION: end ====

endmodule
