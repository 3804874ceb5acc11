==============
Bank run table
==============

Each run of the bank partition that decided something is listed below,
with its record. Setup is at the slow corner in ``func`` mode and hold at
the fast corner. All timing rests on the macros' typical view and is an
estimate. A dash marks a figure that the stage does not produce.

===  ===================  ===========  =========  ========  ========  ========  ======  ===============================  ======================
Run  Stage reached        Cells        WNS (ps)   TNS (ps)  Hold      Overflow  DRC     Area                             Record
===  ===================  ===========  =========  ========  ========  ========  ======  ===============================  ======================
1    synthesis            9,832        --         --        --        --        --      1,358 um2 cells, 4 macros        bank_synth_1.rst
2    global placement     --           --         --        --        --        --      --                               bank_ci_1.rst
3    placement            10,241       +52.6      0.0       -9.6      0.10      --      11,325 um2 core, 51.7%           bank_place_1.rst
4    clock tree           16,267       +7.7       0.0       -7.3      --        --      2,150 um2 cells                  bank_cts_1.rst
5    synthesis, 2 to 8    7,704 to     --         --        --        --        --      1,058 to 2,060 um2 cells         bank_queue_depth.rst
                          14,240
6    plan check           --           --         --        --        --        --      --                               bank_plan_check.rst
7    placement, depth 8   14,210       +21.7      0.0       -8.7      0.099     --      13,009 um2 core, 51.2%           bank_place_2.rst
8    clock tree, stopped  --           -59.4      --        -60.8     --        --      --                               bank_cts_2.rst
9    clock tree           17,368       +9.0       0.0       +9.9      --        --      2,681 um2 cells                  bank_cts_2.rst
10   detailed route,      17,322       +0.9       0.0       +8.9      0         open    --                               bank_route_1.rst
     stopped
11   detailed route,      17,150       +20.7      0.0       +5.8      0         100     --                               bank_route_1.rst
     stopped
12   GDS                  17,451       +41.6      0.0       +6.2      0         0       13,047 um2 core, 53.3%           bank_route_1.rst
13   sign-off             17,451       +41.6      0.0       +7.0      --        0       2,689 um2 cells                  bank_signoff_1.rst
14   GDS, sign-off        17,411       +40.9      0.0       +6.5      0         0       2,685 um2 cells                  bank_signoff_1.rst
15   GDS, sign-off        17,535       +35.9      0.0       +7.3      0         0       2,696 um2 cells, SIGNOFF PASS    bank_signoff_1.rst
16   sign-off             17,535       +35.9      0.0       +7.3      --        0       2,696 um2 cells, SIGNOFF PASS    bank_signoff_1.rst
17   GDS, sign-off        17,435       +27.6      0.0       +7.0      0         0       12,815 um2 core, 51.96% placed   bank_place_3.rst
                                                                                         SIGNOFF PASS
18   GDS, sign-off        17,411       +18.9      0.0       +6.3      0         0       interleaved request pins,        bank_place_3.rst
                                                                                         SIGNOFF PASS
R1   GDS, sign-off        17,411       +18.9      0.0       +6.3      0         0       ``make signoff`` from an empty   top_route_6.rst
                                                                                         build, SIGNOFF PASS
R3   GDS, sign-off        17,411       +18.9      0.0       +6.3      0         0       ``make signoff`` from an empty   top_route_8.rst
                                                                                         build, SIGNOFF PASS
19   GDS, sign-off        --           +16.7      0.0       -9.0      0         0       65.394 x 207.36 um die, 52.03%   bank_place_4.rst
                                                                                         placed, SIGNOFF FAIL
20   GDS, sign-off        --           +13.2      0.0       +11.3     0         0       scan input buffers, 15 ps hold   bank_place_4.rst
                                                                                         margin at global route
20   sign-off             --           +13.2      0.0       +11.3     --        0       run 20 again at ``b8c84db``,     top_route_11.rst
                                                                                         SIGNOFF PASS
21   GDS, sign-off        --           -24.6      -114.9    --        0         0       acknowledge rule, SIGNOFF FAIL   top_route_12.rst
                                                                                         on setup
21   swap, sign-off       --           +23.9      0.0       +8.1      --        0       32 cells to SLVT on the routed   top_route_12.rst
                                                                                         bank, SIGNOFF PASS
22   GDS, swap, sign-off  --           +23.9      0.0       +8.1      0         0       run 21 rebuilt from an empty     top_route_13.rst
                                                                                         build at ``4c94109``, SIGNOFF
                                                                                         PASS
23   GDS, swap            --           --         --        +8.1      0         0       run 22 rebuilt at ``133227e``;   metal_space_1.rst
                                                                                         5,053 M1 tip gaps (own check)
24   GDS, swap, sign-off  --           +25.3      0.0       +9.9      0         0       vias within the M1 pins; no      metal_space_1.rst
                                                                                         spacing gap, SIGNOFF PASS
25   GDS, swap, sign-off  --           +25.3      0.0       +9.9      0         0       run 24 rebuilt from an empty     top_route_15.rst
                                                                                         build; no spacing gap, SIGNOFF
                                                                                         PASS
===  ===================  ===========  =========  ========  ========  ========  ======  ===============================  ======================

Cells count standard cells without taps, and the macros at synthesis. The
overflow of run 3 is the global placer's final overflow, since no routing
has been run.

The top level's runs are listed below, with the same columns. Its timing
is on the bank's Liberty model and the MA macros' typical view, and is an
estimate: before the tree up to run 3, and on placement parasitics with
the built tree from run 4. For runs that were stopped during the tree's
repair, WNS is before repair. The overflow is the global placer's up to
run 3 and in runs 10 and 11, and the global router's total after its
first routing in runs 7, 14 and 15 to 19. R1 and R3 are release runs,
built by ``make signoff`` from an empty build folder at one commit; R2
resumed R1's build. E1 is the first ECO round, on R2's routed top. Run 26a is the first
placement of run 26, before the repair margins, and runs 26 and 27 are on
the 1:4 outline. The
sign-off rows give sign-off's figures on extracted parasitics.

===  ===================  ===========  =========  ========  ========  ========  ======  ===============================  ======================
Run  Stage reached        Cells        WNS (ps)   TNS (ps)  Hold      Overflow  DRC     Area                             Record
===  ===================  ===========  =========  ========  ========  ========  ======  ===============================  ======================
1    synthesis            38,189       --         --        --        --        --      5,381.5 um2 spine cells          top_synth_1.rst
2    placement            43,269       -62.1      -10,860   -5.9      0.10      --      214.8 x 798.1 um die, 75.4%      top_place_1.rst
3    placement            43,248       -141.5     -27,585   -8.7      0.10      --      214.8 x 798.1 um die, 75.4%      top_place_1.rst
4    clock tree, stopped  --           -542.1     --        --        --        --      --                               top_cts_1.rst
5    clock tree, stopped  --           -592.3     --        --        --        --      --                               top_cts_1.rst
6    clock tree           56,657       -199.4     -70,385   -3.5      --        --      9,350.8 um2 cells                top_cts_1.rst
7    global route,        56,657       --         --        --        462,816   --      --                               top_route_1.rst
     stopped
8    clock tree, stopped  --           -561.3     --        --        --        --      --                               top_cts_1.rst
9    clock tree           56,657       -199.4     -70,385   -3.5      --        --      9,350.8 um2 cells                top_cts_1.rst
10   placement            39,898       -34.1      -110.6    -9.2      0.10      --      214.8 x 798.1 um die, 75.4%      top_place_2.rst
11   placement            40,416       -7.5       -45.6     -6.9      0.10      --      214.8 x 798.1 um die, 75.5%      top_place_2.rst
12   clock tree, stopped  --           -1,099.9   --        --        --        --      --                               top_place_3.rst
13   placement            40,963       -79.4      -10,532   -6.4      --        --      214.8 x 798.1 um die             top_place_3.rst
14   placement            40,425       -26.6      -163.5    -8.9      418,946   --      214.8 x 798.1 um die             top_place_3.rst
15   placement            40,517       -1.5       -3.8      -8.9      140,497   --      238.8 x 798.1 um die,            top_place_4.rst
                                                                                         spine 72 um
16   placement            --           --         --        --        104,034   --      bank pins interleaved            top_place_4.rst
17   placement            41,124       -1.1       -1.9      -8.8      104,034   --      237.9 x 789.5 um die             top_place_4.rst
18   placement            --           --         --        --        142,961   --      237.9 x 789.5 um die             top_place_4.rst
19   placement            40,136       -1.8       -2.3      -8.7      29,820    --      237.9 x 789.5 um die             top_place_4.rst
19   clock tree           52,736       -17.4      -49.7     -71.7     --        --      9,424.1 um2 cells                top_route_2.rst
19   global route         --           --         --        --        0         --      after 20 extra iterations        top_route_2.rst
19   detailed route,      --           -1,654.7   -262,800  -62.6     0         44      363 router violations,           top_route_3.rst
     GDS, sign-off                                                                      SIGNOFF FAIL
20   placement            --           -51.4      -21,461   --        --        --      237.9 x 789.5 um die             top_place_5.rst
20   clock tree           52,782       -156.5     -417.3    +19.4     --        --      --                               top_place_5.rst
20   global route,        --           --         --        --        1,072     --      15th iteration, machine          top_place_5.rst
     stopped                                                                            replaced
21   placement            40,641       -2.0       -2.6      -11.0     --        --      237.9 x 789.5 um die             top_route_4.rst
21   clock tree           52,805       -3.2       -11.6     +16.9     --        --      3,176 hold buffers               top_route_4.rst
21   global route,        --           -1,988.1   -1210537  --        0         --      after 23 extra iterations;       top_route_4.rst
     stopped                                                                            repair stopped after 30 min
22   placement            40,741       -2.6       -8.3      -9.4      --        --      MA macros 60 um from the         top_route_4.rst
                                                                                        middle channel, crossbar guide
22   clock tree, failed   --           --         --        -58.3     --        --      RSZ-0060 at 10,222 hold          top_route_4.rst
                                                                                        buffers
22b  placement            40,724       -6.5       -10.5     -8.9      --        --      MA macros 60 um, no guide        top_route_4.rst
22b  clock tree           52,419       -25.8      -194.7    -69.4     --        --      226 hold buffers, RSZ-0064       top_route_4.rst
22b  global route,        --           -1,154.1   -126,210  --        0         --      after 27 extra iterations;       top_route_4.rst
     failed                                                                             repair stopped on DPL-0036
22c  placement            40,622       -2.7       -12.6     -8.2      --        --      no rows between the southern     top_route_4.rst
                                                                                        MA macros
22c  clock tree           --           --         --        -37.3     --        --      256 hold buffers, RSZ-0064       top_route_4.rst
22c  global route         --           -1,516.0   -230,824  -91.7     0         --      after about 28 extra             top_route_4.rst
                                                                                        iterations and the repair
23   placement            40,299       -7.3       -18.2     -9.6      --        --      MA macros 12 um from the banks   top_route_5.rst
23   clock tree           54,242       -41.6      -445.1    -58.1     --        --      banks on trunk nets, 2,836       top_route_5.rst
                                                                                        hold buffers, RSZ-0064
23   global route,        --           --         --        --        2,632     --      20th iteration, over lane 1's    top_route_5.rst
     stopped                                                                            southern macro
23b  clock tree           54,246       -23.6      -43.9     -54.9     --        --      bank taps, 1,680 hold buffers,   top_route_5.rst
                                                                                        RSZ-0064
24   clock tree           53,575       -60.6      -1,313.9  -5.5      --        --      run 22c's placement, bank taps,  top_route_5.rst
                                                                                        10,163 hold buffers
24   global route,        --           -28.2      -690.4    --        0         --      after 28 extra iterations; the   top_route_5.rst
     failed                                                                             hook's last route, GRT-0116
25   clock tree           53,231       -63.3      -1,250.2  +16.4     --        --      run 24's placement, repeated     top_route_6.rst
                                                                                        taps, 9,818 hold buffers
25   global route         --           -27.1      -349.5    +5.8      0         --      after 26 extra iterations, no    top_route_6.rst
                                                                                        repair
R1   global route         --           -28.2      -690.4    -10.6     0         --      ``make signoff`` from an empty   top_route_6.rst
                                                                                        build; run 24's tree, byte for
                                                                                        byte
R1   detailed route,      --           --         --        --        --        --      4,684 violations after pass      top_route_7.rst
     stopped                                                                            10 (from 0); stopped in pass 11
R2   placement            40,589       -2.5       -5.4      -8.8      --        --      rows in the band between the     top_route_7.rst
                                                                                        southern MA macros, padding
R2   clock tree           52,388       -8.3       -35.6     +16.5     --        --      banks within 5.4 ps of their     top_route_7.rst
                                                                                        spine registers
R2   global route         --           -7.2       -40.9     -1.4      0         --      after 12 extra iterations;       top_route_7.rst
                                                                                        2,639 slew pins (726 ps)
R2   detailed route       --           --         --        --        --        --      0 violations after 20 passes,    top_route_7.rst
                                                                                        1 h 52 min
R2   sign-off             --           -91.8      -9,326    -14.5     --        0       SIGNOFF FAIL on slack and        top_route_7.rst
                                                                                        electrical; 2,569 slew pins
R3   detailed route       --           --         --        --        --        --      ``make signoff`` from an empty   top_route_8.rst
                                                                                        build; every database as R2's
R3   sign-off             --           -91.8      -9,326    -14.5     --        0       SIGNOFF OPEN on slack,           top_route_8.rst
                                                                                        electrical and record
E1   ECO repair           --           +0.3       --        +20.0     --        --      on R2's routed top; new nets     top_route_8.rst
                                                                                        without wire
E1   ECO route,           --           -237.9     -26,410   -2.8      --        open    2 router shorts after 20         top_route_8.rst
     sign-off                                                                           passes; 310 slew pins
26a  placement            --           -11.3      -59.4     --        --        --      218.8 x 875.9 um die (1:4.00),   top_route_9.rst
                                                                                        indirect result stage
26   placement            --           -76.9      --        --        --        --      repair margins 20%, 10,129       top_route_9.rst
                                                                                        buffers; repair's own figure
26   clock tree           --           -62.3      --        -83.0     --        --      taps at both corners; 1,054      top_route_9.rst
                                                                                        hold buffers, RSZ-0064
26   global route         --           -15.5      -308.6    -51.2     0         --      after 13 extra iterations; 88    top_route_9.rst
                                                                                        slew pins (422 ps)
26   detailed route       --           --         --        --        --        4       30 passes, 2 h 11 min            top_route_9.rst
26   sign-off             --           -91.3      -8,245    -85.9     --        --      clocks and lvs fail, partial     top_route_9.rst
27   placement            --           +0.3       --        --        --        --      defect input stage, defect unit  top_route_9.rst
                                                                                        in the north guide
27   clock tree           --           +0.05      --        +6.2      --        --      555 hold buffers                 top_route_9.rst
27   global route         --           -19.7      -192.9    -37.5     0         --      after 12 extra iterations; 68    top_route_9.rst
                                                                                        slew pins (576 ps)
28   placement            --           +0.3       --        --        --        --      wire parasitics scaled to        top_route_10.rst
                                                                                        sign-off's extraction
28   clock tree           --           -10.9      --        -129.3    --        --      clusters of 20, two leaves 589   top_route_10.rst
                                                                                        and 655 um from their buffers
28   global route         --           -39.5      -2,923    -106.9    0         --      after 12 extra iterations; 106   top_route_10.rst
                                                                                        slew pins (484 ps)
28   detailed route       --           --         --        --        --        3       30 passes, 2 h 7 min             top_route_10.rst
28   sign-off             --           -90.9      -3,895    -99.0     --        3       lvs and aclk port skew pass;     top_route_10.rst
                                                                                        219 slew pins, partial
29   clock tree           --           +0.06      --        -6.8      --        --      clusters of 10 given, tree       top_route_10.rst
                                                                                        check; 1,639 hold buffers
29   global route         --           -47.5      -3,986    -14.0     0         --      after 12 extra iterations; 134   top_route_10.rst
                                                                                        slew pins (551 ps); not routed
30   placement            --           +0.46      --        --        --        --      southern lanes' inputs through   top_route_11.rst
                                                                                        the middle channel
30   clock tree           --           +19.3      --        -1.1      --        --      port clocks, 50 ps setup         top_route_11.rst
                                                                                        margin; 2,015 hold buffers
30   global route,        --           --         --        --        --        --      339 tiles over after 20 extra    top_route_11.rst
     stopped                                                                            iterations, hold buffers on
                                                                                        lane pin nets over the banks
31   clock tree           --           +19.2      --        -12.5     --        --      lane pin nets kept, moves        top_route_11.rst
                                                                                        judged on all port registers
31   global route         --           -11.9      -159.5    -8.6      0         --      after 12 extra iterations; 171   top_route_11.rst
                                                                                        slew pins (469 ps); SS and FF
                                                                                        alone
32   clock tree           --           -314.8     --        -11.2     --        --      clear arcs traced; 9,865 hold    top_route_12.rst
                                                                                        buffers
32   global route         --           -179.1     -463.7    -9.3      0         --      rst_n to lane ready 538 to 668   top_route_12.rst
                                                                                        ps; other setup -42.0 ps
32   GDS                  --           -173.2     -543.7    -5.3      0         0       rst_n to lane ready 540 to 662   top_route_12.rst
                                                                                        ps; other setup -32.1 ps; SS
                                                                                        and FF alone; not signed off
33   placement            --           --         --        --        --        --      lane ready gated by rst_n: 483   top_route_12.rst
                                                                                        to 514 ps
33   clock tree,          --           --         --        --        --        --      tree check: a leaf 500.3 um      top_route_12.rst
     stopped                                                                            from its tree buffer
34   clock tree           --           -3.6       --        +20.0     --        --      leaf moved to the nearest        top_route_13.rst
                                                                                        branch end, farthest 174.0 um;
                                                                                        7,286 hold buffers
34   detailed route,      --           -20.7      -342.5    +9.6      0         --      global route figures; 308        top_route_13.rst
     lost                                                                               violations after pass 11,
                                                                                        machine replaced
35   clock tree           --           -3.6       --        +20.0     --        --      run 34 rebuilt at ``4c94109``,   top_route_13.rst
                                                                                        same tree and figures
35   global route         --           -20.7      -342.5    +9.6      0         --      rst_n to lane ready 400.2 to     top_route_13.rst
                                                                                        411.5 ps; 258 slew pins at SS;
                                                                                        SS and FF alone
35   GDS                  --           -43.4      -1,025.9  -7.0      --        5       30 passes, 3 h 11 min; rst_n     top_route_13.rst
                                                                                        to lane ready 329.7 to 375.4
                                                                                        ps; SS and FF alone
35   sign-off             --           -43.4      -1,002    -5.4      --        5       SIGNOFF FAIL, partial: lvs       top_route_13.rst
                                                                                        (2 shorts), crossings (rst_n
                                                                                        to clock gate enables)
35   ECO round 2          --           -209.4     -6,167.6  -3.8      --        2       lane ready patch, slew repair    top_route_14.rst
                                                                                        (179 buffers); SS and FF alone;
                                                                                        swap after it: -81.7 ps
35   ECO round 3          --           -0.4       -0.4      +5.1      --        1       patch, setup and hold repair,    top_route_14.rst
                                                                                        25 cells to SLVT; flow's
                                                                                        figures
36   clock tree           --           --         --        -4.3      --        --      patched RTL as a new run; 1,142  top_route_14.rst
                                                                                        hold buffers; stopped in global
                                                                                        route
37   GDS                  --           --         --        --        0         4       run 35 rebuilt at ``133227e``,   metal_space_1.rst
                                                                                        vias within the M1 pins; 30
                                                                                        passes, 2 h 39 min; 8,171 M3
                                                                                        spacing gaps (own check)
37   ECO round 4          --           +5.4       0.0       +0.9      --        34      first and second rounds; 1,161   metal_space_2.rst
                                                                                        nets routed again beside 75,106
                                                                                        keep-outs; 24 spacing gaps, all
                                                                                        at the north end (own deck);
                                                                                        flow's figures
38   placement            --           -164.9     -21,740   --        --        --      lane ready mend in RTL, north    top_route_15.rst
                                                                                        guide spread over its box;
                                                                                        worst at the rst_n bound
38   clock tree           --           -69.0      --        +20.0     --        --      no leaf moved; 10,200 hold       top_route_15.rst
                                                                                        buffers and 1,473 at scan
                                                                                        inputs
38   global route         --           -33.7      -796.3    +8.5      0         --      rst_n to lane ready 329.2 to     top_route_15.rst
                                                                                        452.2 ps; SS and FF alone
38   detailed route,      --           --         --        --        --        open    35,386 violations after pass     top_route_15.rst
     killed                                                                             1, 15,944 at 80% of pass 2;
                                                                                        killed for want of memory
===  ===================  ===========  =========  ========  ========  ========  ======  ===============================  ======================
