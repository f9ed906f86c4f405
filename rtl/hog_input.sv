// Histogram input that applies the frame and octave rules and writes scale-0 cells into the ring.
module hog_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_run,
  input  logic        ctl_clear,

  // HISTOGRAM STREAM
  input  logic        hist_valid,
  output logic        hist_ready,
  input  logic [63:0] hist_data,
  input  logic [1:0]  hist_octave,
  input  logic        hist_row_last,
  input  logic        hist_frame_first,

  // SCALE-0 RING
  output logic        in_wr_valid,
  input  logic        in_wr_ready,
  output logic        in_wr_bank,
  output logic [8:0]  in_wr_addr,
  output logic [63:0] in_wr_data,
  input  logic        ring_free,
  output logic        in_row_start,
  output logic        in_row_done,

  // OCTAVE QUEUE
  output logic        oct_push,
  output logic [1:0]  oct_push_octave,
  output logic [7:0]  oct_push_frame,
  input  logic        oct_space,

  // STATUS
  output logic        st_row_long,
  output logic        st_row_short,
  output logic        st_octave_short,
  output logic        st_rows_extra,
  output logic        st_octave_bad,
  output logic [7:0]  st_frame
);

  import hog_pkg::*;

  function automatic logic [6:0] octave_width(input logic [1:0] octave);
    case (octave)
      2'd0: return 7'(scale_width(0, 0));
      2'd1: return 7'(scale_width(1, 0));
      default: return 7'(scale_width(2, 0));
    endcase
  endfunction

  function automatic logic [5:0] octave_height(input logic [1:0] octave);
    case (octave)
      2'd0: return 6'(scale_height(0, 0));
      2'd1: return 6'(scale_height(1, 0));
      default: return 6'(scale_height(2, 0));
    endcase
  endfunction

  // SKID BUFFER
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  octave;
    logic        row_last;
    logic        frame_first;
  } beat_t;

  beat_t head_q;
  beat_t spare_q;
  beat_t incoming;
  logic  head_valid_q;
  logic  spare_valid_q;
  logic  ready_q;
  logic  take;
  logic  pop;
  logic  spare_valid_next;

  assign incoming = '{data: hist_data, octave: hist_octave, row_last: hist_row_last,
                      frame_first: hist_frame_first};
  assign hist_ready = ready_q & ctl_run;
  assign take = hist_valid & hist_ready;

  always_comb begin
    if (pop) begin
      spare_valid_next = spare_valid_q & take;
    end else begin
      spare_valid_next = spare_valid_q | (take & head_valid_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else if (ctl_clear) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      if (pop) begin
        head_valid_q <= spare_valid_q | take;
      end else if (take) begin
        head_valid_q <= 1'b1;
      end
      spare_valid_q <= spare_valid_next;
      ready_q <= ~spare_valid_next;
    end
  end

  // The buffer's data is clocked only in a cycle that takes or pops a beat.
  logic beat_clk;

  hog_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (take | pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (pop) begin
      head_q <= spare_valid_q ? spare_q : incoming;
      spare_q <= incoming;
    end else if (take && !head_valid_q) begin
      head_q <= incoming;
    end else if (take) begin
      spare_q <= incoming;
    end
  end

  // OCTAVE AND ROW STATE
  typedef enum logic [1:0] {
    M_BEATS,                           // cells come from the stream
    M_PAD_ROW,                         // zero cells to the end of a short row
    M_PAD_OCTAVE                       // zero cells to the end of an octave that ended early
  } mode_t;

  mode_t       mode_q;
  logic        synced_q;               // a frame start has been seen since enable or clear
  logic [1:0]  octave_q;
  logic [7:0]  octave_frame_q;
  logic [7:0]  frame_count_q;
  logic [6:0]  x_q;                    // cells written in the row, width once the row is full
  logic [5:0]  y_q;                    // rows of the octave written in full
  logic [3:0]  slot_q;
  logic [8:0]  slot_base_q;
  logic [6:0]  width;
  logic [5:0]  height;
  logic        rows_complete;
  logic        octave_complete;

  assign width = octave_width(octave_q);
  assign height = octave_height(octave_q);
  assign rows_complete = (y_q == height);
  assign octave_complete = rows_complete & (x_q != width);
  assign st_frame = frame_count_q;

  // BEAT DECISION
  // A cell write is offered straight from the decision, which takes effect only in a cycle in
  // which the bank accepts the write. A refused write is decided again, unchanged.
  logic       offer;                   // a cell write is wanted
  logic       offer_zero;
  logic       open_octave;             // the head beat starts an octave
  logic       drop;                    // the head beat leaves the buffer
  logic       commit;
  logic       store;
  logic       start_octave;
  logic       new_octave;
  logic [6:0] store_x;
  logic       row_end;
  logic       store_last;
  logic       event_long;
  logic       event_short;
  logic       event_octave_short;
  logic       event_extra;
  logic       event_bad;
  mode_t      mode_next;
  logic [6:0] x_next;

  assign new_octave = ~synced_q | head_q.frame_first | (head_q.octave != octave_q);
  assign store_x = open_octave ? 7'd0 : x_q;
  assign row_end = (x_q + 7'd1 == width);

  // the first cell of an octave never ends its row, since no octave is one cell wide
  assign store_last = ~open_octave & row_end;

  always_comb begin
    offer = 1'b0;
    offer_zero = 1'b0;
    open_octave = 1'b0;
    drop = 1'b0;
    event_long = 1'b0;
    event_short = 1'b0;
    event_octave_short = 1'b0;
    event_extra = 1'b0;
    event_bad = 1'b0;
    mode_next = mode_q;
    x_next = x_q;

    case (mode_q)
      M_PAD_ROW: begin
        if (ctl_run) begin
          offer = 1'b1;
          offer_zero = 1'b1;
        end
      end

      M_PAD_OCTAVE: begin
        if (ctl_run) begin
          if (x_q == width) begin
            x_next = 7'd0;
          end else if (x_q != 7'd0 || ring_free) begin
            offer = 1'b1;
            offer_zero = 1'b1;
          end
        end
      end

      default: begin
        if (head_valid_q && ctl_run) begin
          if (head_q.octave == 2'd3) begin
            drop = 1'b1;
            event_bad = 1'b1;
          end else if (!synced_q && !head_q.frame_first) begin
            drop = 1'b1;
          end else if (new_octave) begin
            // the beat waits in the buffer until the octave is closed
            if (synced_q && !rows_complete) begin
              mode_next = M_PAD_OCTAVE;
              event_octave_short = 1'b1;
            end else if (synced_q && !octave_complete) begin
              x_next = 7'd0;
              event_octave_short = 1'b1;
            end else if (oct_space && ring_free) begin
              open_octave = 1'b1;
              offer = 1'b1;
              drop = 1'b1;
            end
          end else if (x_q == width) begin
            drop = 1'b1;
            event_long = 1'b1;
            if (head_q.row_last) begin
              x_next = 7'd0;
            end
          end else if (x_q == 7'd0 && rows_complete) begin
            drop = 1'b1;
            event_extra = 1'b1;
          end else if (x_q != 7'd0 || ring_free) begin
            offer = 1'b1;
            drop = 1'b1;
          end
        end
      end
    endcase

    if (offer) begin
      case (mode_q)
        M_PAD_ROW: begin
          x_next = store_last ? 7'd0 : store_x + 7'd1;
          if (store_last) begin
            mode_next = M_BEATS;
          end
        end

        M_PAD_OCTAVE: begin
          x_next = store_last ? 7'd0 : store_x + 7'd1;
          if (store_last && y_q + 6'd1 == height) begin
            mode_next = M_BEATS;
          end
        end

        default: begin
          if (store_last) begin
            x_next = head_q.row_last ? 7'd0 : width;
          end else begin
            x_next = store_x + 7'd1;
            if (head_q.row_last) begin
              mode_next = M_PAD_ROW;
              event_short = 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign commit = ~offer | in_wr_ready;
  assign store = offer & commit;
  assign start_octave = open_octave & commit;
  assign pop = drop & commit;

  assign in_wr_valid = offer;
  assign in_wr_bank = slot_q[0];
  assign in_wr_addr = slot_base_q + 9'(store_x);
  assign in_wr_data = offer_zero ? 64'd0 : head_q.data;
  assign in_row_start = store & (store_x == 7'd0);
  assign oct_push = start_octave;
  assign oct_push_octave = head_q.octave;
  assign oct_push_frame = head_q.frame_first ? frame_count_q : octave_frame_q;

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q <= M_BEATS;
      synced_q <= 1'b0;
      octave_q <= 2'd0;
      octave_frame_q <= 8'd0;
      frame_count_q <= 8'd0;
      x_q <= 7'd0;
      y_q <= 6'd0;
      slot_q <= 4'd0;
      slot_base_q <= 9'd0;
      in_row_done <= 1'b0;
    end else if (ctl_clear) begin
      mode_q <= M_BEATS;
      synced_q <= 1'b0;
      x_q <= 7'd0;
      y_q <= 6'd0;
      slot_q <= 4'd0;
      slot_base_q <= 9'd0;
      in_row_done <= 1'b0;
    end else begin
      if (commit) begin
        mode_q <= mode_next;
        x_q <= x_next;
      end
      in_row_done <= store & store_last;

      if (start_octave) begin
        synced_q <= 1'b1;
        octave_q <= head_q.octave;
        y_q <= 6'd0;
        if (head_q.frame_first) begin
          octave_frame_q <= frame_count_q;
          frame_count_q <= frame_count_q + 8'd1;
        end
      end

      if (store && store_last) begin
        y_q <= y_q + 6'd1;
        slot_q <= (slot_q == 4'(RING_ROWS - 1)) ? 4'd0 : slot_q + 4'd1;
        if (slot_q == 4'(RING_ROWS - 1)) begin
          slot_base_q <= 9'd0;
        end else if (slot_q[0]) begin
          slot_base_q <= slot_base_q + 9'(ROW_WORDS);
        end
      end
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_row_long <= 1'b0;
      st_row_short <= 1'b0;
      st_octave_short <= 1'b0;
      st_rows_extra <= 1'b0;
      st_octave_bad <= 1'b0;
    end else begin
      st_row_long <= event_long;
      st_row_short <= event_short & commit;
      st_octave_short <= event_octave_short;
      st_rows_extra <= event_extra;
      st_octave_bad <= event_bad;
    end
  end

endmodule
