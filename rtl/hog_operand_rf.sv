// Operand register file of normalized blocks, one read port per column and two write ports.
module hog_operand_rf #(
  parameter int NUM_COLUMNS = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         clear,
  input  logic                         scan_en,

  // WRITE PORTS
  input  logic [1:0]                   wr_valid,
  input  logic [1:0][2:0]              wr_slot,
  input  logic [1:0][4:0]              wr_entry,
  input  logic [1:0][7:0]              wr_data,

  // READ PORTS
  input  logic                         rd_valid,      // common to every port
  input  logic [NUM_COLUMNS-1:0][2:0]  rd_slot,
  input  logic [NUM_COLUMNS-1:0][4:0]  rd_entry,
  output logic [NUM_COLUMNS-1:0][7:0]  rd_data
);

  import hog_pkg::*;

  localparam int SLOTS = rf_slots(NUM_COLUMNS);

  // WRITE STAGING
  logic [1:0]      stage_valid;
  logic [1:0][2:0] stage_slot;
  logic [1:0][4:0] stage_entry;
  logic [1:0][7:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (clear) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= wr_valid;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_write
    logic       stage_clk;
    logic [2:0] slot;
    logic [4:0] entry;
    logic [7:0] data;

    hog_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (wr_valid[port]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        entry <= '0;
        data <= '0;
      end else begin
        slot <= wr_slot[port];
        entry <= wr_entry[port];
        data <= wr_data[port];
      end
    end

    assign stage_slot[port] = slot;
    assign stage_entry[port] = entry;
    assign stage_data[port] = data;
  end

  // STORAGE
  // One gate per slot and a write enable per entry, because a port writes a slot's entries in
  // order, one per cycle, and every gate instance costs simulation time whatever it drives.
  logic [SLOTS-1:0][31:0][7:0] storage;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [1:0]  port_hit;
    logic        slot_clk;
    logic [7:0]  slot_data;

    for (genvar port = 0; port < 2; port++) begin : g_hit
      assign port_hit[port] = stage_valid[port] && (stage_slot[port] == 3'(slot));
    end

    // the two ports never write one slot in the same cycle
    assign slot_data = port_hit[1] ? stage_data[1] : stage_data[0];

    hog_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (port_hit != 2'b00),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    for (genvar entry = 0; entry < 32; entry++) begin : g_entry
      logic       write;
      logic [7:0] value;

      assign write = (port_hit[0] && (stage_entry[0] == 5'(entry))) || (port_hit[1] && (stage_entry[1] == 5'(entry)));

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (write) begin
          value <= slot_data;
        end
      end

      assign storage[slot][entry] = value;
    end
  end

  // READ PORTS
  // The ports read in lockstep, so one gate serves every address register and one every data register.
  logic read_pending;
  logic address_clk;
  logic data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (clear) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_valid;
    end
  end

  hog_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  hog_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  for (genvar port = 0; port < NUM_COLUMNS; port++) begin : g_read
    logic [SLOTS-1:0] slot_select;
    logic [4:0]       entry_select;
    logic [7:0]       selected;
    logic [7:0]       data;

    // The slot is held one-hot so that the last mux level is a plain AND-OR.
    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_select <= '0;
        entry_select <= '0;
      end else begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          slot_select[slot] <= (rd_slot[port] == 3'(slot));
        end
        entry_select <= rd_entry[port];
      end
    end

    always_comb begin
      selected = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        selected = selected | ({8{slot_select[slot]}} & storage[slot][entry_select]);
      end
    end

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= selected;
      end
    end

    assign rd_data[port] = data;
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

  assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
    !(stage_valid[0] && stage_valid[1] && (stage_slot[0] == stage_slot[1])));

  // Each port writes a block's entries 0 to 31 on consecutive cycles. A clear drops the staged writes, and it is
  // one cycle long, so it is left out in the antecedent as well: disable iff reads its current value, which has
  // fallen by the next edge.
  for (genvar port = 0; port < 2; port++) begin : g_write_check
    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear)
      stage_valid[port] && !clear && (stage_entry[port] != 5'd31) |=>
        stage_valid[port] && (stage_entry[port] == $past(stage_entry[port]) + 5'd1) && (stage_slot[port] == $past(stage_slot[port])));

    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n || clear)
      stage_valid[port] && !($past(stage_valid[port]) && ($past(stage_entry[port]) != 5'd31)) |-> stage_entry[port] == 5'd0);

    assert property (@(posedge clk) disable iff (!reset_seen || !rst_n)
      stage_valid[port] |-> int'(stage_slot[port]) < SLOTS);
  end
`endif

endmodule
