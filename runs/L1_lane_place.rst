L1: first placement of the partition
====================================

The partition was taken from synthesis through detailed placement at the slow
and fast corners on the first complete RTL (commit 49d4060), on a core of
921.12 x 1383.48 um sized for 52% on the routed database.

The timing report after placement showed::

    timing: clk_sample at slow: worst setup slack -1.957 ns, total negative slack -525.077 ns, 405 of 6363 endpoints failing
        -1.957    8.880    26  lane_id[1] -> u_wl_fir.partial_sum_q[124]$_DFF_PN0_/D
        -1.944    8.845    24  lane_id[0] -> u_wl_fir.partial_sum_q[76]$_DFF_PN0_/D

Every failing path started at ``lane_id`` or at the input register and ran
through the lane selection multiplexers into the radix-4 Booth partial-product
tree of the filter's first stage, 24 to 28 cells. ``lane_id`` is a static pin,
but the selection in front of the tree stood in the same cycle for every
sample path too. Utilization after placement was 48.9% (437,309 um2 of cells
with scan and buffers).

The fix went into the RTL rather than the flow: the selection moved in front
of the partition input register, so that the bc\_ ports pass the lane_id
multiplexer and the first multiplier stage starts at a register. Every edge
number of the specification is kept. Run L2 followed.
