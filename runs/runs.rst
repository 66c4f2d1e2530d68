Runs
====

One row a run. WNS and TNS are setup slack of clk_sample at the slow corner
(1.08 V, 125 C, 5% derate, 0.225 ns uncertainty) in the func mode, with ideal
clocks before the clock tree. Hold is not judged before the tree. Area is the
standard-cell area with scan, macros excluded. A record of each run that
decided something is in this folder under the run's name.

====  =======  ========  ==========  ========  =========  ====  ========  ===  ==========  ============================
run   commit   level     stage       WNS (ns)  TNS (ns)   hold  overflow  DRC  area (um2)  result
====  =======  ========  ==========  ========  =========  ====  ========  ===  ==========  ============================
L1    49d4060  imc_lane  placement   -1.957    -525.08    ..    ..        ..   437,309     lane_id through the lane
                                                                                           selection into the first
                                                                                           multiplier stage
L2    fe55aa0  imc_lane  placement   -0.347    -0.69      ..    ..        ..   421,465     within 5% of the period
T1    ..       top       groute      ..        ..         ..    10,467    ..   ..          plan's proportions: column
                                                                                           logic spilled into the strip
T2    bc9606c  top       groute      -1.147    -45.8      ..    2,750     ..   ~413,000    widened column; misses on
                                                                                           the average update depth
====  =======  ========  ==========  ========  =========  ====  ========  ===  ==========  ============================
