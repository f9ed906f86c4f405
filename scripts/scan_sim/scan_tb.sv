// Shifts a marker and a random pattern through every scan chain of the netlist and compares what leaves it.
`timescale 1ns / 10ps

module scan_tb;
  localparam int CHAINS = 4;
  localparam real PERIOD = 40.0;

  // PORTS
  `include "ports.svh"

  logic shift_clock = 1'b0;
  int flops;
  int bound;
  int lengths[CHAINS];
  int errors = 0;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  initial begin
    string delays;
    if (!$value$plusargs("sdf=%s", delays)) begin
      $fatal(1, "no +sdf given");
    end
    $sdf_annotate(delays, u_hog);
  end

  assign clk = shift_clock;
  assign hclk = shift_clock;

  // One cycle: sample the outputs before the falling edge, then drive the inputs for the next rising edge.
  task automatic cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    @(negedge shift_clock);
    seen = scan_out;
    scan_in = bits;
  endtask

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] pattern[$];
    int total;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "no +flops given");
    end
    bound = flops / CHAINS + 64;

    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_in = '0;

    // FLUSH
    for (int step = 0; step < bound; step++) begin
      cycle('0, seen);
    end
    if (scan_out !== '0) begin
      $error("scan_out is %b after %0d cycles of zeros", scan_out, bound);
      errors++;
    end

    // LENGTHS
    foreach (lengths[chain]) begin
      lengths[chain] = -1;
    end
    cycle('1, seen);
    for (int step = 0; step <= bound; step++) begin
      cycle('0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (seen[chain] === 1'b1 && lengths[chain] < 0) begin
          lengths[chain] = step + 1;
        end else if (seen[chain] !== 1'b0 && seen[chain] !== 1'b1) begin
          $error("scan_out[%0d] is %b at step %0d of the marker", chain, seen[chain], step);
          errors++;
        end
      end
    end
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops", chain, lengths[chain]);
      if (lengths[chain] <= 0) begin
        $error("chain %0d passed no marker within %0d cycles", chain, bound);
        errors++;
      end
      total += lengths[chain];
    end
    if (total != flops) begin
      $error("chains hold %0d flops, the netlist %0d", total, flops);
      errors++;
    end

    // RANDOM PATTERN
    for (int step = 0; step < 2 * bound; step++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'($urandom);
      cycle(bits, seen);
      pattern.push_back(bits);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int launched;
        launched = step - lengths[chain];
        if (lengths[chain] > 0 && launched >= 0 && seen[chain] !== pattern[launched][chain]) begin
          if (errors < 20) begin
            $error("chain %0d: bit %0d left as %b, entered as %b", chain, launched, seen[chain],
                   pattern[launched][chain]);
          end
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("scan shift passed: %0d flops in %0d chains", flops, CHAINS);
    end else begin
      $error("scan shift failed with %0d errors", errors);
    end
    $finish;
  end
endmodule
