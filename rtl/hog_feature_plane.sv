// Six SRAM banks holding the cell rings of the three scales, with ring state and the octave queue.
module hog_feature_plane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ctl_clear,

  // SCALE-0 WRITES FROM THE INPUT
  input  logic        in_wr_valid,
  output logic        in_wr_ready,
  input  logic        in_wr_bank,
  input  logic [8:0]  in_wr_addr,
  input  logic [63:0] in_wr_data,
  input  logic        in_row_start,
  input  logic        in_row_done,

  // OCTAVE QUEUE
  input  logic        oct_push,
  input  logic [1:0]  oct_push_octave,
  input  logic [7:0]  oct_push_frame,
  output logic        oct_space,
  output logic        fp_oct_valid,
  output logic [1:0]  fp_oct_octave,
  output logic [7:0]  fp_oct_frame,
  input  logic        seq_oct_pop,
  output logic        rs_oct_valid,
  output logic [1:0]  rs_oct_octave,
  input  logic        rs_oct_pop,

  // RESAMPLER ACCESSES
  input  logic        rs_req_valid,
  output logic        rs_req_ready,
  input  logic        rs_req_write,
  input  logic [2:0]  rs_req_bank,
  input  logic [8:0]  rs_req_addr,
  input  logic [63:0] rs_req_wdata,
  output logic        rs_rsp_valid,
  output logic [63:0] rs_rsp_data,
  input  logic [2:1]  rs_row_start,
  input  logic [2:1]  rs_row_done,
  input  logic        rs_release0,

  // RING STATE
  output logic [2:0]  ring_free,       // a writer may start a row in this ring
  output logic [2:0]  fp_ring_full,
  input  logic [2:0]  seq_release,

  // NORMALIZER READS
  input  logic        nrm_rd_valid,
  output logic        nrm_rd_ready,
  input  logic [1:0]  nrm_rd_scale,
  input  logic [3:0]  nrm_rd_slot,
  input  logic [6:0]  nrm_rd_x,
  input  logic [3:0]  nrm_rd_tag,
  output logic        fp_rsp_valid,
  output logic [3:0]  fp_rsp_tag,
  output logic [63:0] fp_rsp_data
);

  import hog_pkg::*;

  // BANK ARBITRATION
  // Fixed priority: normalizer, resampler, input.
  logic [2:0] nrm_bank;
  logic [8:0] nrm_addr;
  logic [5:0] nrm_hit;
  logic [5:0] rs_target;
  logic [5:0] rs_hit;
  logic [1:0] in_hit;

  assign nrm_bank = {nrm_rd_scale, nrm_rd_slot[0]};
  assign nrm_addr = {nrm_rd_slot[3:1], 6'd0} + {2'd0, nrm_rd_slot[3:1], 4'd0} + {2'd0, nrm_rd_x};
  assign nrm_rd_ready = 1'b1;

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      nrm_hit[bank] = nrm_rd_valid & (nrm_bank == 3'(bank));
      rs_target[bank] = (rs_req_bank == 3'(bank));
      rs_hit[bank] = rs_req_valid & rs_target[bank] & ~nrm_hit[bank];
    end
    for (int bank = 0; bank < 2; bank++) begin
      in_hit[bank] = in_wr_valid & (in_wr_bank == 1'(bank)) & ~nrm_hit[bank] & ~rs_hit[bank];
    end
  end

  // Neither ready depends on its own valid, which lets a writer act on the grant in the same
  // cycle.
  assign rs_req_ready = ~|(nrm_hit & rs_target);
  assign in_wr_ready = ~nrm_hit[in_wr_bank] & ~rs_hit[in_wr_bank];

  // BANK INPUT REGISTERS
  // Every macro input comes straight from these, because the macros sit far from the logic.
  // Each scale has one data register for its bank pair, since a single writer serves the scale
  // one word at a time.
  logic        bank_cs_q [6];
  logic        bank_we_q [6];
  logic [8:0]  bank_addr_q [6];
  logic [63:0] scale_wdata_q [3];
  logic [63:0] bank_rdata [6];
  logic [63:0] bank_rdata_q [6];
  logic [5:0]  bank_hit;
  logic [2:0]  scale_read_q;           // a bank of the scale was read at the last edge

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 6; bank++) begin
        bank_cs_q[bank] <= 1'b0;
        bank_we_q[bank] <= 1'b0;
      end
      scale_read_q <= 3'd0;
    end else begin
      for (int bank = 0; bank < 6; bank++) begin
        bank_cs_q[bank] <= ~ctl_clear & bank_hit[bank];
        bank_we_q[bank] <= (rs_hit[bank] & rs_req_write) | (bank < 2 && in_hit[bank % 2]);
      end
      for (int scale = 0; scale < 3; scale++) begin
        scale_read_q[scale] <= (bank_cs_q[2 * scale] & ~bank_we_q[2 * scale])
                             | (bank_cs_q[2 * scale + 1] & ~bank_we_q[2 * scale + 1]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      bank_hit[bank] = nrm_hit[bank] | rs_hit[bank] | (bank < 2 && in_hit[bank % 2]);
    end
  end

  // BANK CLOCK GATES
  // A scale's address, write data and read registers are clocked only in the cycle that selects
  // one of its banks and in the cycle after a read. A macro ignores its address and data while it
  // is not selected, and every reader takes a read register only in the cycle after its own read,
  // so the values held in between reach no output.
  // The registers are declared per scale, because an array written under several clocks reads as
  // a memory to some tools.
  for (genvar scale = 0; scale < 3; scale++) begin : g_scale
    logic        bank_clk;
    logic [8:0]  addr_q [2];
    logic [63:0] wdata_q;
    logic [63:0] rdata_q [2];

    hog_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_hit[2 * scale] | bank_hit[2 * scale + 1] | scale_read_q[scale]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (nrm_hit[2 * scale + pair]) begin
          addr_q[pair] <= nrm_addr;
        end else if (scale > 0 || rs_hit[2 * scale + pair]) begin
          addr_q[pair] <= rs_req_addr;
        end else begin
          addr_q[pair] <= in_wr_addr;
        end
        rdata_q[pair] <= bank_rdata[2 * scale + pair];
      end
      wdata_q <= (scale == 0) ? in_wr_data : rs_req_wdata;
    end

    assign bank_addr_q[2 * scale] = addr_q[0];
    assign bank_addr_q[2 * scale + 1] = addr_q[1];
    assign bank_rdata_q[2 * scale] = rdata_q[0];
    assign bank_rdata_q[2 * scale + 1] = rdata_q[1];
    assign scale_wdata_q[scale] = wdata_q;
  end

  // BANKS
  // Bank 2s holds the even slots of scale s and bank 2s + 1 the odd ones.
  hog_sram_512x64 u_bank0 (
    .clk   (clk),
    .cs    (bank_cs_q[0]),
    .we    (bank_we_q[0]),
    .addr  (bank_addr_q[0]),
    .wdata (scale_wdata_q[0]),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[0])
  );

  hog_sram_512x64 u_bank1 (
    .clk   (clk),
    .cs    (bank_cs_q[1]),
    .we    (bank_we_q[1]),
    .addr  (bank_addr_q[1]),
    .wdata (scale_wdata_q[0]),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[1])
  );

  hog_sram_512x64 u_bank2 (
    .clk   (clk),
    .cs    (bank_cs_q[2]),
    .we    (bank_we_q[2]),
    .addr  (bank_addr_q[2]),
    .wdata (scale_wdata_q[1]),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[2])
  );

  hog_sram_512x64 u_bank3 (
    .clk   (clk),
    .cs    (bank_cs_q[3]),
    .we    (bank_we_q[3]),
    .addr  (bank_addr_q[3]),
    .wdata (scale_wdata_q[1]),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[3])
  );

  hog_sram_512x64 u_bank4 (
    .clk   (clk),
    .cs    (bank_cs_q[4]),
    .we    (bank_we_q[4]),
    .addr  (bank_addr_q[4]),
    .wdata (scale_wdata_q[2]),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[4])
  );

  hog_sram_512x64 u_bank5 (
    .clk   (clk),
    .cs    (bank_cs_q[5]),
    .we    (bank_we_q[5]),
    .addr  (bank_addr_q[5]),
    .wdata (scale_wdata_q[2]),
    .wmask ({64{1'b1}}),
    .rdata (bank_rdata[5])
  );

  // NORMALIZER RESPONSE
  // The bank select travels one-hot, so the final choice is an AND-OR of the read registers.
  logic [2:0]  nrm_valid_q;
  logic [5:0]  nrm_select_q [3];
  logic [3:0]  nrm_tag_q [3];
  logic [63:0] nrm_data;

  always_comb begin
    nrm_data = 64'd0;
    for (int bank = 0; bank < 6; bank++) begin
      nrm_data = nrm_data | (bank_rdata_q[bank] & {64{nrm_select_q[2][bank]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrm_valid_q <= 3'd0;
      fp_rsp_valid <= 1'b0;
    end else begin
      nrm_valid_q <= ctl_clear ? 3'd0 : {nrm_valid_q[1:0], nrm_rd_valid};
      fp_rsp_valid <= nrm_valid_q[2] & ~ctl_clear;
    end
  end

  always_ff @(posedge clk) begin
    nrm_select_q[0] <= nrm_hit;
    nrm_tag_q[0] <= nrm_rd_tag;
    for (int stage = 1; stage < 3; stage++) begin
      nrm_select_q[stage] <= nrm_select_q[stage - 1];
      nrm_tag_q[stage] <= nrm_tag_q[stage - 1];
    end
    fp_rsp_tag <= nrm_tag_q[2];
    fp_rsp_data <= nrm_data;
  end

  // RESAMPLER RESPONSE
  // The resampler reads only the scale-0 banks and registers the part of each word it keeps.
  // Its response is taken straight from the read registers.
  logic [2:0] rs_valid_q;
  logic [2:0] rs_bank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid_q <= 3'd0;
    end else begin
      rs_valid_q <= ctl_clear ? 3'd0 : {rs_valid_q[1:0], rs_req_valid & rs_req_ready & ~rs_req_write};
    end
  end

  always_ff @(posedge clk) begin
    rs_bank_q <= {rs_bank_q[1:0], rs_req_bank[0]};
  end

  assign rs_rsp_valid = rs_valid_q[2];
  assign rs_rsp_data = rs_bank_q[2] ? bank_rdata_q[1] : bank_rdata_q[0];

  // RING OCCUPANCY
  // Rows written and not released by the sequencer give fp_ring_full. Rows reserved by a
  // writer and not yet free give ring_free. A scale-0 row is free once both the sequencer
  // and the resampler have released it, so their release counts are compared.
  logic [2:0] row_start;
  logic [2:0] row_done;
  logic [2:0] row_freed;
  logic [3:0] seq_rows_q [3];
  logic [3:0] reserved_rows_q [3];
  logic [4:0] release_lead_q;          // sequencer releases minus resampler releases, scale 0
  logic [3:0] seq_rows_next [3];
  logic [3:0] reserved_rows_next [3];

  assign row_start = {rs_row_start, in_row_start};
  assign row_done = {rs_row_done, in_row_done};

  always_comb begin
    row_freed[2:1] = seq_release[2:1];
    case ({seq_release[0], rs_release0})
      2'b11: row_freed[0] = 1'b1;
      2'b10: row_freed[0] = release_lead_q[4];
      2'b01: row_freed[0] = ~release_lead_q[4] & (release_lead_q != 5'd0);
      default: row_freed[0] = 1'b0;
    endcase

    for (int scale = 0; scale < 3; scale++) begin
      seq_rows_next[scale] = seq_rows_q[scale] + 4'(row_done[scale]) - 4'(seq_release[scale]);
      reserved_rows_next[scale] = reserved_rows_q[scale] + 4'(row_start[scale]) - 4'(row_freed[scale]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int scale = 0; scale < 3; scale++) begin
        seq_rows_q[scale] <= 4'd0;
        reserved_rows_q[scale] <= 4'd0;
      end
      release_lead_q <= 5'd0;
      fp_ring_full <= 3'd0;
      ring_free <= 3'b111;
    end else if (ctl_clear) begin
      for (int scale = 0; scale < 3; scale++) begin
        seq_rows_q[scale] <= 4'd0;
        reserved_rows_q[scale] <= 4'd0;
      end
      release_lead_q <= 5'd0;
      fp_ring_full <= 3'd0;
      ring_free <= 3'b111;
    end else begin
      for (int scale = 0; scale < 3; scale++) begin
        seq_rows_q[scale] <= seq_rows_next[scale];
        reserved_rows_q[scale] <= reserved_rows_next[scale];
        fp_ring_full[scale] <= (seq_rows_next[scale] == 4'(RING_ROWS));
        ring_free[scale] <= (reserved_rows_next[scale] != 4'(RING_ROWS));
      end
      if (seq_release[0] && !rs_release0) begin
        release_lead_q <= release_lead_q + 5'd1;
      end else if (!seq_release[0] && rs_release0) begin
        release_lead_q <= release_lead_q - 5'd1;
      end
    end
  end

  // OCTAVE QUEUE
  // An entry stays until both the sequencer and the resampler have popped it.
  logic [1:0] queue_octave_q [4];
  logic [7:0] queue_frame_q [4];
  logic [2:0] write_ptr_q;
  logic [2:0] seq_ptr_q;
  logic [2:0] rs_ptr_q;
  logic [2:0] seq_count;
  logic [2:0] rs_count;

  assign seq_count = write_ptr_q - seq_ptr_q;
  assign rs_count = write_ptr_q - rs_ptr_q;
  assign oct_space = ~seq_count[2] & ~rs_count[2];

  assign fp_oct_valid = (seq_count != 3'd0);
  assign fp_oct_octave = queue_octave_q[seq_ptr_q[1:0]];
  assign fp_oct_frame = queue_frame_q[seq_ptr_q[1:0]];
  assign rs_oct_valid = (rs_count != 3'd0);
  assign rs_oct_octave = queue_octave_q[rs_ptr_q[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q <= 3'd0;
      seq_ptr_q <= 3'd0;
      rs_ptr_q <= 3'd0;
    end else if (ctl_clear) begin
      write_ptr_q <= 3'd0;
      seq_ptr_q <= 3'd0;
      rs_ptr_q <= 3'd0;
    end else begin
      if (oct_push) begin
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (seq_oct_pop) begin
        seq_ptr_q <= seq_ptr_q + 3'd1;
      end
      if (rs_oct_pop) begin
        rs_ptr_q <= rs_ptr_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (oct_push) begin
      queue_octave_q[write_ptr_q[1:0]] <= oct_push_octave;
      queue_frame_q[write_ptr_q[1:0]] <= oct_push_frame;
    end
  end

endmodule
