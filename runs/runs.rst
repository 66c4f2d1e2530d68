Runs
====

Each run names the commit that holds its flow and its record; a failed try inside a record (a letter after the run) is on the flow that its record describes. Figures are the run's own extraction, setup at the slow corner and hold at the fast corner; '..' marks a figure the run did not reach. A1, A2, A3 and T11a are placement and global-route trials in folders of their own.

====  =======  ========  =========  ========  ========  =========  ========  ===  ==========  ==============================================================================
run   commit   level     stage      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um2)  result
====  =======  ========  =========  ========  ========  =========  ========  ===  ==========  ==============================================================================
L1    49d4060  imc_lane  placement  -1.957    -525.08   ..         ..        ..   437,309     lane_id mux into first multiplier stage
L2    fe55aa0  imc_lane  placement  -0.347    -0.69     ..         ..        ..   421,465     within 5% of the period
L3    85b396f  imc_lane  route      -0.422    ..        +0.020     0         0    465,760     routed clean; BIST data and SRAM pin slew
L4    a0cc295  imc_lane  route      +0.018    0         +0.045     0         0    475,073     met; SRAM pin slew and load
T1    3f4f269  top       groute     ..        ..        ..         10,467    ..   ..          plan's column too narrow
T2    bc9606c  top       groute     -1.147    -45.8     ..         2,750     ..   413,000     widened column; average update depth
T3    8e9eecc  top       placement  -0.275    -0.449    ..         ..        ..   ..          re-timed average update; within 5%
L5    e8c391f  imc_lane  ECO        +0.030    0         +0.038     0         0    475,168     whole sign-off run; SRAM pins still open
T4    e8c391f  top       groute     -1.229    -3.4      ..         125       ..   ..          scan chains; SRAMs back to back; tree trial 1.37 ns
L6    68b9492  imc_lane  ECO        +0.029    0         +0.038     0         0    475,391     SRAM pins buffered; SIGNOFF PASS
T5    80b84f3  top       ECO        -0.376    -0.642    +0.047     0         ..   ..          SRAMs facing the middle; tree balanced; routed
T6    c20b5bb  top       ECO        -0.091    -0.093    +0.042     0         0    642,289     chains after lanes; two-pass ECO; whole run
T7    eedbd30  top       ECO        -0.053    -0.053    +0.052     0         0    636,729     second pass without balancing; SIGNOFF OPEN
T8    5f42f89  top       fix        +0.155    0         +0.052     0         0    636,842     antenna buffer, 7 slow stages; SIGNOFF PASS
T9    c4eda55  top       fix        +0.155    0         +0.054     0         0    636,847     SRAM pin diode; SIGNOFF PASS
L7    8ea9f14  imc_lane  ECO        +0.030    0         +0.038     0         0    475,396     SRAM pin diode; SIGNOFF PASS
T10   8ea9f14  top       fix        +0.155    0         +0.054     0         0    636,847     rebuilt on L7; SIGNOFF PASS
T11a  d4f5993  top       groute     -0.294    -4.212    ..         0         ..   ..          trial on L7's views: grid reaches the rows under the SRAMs, clock cells padded
L8a   65cb9f9  imc_lane  groute     -0.223    -0.604    ..         0         ..   ..          16 um straps, 2.8 um ties; xnor2_1 on a long wire
L8b   65cb9f9  imc_lane  groute     -0.183    -0.289    ..         0         ..   ..          footprint change allowed; removed buffer chains cost 1 ns
L8c   65cb9f9  imc_lane  route      -0.489    -4.091    +0.018     0         ..   ..          buffer chains kept; buf_1 chain on tap SRAM 1's BIST data
L8d   65cb9f9  imc_lane  ECO        +0.138    0         +0.018     0         LVS  ..          ECO buffers slow stages; 2.8 um ties short VDD to VSS
L8e   65cb9f9  imc_lane  groute     -0.141    -0.141    ..         0         ..   ..          ties 1.6 um in the row middle; one nand3_1 at 1.35 ns
L8f   65cb9f9  imc_lane  ECO        +0.181    0         +0.013     0         ..   ..          groute floor -0.2 ns; one net at 2.75 ns of slew
L8g   65cb9f9  imc_lane  ECO        +0.182    0         +0.013     0         139  477,712     drivers over 1.5 ns buffered; TV1 and M5 at SRAM 0's halo
L8    65cb9f9  imc_lane  grid       +0.182    0         +0.012     0         0    477,712     grid clean-up stage; SIGNOFF PASS, hot spot cleared
A1    d4f5993  top       groute     +0.059    0         ..         12,658    ..   ..          2.50:1, SRAM 2 upright on the column's south end; not adopted
A2    d4f5993  top       groute     -0.304    -0.361    ..         16,832    ..   ..          2.50:1, SRAMs 0 and 1 on the south end; not adopted
A3    6194fbe  top       groute     -0.264    ..        ..         5,654     ..   ..          2.60:1 at the width bound, column 722.88 um, SRAMs upright in its north part; not adopted
G1    dc7ade5  both      GDS        ..        ..        ..         ..        0    ..          unique via cell names; merged-layout cut is the tool's
T11b  5967bd1  top       fix        +0.011    0         +0.035     0         ..   ..          clock rule at 0.4 ns: skew 0.736 ns; SRAM output 70 fF
T11   5967bd1  top       fix        +0.046    0         +0.051     0         0    632,525     on L8; SIGNOFF PASS; SRAM 1 hot spot cleared; flat -0.019
T12   80c9912  top       fix        +0.046    0         +0.052     0         0    632,509     hold cell out of adc_valid; flat timing met; SIGNOFF PASS
R1a   0c75302  both      release    ..        ..        ..         ..        ..   ..          make signoff stopped at the top's global route: congestion report missing
R1    2869a52  both      release    +0.046    0         +0.052     0         0    632,509     make signoff PASS in 128 min; L8 and T12 rebuilt byte for byte; release 1.0
G2    2869a52  top       DRC        ..        ..        ..         ..        0    ..          signoff 1.6d keeps the wire ends whole; extra rules clean in the windows
T13a  2ce0167  top       groute     ..        ..        ..         1,279     ..   ..          strip straps on both rails, 4 threads: strip overflow; VSS dropped
T13b  2ce0167  top       groute     ..        ..        ..         24        ..   ..          VDD strip straps all along the strip: GRT-0232 after repair
T13   516b76f  top       fix        +0.143    0         +0.051     0         ..   ..          VDD strip straps out of the middle, ECO fix 1c6a21c; one hot tile left
T14a  2144e0f  top       groute     ..        ..        ..         0         ..   ..          pin rows padded without straps: placement check failed after antenna repair
T14   2144e0f  top       groute     -0.489    -5.852    ..         0         ..   ..          pin rows padded, no straps, 6 threads: estimate 0.01 mV under the threshold; not routed
T15a  2144e0f  top       ECO        ..        ..        ..         ..        ..   ..          padded rows and VDD strip straps: ECO stopped on RSZ-3009, then RSZ-0074
T15   feccb7f  top       fix        +0.059    0         +0.045     0         0    646,195     strip hot spots cleared on both maps; skew 0.681 ns over 0.6; not adopted
T16   53a10dd  top       fix        +0.106    0         +0.032     0         ..   645,500     tree legalized before balancing, both ECO passes balance; partitions' pins 0.17 ns apart, skew 0.651 ns; not adopted
T17a  d72e602  top       fix        -0.027    -0.038    +0.028     0         ..   ..          partitions' pins balanced apart, within 0.04 ns; skew 0.627 ns; two setup paths 0.03 ns short
T17   d72e602  top       fix        +0.130    0         +0.033     0         0    641,556     strip hot spots cleared, skew 0.479 ns slow and 0.351 ns fast; adopted for release 1.2
V1    b3b8d6c  both      verdict    ..        ..        ..         ..        ..   ..          make signoff on R1's build: OPEN (ir_hotspots top_aspect)
R2    f6962a9  both      release    +0.046    0         +0.052     0         0    632,509     make signoff OPEN (ir_hotspots top_aspect) in 118 min; L8, T12 byte for byte; 1.1
R3    4a48835  both      release    +0.130    0         +0.033     0         0    641,556     make signoff OPEN (top_aspect) in 142 min, L8 and T17 rebuilt byte for byte; --release PASS on both
L9a   6eda6e7  imc_lane  release    +0.113    0         +0.044     0         0    481,370     held-update register at growth 1.2: die 937.92 um wide, 1,318,900 um2 over the goal; stopped
L9b   9fc4929  imc_lane  release    +0.073    0         +0.039     0         0    480,032     growth 1.192, L8 outline; SIGNOFF PASS; two SRAM address gates over 220 on the strict deck
T18a  9fc4929  top       release    +0.045    0         +0.010     0         0    636,881     SIGNOFF PASS; flat setup -0.006 ns on adc_valid
R4    9fc4929  both      release    +0.045    0         +0.010     0         0    636,881     make signoff FAIL (antenna_strict_lane flat_timing antenna_strict) in 116 min
L9    ae3eccd  imc_lane  release    +0.073    0         +0.038     0         0    480,043     diodes at A_ADDR[5] and A_ADDR[7]; SIGNOFF PASS; strict deck passes
T18   ae3eccd  top       release    +0.076    0         +0.010     0         0    636,878     SIGNOFF PASS; flat setup still -0.006 ns on adc_valid
R5    ae3eccd  both      release    +0.076    0         +0.010     0         0    636,878     make signoff on a copy of R4's build: FAIL (flat_timing) in 94 min
T19   ecbce04  top       fix        +0.076    0         +0.010     0         0    636,878     hold cell on adc_valid given dlygate4sd1; flat setup +0.076 ns; SIGNOFF PASS; handed off
R6    ecbce04  both      release    +0.076    0         +0.010     0         0    636,878     make signoff on R5's build: OPEN (top_aspect) in 55 min; release 1.3
====  =======  ========  =========  ========  ========  =========  ========  ===  ==========  ==============================================================================
