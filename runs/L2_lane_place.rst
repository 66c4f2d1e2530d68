L2: partition placement after the selection moved
=================================================

Commit fe55aa0, same flow settings and core as L1 (make lane-place, 4
threads, 2 min 47 s).

::

    timing: clk_sample at slow: worst setup slack -0.347 ns, total negative slack -0.690 ns, 3 of 6305 endpoints failing
        -0.347    7.264     4  bc_i0[0] -> u_lane_input.gen_tap[0].operand_i_q[0]$_DFF_PN0_/D
        -0.181    7.085     4  bc_q0[10] -> u_lane_input.gen_tap[0].operand_q_q[10]$_DFF_PN0_/D
         0.425    6.502    37  u_correlator.count_q[7]$_DFFE_PN0P_/Q -> u_correlator.d_total_q[80]$_DFF_PN0_/D

The worst setup slack is within the target of 5% of the period (-0.375 ns).
The three failing endpoints are port paths of four cells in which an
sg13g2_a22oi_1 of the selection drives 0.11 pF of wire to an operand register
placed far from the pin (1.25 ns, slew 1.47 ns). No timing repair runs at
placement, so these are left for the repair after the clock tree. The worst
register-to-register path is now the correlator's window scaling, +0.425 ns.
Design area after placement is 607,826 um2 with the SRAMs, 48% utilization.
