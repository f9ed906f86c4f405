// Programmed state, status and engine control on the compute clock.
module hog_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hresetn,         // fabric reset pin, sampled here

  // HANDSHAKE FROM THE AHB SLAVE
  input  logic        req,
  input  logic        hold_write,
  input  logic [10:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_q,
  output logic [31:0] rsp_rdata_q,
  output logic        rsp_error_q,

  // ENGINE CONTROL
  output logic        ctl_run,
  output logic        ctl_clear,
  input  logic        eng_idle,
  input  logic        det_empty,

  // PROGRAMMED STATE
  output logic [15:0] cfg_gain1,
  output logic [15:0] cfg_gain2,
  output logic [27:0] cfg_bias0,
  output logic [27:0] cfg_bias1,
  output logic [27:0] cfg_thresh0,
  output logic [27:0] cfg_thresh1,
  output logic [1:0]  cfg_template_off,

  // WEIGHT MEMORY
  output logic        wcpu_req,
  output logic        wcpu_write,
  output logic [9:0]  wcpu_addr,
  output logic [31:0] wcpu_wdata,
  input  logic [31:0] wcpu_rdata,
  input  logic        wcpu_done,

  // INPUT STATUS
  input  logic        st_row_long,
  input  logic        st_row_short,
  input  logic        st_octave_short,
  input  logic        st_rows_extra,
  input  logic        st_octave_bad,
  input  logic [7:0]  st_frame
);

  import hog_pkg::*;

  // SYNCHRONIZERS
  logic req_sync;
  logic fabric_running;

  hog_sync #(.RESET_VALUE(1'b0)) u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  hog_sync #(.RESET_VALUE(1'b0)) u_sync_fabric_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (hresetn),
    .q     (fabric_running)
  );

  // ACCESS DECODE
  logic       weight_wait_q;    // weight access issued, answer not back
  logic       weight_answer_q;  // that access still has a requester
  logic       enable_q;
  logic [1:0] template_off_q;
  logic       drain_q;
  logic       busy;
  logic       start;
  logic       weight_access;
  logic       busy_refused;
  logic       write_ctrl;
  logic       write_status;
  logic       write_param;
  logic [3:0] index;

  assign start = req_sync & ~ack_q & ~weight_wait_q & fabric_running;
  assign weight_access = hold_addr[10];
  assign index = hold_addr[3:0];
  assign busy = enable_q | drain_q | ctl_clear;
  assign busy_refused = busy & (weight_access | (hold_write & index[3:2] != 2'b00));

  assign write_ctrl = start & hold_write & ~weight_access & (index == ADDR_CTRL[5:2]);
  assign write_status = start & hold_write & ~weight_access & (index == ADDR_STATUS[5:2]);
  assign write_param = start & hold_write & ~weight_access & ~busy;

  // READ DATA
  logic [ST_OCTAVE_BAD:ST_ROW_LONG] sticky_q;
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (index)
      ADDR_ID[5:2]: read_data = ID_VALUE;
      ADDR_CTRL[5:2]: begin
        read_data[0] = enable_q;
        read_data[2:1] = template_off_q;
      end
      ADDR_STATUS[5:2]: begin
        read_data[ST_BUSY] = busy;
        read_data[ST_OCTAVE_BAD:ST_ROW_LONG] = sticky_q;
      end
      ADDR_FRAME[5:2]: read_data[7:0] = st_frame;
      ADDR_GAIN1[5:2]: read_data[15:0] = cfg_gain1;
      ADDR_GAIN2[5:2]: read_data[15:0] = cfg_gain2;
      ADDR_BIAS0[5:2]: read_data[27:0] = cfg_bias0;
      ADDR_BIAS1[5:2]: read_data[27:0] = cfg_bias1;
      ADDR_THRESH0[5:2]: read_data[27:0] = cfg_thresh0;
      ADDR_THRESH1[5:2]: read_data[27:0] = cfg_thresh1;
      default: read_data = 32'd0;
    endcase
  end

  // CLOCK DOMAIN END OF THE HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      weight_wait_q <= 1'b0;
      weight_answer_q <= 1'b0;
      wcpu_req <= 1'b0;
    end else begin
      wcpu_req <= 1'b0;

      if (start && weight_access && !busy) begin
        weight_wait_q <= 1'b1;
        weight_answer_q <= 1'b1;
        wcpu_req <= 1'b1;
      end else if (wcpu_done) begin
        weight_wait_q <= 1'b0;
      end

      // The fabric reset seen here abandons the answer but lets a weight access finish.
      if (!fabric_running) begin
        ack_q <= 1'b0;
        weight_answer_q <= 1'b0;
      end else if (start && !(weight_access && !busy)) begin
        ack_q <= 1'b1;
      end else if (wcpu_done && weight_answer_q) begin
        ack_q <= 1'b1;
        weight_answer_q <= 1'b0;
      end else if (ack_q && !req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // ACCESS CLOCK GATE
  // The response and parameter registers load only when an access starts or a weight access
  // answers. The enable is built from compute clock registers alone, because the held address
  // and data come from the fabric clock and are bounded only up to register data pins.
  logic access_clk;

  hog_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start | wcpu_done | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (start && !(weight_access && !busy)) begin
      rsp_rdata_q <= read_data;
      rsp_error_q <= busy_refused;
    end else if (wcpu_done && weight_answer_q) begin
      rsp_rdata_q <= wcpu_rdata;
      rsp_error_q <= 1'b0;
    end
  end

  assign wcpu_write = hold_write;
  assign wcpu_addr = hold_addr[9:0];
  assign wcpu_wdata = hold_wdata;

  // PARAMETERS
  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gain1 <= 16'h4000;
      cfg_gain2 <= 16'h4000;
      cfg_bias0 <= 28'd0;
      cfg_bias1 <= 28'd0;
      cfg_thresh0 <= 28'h7FF_FFFF;
      cfg_thresh1 <= 28'h7FF_FFFF;
    end else if (write_param) begin
      case (index)
        ADDR_GAIN1[5:2]: cfg_gain1 <= hold_wdata[15:0];
        ADDR_GAIN2[5:2]: cfg_gain2 <= hold_wdata[15:0];
        ADDR_BIAS0[5:2]: cfg_bias0 <= hold_wdata[27:0];
        ADDR_BIAS1[5:2]: cfg_bias1 <= hold_wdata[27:0];
        ADDR_THRESH0[5:2]: cfg_thresh0 <= hold_wdata[27:0];
        ADDR_THRESH1[5:2]: cfg_thresh1 <= hold_wdata[27:0];
        default: ;
      endcase
    end
  end

  // STATUS
  logic [ST_OCTAVE_BAD:ST_ROW_LONG] sticky_events;
  logic [ST_OCTAVE_BAD:ST_ROW_LONG] sticky_clear;

  always_comb begin
    sticky_events[ST_ROW_LONG] = st_row_long;
    sticky_events[ST_ROW_SHORT] = st_row_short;
    sticky_events[ST_OCTAVE_SHORT] = st_octave_short;
    sticky_events[ST_ROWS_EXTRA] = st_rows_extra;
    sticky_events[ST_OCTAVE_BAD] = st_octave_bad;
  end

  assign sticky_clear = write_status ? hold_wdata[ST_OCTAVE_BAD:ST_ROW_LONG] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_events;
    end
  end

  // ENABLE, DRAIN AND CLEAR
  logic       enable_next;
  logic [1:0] settle_q;

  assign enable_next = write_ctrl ? hold_wdata[0] : enable_q;
  assign cfg_template_off = template_off_q;

  // The engine's idle flags are sampled only after ctl_run has been low for two cycles,
  // because a group may have been started in the cycle that ENABLE was cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      template_off_q <= 2'b00;
      drain_q <= 1'b0;
      settle_q <= 2'd0;
      ctl_run <= 1'b0;
      ctl_clear <= 1'b0;
    end else begin
      enable_q <= enable_next;
      if (write_ctrl) template_off_q <= hold_wdata[2:1];
      ctl_clear <= 1'b0;

      if (drain_q) begin
        if (settle_q != 2'd0) begin
          settle_q <= settle_q - 2'd1;
        end else if (eng_idle && det_empty) begin
          drain_q <= 1'b0;
          ctl_clear <= 1'b1;
        end
      end else if (ctl_run && !enable_next) begin
        ctl_run <= 1'b0;
        drain_q <= 1'b1;
        settle_q <= 2'd2;
      end else if (!ctl_clear && enable_next) begin
        ctl_run <= 1'b1;
      end
    end
  end

endmodule
