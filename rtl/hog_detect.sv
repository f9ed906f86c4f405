// Detection output: thresholds the column results of a group and queues the records.
module hog_detect
  import hog_pkg::*;
#(
  parameter int NUM_COLUMNS = 5
) (
  input  logic                          clk,
  input  logic                          rst_n,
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
  output logic                          busy,            // results not yet taken
  output logic                          empty,

  // RECORD STREAM
  output logic                          det_valid,
  input  logic                          det_ready,
  output logic [63:0]                   det_data
);

  localparam int DEPTH = 16;
  localparam int RECORD_BITS = 54;

  // GROUP BEING SCANNED
  logic [6:0] scan_x;
  logic [5:0] scan_y;
  logic [1:0] scan_scale;
  logic [1:0] scan_octave;
  logic [7:0] scan_frame;
  logic [2:0] scan_columns;
  logic [2:0] scan_column;
  logic       scan_template;

  // FIFO
  logic [DEPTH-1:0][RECORD_BITS-1:0] fifo;
  logic [3:0]                        write_pointer;
  logic [3:0]                        read_pointer;
  logic [4:0]                        count;

  logic        room;
  logic        scan_step;
  logic        scan_end;
  logic [27:0] score;
  logic [27:0] threshold;
  logic        hit;
  logic        push;
  logic        pop;
  logic [RECORD_BITS-1:0] record;

  assign room = (count != 5'(DEPTH));
  assign scan_step = busy && room;
  assign scan_end = (scan_column == 3'(NUM_COLUMNS - 1)) && scan_template;
  assign score = scan_template ? result1[scan_column] : result0[scan_column];
  assign threshold = scan_template ? thresh1 : thresh0;
  assign hit = (scan_column < scan_columns) && (signed'(score) >= signed'(threshold));
  assign push = scan_step && hit;
  assign pop = (count != 5'd0) && (!det_valid || det_ready);
  assign record = {scan_frame, scan_y, scan_x + 7'(scan_column), scan_octave, scan_scale, scan_template, score};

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

  // QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        fifo[write_pointer] <= record;
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
    end
  end

  // OUTPUT REGISTER
  logic [RECORD_BITS-1:0] out_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      out_record <= '0;
    end else if (clear) begin
      det_valid <= 1'b0;
    end else if (pop) begin
      det_valid <= 1'b1;
      out_record <= fifo[read_pointer];
    end else if (det_ready) begin
      det_valid <= 1'b0;
    end
  end

  always_comb begin
    det_data = '0;
    det_data[REC_SCORE_LSB +: 28] = out_record[27:0];
    det_data[REC_TEMPLATE] = out_record[28];
    det_data[REC_SCALE_LSB +: 2] = out_record[30:29];
    det_data[REC_OCTAVE_LSB +: 2] = out_record[32:31];
    det_data[REC_X_LSB +: 7] = out_record[39:33];
    det_data[REC_Y_LSB +: 6] = out_record[45:40];
    det_data[REC_FRAME_LSB +: 8] = out_record[53:46];
  end

  assign empty = !busy && (count == 5'd0) && !det_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || clear) group_valid |-> !busy);

  assert property (@(posedge clk) disable iff (!rst_n || clear) det_valid && !det_ready |=> det_valid && $stable(det_data));

endmodule
