Runs
====

One line for each run of the lane or the top that reached a stage worth
keeping. Timing is at slow_1p08V_125C with 5% OCV and 3% setup uncertainty.
Before the clock tree the clocks are ideal. Overflow is that of the global
router, and DRC counts the router's markers. Area is the standard-cell area
that the stage reports. From the clock tree on, hold is the worst of the
slow and fast corners, and the routed row gives sign-off's figures on
extracted wires. A record beside this file explains each run that decided
something. ``signoff.csv`` holds the figures of the last sign-off run,
written by its ``--record`` option.

======  ================  ================  ========  ========  ======  ========  =====  ============
Run     Design            Stage reached     WNS (ns)  TNS (ns)  Hold    Overflow  DRC    Area (um2)
======  ================  ================  ========  ========  ======  ========  =====  ============
r01     lane, N = 16      synthesis         0.09 est  n/a       n/a     n/a       n/a    224,726
r01     lane, N = 8       synthesis         0.09 est  n/a       n/a     n/a       n/a    179,478
r02     lane              detailed place    0.00      0.00      -0.705  0         n/a    266,459
r03     lane              global place, CI  0.00      0.00      n/a     n/a       n/a    263,979
r04     lane              detailed place    0.00      0.00      -0.58   1         n/a    267,383
r05     lane              clock tree        0.00      0.00      +0.10   n/a       n/a    277,924
r05     lane              global route      0.00      0.00      +0.10   0         n/a    278,429
r05     lane              routed, sign-off  0.00      0.00      +0.04   0         0      278,489
r05     top               detailed place    0.00      0.00      -0.25   408       n/a    318,496
r06     top               routed, sign-off  0.00      0.00      +0.09   904       0      325,061
r08     top with lanes    routed, flat      0.00      0.00      +0.04   n/a       n/a    n/a
r09     lane              sign-off, clean   0.00      0.00      +0.03   0         0      277,260
r09     top               sign-off, clean   -0.464    -0.464    +0.10   n/a       0      324,139
r10     top               routed repair     0.00      0.00      +0.10   n/a       0      324,823
r11     lane              sign-off, clean   0.00      0.00      +0.11   0         0      277,612
r11     top               sign-off, clean   0.00      0.00      +0.10   n/a       0      324,823
r12     lane              sign-off          0.00      0.00      +0.11   0         0      280,076
r12     top               sign-off          0.00      0.00      +0.05   885       0      333,802
r13     top with lanes    power, flat       n/a       n/a       n/a     n/a       n/a    n/a
r14     lane              release           0.00      0.00      +0.11   0         0      280,076
r14     top               release           0.00      0.00      +0.05   885       0      333,802
r15     lane ECO          ECO, sign-off     0.00      0.00      +0.11   n/a       0      282,362
r16     lane ECO          release 1.1       0.00      0.00      +0.11   n/a       0      282,362
r16     top with ECO      release 1.1       0.00      0.00      +0.05   885       0      333,802
r17     lane, 7.5 ns      routed, sign-off  0.00      0.00      +0.12   n/a       n/a    n/a
r17     top, 7.5 ns       routed, sign-off  -0.016    -0.361    +0.04   n/a       n/a    330,556
r18     lane, 7.5 ns      routed, final     0.00      0.00      +0.11   n/a       n/a    283,867
r18     top, 7.5 ns       routed, final     0.00      0.00      +0.05   n/a       n/a    332,995
r19     top with lanes    routed, flat      0.00      0.00      +0.05   n/a       n/a    n/a
r20     lane              release 2.0       0.00      0.00      +0.11   0         0      283,867
r20     top               release 2.0       0.00      0.00      +0.05   n/a       0      332,995
r21     top, 7.5 ns       tree trials       0.00      0.00      +0.05   n/a       n/a    334,657
r22     lane              release 2.0       0.00      0.00      +0.11   0         0      283,867
r22     top               release 2.0       0.00      0.00      +0.05   n/a       0      334,657
r23     top with lanes    testbench trial   n/a       n/a       n/a     n/a       n/a    n/a
r24     lane              release 2.0       0.00      0.00      +0.11   0         0      283,867
r24     top               release 2.0       0.00      0.00      +0.05   n/a       0      334,657
r25     lane ECO, 7.5 ns  ECO trials        0.00      0.00      +0.11   n/a       n/a    283,867
r26     lane ECO          release 2.1       0.00      0.00      +0.11   n/a       0      283,867
r26     top with ECO      release 2.1       0.00      0.00      +0.05   n/a       0      334,657
r27     lane ECO          sign-off, cut     0.00      0.00      +0.11   n/a       0      283,867
r27     top with ECO      sign-off, cut     0.00      0.00      +0.05   n/a       0      334,657
r28     lane ECO          release 2.1       0.00      0.00      +0.11   n/a       0      283,867
r28     top with ECO      release 2.1       0.00      0.00      +0.05   n/a       0      334,657
r29     top with lanes    power breakdown   n/a       n/a       n/a     n/a       n/a    n/a
r30     top, 7.5 ns       trial, routed     -0.05     -2.80     n/a     n/a       n/a    338,680
r30     lane              release 3.0       0.00      0.00      +0.10   n/a       0      282,778
r30     top               release 3.0       0.00      0.00      +0.06   n/a       0      333,485
r31     top, RTL          four-state runs   n/a       n/a       n/a     n/a       n/a    n/a
r32     lane 128k         trial, tree       0.00      0.00      +0.10   n/a       n/a    291,376
r32     top 128k          trial, tree       0.00      0.00      +0.05   n/a       n/a    332,017
r32     lane 128k         trial, routed     0.00      0.00      +0.08   0         0      291,725
r32     top 128k          trial, routed     0.00      0.00      +0.05   493       0      337,409
r33     top, RTL          depth patch       n/a       n/a       n/a     n/a       n/a    n/a
r34     lane              3.0 from main     0.00      0.00      +0.10   n/a       0      282,778
r34     top               3.0 from main     0.00      0.00      +0.06   n/a       0      333,485
r35     lane              release 3.1       0.00      0.00      +0.10   n/a       0      282,778
r35     top               release 3.1       0.00      0.00      +0.09   n/a       0      335,865
======  ================  ================  ========  ========  ======  ========  =====  ============
