Runs
====

One row per run that decided something; the records beside this table give
the paths, the cause and the fix. Slack figures are at the slow corner for
setup and the fast corner for hold, in ns, with 5% OCV and the specification's
uncertainty. Overflow is in global-route tracks (an estimate before routing).

===== ================================ ========= ============ ======= ====== ========= ======== ===== =========================
Run   What                             RTL       Stage        WNS     TNS    Hold WNS  Overflow DRC   Size
===== ================================ ========= ============ ======= ====== ========= ======== ===== =========================
R01   first synthesis, five columns    1fde77f   synthesis    --      --     --        --       --    47,166 cells
R02   first placement, four columns    1808a64   placement    0.00    0.00   -0.60 (1) 37,925   --    52.7% utilization
R03   smaller resampler, normalizer    d27f708   synthesis    --      --     --        --       --    32,401 cells (29,863 logic)
R04   routed, full sign-off            8c986b2   GDS          +0.541  0.00   +0.026    0        open  54% utilization, 35.4 mW
R04b  scan_out buffered                8c986b2   GDS          +0.112  0.00   -0.006    0        --    electrical passes
R05   hold repaired after routing      8c986b2   GDS          +0.112  0.00   +0.088    0        0 (2) 53.8% utilization, 35.5 mW
R06a  register file fenced (3)         7582165   routed       -0.834  --     +0.051    (4)      --    rejected
R06   corner timing, outline frozen    7582165   GDS          +0.472  0.00   +0.064    0        0 (2) 53.8% utilization, 35.5 mW
1.0   release, twelve bench runs       7582165   GDS          +0.472  0.00   +0.064    0        0 (2) same figures as R06
R07a  band B attempts a to n (5)       7582165   tree, routed (5)     --     (5)       (6)      --    rejected
R07k  band B, columns at 0.50          7582165   GDS          +0.436  0.00   +0.027    0        0 (2) crossings fail, 35.49 mW
R07   band B by the data flow          7582165   GDS          +0.458  0.00   +0.072    0        0 (2) 53.9% utilization, 35.46 mW
1.1   release, band B                  7582165   GDS          +0.458  0.00   +0.072    0        0 (2) same figures as R07
R08a  resampler region, channel (7)    7582165   global route +0.49   0.00   --        165 (8)  --    rejected: first route
R08b  resampler region, west (7)       7582165   global route +0.66   0.00   --        207 (8)  --    rejected: first route
R08c  ten clock gates, no region (9)   e567bd3   GDS          +0.370  0.00   +0.071    0        --    26.41 mW, first route 44,198
R08d  weight read gated, band B (9)    b810c33   GDS          +0.395  0.00   +0.075    0        --    first route 45,458
R08e  per-scale registers, band B (10) dbd708c   global route --      --     --        407 (8)  --    first route 42,240
R08f  resampler at the channel         dbd708c   GDS          +0.496  0.00   +0.054    0        0 (2) 25.84 mW; fails, see (11)
R08   clock gates, release 1.2 layout  dbd708c   GDS          +0.466  0.00   +0.072    0        0 (2) 54.4% utilization, 26.07 mW
1.2   release, clock gates             dbd708c   GDS          +0.466  0.00   +0.072    0        0 (2) same figures as R08
R09a  five clock gates out (12)        f6bbc5f   bench        --      --     --        --       --    bench +0.9% and +5.5%
R09b  spare clusters, first places     fbeef0a   GDS (13)     +0.372  0.00   +0.069    0        --    rejected: weight SRAM read
R09c  clusters off the pin fronts      fbeef0a   GDS          +0.397  0.00   --        0        --    under +0.40 ns (14)
R09d  setup margin 0.2 in the repairs  fbeef0a   GDS          +0.629  0.00   --        0        --    kept (14)
R09e  SRAM view without A_DOUT limit   f6bbc5f   GDS          +0.588  0.00   --        0        --    electrical fails (14)
R09f  SRAM view limit 0.064 pF         f6bbc5f   GDS          +0.695  0.00   +0.043    0        0 (2) 28.71 mW; gatesim fails
R09g  AHB request fix, skew 0.25       58392e5   GDS (13)     +0.509  0.00   +0.065    0        --    clock spread 0.404 ns
R09   spare cells, base of release 1.3 58392e5   GDS          +0.727  0.00   +0.082    0        0 (2) 54.5% utilization, 29.23 mW
R10   template-off change in metal     eco/      GDS          +0.727  0.00   +0.082    0        0 (2) 29.23 mW, 9 spares used
1.3   release, spares and the change   58392e5   GDS          +0.727  0.00   +0.082    0        0 (2) same figures as R09, R10
R10a  density rules on R10 (15)        eco/      DRC          --      --     --        --       86    fails without fill
R11a  flow of 1.3 at 7.407 ns (16)     106cf97   GDS          +0.098  0.00   +0.059    0        --    first route 30,274; SRAM reads
R11b  SRAMs 0.3 ns ahead (16)          106cf97   GDS          +0.290  0.00   +0.060    0        --    first route 31,227; kept
R11c  skew bounds 0.12, 0.18 (17)      106cf97   GDS          --      --     --        0        --    spread 0.440, 0.229 ns
R11d  tree evened to the bound (17)    106cf97   GDS          --      --     --        0        --    spread 0.452, 0.356; dropped
R11e  tree of buf_4 to buf_16 (17)     106cf97   GDS          +0.254  0.00   +0.071    0        --    spread 0.214 to 0.283; kept
R11f  full sign-off, every buffer      106cf97   GDS          +0.290  0.00   +0.060    0        0 (2) both grades pass, 32.30 mW
R11   base of release 1.4 (18)         106cf97   GDS          +0.233  0.00   +0.056    0        0 (2) 54.6%, 33.82 and 30.16 mW
1.4   release, two grades (18)         106cf97   GDS          +0.233  0.00   +0.056    0        0 (2) same figures as R11
R11g  density rules on R11 (15)        106cf97   DRC          --      --     --        --       88    fails without fill
1.4r  release 1.4 rebuilt (19)         106cf97   GDS          +0.233  0.00   +0.056    0        0 (2) same figures as R11
R12a  compact, least change (20)       106cf97   global route +0.193  0.00   --        12       --    first route 38,046; 60.0% start
R12b  compact, 20 um pin halo (21)     106cf97   GDS          +0.432  0.00   +0.001    0        0 (2) 29.15 mW; reset and hold thin
R12c  compact, density 0.60 (20)       106cf97   global route --      --     --        --       --    first route 35,043; rejected
R12d  synchronizer at rst_n (21)       106cf97   GDS          +1.009  0.00   +0.047    0        0 (2) 64.1%, 29.73 mW; kept
R12   compact derivative (21)          106cf97   GDS          +1.009  0.00   +0.047    0        0 (2) 2,868,098 um2, 29.73 mW
1.5   release, three configs (22)      106cf97   GDS          +1.009  0.00   +0.047    0        0 (2) same figures as R11 and R12
R12g  density rules on R12 (15)        106cf97   DRC          --      --     --        --       44    fails without fill
R13   main layout, 1.6 RTL (23)        db33808   GDS          +1.123  0.00   +0.064    0        0 (2) 54.7%, 30.36 and 34.05 mW
R14a  compact, skew bound 0.15 (24)    db33808   GDS          --      --     --        0        --    spread 0.310 ns; rejected
R14   compact, skew bound 0.12 (25)    db33808   GDS          +0.958  0.00   +0.038    0        0 (2) 63.8%, 30.62 mW
1.6   release, three configs (26)      db33808   GDS          +1.123  0.00   +0.064    0        0 (2) same figures as R13 and R14
R13g  density rules on R13 (15)        db33808   DRC          --      --     --        --       86    fails without fill
R14g  density rules on R14 (15)        db33808   DRC          --      --     --        --       41    fails without fill
===== ================================ ========= ============ ======= ====== ========= ======== ===== =========================

(1) Before the clock tree, with ideal clocks; left to hold repair after it.
(2) The kit's main deck. The extra rules are left out, as at a release; see the record.
(3) Flow figures of the routed repair on the corner timing; the run was not signed off.
(4) The first global route overflowed by 33,564 tracks, against 17,928 without the fence.
(5) Flow figures of each attempt, in ``r07_band_b.rst``; the read ports kept 0.676 to 1.974 ns in the flow.
(6) First global route 24,854 to 39,045 tracks; every routed attempt ended with 0 overflow.
(7) Resampler held in band A for global placement. Flow figures at the global route, where 1.1 reads +0.31 ns (``r08a_resampler.rst``).
(8) After the global route's last round, against 30 for release 1.1. The first routes overflowed by 41,934 and 49,780 tracks against 28,785.
(9) Flow figures of the routed repair; R08c's power is from a sign-off power check of its layout.
(10) Band B region of R08d, with the bank registers declared per scale; stopped at the global route.
(11) Sign-off figures; the run failed the design check (13 bench runs) and the port buffer check (``scan_in[3]``), see the record.
(12) Bench CPU time against release 1.1's, two sets of three passes; estimate 28.04 mW, no layout run.
(13) Flow figures of the routed repair; the layout was not signed off.
(14) Sign-off timing only (``--only timing``); the full sign-off of R09f found the rest.
(15) The kit's density rules alone, by ``make density`` on the layout of the release run; only density rules fail (``r10a_density.rst``).
(16) Sign-off timing checks only (``--only``), at 135 MHz; 120 MHz in ``r11_base_135.rst``. Six flow threads.
(17) Flow figures of the routed repair at 135 MHz under a bound of 0.15 ns, and the routed clock spread at each bound; four flow threads.
(18) Slack at 135 MHz; at 120 MHz setup is +1.131 ns. Records in ``r11_base_135.rst`` and ``release_1_4.rst``.
(19) ``make release`` at ``c6cd372`` with that commit's locked files, in a folder of its own (``release_1_4_rebuild.rst``).
(20) Flow figures at the global route at 135 MHz, where the flow closes; the compact layout at six flow threads (``r12_compact.rst``).
(21) Sign-off figures of ``hog_compact`` at 120 MHz; R12b and R12d passed all checks but the record, which had no row yet.
(22) ``hog_compact``'s figures; ``hog`` and ``hog_135`` as R11. Records in ``r12_compact.rst`` and ``release_1_5.rst``.
(23) Slack at 120 MHz; at 135 MHz setup is +0.280 ns. Record in ``r13_reset_release.rst``.
(24) Clock spread of ``make report-cts`` at the slow corner over its 0.3 ns; the layout was not signed off.
(25) Sign-off figures of ``hog_compact`` at 120 MHz. Record in ``r13_reset_release.rst``.
(26) ``hog``'s figures; ``hog_135`` and ``hog_compact`` as R13 and R14. Record in ``release_1_6.rst``.

From R06 on, the RTL column gives the RTL's last change; its assertions changed at ``7582165`` with the synthesized
netlist unchanged from ``8c986b2``.
