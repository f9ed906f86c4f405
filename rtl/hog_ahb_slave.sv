// AHB-Lite slave that forwards each access to the compute clock domain.
module hog_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,         // unused, no clock gate in this unit
  input  logic        core_rst_n,      // compute domain reset, sampled here

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [12:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // HANDSHAKE TO THE COMPUTE DOMAIN
  output logic        req_q,
  output logic        hold_write_q,
  output logic [10:0] hold_addr_q,     // word address
  output logic [31:0] hold_wdata_q,
  input  logic        ack,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  import hog_pkg::*;

  // SYNCHRONIZERS
  logic ack_sync;
  logic core_running;

  hog_sync #(.RESET_VALUE(1'b0)) u_sync_ack (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_sync)
  );

  // Resets to "running" so that an access right after hresetn alone is served, not refused.
  hog_sync #(.RESET_VALUE(1'b1)) u_sync_core_rst (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Both synchronizers show their reset values until two hclk edges after hresetn, so a transfer
  // waits until then before it is refused or forwarded on the compute side's state.
  logic [1:0] sampled_q;
  logic       sampled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      sampled_q <= 2'b00;
    end else begin
      sampled_q <= {sampled_q[0], 1'b1};
    end
  end

  assign sampled = sampled_q[1];

  // ADDRESS PHASE DECODE
  logic       transfer;
  logic       weight_space;
  logic       addr_mapped;
  logic       addr_read_only;
  logic       access_bad;
  logic [3:0] reg_index;

  assign transfer = ahb_hsel & ahb_hready & (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign weight_space = (ahb_haddr >= ADDR_WEIGHTS);
  assign reg_index = ahb_haddr[5:2];

  always_comb begin
    if (weight_space) begin
      addr_mapped = 1'b1;
    end else if (ahb_haddr[11:6] != 6'd0) begin
      addr_mapped = 1'b0;
    end else begin
      case (reg_index)
        ADDR_ID[5:2],
        ADDR_CTRL[5:2],
        ADDR_STATUS[5:2],
        ADDR_FRAME[5:2],
        ADDR_GAIN1[5:2],
        ADDR_GAIN2[5:2],
        ADDR_BIAS0[5:2],
        ADDR_BIAS1[5:2],
        ADDR_THRESH0[5:2],
        ADDR_THRESH1[5:2]: addr_mapped = 1'b1;
        default: addr_mapped = 1'b0;
      endcase
    end
  end

  assign addr_read_only = ~weight_space & (ahb_haddr[11:2] == ADDR_ID[11:2] | ahb_haddr[11:2] == ADDR_FRAME[11:2]);
  assign access_bad = ~addr_mapped
                    | (ahb_haddr[1:0] != 2'b00)
                    | (ahb_hsize != 3'd2)
                    | (ahb_hwrite & addr_read_only);

  // TRANSFER STATE
  typedef enum logic [1:0] {
    S_IDLE,
    S_WAIT,
    S_REQ,
    S_ERROR
  } state_t;

  state_t state_q;
  logic   accept;

  assign accept = ahb_hreadyout & transfer;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= S_IDLE;
      req_q <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else begin
      case (state_q)
        S_WAIT: begin
          if (!sampled) begin
            state_q <= S_WAIT;
          end else if (!core_running) begin
            state_q <= S_ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack_sync) begin
            state_q <= S_REQ;
            req_q <= 1'b1;
          end
        end

        S_REQ: begin
          if (!core_running) begin
            state_q <= S_ERROR;
            req_q <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ack_sync) begin
            req_q <= 1'b0;
            ahb_hrdata <= rsp_rdata;
            if (rsp_error) begin
              state_q <= S_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state_q <= S_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        // second cycle of the ERROR response is spent in S_IDLE with hresp still high
        S_ERROR: begin
          state_q <= S_IDLE;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (accept) begin
            ahb_hreadyout <= 1'b0;
            if (access_bad || !core_running) begin
              state_q <= S_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state_q <= S_WAIT;
            end
          end
        end
      endcase

      // A request left over from an unreset start is dropped while the compute side is in reset, so that the
      // compute side never serves it once released.
      if (!core_running) begin
        req_q <= 1'b0;
      end
    end
  end

  // HOLD REGISTERS
  // No reset, so that hresetn alone never changes what the compute side may be reading. The
  // address phase is kept apart and reaches the hold registers only when a request is raised,
  // because accept can be high in reset while the compute side still serves the request that
  // hresetn cut.
  logic        address_write_q;
  logic [10:0] address_word_q;
  logic        raise;

  assign raise = (state_q == S_WAIT) && sampled && core_running && !ack_sync;

  always_ff @(posedge hclk) begin
    if (accept) begin
      address_write_q <= ahb_hwrite;
      address_word_q <= ahb_haddr[12:2];
    end
    if (raise) begin
      hold_write_q <= address_write_q;
      hold_addr_q <= address_word_q;
      hold_wdata_q <= ahb_hwdata;
    end
  end

endmodule
