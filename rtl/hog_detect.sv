// Detection output: thresholds the column results of a group and sends the records.
module hog_detect
  import hog_pkg::*;
#(
  parameter int NUM_COLUMNS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,     // unused, no clock gate in this unit
  input  logic                          clear,

  // GROUP RESULTS
  input  logic                          group_valid,     // results are in the column registers
  input  logic [6:0]                    group_x,
  input  logic [5:0]                    group_y,
  input  logic [1:0]                    group_scale,
  input  logic [1:0]                    group_octave,
  input  logic [7:0]                    group_frame,
  input  logic [2:0]                    group_columns,   // columns holding a window
  input  logic [NUM_COLUMNS-1:0][27:0]  result0,
  input  logic [NUM_COLUMNS-1:0][27:0]  result1,
  input  logic [27:0]                   thresh0,
  input  logic [27:0]                   thresh1,
  input  logic [1:0]                    template_off,    // bit t turns off template t's records
  output logic                          busy,            // results not yet taken
  output logic                          empty,

  // RECORD STREAM
  output logic                          det_valid,
  input  logic                          det_ready,
  output logic [63:0]                   det_data
);

  // The column result registers hold a group's results until the scan below has sent them,
  // and the sequencer lets no group finish before that, so the records need no queue here.

  // GROUP BEING SCANNED
  logic [6:0] scan_x;
  logic [5:0] scan_y;
  logic [1:0] scan_scale;
  logic [1:0] scan_octave;
  logic [7:0] scan_frame;
  logic [2:0] scan_columns;
  logic [2:0] scan_column;
  logic       scan_template;

  logic        scan_step;
  logic        scan_end;
  logic [27:0] score;
  logic [27:0] threshold;
  logic        hit;

  always_comb begin
    score = '0;
    for (int c = 0; c < NUM_COLUMNS; c++) begin
      if (scan_column == 3'(c)) begin
        score = scan_template ? result1[c] : result0[c];
      end
    end
  end

  assign threshold = scan_template ? thresh1 : thresh0;
  assign hit = (scan_column < scan_columns) && (signed'(score) >= signed'(threshold)) && !template_off[scan_template];
  assign scan_step = busy && (!det_valid || det_ready);
  assign scan_end = (scan_column == 3'(NUM_COLUMNS - 1)) && scan_template;

  // SCAN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      scan_x <= '0;
      scan_y <= '0;
      scan_scale <= '0;
      scan_octave <= '0;
      scan_frame <= '0;
      scan_columns <= '0;
      scan_column <= '0;
      scan_template <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
    end else if (group_valid) begin
      busy <= 1'b1;
      scan_x <= group_x;
      scan_y <= group_y;
      scan_scale <= group_scale;
      scan_octave <= group_octave;
      scan_frame <= group_frame;
      scan_columns <= group_columns;
      scan_column <= '0;
      scan_template <= 1'b0;
    end else if (scan_step) begin
      scan_template <= !scan_template;
      if (scan_template) begin
        scan_column <= scan_column + 3'd1;
      end
      if (scan_end) begin
        busy <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  logic [6:0]  out_x;
  logic [5:0]  out_y;
  logic [1:0]  out_scale;
  logic [1:0]  out_octave;
  logic [7:0]  out_frame;
  logic        out_template;
  logic [27:0] out_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      out_x <= '0;
      out_y <= '0;
      out_scale <= '0;
      out_octave <= '0;
      out_frame <= '0;
      out_template <= 1'b0;
      out_score <= '0;
    end else if (clear) begin
      det_valid <= 1'b0;
    end else if (scan_step && hit) begin
      det_valid <= 1'b1;
      out_x <= scan_x + 7'(scan_column);
      out_y <= scan_y;
      out_scale <= scan_scale;
      out_octave <= scan_octave;
      out_frame <= scan_frame;
      out_template <= scan_template;
      out_score <= score;
    end else if (det_ready) begin
      det_valid <= 1'b0;
    end
  end

  always_comb begin
    det_data = '0;
    det_data[REC_SCORE_LSB +: 28] = out_score;
    det_data[REC_TEMPLATE] = out_template;
    det_data[REC_SCALE_LSB +: 2] = out_scale;
    det_data[REC_OCTAVE_LSB +: 2] = out_octave;
    det_data[REC_X_LSB +: 7] = out_x;
    det_data[REC_Y_LSB +: 6] = out_y;
    det_data[REC_FRAME_LSB +: 8] = out_frame;
  end

  assign empty = !busy && !det_valid;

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

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear) group_valid |-> !busy);

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear) det_valid && !det_ready |=> det_valid && $stable(det_data));
`endif

endmodule
