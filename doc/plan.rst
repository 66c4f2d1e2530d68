WARTHOG-IMC specification
=========================

WARTHOG-IMC corrects the coupled IQ imbalance and the interleave images of a
four-way interleaved IQ digitizer. Every cycle of the 133 MHz sample clock
brings one block of four complex samples, one from each converter pair, and
the block leaves the corrector six cycles later as four corrected samples of
14 bits. Each of four lane partitions applies a widely linear FIR filter to its
phase of the sample stream and measures the image left in its output. The top
averages those measurements per tuning state, combines the four lanes and
sends each lane an update of its taps. The design is built for IHP SG13G2 as
the top ``warthog_imc`` with four instances of one hardened partition
``imc_lane``.

The sizing parameter is ``TAPS``, the number of taps per phase. The design is
built and signed off at ``TAPS = 2``. The reference model and the RTL accept 1
to 3.

The specification estimates about 88,000 cells as placed, 18,500 a partition
and 14,000 of the top's own. ``TAPS = 2`` is set by the state word: each
tuning state is one 128-bit word of 16-bit coefficients, and a tap is a 2 x 2
matrix of four, so a word holds exactly two taps. As placed in runs L9 and
T18 (``make size-report``, fill cells left out), a partition holds 31,605
cells (3,010 flops, 5,557 buffers and delay cells, 423 antenna diodes and
22,615 other cells) and the top 42,975 (3,200 flops, 16,277 buffers and delay
cells, 1,857 diodes and 21,641 other cells), 169,395 in all with 11 SRAMs.
The planned size is therefore about 31,500 cells a partition and 42,500 of
the top's own, 168,000 in all. The logic at ``TAPS = 2`` alone is 1.4 times
the estimate in a partition and 1.8 times at the top, where the average store
and the combiner hold most of it. Buffers, delay cells and diodes add the
rest: the broadcast spine's repeaters, the balancing of the sample tree, hold
repair and antenna repair.

Algorithm
---------

Sample index and lanes
~~~~~~~~~~~~~~~~~~~~~~

The converter delivers the sample stream x(n) in blocks. Block m holds the
samples x(4m + p) for lane p = 0 to 3. Only blocks captured with ``adc_valid``
high belong to the stream, so a cycle with ``adc_valid`` low is a gap and not
a sample. A sample index below 4m refers to the previous valid block. Before
the first valid block after reset, x is zero. Blocks captured before the first
load after reset has landed belong to the stream, although their outputs are
invalid.

Corrected output
~~~~~~~~~~~~~~~~

Lane p computes

    y_p(m) = sum over t = 0 .. TAPS-1 of M(p, t) · x(4m + p - t)

where x = (xI, xQ) holds two 12-bit two's complement integers and M(p, t) is a
real 2x2 matrix of 16-bit signed coefficients in Q2.14 (16384 is 1.0):

    yI = m_ii · xI + m_iq · xQ
    yQ = m_qi · xI + m_qq · xQ

summed over the taps. Each product is exact (28 bits) and so is the sum. The
output carries two fractional bits more than the input, so the sum is rounded
half up by 12 bits and saturated to 14 bits:

    y = sat14((sum + 2^11) >> 12)

where >> is an arithmetic shift. With the identity tap (m_ii = m_qq = 16384 on
tap 0, all else 0) the output is 4·x.

Image correlation
~~~~~~~~~~~~~~~~~

Each lane correlates its output against the outputs at every lag t from 0 to
TAPS-1, output against output, with y' = y(4m + p - t):

    c_t = yI · yI' - yQ · yQ'
    d_t = yI · yQ' + yQ · yI'

c_t + j·d_t is y·y', the non-circular correlation that vanishes at every lag
only when the image is gone. Lag 0 uses the lane's own output. For lags 1 to
TAPS-1 the top returns each lane the outputs of its preceding lanes (lane 0
gets lane 3 and lane 2 of the previous block).

A window holds 2^K qualified blocks (K from 1 to 12, register ``CTRL.window``).
A window keeps the K with which its first block was qualified. A block is
qualified when its output and its neighbour outputs are valid and
``CTRL.adapt`` is set. The sums S_c and S_d over the window are exact (41 bits)
and are scaled to 16 bits:

    C_t = sat16((S_c + 2^(K+11)) >> (K+12))

and likewise D_t, so 16384 stands for the product of two full-scale outputs.

The four lanes open and close their windows together, because the top adds
their correlations beat by beat. Every event that ends a window therefore
reaches all lanes at the same edge: a load request (``tune_load``, sent for a
state change, a reset release and the end of BIST) and ``cfg_adapt``. When a
lane samples ``tune_load`` at edge L, it marks the cycle whose edge 1 is L. The
mark travels down the pipeline with the blocks, in valid cycles and in gaps
alike, and when it reaches the accumulators it discards the window in
progress. Blocks whose edge 1 is L to L + 7 are not qualified. So a window
whose last block passed edge 1 before L completes, and the next window starts
with the first qualified block after the guard. A load lands in the
working registers at most 6 edges after L (the Memory command schedule gives
the bound), so the next window starts with blocks filtered with the new taps
only, in every lane, whatever each lane's own traffic. (Its lag neighbours
can come from a block before the guard when a gap of ``adc_valid`` falls in it.) A block that arrives
with ``cfg_adapt`` low discards the window in progress, but a gap does not.
Updates from adaptation and software commits to the current state do not
discard a window: write taps with adaptation off when clean averages matter.
The window's state (``corr_state``) is the state loaded in the working
registers when its first block was filtered.

The first block with a valid output after reset is qualified, with the
neighbours of the previous block taken as zero.

Averages
~~~~~~~~

The top keeps, for each of the 256 tuning states, a 12-bit average A of every
correlation field: 4 lanes × TAPS taps × (C, D). At the end of each window it
updates the averages of the window's state:

    Cs   = sat12((C · 2^G + 8) >> 4)
    diff = Cs - A
    step = (diff + r) >> S
    A'   = sat12(A + step)

G (``CTRL.gain``, 0 to 7) raises small correlations into the range of the
12-bit average, and the combiner's steps take it out again. S
(``CTRL.smooth``, 0 to 7) sets the averaging time constant. r is a dither
value uniform in [0, 2^S), so the average moves by its expected value even when
the difference is below one step (stochastic rounding). r for field f is the
low S bits of the dither register rotated right by (f mod 16) bits. The dither
register is a 16-bit Galois LFSR with the mask 0xB400, set to 0xACE1 by reset,
that advances once (l = (l >> 1) XOR (l[0] ? 0xB400 : 0)) after each average
update has used it. Field f = (lane · TAPS + tap) · 2 + component, where
component 0 is C and 1 is D.

Cross-lane combination
~~~~~~~~~~~~~~~~~~~~~~

For each tap t and component, the four lanes' new averages a_0 to a_3 are
taken through the 4-point Walsh-Hadamard transform, h_j = sum over p of
H(p, j) · a_p with H(p, j) = (-1)^popcount(p AND j). h_0 is the common image
and h_1 to h_3 the three interleave images. Each is scaled by its own step
mu_j (register ``STEP``, 0 to 15):

    g_j = (h_j + (mu_j > 0 ? 2^(mu_j-1) : 0)) >> mu_j

and the result is transformed back and divided by 4:

    u_p = sat16((sum over j of H(p, j) · g_j + 2) >> 2)

With every mu_j at 0, u_p equals a_p. u_p is c' for component C and d' for
component D. When ``CTRL.update`` is set, lane p adds to M(p, t)

    -[[c', d'], [d', -c']]

so m_ii -= c', m_iq -= d', m_qi -= d' and m_qq += c', and saturates each
coefficient to 16 bits once. This is the cross-coupled update of the image
term of a widely linear filter.

Loop gain and the choice of G and mu
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One coefficient step is 2^-14. For a tone of power P (full scale 1.0), one LSB
of image coefficient raises C by about 2P, so the average rises by P · 2^(G-3)
LSB and, with every mu_j equal to mu, the loop gain per window is about
P · 2^(G - 3 - mu). Keep it between 1/64 and 1/2: at full scale G = 0 and
mu = 0 give 1/8, and at -20 dBFS G = 7 and mu = 0 give 0.16. The correction
stops moving when the magnitude of h_j · 2^-mu_j falls below one half, so a smaller mu gives a
lower image floor and a faster loop.

Working registers and tuning states
-----------------------------------

Each lane holds the taps of all 256 tuning states in ``TAPS`` SRAMs of 256
words of 64 bits. SRAM t holds tap t: bits [16j+15:16j] hold m_ii, m_iq, m_qi,
m_qq for j = 0 to 3. The filter runs from working registers that hold the
taps of the current state. They are loaded from the SRAMs:

- when the top's registered ``tune_state`` differs from the value last sent to
  the lanes (``imc_tune`` sends ``tune_load`` with the new value one edge
  after it registers the change),
- when the sample domain leaves reset, with ``tune_state`` as sampled at its
  first edge out of reset (the request follows one edge later),
- when BIST ends (changes during BIST are held until then),
- and they take the data of a software commit to the current state when its
  write data register is loaded.

An adaptation update of the current state updates the working registers and
the SRAM word together. The corrected output stays invalid (``dec_valid``
low) until the first load after reset is done.

Pipeline
--------

Cycle numbers count clock edges. Edge 0 is the clk_sample edge at which the
top's capture registers take block m from the ``adc_`` ports.

========  =========================================================
edge      event
========  =========================================================
0         capture registers in ``imc_adc_capture``, under each lane's pins
1         partition input register (``imc_lane_input``); the previous valid
          block moves to the hold register
2         FIR multiply, first stage (partial products)
3         FIR multiply, second stage (products)
4         tap sum
5         round and saturate into the partition output register
          (``lane_`` ports)
6         top output register (``dec_`` ports) and the neighbour outputs
          (``nb_`` ports)
========  =========================================================

The filter applies to block m the taps held in the working registers between
edges 1 and 2 of that block. The output port to which block m is driven changes
after edge 6, so the latency from input port to output port is 6 cycles, inside
the limit of 10. The spare cycles are kept for one register on each spine
crossing, should placement need it.

The image correlation follows the output:

========  =========================================================
edge      event
========  =========================================================
6         lane output delayed one register
7         correlator input: own output delayed again, ``nb_`` registered
8         products (4 · TAPS - 1 multipliers, 14 × 14)
9         c_t and d_t
10        window accumulators hold block m
11        at the end of a window: C_t into the correlation register,
          ``corr_`` beat 0 (C) driven
12        ``corr_`` beat 1 (D) driven; the top registers beat 0
13        the top's average store issues the read of the window's state
========  =========================================================

The update path runs through the top and back into the lanes:

========  =========================================================
edge      event
========  =========================================================
13        average store command register (from beat 1 at the port)
14        average SRAM read
15        average read data registered (with bypass)
16        new averages A'; the dither register advances
17        average SRAM write; combiner transform register
18        combiner output register: ``upd_`` beat 0 (c') driven
19        ``upd_`` beat 1 (d') driven; the lane registers beat 0
20        tap store command register (from beat 1 at the port)
21        tap SRAM read
22        tap read data registered (with bypass)
23        new taps; working registers updated when the state is current
24        tap SRAM write
========  =========================================================

So when nothing delays a command, the taps learned from a window whose last
block was captured at edge 0 are first applied to the block captured at edge
22.

Memory command schedule
~~~~~~~~~~~~~~~~~~~~~~~

The tap store and the average store each drive their single-port SRAMs from
one command register. A command issued at edge X reads at edge X+1, registers
the read data at X+2, computes at X+3 (the write data register) and writes at
X+4, so a read-modify-write writes 3 edges after its read and 4 after it was
issued. Every command takes this slot whether it reads, writes or both: a
state load reads only, a software commit writes only.

A command may not be issued at edge X if one was issued at X-1 or X-3. This
keeps a read from meeting a write, and it means that commands issued 2 edges
apart interleave reads and writes, so in continuous traffic every SRAM is
accessed in every cycle. A command issued 2 edges after another of the same
word takes the earlier one's result from the write data register
(the bypass). Commands issued 4 or more edges apart see the SRAM written.

The tap store chooses the command at each edge where one may be issued, in
this order:

1. none while BIST is starting or running;
2. a state load, unless the previous command was a load and a software access
   is waiting, or the previous command was a load issued 2 edges before and an
   update is waiting (so a tuning state that changes every cycle can starve
   neither the bus nor adaptation);
3. a software access, unless it is a commit to the state of an update that
   was already waiting when the commit arrived, which then goes first (the
   order is always update, then write); updates of that state that arrive
   later wait behind the commit, so a commit waits for one update at most
   (an update sampled on the commit's own edge counts as waiting, and one
   update that arrives while the earlier one is held back by a load is kept
   in a register of its own until the commit has issued);
4. an update.

An update that cannot be issued when it arrives waits in the lane's pending
register. An update that arrives behind it and cannot join it waits in a second
register, the later register: an update of another state, or one of the
pending state that arrives behind a commit. A later update of a held state is
added into the register of its state (each of c' and d' summed and saturated to
16 bits), so no delta is lost. When the pending update issues, the later one
moves up. An update that arrives when a slot is free while another of its state
waits is merged with it and issued at once.

The free edge after a load goes to a waiting software access or update, and the
top sends software requests to a lane at least 16 edges apart. So only one
software access and the loads before and after it go ahead of the oldest
waiting update, which is issued at most 7 edges after it arrives, or 10 edges
when it also waits for the update ahead of a commit and for the commit. Windows
of two states end at least 10 edges apart because of the 8-block guard, and the
average store delays a correlation by at most 3 edges (one slot and one
software access), so updates of two states reach a lane at least 7 edges
apart. No update therefore finds both registers holding other states, and no
commit arrives while the later register is full. The RTL asserts both and the
wait of 10 edges.

An update that is not displaced is written at most 5 edges after the lane
samples its second beat, and every read-modify-write writes exactly 3 edges
after its read, inside the limit of 5 cycles for one tap set.

A load waits at most for the spacing rule (2 edges) and for one software access
or update that goes ahead of a second load (2 edges), so it is issued at most
4 edges after the lane samples ``tune_load`` and lands at most 6 edges after
it. A newer ``tune_load`` replaces a load request that has not been issued.

The tap store issues the load command at the edge at which it samples
``tune_load`` at its port, the update command at the edge at which it samples
``upd_`` beat 1, and a software access at the edge after the one at which it
samples ``mem_req``, all when nothing delays them. The working registers
take a load's data at X+2, and an update's result or a commit's data at X+3.

The average store issues the update command at the edge at which it samples
``corr_`` beat 1, in this order: none during BIST, a software access, a
correlation update. A correlation that cannot be issued waits in a pending
register. A newer correlation replaces it, and the older window is discarded,
because the average is a leaky average of its inputs and the sum of two inputs
is not one. A newer correlation of another state replaces it in the same way.

Memories
--------

==================  ===============================  ========  ==========================
memory              macro                            where     word
==================  ===============================  ========  ==========================
taps, TAPS a lane   RM_IHPSG13_1P_256x64_c2_bm_bist  imc_lane  state s, tap t in SRAM t
averages, 3         RM_IHPSG13_1P_256x64_c2_bm_bist  top       state s, 192 bits in SRAMs 0 to 2
==================  ===============================  ========  ==========================

At TAPS = 2 that is 8 tap SRAMs and 3 average SRAMs, 11 in all. In general
the average word is 96 · TAPS bits in 3 · TAPS / 2 SRAMs, rounded up. The average
word holds field f in bits [12f+11:12f], SRAM k holding bits [64k+63:64k]. The
macros sit behind the wrapper ``imc_sram_256x64``. A_DLY is tied to 1 and the
bit masks to all ones. The clock to data out is 5.2 ns at the slow corner, so
A_DOUT goes straight into a register beside the macro. SRAM contents survive a
reset.

Memory BIST
~~~~~~~~~~~

BIST is started by a write to the ``BIST`` register. The controller
``imc_mbist_ctrl`` pulses ``mbist_start`` to the four lanes and the three
average collars. Each SRAM has a collar ``imc_mbist_collar`` that runs March
C- on the SRAM's BIST port: ⇕(w0) ⇑(r0, w1) ⇑(r1, w0) ⇓(r0, w1) ⇓(r1, w0)
⇕(r0), one operation per cycle, with the read data compared after a register.

BIST overwrites every tap and every average with zero. Software must write the
taps again afterwards.

Entry and exit follow the SRAM datasheet:

1. The stores stop issuing commands, drop their pending updates and wait
   until the commands in flight have written (4 edges).
2. A_MEN and A_BIST_MEN stay low for one cycle, the collar's
   ``bist_active_q`` rises, and they stay low for two more cycles, so that
   no access falls on the edge before, at or after the first edge at which
   the macro samples the new A_BIST_EN.
3. The March runs on the BIST port.
4. A_BIST_MEN stays low for one cycle, ``bist_active_q`` falls, and both stay
   low for two more cycles.

The SRAM wrapper asserts that no access falls on the edge before or after the
macro sees A_BIST_EN change. BIST takes about 2,600 cycles. While it runs,
software accesses to the memories end with an ERROR response, and the filter
goes on with its working registers. Adaptation is held off from the start of
BIST until 8 edges after its end, so the windows in progress are discarded,
and correlations and updates that reach a store while BIST runs are dropped.
At its end the lanes load the current tuning state.

A_BIST_EN comes from ``bist_active_q`` in each collar, because the macro has
no timing arc on it, and it is bounded by a maximum delay of one sample
period.

Clocks, resets and modes
------------------------

==========  ==========  ================  ===========================================
clock       port        period            domain
==========  ==========  ================  ===========================================
clk_sample  clk_sample  7.5 ns            partitions, capture, output, combiner,
                                          registers, BIST, all SRAMs
clk_fabric  clk_fabric  10 ns, asynchron  AHB-Lite slave and the bridge's fabric side
==========  ==========  ================  ===========================================

In the shift mode both ports carry a 40 ns clock under the same names.

Resets
~~~~~~

Both resets are active low.

``rst_sample_n`` enters ``imc_reset_sync`` through a two-flop synchronizer, for
its assertion as well as its release, so the domain reset of the top and of
every partition changes right after a clk_sample edge. The command registers
of every SRAM are then cleared early in a cycle, and the macro sees at the
next edge a clean idle cycle, never a half-cleared address with its enable
still high. The domain reset asserts two edges after the pin falls and
releases two edges after it rises. While the sample domain is in reset, and
until the bridge has seen it leave reset, every AHB-Lite transfer ends with an
ERROR response and ``dec_valid`` is low. The minimum low time of
``rst_sample_n`` is 16 clk_sample cycles, which covers the synchronizer and
the three clk_fabric cycles that the bridge needs to see the reset.

``rst_fabric_n`` is the AHB-Lite HRESETn. The system releases it on a
clk_fabric edge, as AMBA requires, so the slave leaves reset on the same edge
as the master. It has no synchronizer and is timed with recovery and removal.
While it is low the slave holds ``ahb_hreadyout`` high and ``ahb_hresp`` low.
A transfer in its data phase when it falls may or may not act on the sample
side, and its answer is dropped. Nothing on the bus while it is low acts. After
the release the bridge samples the sample side's ready on two clk_fabric edges
before it launches or refuses a transfer, and a transfer accepted in that time
waits. The minimum low time is 4 clk_fabric cycles.

A reset of one domain alone leaves the other running. The sample domain's
reset clears the filter pipeline, the correlation windows, the pending
updates, the dither register and all registers of the register map, and loads
the working registers after release. The fabric domain's reset clears the
AHB-Lite slave and the fabric side of the bridge only.

Test mode
~~~~~~~~~

``test_mode`` makes the reset synchronizer pass ``rst_sample_n`` straight
through. Clock gates take ``scan_en`` on their test enable.

Modes
~~~~~

======  ===========================================================  =============
mode    case analysis                                                clocks
======  ===========================================================  =============
func    test_mode 0, scan_en 0                                       7.5 and 10 ns
shift   test_mode 1, scan_en 1                                       40 ns on both
bist    test_mode 0, scan_en 0, every ``bist_active_q`` output at 1  7.5 and 10 ns
======  ===========================================================  =============

The func mode sets no constant on the BIST-active registers. A constant pin
launches no path, so a func mode with those outputs at 0 would leave the
BIST-active registers' own paths untimed at 7.5 ns (the controller's nets to
the collars in four partitions, the logic that blocks A_MEN and the A_BIST_EN
bound). The func mode times both sides of every SRAM's pins. The bist mode
times the BIST side alone.

Scan
~~~~

There are 8 scan chains at the top, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Each partition has 8 chains of equal length. Top chain k runs through chain k
of lanes 0 to 3, as the RTL connects them, and then through an equal share of
the top's own flops, clk_fabric flops before clk_sample flops, with a lockup
latch where a chain changes clock, so all 8 have the same length within one
flop. No chain ends on a synchronizer's first stage.

Units
-----

========  ==================  ===================================================
level     unit                job
========  ==================  ===================================================
imc_lane  imc_lane_input      input and hold registers, lane selection by lane_id
imc_lane  imc_wl_fir          4 · TAPS multipliers (12 × 16), tap sum, round and
                              saturate
imc_lane  imc_correlator      4 · TAPS - 1 multipliers (14 × 14; lag 0 needs
                              yI·yQ once), windows, ``corr_`` beats
imc_lane  imc_tap_store       tap SRAMs, working registers, loads, updates,
                              software port, command schedule
imc_lane  imc_mbist_collar    March C- on one SRAM's BIST port
top       imc_adc_capture     capture registers and the broadcast spine
top       imc_reassembly      output registers and the neighbour outputs
top       imc_avg_store       average SRAMs, dither, software port
top       imc_combiner        cross-lane transform and steps, ``upd_`` beats
top       imc_ahb_slave       AHB-Lite slave (fabric)
top       imc_cdc_bridge      request and acknowledge between the clocks
top       imc_regs            register map, memory requests (sample)
top       imc_mbist_ctrl      BIST start, collection of results
top       imc_tune            tuning-state register and load requests
top       imc_reset_sync      sample reset synchronizer
both      imc_sram_256x64     SRAM wrapper
both      imc_clock_gate      clock gate wrapper (sg13g2_slgcp_1)
both      imc_sync            two-flop synchronizer
========  ==================  ===================================================

Floorplan
---------

The block sits in the die's top strip, and everything it talks to lies south
of it, so the sample input, the corrected output and the AHB-Lite port take
the south edge. The supply enters from the chip's ring on the north edge.

A partition is sized for 52% utilization on the routed database. The clock
tree and repair add 15 to 20% to the cell area after synthesis, so the outline
is (1.2 × synthesized cell area with scan + 2 × 93,181 um2) / 0.52, upright at
1.5:1. The routed partitions measured 19.2% (L8) and 19.3% (L9a), and the flow
uses 1.192, which keeps the outline within the area goal of 1,316,000 um2. The estimate of 18,500 cells gave about 1.14 mm2 or 0.87 × 1.31 mm. The
first complete netlist has 24,794 cells without synthesis buffers (34% over
the estimate, inside the ceiling of 37,000) and 395,819 um2 with scan, so the
core is (1.2 × 395,819 + 186,361) / 0.52 = 1,271,814 um2, snapped to
921.12 × 1383.48 um (1,919 sites by 366 rows) in a die of
931.68 × 1398.60 um. The flow computes the outline from the synthesized area
at every run. The two
tap SRAMs stand rotated along its west and east edges in the northern part,
pin edges facing inward to the tap store, flush with the core's edges and
1.76 um below its top, with hard placement keep-outs of 10 um on the south
side and 20 um on the pin side. The filter and correlator fill the southern
part next to the pins. The 343 south pins stand on Metal2 at a pitch of
2.40 um (five tracks) from x = 55 um: the ``bc_`` group first, then ``lane_``
and ``nb_``, then the control group from about 427 um to the east end.
``scan_in`` takes the west edge and ``scan_out`` the east edge on Metal3.

The four partitions stand in a row along the north edge, lanes 0 and 1 west
of a centre column and lanes 2 and 3 east of it, with channels of 30 um at
most. Lanes 2 and 3 are mirrored so that every lane's control pins face the
centre. The centre column, about 0.55 mm wide, holds the three average SRAMs
with their pin edges facing its middle (two upright at its sides, one across
its north end), the combiner, the AHB-Lite slave, the bridge, the registers
and the BIST controller. A south strip about 0.3 mm tall
holds each lane's capture and output registers under its pins, the broadcast
spine, and the correlation, update, memory and neighbour buses. The plan's
estimate made the top about 4.2 × 1.7 mm.

The first netlists changed these proportions. The routed partition is
935.52 × 1406.16 um (1.50:1) at 51.4% utilization of its core, and the top's
own logic with scan flops is 24,628 cells (392,152 um2), 1.8 times the
estimate of 14,000, almost all of it the average store and the combiner in
the centre column. At the planned 0.55 mm the column could not hold that
logic, which spilled into the strip and pushed the strip's nets across the
partitions (run T1). The column is therefore sized for its logic at 55%
density plus 20% for repair, 815.5 um, and the strip for its horizontal
tracks, 302.4 um (472 long nets at 3.21 usable tracks per um need 244.7 um).
The channels are 24.48 um, so that the lane pitch is 16 TopMetal1 pitches of
60 um and every channel holds one supply pair.

The strip's track budget is checked at global route, at the cut just west of
the column, where the long nets of lanes 0 and 1 pass. There the router puts
266 to 279 nets on Metal3's 356 usable tracks (75 to 78%) and 365 to 384 on
Metal5's 604 (60 to 64%) in runs T12 to T16, against the 60% that sized the
strip. It fills Metal3 first, since the strip's pins and registers sit on the
lower layers, and the two layers together are 66 to 69% full with no
overflow. So the strip routes, but it has no spare horizontal tracks at that
cut. More long nets, such as the wider correlation and update buses at
``TAPS = 3``, need a taller strip, about 52 um for each 100 nets at the 60%
share, and the padding of the pin rows (runs T14 to T16) leaves the count
unchanged within 13 nets. An outline trial that grew the strip by 34 um (run
A3) gained 40 Metal3 tracks and 66 nets at the cut, because the narrower
column pushed its logic into the strip.

Each average SRAM brings about 220 signal nets out of its pin edge. With
SRAMs 0 and 1 facing each other across 80 um, the global route overflowed
inside that channel and at its mouth (run T2). With SRAM 2 back to back with
SRAM 1 and facing a band at the column's east side, the band was a pocket
open only to the south: an SRAM blocks Metal1 to Metal4, and its grid's via
stacks cut Metal5, so nets from the band to the rest of the column crossed
the SRAMs and the global route overflowed there (run T5). SRAMs 0 and 1 now
stand upright at the column's west and east sides, facing each other across
578 um, and SRAM 2 lies across the column's north end, facing south over a
40.4 um pin channel; its Metal4 supply pins run upright there, so its grid
crosses them with Metal5 pairs under TopMetal1. Every pin edge faces the open
middle of the column, which reaches the strip.

Final outlines. The top's outline must be 2.5:1 within 0.1, long side south,
and ``make check-aspect`` reads that rule from this sentence. The partition's
outline is 935.52 × 1406.16 um. The top's is 4675.68 × 1728.72 um (2.70:1,
against the planned 2.5:1, because of the column's width). Two floorplans at 2.50:1 within the same area were tried at
placement and global route (runs A1 and A2). The column is then 635.5 um,
narrower than an average SRAM is long (784.48 um), so all three SRAMs stand
upright in it and split the column's logic, which spills into the strip as in
T1. Both overflowed four to six times more than T10's floorplan, and T10's
column at 2.5:1 needs 8.74 mm2, 8% over the area goal. Within the goal of
8,090,000 um2 the rule allows a width of at most about 4,586 um. A trial at
that bound (run A3, 4583.04 × 1762.74 um, 2.60:1 in whole rows, a column of
722.88 um with the three SRAMs upright in its north part) still overflowed
1.8 times as much as T12's floorplan before rip-up, because the column's logic
again spilled into the strip. The outline stays at
2.70:1, listed as ``top_aspect`` in ``signoff/pending``. The supply taps stand on TopMetal2 at x = 468, 1403, 2338,
3273 and 4208 um, at y = 1709.1 um for VDD and y = 1679.1 um for VSS. The
flow computes these figures from the partition's abstract and the synthesized
area at every run.

South edge pin order, west to east: ``adc_valid``; for lanes 0 and 1 in turn
``adc_iL``, ``adc_qL``, ``dec_iL``, ``dec_qL``, most significant bit first;
``clk_sample``, the AHB-Lite group and ``clk_fabric``; lanes 2 and 3 in the
same form; ``dec_valid``. West edge: ``tune_state``, the resets, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out``.

Routing layers: partitions route on Metal1 to Metal5 and carry their grid on
Metal5 and TopMetal1. The top routes on Metal1 to Metal5 and carries power on
TopMetal1 and TopMetal2, so no top signal crosses a partition.

Power
-----

The supply enters at five taps per rail on TopMetal2 along the north edge. The
top's grid is TopMetal2 horizontal and TopMetal1 vertical. Over a partition the
top has only TopMetal2, which lands on the partition's TopMetal1 pins, so the
partition's own TopMetal1 carries its current north to south. The limit of 2%
at 1.25 times the power-virus power is 1.6% at the power-virus power, shared
as 0.8% inside a partition and 0.8% in the top's grid. The partition's IR run
is fed at the north ends of its TopMetal1 pins, where the top's current
arrives.

The partition's grid is Metal1 rails under TopMetal1 straps 16 um wide every
40 um, 23 per net, so each net covers 40% of the width. No signal of the
partition routes on TopMetal1, so its width costs no track. The straps run to
the die's edges and are the partition's supply pins. The via stacks from the
rails to TopMetal1 are 4 cuts wide (1.52 um), to leave the Metal2 to Metal4
tracks under the wide straps. Metal5 carries a landing strap on each of an
SRAM's supply pin lines (136 a macro), with via arrays down to the pins and up
to the TopMetal1 straps that cross it, and ties across the rows: 2.8 um
Metal5 straps every 25.2 um, alternately VDD and VSS, each joined to every
TopMetal1 strap of its net by a TopVia1 array of 2 x 18 cuts. The ties share
the current of the dense middle columns with their neighbours. They are drawn
after the grid generator, because inside its grid Metal5 would be the next
strap layer above the rails and parallel to them, so it takes every rail
between two ties for an unconnected channel (PDN-0178) and stops when it
cannot add straps there (PDN-0179). The ties take about 13% of the Metal5
tracks, of which the partition's routing used 6.4% in run L7. A TopMetal1
strap has 1.84 ohm along the partition's height, 0.080 ohm for 23 in
parallel; fed from the north with a uniform load the drop is I·R/2, so the
share of 0.8% (9.6 mV) allows about 240 mA a net in the straps before the vias
and rails.

Hot spots
~~~~~~~~~

A hot spot is judged on the drop map of a level at 1.25 times the
power-virus power, for each rail. The map is cut into tiles of 20 um, and a
tile's drop is the worst drop of the cell pins in it. A tile is hot when its
drop is at least 1.5 times the level's mean pin drop and at least a quarter
of the level's share of the limit (12 mV for the partition and for the top's
own grid, 24 mV flat). Hot tiles that touch form one hot spot. For each hot
spot ``scripts/ir_hotspots.py`` gives its extent, its worst drop and its ratio
to the level's mean, and the current of the via stacks and straps that feed
it, from the per-segment currents of the same solution, each against the 99th
percentile of the level. A via stack that carries well above the 99th
percentile means that the spot is fed through too few vias, and a low strap
current means that the straps are not the limit. ``make ir-hotspots`` runs
it on the sign-off command's map of each level (scaled by 1.25) and on the
flat map of ``scripts/flat_ir.sh``.

The rule found one hot spot in the partition, its south middle, where the
TopMetal1 straps carry the dense middle columns' current (run L8 widened them
and added the Metal5 ties), and one at the top, on the last row under average
SRAM 1: pdngen ends the column's TopMetal1 straps at an SRAM's halo and trims
them back to their last via, one row short, and the sample tree's buffers had
gathered at the far end of that row's rail. The top's grid script now carries
each strap end over the rails of its net up to 12 um beyond it, and the clock
tree's cells are placed with two sites of padding on either side (run T11).

The strip's rows under the partitions' pin edges were hot on the top's VDD
map in T12. They draw 17.6 of the strip's 31.4 mW, mostly in the buffers that
drive the spine and the partitions' inputs, which the repair puts next to the
partitions' pins, so the third to ninth rows under a pin edge were 90 to 100%
full where the pins gather, and the rails and via stacks of those rows dropped
about 1 mV more than the strip's other rows. Two measures clear them. Every
buffer, inverter, delay cell and clock cell within 36 um of the partitions'
south edges is padded by half its width on either side at each legalization
up to global route, which spreads the rows' current over about twice as many
rails (run T14). VDD TopMetal1 straps stand halfway between the strip's
straps within 30 um of the partitions and halve the stack pitch there (run
T13). Their stacks block Metal2 to Metal5, and along the whole strip global
route stopped on congestion where the spine converges on the column, so they
are kept out from the middle of lane 1 to the middle of lane 2. Either alone
left the rows at the threshold; together they clear every spot (run T15).

The padding delays the sample tree by about 0.25 ns and moves its cells after
they are placed, so the tree is legalized with the padding before it is
balanced, and the routed ECO balances the leaves again in both passes (runs
T16 and T17). The four partitions' clock pins are brought within 0.04 ns of
each other first, since their 3,001 sinks each fix most of the spread. Every
register and SRAM leaf is then kept between 0.30 ns before the latest
partition sink and that sink: an early leaf is judged by its earliest sink, a
late one is trimmed through the delay cells that drive it alone. The sample
skew across the hierarchy is then 0.479 ns at slow and 0.351 ns at fast, and
the top's VDD map keeps 0.16 mV to its threshold (T17).

Each such change is judged before detailed routing with ``scripts/ir_estimate.sh``
on the global-route database: the rows filled as routing fills them, each
cell at the power of the same instance in the last signed-off top, or the
mean of its name pattern or cell, and the rule applied with the flat share
and with the top grid's own share. An attempt is routed only with at least
0.25 mV to spare on both rails, and the script fails under that margin. On T12 the estimate found the sign-off map's
spots at the same places, and the routed ECO moved the flat worst by 0.11 mV.

The power-virus workload is the testbench run ``workload``: full-scale,
sign-alternating samples on all lanes, a window of 2 cycles with adaptation
writing every update slot, and every SRAM accessed in every cycle.
