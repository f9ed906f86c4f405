R08: clock gates on the registers that hold
===========================================

Release 1.1 (run R07) used 35.456 mW on the workload, 0.044 mW under the
35.5 mW bar. R08 is release 1.2's layout: the same function with eleven new
clock gates, chosen from a measurement of R07 by register group, and a
floorplan that holds the resampler at the central channel for global
placement. The specification's power section gives the rule and the groups.

Measurement
-----------

``make power-groups`` on R07 traced each of the 6,003 flops' clocks through
the netlist. 2,678 sat behind a gate (the register file, the normalizer's
lanes and the columns' result registers) and 3,325 had none. Fitted over
every flop, a ``sg13g2_sdfrbpq_1`` takes 17.8 fJ per clock edge, so each
ungated flop spent 4.3 uW on its clock pin whether it loaded or not. The
flops' clock pins took 16.5 mW, the clock buffers 4.0 mW and the clock nets
4.8 mW. An RTL run of the workload that writes every signal's activity gave
each candidate enable's share of cycles::

  u_feature_plane.g_scale[2].u_bank_gate  210 flops  activity  enable share 0.0644  ...  =  1.307 mW
  u_regs.u_access_gate                    177 flops  enable    enable share 0.0006  ...  =  1.129 mW
  u_resampler.u_cell_gate                 353 flops  activity  enable share 0.1894  ...  =  1.856 mW
  estimate with the selected gates 25.841 mW (saving 9.615 mW)

Attempts
--------

=========== ================================================ ============== ========= ===========
Run         Change                                           First route    Setup     Power
                                                             (tracks)       (flow)    (mW)
=========== ================================================ ============== ========= ===========
R07         release 1.1                                      28,785         +0.420    35.456
R08c        ten gates, no resampler region                   44,198         +0.370    26.412
R08d        and the weight read register gated, resampler    45,458         +0.395    --
            held in band B west of the weight SRAM
R08e        bank registers per scale, resampler in band B    42,240         --        --
R08f        the same, resampler at the central channel       37,459         +0.489    25.843
R08         and scan port buffers kept, skew bound 0.25 ns   37,828         +0.477    26.069
=========== ================================================ ============== ========= ===========

R08c, the first gated layout, read 26.412 mW at sign-off against an
estimate of 26.20 mW for its ten gates. Its worst setup endpoint was the
weight SRAM's read register (``fetched``), at +0.370 ns in the flow. A gate
on that register, opened in the cycle after each read, adds the gate's delay
to the time that the macro's clock to output leaves, and saves 0.36 mW.

The first global route overflowed by 44,198 tracks against R07's 28,785. The
placer had moved the resampler into band A east, and its write data to scale
2 crossed the bank stacks. Held in band B where R07's placement had it (R08d,
R08e), it read scale 0's data across the stacks instead, and nets between
bands A and B rose from 171 (R07) to 238, 132 of them from the feature
plane's response multiplexers to the resampler. At the central channel, in
band A under the scale-0 pin edges (R08f), only the scale-2 writes cross, and
the first route dropped to 37,459 tracks. The router cleared every
attempt's overflow. No arrangement came down to R07's figure, so that target
stays open.

Three sign-off runs of R08f found the following:

- The mutant prover could not model the design, because the bank register
  arrays, written under three gated clocks, read as multi-clock memories.
  The registers are now declared per scale in the gate's generate block.
- A mutant that holds bit 6 of the detection threshold at 0 survived every
  run, because no case had a window score within 64 of a threshold with that
  bit set. The threshold run now reads case ``oct2_above``, whose thresholds
  sit one above a window's score. A thirteenth run was refused by the
  design check (at most twelve runs).
- The repair after the clock tree removed the input buffer of scan chain 3,
  and the port buffer check failed on ``scan_in[3]``. The scan port buffers
  are now kept from removal.
- Under the 0.3 ns skew bound the clk registers spread over 0.310 ns once
  routed, and the project's clock tree report failed. The bound is now
  0.25 ns, which left 0.223 ns.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at ``123572c``,
beside the locked limits, ended in 39 minutes with::

  PASS  slack        42 of 42 items passed, 367 s
  PASS  mutants      2 of 2 items passed, 922 s
  PASS  power        4 of 4 items passed
  PASS  drc          3 of 3 items passed, 1350 s
  SIGNOFF PASS hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power check read 26.069 mW, 0.23 mW above the estimate of 25.84 mW. The
register file (+0.17 mW against R07) and the repair buffers (+0.07 mW) moved
with the new placement, which the estimate holds at R07's.

======================================== =============== ===============
Figure                                   R07             R08
======================================== =============== ===============
Power on the workload                    35.456 mW       26.069 mW
Sequential                               20.639 mW       13.647 mW
Clock tree                               8.982 mW        6.291 mW
Combinational                            5.167 mW        5.486 mW
SRAM macros                              0.668 mW        0.645 mW
Feature plane                            4.027 mW        1.689 mW
Resampler                                2.703 mW        1.043 mW
Weight memory                            2.274 mW        1.752 mW
Sequencer                                1.838 mW        1.550 mW
Registers                                1.025 mW        0.107 mW
Input                                    0.835 mW        0.282 mW
Detect                                   0.409 mW        0.013 mW
AHB slave                                0.368 mW        0.042 mW
Register file                            4.011 mW        4.184 mW
Normalizer                               3.568 mW        3.658 mW
Columns                                  5.003 mW        4.998 mW
Clock gates                              14              25
Gated flops                              2,678 (44.6%)   4,335 (72.2%)
Worst setup, slow corner                 +0.458 ns       +0.466 ns
Worst hold, fast corner                  +0.072 ns       +0.072 ns
Read ports, setup slow (flow)            +1.233 to       +1.662 to
                                         +1.440 ns       +2.019 ns
Read ports, hold fast (flow)             +0.404 to       +0.371 to
                                         +0.452 ns       +0.470 ns
First global route                       28,785 tracks   37,828 tracks
Final route                              0 overflow      0 overflow
Routed utilization                       53.9%           54.4%
Logic cells (with buffers and ties)      29,856 (32,394) 29,688 (32,252)
Placed cells                             39,547          40,922
clk latency, slow (sign-off)             1.470 ns        2.013 ns
======================================== =============== ===============

The gated flops by unit are the feature plane 630 of 829, the resampler 353
of 488, the registers 177 of 196, the input 136 of 192, the weight memory
139 of 271, detect 88 of 88, the AHB slave 76 of 85 and the sequencer 58 of
390, besides the register file, the normalizer and the columns' result
registers as before.

Not checked or still open: the kit's extra DRC rules and density, as in
R07; the first global route above R07's figure; the bench's CPU time,
11.8% and 13.5% over release 1.1's in two sets of passes (``make bench-time``).
