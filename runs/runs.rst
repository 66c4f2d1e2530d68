Runs
====

Each run names the commit that holds its flow and its record. Figures are the run's own extraction at the slow corner for setup and the fast corner for hold; '..' marks a figure the run did not reach.

===  =======  ========  =========  ========  ========  =========  ========  ===  ==========  ===================================================
run  commit   level     stage      WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  area (um2)  result
===  =======  ========  =========  ========  ========  =========  ========  ===  ==========  ===================================================
L1   49d4060  imc_lane  placement  -1.957    -525.08   ..         ..        ..   437,309     lane_id mux into first multiplier stage
L2   fe55aa0  imc_lane  placement  -0.347    -0.69     ..         ..        ..   421,465     within 5% of the period
L3   85b396f  imc_lane  route      -0.422    ..        +0.020     0         0    465,760     routed clean; BIST data and SRAM pin slew
L4   a0cc295  imc_lane  route      +0.018    0         +0.045     0         0    475,073     met; SRAM pin slew and load
T1   3f4f269  top       groute     ..        ..        ..         10,467    ..   ..          plan's column too narrow
T2   bc9606c  top       groute     -1.147    -45.8     ..         2,750     ..   413,000     widened column; average update depth
T3   8e9eecc  top       placement  -0.275    -0.449    ..         ..        ..   ..          re-timed average update; within 5%
L5   e8c391f  imc_lane  ECO        +0.030    0         +0.038     0         0    475,168     whole sign-off run; SRAM pins still open
T4   e8c391f  top       groute     -1.229    -3.4      ..         125       ..   ..          scan chains; SRAMs back to back; tree trial 1.37 ns
L6   68b9492  imc_lane  ECO        +0.029    0         +0.038     0         0    475,391     SRAM pins buffered; SIGNOFF PASS
T5   80b84f3  top       ECO        -0.376    -0.642    +0.047     0         ..   ..          SRAMs facing the middle; tree balanced; routed
T6   c20b5bb  top       ECO        -0.091    -0.093    +0.042     0         0    642,289     chains after lanes; two-pass ECO; whole run
T7   eedbd30  top       ECO        -0.053    -0.053    +0.052     0         0    636,729     second pass without balancing; SIGNOFF OPEN
T8   5f42f89  top       fix        +0.155    0         +0.052     0         0    636,842     antenna buffer, 7 slow stages; SIGNOFF PASS
T9   c4eda55  top       fix        +0.155    0         +0.054     0         0    636,847     SRAM pin diode; SIGNOFF PASS
L7   8ea9f14  imc_lane  ECO        +0.030    0         +0.038     0         0    475,396     SRAM pin diode; SIGNOFF PASS
T10  8ea9f14  top       fix        +0.155    0         +0.054     0         0    636,847     rebuilt on L7; SIGNOFF PASS
===  =======  ========  =========  ========  ========  =========  ========  ===  ==========  ===================================================
