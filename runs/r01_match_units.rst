r01: match units, 16 or 8
=========================

The lane was synthesized from the RTL at commit 29181a5 twice at each
MATCH_UNITS value, flat as the flow builds it and with the hierarchy kept
to count each unit. The parameter was overridden only in these private
trials. Cells include the two SRAMs, ties and buffers. Area is that of the
standard cells alone (the two SRAMs add 300,205 um2).

================  ==============  ==============
Unit              N = 16          N = 8
================  ==============  ==============
u_search          7,553           3,922
u_compare         1,836           1,846
u_rotator         1,364           1,251
u_registers       872             874
u_pattern         794             789
u_control         652             637
u_pointer         547             537
u_bist            191             207
u_port            69              69
banks (wrappers)  18              18
lane's own        190             197
hierarchical      14,088          10,349
flat              13,991          10,343
cell area, flat   224,726 um2     179,478 um2
registers         2,185           2,008
================  ==============  ==============

The search carries the match units and scales with N, 470 cells a unit.
Everything else barely moves. At N = 16 the flat lane has 13,991 cells,
9 below the planned 14,000, where N = 8 falls 3,657 short. N stays at the
RTL's default of 16, which also gives the full search of the longest
pattern in 4,096 cycles.

The synthesis estimate of the layout met 8.333 ns with 0.09 ns to spare at
both values. Its latest path at N = 16 is the errored-word counter
(u_compare.words_count[0] to words_count[47]).

The top's own cells
-------------------

The top was synthesized at commit ac290a2 with ``ed_lane`` as a black box,
flat and with the hierarchy kept, so no lane cell is counted. Its own
netlist has 10,298 cells against the planned 11,000, two SRAMs and 89 clock
gates among them, and 3,383 registers. The flow's synthesis of the frozen RTL
gives 10,210 (run r09).

========================================  ==============
Unit                                      Cells
========================================  ==============
event log, banks' capture, lost counts    2,739
event queues (4)                          2,419
snapshot bank and copy                    1,522
pattern loader                            1,385
lane bus masters (4)                      887
register file and decode                  502
memory BIST controller                    435
timestamp                                 247
register port (clk_reg side)              154
crossing, clk_core side                   95
========================================  ==============
