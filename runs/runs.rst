==========================================
Runs
==========================================

Each run of the flow that decided something is listed in the next table,
with its record. Slack is the worst of the mode SDCs at the slow corner,
setup first. Area is the placed utilization of the core, SRAMs and taps
included.

===== ============================= ========== ============ ======== ========== ========== ====== ============
Run   Content                       Stage      WNS          TNS      Hold       Overflow   DRC    Area
===== ============================= ========== ============ ======== ========== ========== ====== ============
R01   Cell count at depths 6 to 8   synthesis  not timed    --       --         --         --     56,882 to
                                                                                                  62,896 cells
R02   Trial at depth 8              placement  +2.34 ns     0        not timed  not routed --     48.3%
R03   CI on a clean clone           global     not timed    --       --         --         --     47.3%
                                    placement
R04   Placement at depth 6          placement  +2.06 ns     0        +0.10 ns   not routed --     48.1%
                                                                     (ideal)
R05   Mutants and coverage          RTL        --           --       --         --         --     --
R06   Logic checks, gate level      placement  --           --       --         --         --     --
R07   First clock tree              CTS        not read     --       -0.461 ns  not routed --     --
R08   Central channel 150 to 400 µm global      --           --       --         3,292      --     --
                                    route                                        to 178
                                    probe
R09   Placement at 400 µm, first    global     +0.741 ns    0        +0.060 ns  40         --     47%
      route attempt                 route      (CTS)                 (CTS)      (stopped)
R10   Second clock tree             CTS        not read     --       +0.050 ns  not routed --     --
                                                                     (flow)
R11   First routed layouts          GDS        -0.400 ns    --       -0.130 ns  0          --     --
                                                                                 (DRT)
R12   Third clock tree attempt      CTS        not read     --       +0.050 ns  not routed --     --
                                                                     (flow)
R13   make signoff, empty build     GDS,       -0.245 ns    -0.319   -0.456 ns  0          0      50.1%
                                    sign-off
R14a  Controller by clk_evt, clk1   CTS        not read     --       not read   not routed --     --
      tap (tree only)
R14b  ECO trial on the R13 layout   ECO        -0.121 ns    --       -0.028 ns  --         0      --
                                                (flow)                (flow)
R14   make signoff, empty build     GDS,       +1.469 ns    0        +0.027 ns  0          0      50.4%
                                    sign-off
R15   Second ECO on the R14 layout  GDS,       +0.344 ns    --       +0.017 ns  --         0      --
                                    sign-off   (flow)                (flow)
R16a  Fourth insertion attempt:     CTS        not read     --       not read   not routed --     --
      line balance after the lift
      (tree only)
R16   make signoff, empty build:    global     not read     --       not read   7,781      --     --
      pins in the middle gap        route      (stopped)
R17   As R16, output registers      CTS        not read     --       not read   not routed --     --
      moved without their logic     (stopped)
R18   make signoff, empty build:    detailed   +0.041 ns    --       +0.050 ns  0          --     --
      output registers left to the  route      (flow)                (flow, ff)
      placer                        (lost)
R19   make signoff, empty build at  GDS,       +0.973 ns    0        +0.028 ns  0          0      50.4%
      e0b893e (run of record)       sign-off
R20   Unit balance with moved pins  placement  --           --       --         --         --     --
                                    (stopped)
R20t  Unit balance by cell sizes    GDS,       +0.751 ns    --       -0.184 ns  --         --     --
      on the R19 layout             sign-off
R21a  Tree fixes: delay groups      CTS        not read     --       not read   not routed --     --
      within 100 µm, clk_evt
      sequencer buffer
R21b  SRAM input drivers sized up   GDS,       +0.945 ns    --       +0.028 ns  --         0      --
      on the R19 layout             sign-off
R21c  As R21b, with the repair's    GDS,       +0.946 ns    --       +0.028 ns  --         0      --
      SRAM drivers sized too        sign-off
R22   make signoff, empty build at  GDS,       +0.879 ns    0        -0.441 ns  0          0      50.5%
      517635e                       sign-off                         (shift)
R23a  Far clock loads buffered      global     +1.848 ns    --       +0.050 ns  0          --     --
      (tree and global route)       route      (flow)                (flow, ff)
R24a  Tree stage and global route   global     not read     --       not read   0          --     --
      of 785621b; clock trim        route
      (R24t) on R22's layout
R24   make signoff, empty build at  GDS,       +0.931 ns    0        +0.019 ns  0          0      50.6%
      44b4430 (run of record)       sign-off
R25a  clk_shift on a line of        global     not read     --       not read   0          --     --
      repeaters 200 µm apart        route
R25   make signoff, empty build at  GDS,       +0.787 ns    0        +0.020 ns  0          0      50.6%
      0d96006 (run of record)       sign-off
R25f  SRAM output buffers in the    GDS,       +0.762 ns    --       +0.019 ns  --         0      --
      ECO stage, on R25's layout    sign-off
R25t  Unit trim on extracted        ECO route  -0.457 ns    --       -0.782 ns  --         --     --
      delays, on R24's layout                  (flow)                (flow)
R26   make signoff, empty build at  GDS,       +0.802 ns    0        +0.016 ns  0          0      50.6%
      4addfc1 (run of record)       sign-off
R26e  Two-round ECO clock balance   GDS,       +0.793 ns    0        +0.014 ns  --         0      50.6%
      on R26's layout               sign-off
R26h  As R26e, head registers       GDS,       +0.721 ns    0        +0.018 ns  --         0      50.6%
      aimed at the window           sign-off
R26i  As R26h, clk_core units       GDS,       +0.718 ns    0        +0.016 ns  --         0      50.6%
      aimed 0.1 ns inside window    sign-off
R26j  As R26i, clk1 pads may take   GDS,       +0.753 ns    0        +0.014 ns  --         0      50.6%
      delay cells                   sign-off
R29   make signoff, empty build at  ECO route  not read     --       not read   0          --     --
      20d2f94; stopped in the ECO
      stage by the session's end
R29t  ECO stage of 8d33e33 on R29's GDS,       +0.640 ns    0        +0.016 ns  --         0      50.6%
      routed layout (4 threads)     sign-off
R30   make signoff, empty build at  GDS,       +0.640 ns    0        +0.016 ns  0          0      50.6%
      8d33e33 (run of record,       sign-off
      SIGNOFF PASS)
R31   make signoff, empty build at  GDS,       +0.660 ns    0        +0.013 ns  0          0      --
      35dc1a2 on another machine    sign-off
      (clk_core skew 0.705 ns)
R31a  Tree stage of 35dc1a2 on      CTS        not read     --       not read   not routed --     --
      R30's placed layout, 11
      threads: R31's tree
R31b  As R31a, 4 threads: R30's     CTS        not read     --       not read   not routed --     --
      tree
R31c  As R31a, 15 threads: R30's    CTS        not read     --       not read   not routed --     --
      tree
R31d  Tree stage of 0f108b5, 11     CTS        not read     --       not read   not routed --     --
      threads
R31e  As R31d (11 threads): the     CTS        not read     --       not read   not routed --     --
      same database
R31f  As R31d, 8 threads: the same  CTS        not read     --       not read   not routed --     --
      database
R31g  Route stage of 0f108b5 on     GDS,       +0.716 ns    0        +0.004 ns  0          0      50.6%
      R31a's tree (R31's)           sign-off
R32   make signoff, empty build at  GDS,       +0.865 ns    0        +0.009 ns  0          0      50.6%
      0f108b5 (run of record,       sign-off
      SIGNOFF PASS)
R33   make signoff, empty build at  GDS,       +0.865 ns    0        +0.009 ns  0          0      50.6%
      0f108b5, 8 threads: R32's     sign-off
      layout
R34   Base tree stage of d0c28e9 on CTS        not read     --       not read   not routed --     --
      R32's placement: R32's
      database byte for byte
R34a  Tap tree (variant taptree),   CTS        not read     --       not read   not routed --     --
      67 trunk lines                (harness)
R34b  Tap tree with branch          CTS        not read     --       not read   not routed --     --
      drivers, 19 trunk lines       (harness)
R34c  Tap tree, larger taps,        CTS        not read     --       not read   not routed --     --
      8 trunk lines                 (harness)
R34d  As R34b, u_occ_core moved to  CTS        not read     --       not read   not routed --     --
      the middle of the die         (harness)
R34e  Tap tree without branch       CTS        not read     --       not read   not routed --     --
      drivers, 67 lines, mux2_8     (harness)
R35   make signoff, empty build at  GDS,       +0.865 ns    0        +0.009 ns  0          0      50.6%
      597d793 (flow of 0f108b5) on  sign-off
      another processor: R32's
      layout
R36   make signoff of the repaired  GDS,       +0.820 ns    0        +0.022 ns  0          0      51.1%
      RTL (route stage at fc6d7dd;  sign-off
      first route stage stopped
      with GRT-0232): SIGNOFF FAIL
      on 6 slew pins and a crossing
      entry
R37   Slew ECO stage (2317895) on   GDS,       +0.820 ns    0        +0.022 ns  0          0      51.1%
      R36's routed layout: six      sign-off
      repeaters, SIGNOFF PASS
R39   make signoff, empty build at  GDS,       +1.510 ns    0        +0.019 ns  0          0      50.8%
      013aae9 (pulse number         sign-off
      repair); first sign-off FAIL
      on 8 slew pins, slew ECO
      stage again at 6df801d:
      SIGNOFF PASS
R24s  Synthesis with ABC in both    synthesis  not timed    --       --         --         --     49,975 cells
      passes (SYNTH_ARGS empty)                                                                   (56,890 with
                                                                                                  -noabc)
===== ============================= ========== ============ ======== ========== ========== ====== ============

The records are titled by run number (for example "R04: placement at
depth 6") and lie beside this table.
