// Unit harness of the AHB slave and the registers across the two clock domains.
`timescale 1ns / 1ps

module tb_control;

  import hog_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic core_rst_n;
  int   errors = 0;
  int   checks = 0;

  // clk stops low while clk_hold is set and rises half a period after it clears
  realtime clk_half = 4.1665;
  bit      clk_hold = 1'b0;
  realtime hclk_period = 10.0;

  initial begin
    forever begin
      #clk_half clk = ~clk;
      if (!clk) wait (!clk_hold);
    end
  end

  initial begin
    #1.3;
    forever #(hclk_period / 2) hclk = ~hclk;
  end

  hog_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  // DUT WIRING
  logic        ahb_hsel = 1'b0;
  logic [12:0] ahb_haddr = 13'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        req_q;
  logic        hold_write_q;
  logic [10:0] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        ack_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_error_q;
  logic        ctl_run;
  logic        ctl_clear;
  logic        eng_idle = 1'b1;
  logic        det_empty = 1'b1;
  logic [15:0] cfg_gain1;
  logic [15:0] cfg_gain2;
  logic [27:0] cfg_bias0;
  logic [27:0] cfg_bias1;
  logic [27:0] cfg_thresh0;
  logic [27:0] cfg_thresh1;
  logic        wcpu_req;
  logic        wcpu_write;
  logic [9:0]  wcpu_addr;
  logic [31:0] wcpu_wdata;
  logic [31:0] wcpu_rdata = 32'd0;
  logic        wcpu_done = 1'b0;
  logic        st_row_long = 1'b0;
  logic        st_row_short = 1'b0;
  logic        st_octave_short = 1'b0;
  logic        st_rows_extra = 1'b0;
  logic        st_octave_bad = 1'b0;
  logic [7:0]  st_frame = 8'h5A;

  hog_ahb_slave u_ahb_slave (
    .hclk, .hresetn, .core_rst_n, .scan_en (1'b0),
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready (ahb_hreadyout), .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .req_q, .hold_write_q, .hold_addr_q, .hold_wdata_q,
    .ack (ack_q), .rsp_rdata (rsp_rdata_q), .rsp_error (rsp_error_q)
  );

  hog_regs u_regs (
    .clk, .rst_n (core_rst_n), .hresetn, .scan_en (1'b0),
    .req (req_q), .hold_write (hold_write_q), .hold_addr (hold_addr_q), .hold_wdata (hold_wdata_q),
    .ack_q, .rsp_rdata_q, .rsp_error_q,
    .ctl_run, .ctl_clear, .eng_idle, .det_empty,
    .cfg_gain1, .cfg_gain2, .cfg_bias0, .cfg_bias1, .cfg_thresh0, .cfg_thresh1,
    .wcpu_req, .wcpu_write, .wcpu_addr, .wcpu_wdata, .wcpu_rdata, .wcpu_done,
    .st_row_long, .st_row_short, .st_octave_short, .st_rows_extra, .st_octave_bad, .st_frame
  );

  // FAKE WEIGHT MEMORY
  logic [31:0] weights [1024];
  int          weight_accesses = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (wcpu_req) begin
        logic       write;
        logic [9:0] addr;
        logic [31:0] data;
        write = wcpu_write;
        addr = wcpu_addr;
        data = wcpu_wdata;
        if (u_regs.busy) begin
          $error("weight access issued while BUSY");
          errors++;
        end
        weight_accesses++;
        repeat ($urandom_range(6, 1)) @(posedge clk);
        #1;
        if (write) weights[addr] = data;
        wcpu_rdata <= weights[addr];
        wcpu_done <= 1'b1;
        @(posedge clk);
        #1;
        wcpu_done <= 1'b0;
        wcpu_rdata <= 32'hX;
      end
    end
  end

  // BUS MONITOR
  // The ERROR response takes two cycles, and the slave never requests while it sees the
  // compute side in reset.
  logic previous_error_first = 1'b0;
  logic previous_blocked = 1'b0;
  int   ctl_clear_pulses = 0;
  int   run_cycles = 0;

  always @(posedge hclk) begin
    if (hresetn) begin
      if (ahb_hresp && ahb_hreadyout && !previous_error_first) begin
        $error("ERROR response without its first cycle");
        errors++;
      end
      if (previous_error_first && !(ahb_hresp && ahb_hreadyout)) begin
        $error("ERROR response first cycle not followed by the second");
        errors++;
      end
      if (req_q && !u_ahb_slave.core_running && previous_blocked) begin
        $error("request held while the compute side is seen in reset");
        errors++;
      end
      previous_blocked <= req_q && !u_ahb_slave.core_running;
      previous_error_first <= ahb_hresp && !ahb_hreadyout;
    end else begin
      previous_error_first <= 1'b0;
      if (!ahb_hreadyout || ahb_hresp || req_q) begin
        $error("slave not idle during hresetn");
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (ctl_run && !u_regs.enable_q) begin
      $error("ctl_run high with ENABLE clear");
      errors++;
    end
    if (ctl_clear) ctl_clear_pulses++;
    if (ctl_run) run_cycles++;
    if (ctl_clear && ctl_run) begin
      $error("ctl_clear while ctl_run");
      errors++;
    end
  end

  // AHB MASTER
  // Drives 1 ns after each rising edge and samples at the falling edge, so that no drive
  // races the edge that samples it.
  typedef struct {
    bit          write;
    logic [12:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
  } request_t;

  typedef struct {
    bit          error;
    logic [31:0] rdata;
  } response_t;

  request_t  requests [$];
  response_t responses [$];
  bit        aborted;

  // With immediate set the caller is already 1 ns past a rising edge, and the first address
  // phase is sampled at the next one.
  task automatic run_bus(input bit immediate = 0);
    request_t address_item;
    request_t data_item;
    bit       address_valid;
    bit       data_valid;
    bit       ready;
    bit       response_error;
    logic [31:0] response_data;

    if (!immediate) begin
      @(posedge hclk);
      #1;
    end
    aborted = 0;
    data_valid = 0;
    address_valid = 0;
    if (requests.size() > 0) begin
      address_item = requests.pop_front();
      address_valid = 1;
    end
    forever begin
      ahb_hsel <= address_valid;
      ahb_htrans <= address_valid ? address_item.trans : 2'b00;
      ahb_haddr <= address_valid ? address_item.addr : 13'h1FFF;
      ahb_hwrite <= address_valid ? address_item.write : 1'b0;
      ahb_hsize <= address_valid ? address_item.size : 3'd0;
      ahb_hwdata <= data_valid ? data_item.wdata : 32'hX;
      if (!address_valid && !data_valid) break;

      @(negedge hclk);
      ready = ahb_hreadyout;
      response_error = ahb_hresp;
      response_data = ahb_hrdata;
      @(posedge hclk);
      #1;
      if (!hresetn) begin
        aborted = 1;
        break;
      end

      if (ready) begin
        if (data_valid) begin
          responses.push_back('{error: response_error, rdata: response_data});
        end
        data_valid = address_valid && address_item.trans[1];
        data_item = address_item;
        if (address_valid && !address_item.trans[1]) begin
          if (response_error) begin
            $error("IDLE or BUSY transfer not answered OKAY");
            errors++;
          end
        end
        address_valid = 0;
        if (requests.size() > 0) begin
          address_item = requests.pop_front();
          address_valid = 1;
        end
      end
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  task automatic access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                        output bit error, output logic [31:0] rdata, input bit immediate = 0);
    requests.push_back('{write: write, addr: addr, wdata: wdata, size: 3'd2, trans: 2'b10});
    run_bus(immediate);
    if (aborted || responses.size() == 0) begin
      error = 1;
      rdata = 32'hX;
      responses.delete();
      return;
    end
    error = responses[0].error;
    rdata = responses[0].rdata;
    responses.delete();
  endtask

  // REGISTER MODEL
  logic [31:0] model [int];
  logic [4:0]  model_sticky = 5'd0;

  function automatic logic [31:0] reset_value(int addr);
    case (addr)
      'h000: return ID_VALUE;
      'h010, 'h014: return 32'h4000;
      'h028, 'h02C: return 32'h07FF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(int addr);
    case (addr)
      'h004: return 32'h7;
      'h010, 'h014: return 32'hFFFF;
      'h020, 'h024, 'h028, 'h02C: return 32'h0FFF_FFFF;
      default: return 32'd0;
    endcase
  endfunction

  int register_addrs [8] = '{'h004, 'h010, 'h014, 'h020, 'h024, 'h028, 'h02C, 'h000};

  task automatic model_reset();
    foreach (register_addrs[n]) model[register_addrs[n]] = reset_value(register_addrs[n]);
    model_sticky = 5'd0;
  endtask

  task automatic write_reg(input int addr, input logic [31:0] data, input bit expect_error);
    bit error;
    logic [31:0] rdata;
    access(1, 13'(addr), data, error, rdata);
    checks++;
    if (error != expect_error) begin
      $error("write of %h to %h answered %s", data, addr, error ? "ERROR" : "OKAY");
      errors++;
    end
    if (!error && addr < 'h1000 && addr != 'h008) model[addr] = data & field_mask(addr);
    if (!error && addr >= 'h1000) weights_model[(addr - 'h1000) >> 2] = data;
  endtask

  logic [31:0] weights_model [int];

  function automatic logic [31:0] expected_read(int addr);
    if (addr == 'h008) return {19'd0, model_sticky, 7'd0, u_regs.busy};
    if (addr == 'h00C) return {24'd0, st_frame};
    if (addr >= 'h1000) return weights_model[(addr - 'h1000) >> 2];
    return model[addr];
  endfunction

  task automatic check_read(input int addr, input bit expect_error);
    bit error;
    logic [31:0] rdata;
    logic [31:0] expected;
    access(0, 13'(addr), 32'd0, error, rdata);
    expected = expected_read(addr);
    checks++;
    if (error != expect_error) begin
      $error("read of %h answered %s", addr, error ? "ERROR" : "OKAY");
      errors++;
    end else if (!error && rdata !== expected) begin
      $error("read of %h gave %h, expected %h", addr, rdata, expected);
      errors++;
    end
  endtask

  task automatic check_all_registers();
    foreach (register_addrs[n]) check_read(register_addrs[n], 0);
    check_read('h008, 0);
    check_read('h00C, 0);
    if (cfg_gain1 !== model['h010][15:0] || cfg_gain2 !== model['h014][15:0]
        || cfg_bias0 !== model['h020][27:0] || cfg_bias1 !== model['h024][27:0]
        || cfg_thresh0 !== model['h028][27:0] || cfg_thresh1 !== model['h02C][27:0]) begin
      $error("programmed outputs differ from the registers");
      errors++;
    end
  endtask

  int parameter_addrs [6] = '{'h010, 'h014, 'h020, 'h024, 'h028, 'h02C};

  task automatic program_random();
    foreach (parameter_addrs[n]) write_reg(parameter_addrs[n], $urandom(), 0);
  endtask

  // STATUS EVENTS
  // An event can be raised exactly in the cycle that the compute side performs a STATUS write.
  bit   event_on_write = 0;
  logic [4:0] event_bits = 5'd0;
  logic [4:0] pending_events = 5'd0;

  always @(negedge clk) begin
    logic [4:0] events;
    events = pending_events;
    pending_events = 5'd0;
    if (event_on_write && u_regs.write_status) events = event_bits;
    {st_octave_bad, st_rows_extra, st_octave_short, st_row_short, st_row_long} <= events;
  end

  task automatic raise_events(input logic [4:0] bits);
    pending_events = bits;
    repeat (3) @(posedge clk);
    model_sticky |= bits;
  endtask

  // RESET HELPERS
  task automatic start_write_with_reset(input int addr, input logic [31:0] data, input int offset,
                                        input bit fabric, input bit core,
                                        output bit error, output bit completed);
    requests.push_back('{write: 1, addr: 13'(addr), wdata: data, size: 3'd2, trans: 2'b10});
    fork
      run_bus();
      begin
        // wait for the address phase, then count hclk cycles
        while (!(ahb_hsel && ahb_hreadyout)) @(posedge hclk);
        @(posedge hclk);
        repeat (offset) @(posedge hclk);
        #1;
        if (fabric) hresetn <= 1'b0;
        if (core) rst_n <= 1'b0;
      end
    join
    completed = !aborted && responses.size() == 1;
    error = completed ? responses[0].error : 1'b1;
    responses.delete();
  endtask

  task automatic hold_resets(input bit fabric, input bit core);
    // minimum length: 10 hclk and 12 clk cycles
    fork
      if (fabric) begin
        repeat (10) @(posedge hclk);
      end
      if (core) begin
        repeat (12) @(posedge clk);
        #1;
        rst_n <= 1'b1;
      end
    join
    if (fabric) begin
      @(posedge hclk);
      #1;
      hresetn <= 1'b1;
    end
  endtask

  // RELEASE OF BOTH RESETS
  // Each address phase is tagged with the number of hclk edges since rst_n rose, counting the
  // sampling edge, and 0 while rst_n is low. ERROR is allowed up to edge 7, the end of the sixth
  // cycle after the rise.
  localparam int ERROR_EDGES = 7;

  bit record_addresses = 0;
  int core_edges = 0;
  int address_edges [$];

  always @(posedge hclk) begin
    core_edges = rst_n ? core_edges + 1 : 0;
    if (record_addresses && ahb_hsel && ahb_htrans[1] && ahb_hreadyout) address_edges.push_back(core_edges);
  end

  function automatic string register_name(int addr);
    case (addr)
      'h000: return "ID";
      'h004: return "CTRL";
      'h008: return "STATUS";
      'h00C: return "FRAME";
      'h010: return "GAIN1";
      'h014: return "GAIN2";
      'h020: return "BIAS0";
      'h024: return "BIAS1";
      'h028: return "THRESH0";
      'h02C: return "THRESH1";
      default: return $sformatf("%h", addr);
    endcase
  endfunction

  int release_reads [10] = '{'h010, 'h000, 'h028, 'h004, 'h014, 'h020, 'h02C, 'h008, 'h00C, 'h024};
  int release_write_errors = 0;
  int release_read_errors = 0;

  // Both resets go low together, clk restarts with the given period so that it rises phase ns
  // after the hclk edge E0, hresetn rises 1 ns after E0 and rst_n rises offset ns from E0. The
  // write has its address phase right after hresetn and is followed by back-to-back reads.
  task automatic release_case(input realtime period, input realtime phase, input realtime offset,
                              input int addr, input logic [31:0] data);
    realtime     start;
    string       setting;
    bit          write_error;
    bit          error;
    bit          run_expected;
    logic [31:0] rdata;
    logic [31:0] expected;

    setting = $sformatf("clk %.3f ns phase %.2f ns, rst_n at %.1f ns from E0", period, phase, offset);

    // both resets, clk parked and restarted
    @(posedge hclk);
    #1;
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    clk_hold = 1'b1;
    repeat (2) @(posedge hclk);
    clk_half = period / 2;
    start = 13 * hclk_period + phase;
    start -= period * $floor(start / period);
    if (start < clk_half) start += period;
    fork
      begin
        #(start - clk_half);
        clk_hold = 1'b0;
      end
    join_none
    model_reset();
    run_cycles = 0;
    repeat (12) @(posedge hclk);

    // release around E0 with the write in the first cycle
    foreach (release_reads[n]) begin
      requests.push_back('{write: 0, addr: 13'(release_reads[n]), wdata: 0, size: 3'd2, trans: 2'b10});
    end
    requests.push_front('{write: 1, addr: 13'(addr), wdata: data, size: 3'd2, trans: 2'b10});
    address_edges.delete();
    fork
      begin
        #(hclk_period + offset);
        rst_n <= 1'b1;
      end
      begin
        @(posedge hclk);
        #1;
        hresetn <= 1'b1;
        record_addresses = 1;
        run_bus(1);
        record_addresses = 0;
      end
    join

    checks++;
    if (aborted || responses.size() != $size(release_reads) + 1
        || address_edges.size() != $size(release_reads) + 1) begin
      $error("%0d responses and %0d address phases to %0d transfers (%s)", responses.size(),
             address_edges.size(), $size(release_reads) + 1, setting);
      errors++;
      responses.delete();
      return;
    end

    // write outcome
    write_error = responses[0].error;
    if (write_error) release_write_errors++;
    checks++;
    if (write_error && address_edges[0] > ERROR_EDGES) begin
      $error("write of %h to %s at hclk edge %0d after rst_n answered ERROR (%s)", data,
             register_name(addr), address_edges[0], setting);
      errors++;
    end
    if (!write_error) model[addr] = data & field_mask(addr);

    // back-to-back reads
    foreach (release_reads[n]) begin
      int read_addr;
      read_addr = release_reads[n];
      error = responses[n + 1].error;
      rdata = responses[n + 1].rdata;
      expected = (read_addr == 'h008) ? {31'd0, model['h004][0]} : expected_read(read_addr);
      if (error) release_read_errors++;
      checks++;
      if (error && address_edges[n + 1] > ERROR_EDGES) begin
        $error("read of %s at hclk edge %0d after rst_n answered ERROR (%s)", register_name(read_addr),
               address_edges[n + 1], setting);
        errors++;
      end else if (!error && rdata !== expected) begin
        $error("read of %s gave %h, expected %h, after the write of %h to %s answered %s (%s)",
               register_name(read_addr), rdata, expected, data, register_name(addr),
               write_error ? "ERROR" : "OKAY", setting);
        errors++;
      end
    end
    responses.delete();

    // outcome once the window is over
    while (core_edges <= ERROR_EDGES + 1) @(posedge hclk);
    access(0, 13'(addr), 0, error, rdata);
    checks++;
    if (error) begin
      $error("read of %s after the window answered ERROR (%s)", register_name(addr), setting);
      errors++;
    end else if (rdata !== model[addr]) begin
      $error("%s reads %h after its write of %h answered %s, expected %h (%s)", register_name(addr),
             rdata, data, write_error ? "ERROR" : "OKAY", model[addr], setting);
      errors++;
    end

    run_expected = model['h004][0];
    checks++;
    if (ctl_run !== run_expected || (!run_expected && run_cycles > 0)) begin
      $error("ctl_run %s, %0d clk cycles high, after the write of %h to %s answered %s (%s)",
             ctl_run ? "high" : "low", run_cycles, data, register_name(addr),
             write_error ? "ERROR" : "OKAY", setting);
      errors++;
    end
    check_all_registers();
  endtask

  // HRESETN WITH THE NEXT TRANSFER QUEUED
  // Offset -1 asserts hresetn in the cycle after the first address phase, and offset k from 0 on
  // in the k-th cycle after the edge at which the request rose. The master keeps the queued
  // address phase on the bus for hold_edges hclk edges into the reset.
  int rw_addrs [7] = '{'h004, 'h010, 'h014, 'h020, 'h024, 'h028, 'h02C};
  int readback_addrs [10] = '{'h004, 'h010, 'h014, 'h020, 'h024, 'h028, 'h02C, 'h000, 'h008, 'h00C};
  int queued_cases = 0;
  int queued_last_offset = -1;
  int cut_writes = 0;
  int cut_writes_done = 0;

  // Bus data that differs from every programmed field and from the reset values of both targets
  function automatic logic [31:0] fresh_data(input int first_target, input int second_target,
                                             input bit keep_disabled);
    logic [31:0] data;
    bit          clash;
    do begin
      data = $urandom();
      if (keep_disabled) data[0] = 1'b0;
      clash = (data & field_mask(first_target)) == reset_value(first_target)
              || (data & field_mask(second_target)) == reset_value(second_target);
      foreach (rw_addrs[n]) begin
        if ((data & field_mask(rw_addrs[n])) == model[rw_addrs[n]]) clash = 1;
      end
    end while (clash);
    return data;
  endfunction

  // One hclk cycle of the wait as the master sees it, ended set if it sampled HREADY high
  task automatic queued_edge(inout bit ended);
    bit ready;
    @(negedge hclk);
    ready = ahb_hreadyout;
    @(posedge hclk);
    #0.1;
    if (ready) ended = 1;
  endtask

  task automatic queued_case(input realtime phase, input realtime delay, input int offset,
                             input bit first_write, output bit wait_over);
    int          first_addr;
    int          target;
    int          hold_edges;
    int          edges;
    int          pulses;
    bit          enable;
    bit          ready;
    bit          ended;
    bit          error;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] rdata;
    logic [31:0] expected;
    string       setting;
    string       access_name;
    string       moment;

    wait_over = 1;

    // known state with BUSY low
    if (model['h004][0]) begin
      write_reg('h004, 32'd0, 0);
      edges = 0;
      do begin
        access(0, 13'h008, 0, error, rdata);
        edges++;
      end while ((error || rdata[0]) && edges < 20);
    end
    foreach (parameter_addrs[n]) write_reg(parameter_addrs[n], $urandom(), 0);
    enable = !first_write && $urandom_range(3) == 0;
    write_reg('h004, {29'd0, 2'($urandom()), enable}, 0);
    pulses = ctl_clear_pulses;
    run_cycles = 0;

    // first transfer and the queued write
    if (first_write) begin
      first_addr = rw_addrs[$urandom_range(6)];
      do target = rw_addrs[$urandom_range(6)]; while (target == first_addr);
    end else begin
      first_addr = $urandom_range(1) ? 'h00C : 'h010;
      target = enable ? 'h004 : rw_addrs[$urandom_range(6)];
    end
    if (first_write) data = fresh_data(first_addr, target, first_addr == 'h004);
    else data = fresh_data(target, target, 0);
    old_value = model[first_addr];
    hold_edges = $urandom_range(11, 1);
    if (first_write) access_name = "write";
    else access_name = "read";
    if (offset < 0) moment = "the first address phase";
    else moment = $sformatf("request edge + %0d", offset);
    setting = $sformatf("%s of %s waiting, write of %s queued with hwdata %h, ENABLE %0d",
                        access_name, register_name(first_addr), register_name(target), data, enable);
    setting = $sformatf("%s, clk phase %.2f ns, hresetn %.0f ns after %s, address held %0d edges",
                        setting, phase, delay, moment, hold_edges);

    // handshake idle, clk parked and restarted phase ns after the expected request edge
    while (ack_q) @(posedge hclk);
    repeat (3) @(posedge hclk);
    clk_hold = 1'b1;
    repeat (2) @(posedge hclk);
    fork
      begin
        #(2 * hclk_period + phase - clk_half);
        clk_hold = 1'b0;
      end
    join_none

    // first address phase
    #1;
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 13'(first_addr);
    ahb_hwrite <= first_write;
    ahb_hsize <= 3'd2;
    @(negedge hclk);
    ready = ahb_hreadyout;
    @(posedge hclk);
    #1;
    checks++;
    if (!ready || ahb_hreadyout || ahb_hresp) begin
      $error("first transfer not held in a wait state (%s)", setting);
      errors++;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      repeat (20) @(posedge hclk);
      return;
    end

    // queued address phase, hwdata of the first data phase
    ahb_haddr <= 13'(target);
    ahb_hwrite <= 1'b1;
    ahb_hwdata <= data;
    ended = 0;
    if (offset < 0) begin
      #(delay - 1);
    end else begin
      edges = 0;
      do begin
        queued_edge(ended);
        edges++;
      end while (!req_q && !ended && edges < 20);
      repeat (offset) queued_edge(ended);
      #(delay - 0.1);
    end
    checks++;
    if (ended) begin
      $error("first transfer ended before hresetn (%s)", setting);
      errors++;
    end else if (offset >= 0 && !req_q && edges >= 20) begin
      $error("first transfer raised no request before hresetn (%s)", setting);
      errors++;
    end

    // hresetn over the queued address phase
    wait_over = ahb_hreadyout;
    hresetn <= 1'b0;
    for (int edge_count = 1; edge_count <= 11; edge_count++) begin
      @(posedge hclk);
      #1;
      if (edge_count == hold_edges) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= 13'h1FFF;
        ahb_hwrite <= 1'b0;
        ahb_hwdata <= 32'hX;
      end
    end
    hresetn <= 1'b1;
    queued_cases++;
    if (offset > queued_last_offset) queued_last_offset = offset;
    repeat (10) @(posedge hclk);

    // every register
    foreach (readback_addrs[n]) begin
      int addr;
      addr = readback_addrs[n];
      access(0, 13'(addr), 0, error, rdata);
      expected = (addr == 'h008) ? {19'd0, model_sticky, 7'd0, enable} : expected_read(addr);
      checks++;
      if (error) begin
        $error("read of %s after hresetn answered ERROR (%s)", register_name(addr), setting);
        errors++;
        continue;
      end
      if (first_write && addr == first_addr) begin
        cut_writes++;
        if (rdata === (data & field_mask(addr))) begin
          cut_writes_done++;
        end else if (rdata !== old_value) begin
          $error("write of %h to %s cut by hresetn left %h, old %h (%s)", data,
                 register_name(addr), rdata, old_value, setting);
          errors++;
        end
      end else if (rdata !== expected) begin
        if (addr == target && rdata === (data & field_mask(addr))) begin
          $error("%s reads %h after hresetn, programmed %h, so the queued write took effect (%s)",
                 register_name(addr), rdata, expected, setting);
        end else begin
          $error("%s reads %h after hresetn, expected %h (%s)", register_name(addr), rdata,
                 expected, setting);
        end
        errors++;
      end
      if (addr < 'h008 || addr >= 'h010) model[addr] = rdata;
    end

    checks++;
    if (cfg_gain1 !== model['h010][15:0] || cfg_gain2 !== model['h014][15:0]
        || cfg_bias0 !== model['h020][27:0] || cfg_bias1 !== model['h024][27:0]
        || cfg_thresh0 !== model['h028][27:0] || cfg_thresh1 !== model['h02C][27:0]) begin
      $error("programmed outputs differ from the registers (%s)", setting);
      errors++;
    end

    // engine
    checks++;
    if (enable && (!ctl_run || ctl_clear_pulses != pulses)) begin
      $error("engine stopped after hresetn, ctl_run %0d and %0d clear pulses (%s)", ctl_run,
             ctl_clear_pulses - pulses, setting);
      errors++;
    end else if (!enable && run_cycles > 0) begin
      $error("ctl_run high for %0d clk cycles after hresetn with ENABLE clear (%s)", run_cycles,
             setting);
      errors++;
    end
  endtask

  // TESTS
  int    seed = 1;
  string test = "registers";

  initial begin
    bit error;
    bit completed;
    logic [31:0] rdata;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    model_reset();
    for (int n = 0; n < 1024; n++) weights[n] = $urandom();

    // both resets from a random start state
    #0.5;
    rst_n <= 1'b0;
    hresetn <= 1'b0;
    repeat (3) @(posedge hclk);
    repeat (12) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    @(posedge hclk);
    #1;
    hresetn <= 1'b1;
    repeat (8) @(posedge hclk);

    if (test == "registers") begin
      check_all_registers();
      program_random();
      check_all_registers();
      for (int n = 0; n < 40; n++) begin
        int addr;
        addr = 'h1000 + 4 * $urandom_range(1023);
        write_reg(addr, $urandom(), 0);
        check_read(addr, 0);
      end

      // back-to-back transfers with IDLE and BUSY between them
      for (int n = 0; n < 24; n++) begin
        int addr;
        addr = (n % 3 == 0) ? 'h1000 + 8 * n : parameter_addrs[n % 6];
        requests.push_back('{write: 1, addr: 13'(addr), wdata: 32'(n * 32'h01010101), size: 3'd2,
                             trans: (n % 2 == 0) ? 2'b10 : 2'b11});
        if (n % 5 == 0) requests.push_back('{write: 0, addr: 0, wdata: 0, size: 3'd2, trans: 2'b01});
        if (n % 7 == 0) requests.push_back('{write: 0, addr: 0, wdata: 0, size: 3'd2, trans: 2'b00});
      end
      run_bus();
      foreach (responses[n]) begin
        if (responses[n].error) begin
          $error("back-to-back transfer %0d answered ERROR", n);
          errors++;
        end
      end
      if (responses.size() != 24) begin
        $error("%0d responses to 24 back-to-back transfers", responses.size());
        errors++;
      end
      responses.delete();
      for (int n = 0; n < 24; n++) begin
        int addr;
        addr = (n % 3 == 0) ? 'h1000 + 8 * n : parameter_addrs[n % 6];
        if (addr >= 'h1000) weights_model[(addr - 'h1000) >> 2] = 32'(n * 32'h01010101);
        else model[addr] = 32'(n * 32'h01010101) & field_mask(addr);
      end
      check_all_registers();
      for (int n = 0; n < 24; n += 3) check_read('h1000 + 8 * n, 0);

      // sticky status: set, W1C, and set winning over a clear in the same cycle
      raise_events(5'b10101);
      check_read('h008, 0);
      write_reg('h008, 32'h0000_0500, 0);
      model_sticky &= ~5'b00101;
      check_read('h008, 0);
      raise_events(5'b01010);
      event_on_write = 1;
      event_bits = 5'b00010;
      write_reg('h008, 32'h0000_1F00, 0);
      event_on_write = 0;
      model_sticky = 5'b00010;
      check_read('h008, 0);
      write_reg('h008, 32'hFFFF_FFFF, 0);
      model_sticky = 5'd0;
      check_read('h008, 0);

    end else if (test == "errors") begin
      int bad_addrs [10] = '{'h018, 'h01C, 'h030, 'h03C, 'h040, 'h100, 'h800, 'hFFC, 'h005, 'h1002};
      program_random();
      foreach (bad_addrs[n]) begin
        write_reg(bad_addrs[n], 32'hFFFF_FFFF, 1);
        access(0, 13'(bad_addrs[n]), 0, error, rdata);
        if (!error) begin
          $error("read of unmapped %h answered OKAY", bad_addrs[n]);
          errors++;
        end
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        requests.push_back('{write: 1, addr: 13'h010, wdata: 32'h1234, size: 3'(size), trans: 2'b10});
        requests.push_back('{write: 0, addr: 13'h000, wdata: 0, size: 3'(size), trans: 2'b10});
        run_bus();
        foreach (responses[n]) begin
          if (!responses[n].error) begin
            $error("access of size %0d answered OKAY", size);
            errors++;
          end
        end
        responses.delete();
      end
      write_reg('h000, 32'h0, 1);
      write_reg('h00C, 32'hFF, 1);
      check_all_registers();

      // refused while BUSY
      write_reg('h004, 32'h1, 0);
      foreach (parameter_addrs[n]) write_reg(parameter_addrs[n], $urandom(), 1);
      write_reg('h1000, 32'h1, 1);
      check_read('h1004, 1);
      check_all_registers();
      write_reg('h008, 32'h1F00, 0);
      write_reg('h004, 32'h0, 0);
      repeat (20) @(posedge clk);
      check_read('h008, 0);
      foreach (parameter_addrs[n]) write_reg(parameter_addrs[n], $urandom(), 0);
      write_reg('h1000, 32'hCAFE_F00D, 0);
      check_read('h1000, 0);
      check_all_registers();

    end else if (test == "drain") begin
      int pulses;
      eng_idle <= 1'b0;
      det_empty <= 1'b0;
      write_reg('h004, 32'h1, 0);
      if (!ctl_run) begin
        $error("ctl_run low after ENABLE was set");
        errors++;
      end
      check_read('h008, 0);
      pulses = ctl_clear_pulses;
      write_reg('h004, 32'h0, 0);
      if (ctl_run) begin
        $error("ctl_run still high when the write of ENABLE = 0 completed");
        errors++;
      end
      check_read('h008, 0);
      if (!u_regs.busy) begin
        $error("BUSY low during the drain");
        errors++;
      end
      write_reg('h010, 32'h1111, 1);
      write_reg('h004, 32'h1, 0);
      repeat (30) @(posedge clk);
      eng_idle <= 1'b1;
      repeat (30) @(posedge clk);
      if (ctl_run || ctl_clear_pulses != pulses) begin
        $error("drain ended before the records were out");
        errors++;
      end
      det_empty <= 1'b1;
      repeat (10) @(posedge clk);
      if (ctl_clear_pulses != pulses + 1) begin
        $error("%0d clear pulses at the end of a drain", ctl_clear_pulses - pulses);
        errors++;
      end
      if (!ctl_run) begin
        $error("ENABLE set during the drain did not take effect after it");
        errors++;
      end
      write_reg('h004, 32'h0, 0);
      repeat (10) @(posedge clk);
      if (ctl_clear_pulses != pulses + 2 || ctl_run || u_regs.busy) begin
        $error("an idle drain did not end at once");
        errors++;
      end
      check_read('h008, 0);
      write_reg('h010, 32'h2222, 0);
      check_all_registers();

    end else if (test == "hreset") begin
      // hresetn alone at every offset after a write's address phase, after odd and even counts
      program_random();
      for (int offset = 0; offset <= 12; offset++) begin
        for (int parity = 0; parity < 2; parity++) begin
          logic [31:0] old_value;
          logic [31:0] data;
          int addr;
          addr = parameter_addrs[(offset + parity) % 6];
          for (int n = 0; n <= parity; n++) check_read('h000, 0);
          old_value = model[addr];
          data = $urandom();
          start_write_with_reset(addr, data, offset, 1, 0, error, completed);
          hold_resets(1, 0);
          access(0, 13'(addr), 0, error, rdata, 1);
          if (error) begin
            $error("first access after hresetn answered ERROR");
            errors++;
          end else if (rdata !== old_value && rdata !== (data & field_mask(addr))) begin
            $error("write cut by hresetn at offset %0d left %h (old %h, new %h)", offset, rdata,
                   old_value, data & field_mask(addr));
            errors++;
          end
          model[addr] = rdata;
          check_all_registers();
        end
      end

    end else if (test == "core_reset") begin
      int refused [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      // rst_n alone at every offset, then accesses in each of the first hclk cycles after it
      for (int offset = 0; offset <= 12; offset++) begin
        for (int delay = 0; delay <= 7; delay++) begin
          program_random();
          start_write_with_reset('h020, $urandom(), offset, 0, 1, error, completed);
          if (!completed) begin
            $error("transfer cut by rst_n did not end");
            errors++;
          end
          hold_resets(0, 1);
          model_reset();
          repeat (delay + 1) @(posedge hclk);
          #1;
          access(0, 13'h010, 0, error, rdata, 1);
          if (error) refused[delay]++;
          if (delay >= 6 && error) begin
            $error("read %0d hclk cycles after rst_n answered ERROR", delay);
            errors++;
          end else if (!error && rdata !== 32'h4000) begin
            $error("read after rst_n gave %h", rdata);
            errors++;
          end
          repeat (6) @(posedge hclk);
          check_all_registers();
        end
      end
      $display("ERROR answers by address phase 1 to 8 hclk edges after rst_n rises: %p", refused);

    end else if (test == "both_resets") begin
      // both resets at random offsets and orders, each back to its reset state
      for (int round = 0; round < 40; round++) begin
        int lead;
        program_random();
        write_reg('h004, 32'h1, 0);
        start_write_with_reset('h024, $urandom(), $urandom_range(12), 1, 1, error, completed);
        lead = $urandom_range(8);
        fork
          begin
            repeat (10 + lead) @(posedge hclk);
            @(posedge hclk);
            #1;
            hresetn <= 1'b1;
          end
          begin
            repeat (12 + $urandom_range(8)) @(posedge clk);
            #1;
            rst_n <= 1'b1;
          end
        join
        model_reset();
        repeat (8) @(posedge hclk);
        if (ctl_run) begin
          $error("engine running after both resets");
          errors++;
        end
        check_all_registers();
      end

    end else if (test == "reset_release") begin
      // rst_n swept from 10 ns before to 15 ns after E0 in 0.5 ns steps, at several clk phases
      realtime periods [$] = '{8.333, 7.4, 8.3};
      real     period_arg;
      int      phases = 4;
      int      cases = 0;

      if ($value$plusargs("clk_period=%f", period_arg)) periods = '{period_arg};
      void'($value$plusargs("phases=%d", phases));
      foreach (periods[q]) begin
        for (int p = 0; p < phases; p++) begin
          realtime phase;
          phase = periods[q] * (p + $urandom_range(999) / 1000.0) / phases;
          for (int step = 0; step <= 50; step++) begin
            for (int kind = 0; kind < 6; kind++) begin
              int          addr;
              logic [31:0] data;
              case (kind)
                0: begin
                  addr = 'h014;
                  data = 32'h0000_124F;
                end
                1: begin
                  addr = $urandom_range(1) ? 'h024 : 'h020;
                  data = {4'd0, 28'($urandom_range(32'h0FFF_FFFF, 1))};
                end
                2: begin
                  addr = $urandom_range(1) ? 'h02C : 'h028;
                  data = {4'd0, 28'($urandom_range(32'h07FF_FFFE))};
                end
                3: begin
                  addr = 'h004;
                  data = 32'h3;
                end
                4: begin
                  addr = 'h004;
                  data = 32'h1;
                end
                default: begin
                  addr = 'h004;
                  data = 32'h4;
                end
              endcase
              release_case(periods[q], phase, -10.0 + 0.5 * step, addr, data);
              cases++;
            end
          end
        end
      end

      $display("%0d releases, %0d writes and %0d reads answered ERROR", cases, release_write_errors,
               release_read_errors);

    end else if (test == "hreset_queued") begin
      // clk phases 0 to 8 ns, hresetn 1 to 9 ns into a cycle, every cycle of the wait
      for (int step = 0; step <= 8; step++) begin
        realtime phase;
        phase = step + $urandom_range(333) / 1000.0;
        for (int delay = 1; delay <= 9; delay++) begin
          for (int kind = 0; kind < 2; kind++) begin
            bit wait_over;
            for (int offset = -1; offset <= 20; offset++) begin
              queued_case(phase, delay, offset, kind == 1, wait_over);
              if (wait_over) break;
            end
            if (!wait_over) begin
              $error("first transfer still waiting at offset 20, clk phase %.2f ns", phase);
              errors++;
            end
          end
        end
      end
      $display("%0d cases at offsets -1 to %0d, %0d of %0d cut writes took effect", queued_cases,
               queued_last_offset, cut_writes_done, cut_writes);

    end else begin
      $error("unknown test %s", test);
      errors++;
    end

    repeat (10) @(posedge hclk);
    $display("%s: %0d checks, %0d weight accesses, %0d clear pulses", test, checks, weight_accesses,
             ctl_clear_pulses);
    if (errors == 0 && checks > 0) begin
      $display("TEST PASS");
    end else if (errors == 0) begin
      $display("TEST FAIL (no checks ran)");
    end else begin
      $display("TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $error("watchdog");
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
