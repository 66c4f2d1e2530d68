WARTHOG-IMC interface
=====================

This page gives what you see at the ports and registers of ``warthog_imc``
and of the partition ``imc_lane``, with the outcome wherever two requests can
meet on one address or resource. Cycle numbers and word formats are those of
the specification (doc/plan.rst, sections Algorithm and Pipeline).

Top ports
---------

All data ports are sampled or driven on the rising edge of their clock.

==================  ====  =====  ==========  ====================================
port                dir   width  clock       use
==================  ====  =====  ==========  ====================================
clk_sample          in    1      ..          sample clock, 133 MHz
clk_fabric          in    1      ..          fabric clock, 100 MHz, asynchronous
rst_sample_n        in    1      async       sample domain reset, active low
rst_fabric_n        in    1      clk_fabric  AHB-Lite HRESETn, active low
test_mode           in    1      static      test mode (reset bypass)
scan_en             in    1      static      scan shift enable
scan_in             in    8      clk_sample  scan chain inputs
scan_out            out   8      clk_sample  scan chain outputs
tune_state          in    8      clk_sample  tuning state (band and gain)
adc_valid           in    1      clk_sample  block valid
adc_iL, adc_qL      in    12     clk_sample  lane L = 0..3 sample, two's complement
dec_valid           out   1      clk_sample  corrected block valid
dec_iL, dec_qL      out   14     clk_sample  lane L corrected sample
ahb_hsel            in    1      clk_fabric  AHB-Lite select
ahb_haddr           in    16     clk_fabric  byte address
ahb_htrans          in    2      clk_fabric  transfer type
ahb_hwrite          in    1      clk_fabric  write
ahb_hsize           in    3      clk_fabric  size, only 2 (word) is accepted
ahb_hwdata          in    32     clk_fabric  write data
ahb_hready          in    1      clk_fabric  bus ready
ahb_hrdata          out   32     clk_fabric  read data
ahb_hreadyout       out   1      clk_fabric  slave ready
ahb_hresp           out   1      clk_fabric  response, 1 is ERROR
==================  ====  =====  ==========  ====================================

Sample path
~~~~~~~~~~~

A block presented on the ``adc_`` ports with ``adc_valid`` high at edge 0
appears corrected on the ``dec_`` ports after edge 6, with ``dec_valid``
high. The latency is exactly 6 cycles. A block with ``adc_valid`` low is not
part of the stream, so the block before it and the block after it are
neighbours in the filter. While ``dec_valid`` is low, ``dec_iL`` and
``dec_qL`` hold their last valid values (zero after reset).

``tune_state`` is sampled at every edge. When the sampled value differs from
the state now loaded, the lanes load the new state. If the sampled value
changes at edge T, the first block filtered with the new taps is the one
captured at edge T+3, when no other command delays the load. A state that
changes again before its load is issued is replaced, so the last value wins.

Register map
------------

Every access is a 32-bit word at an aligned address. Addresses are byte
addresses on ``ahb_haddr``.

=================  ======================================================
address            contents
=================  ======================================================
0x0000 to 0x7FFF   taps: lane = haddr[14:13], state = haddr[12:5],
                   word = haddr[4:2], words 0 to 2·TAPS-1
0x8000 to 0xBFFF   averages: state = haddr[13:6], word = haddr[5:2],
                   words 0 to 3·TAPS-1
0xC000 to 0xC014   control and status registers
=================  ======================================================

Word w of a lane's tap word holds bits [32w+31:32w] of the tap word, in which
tap t occupies bits [64t+63:64t] as m_ii, m_iq, m_qi, m_qq from the low end.
So word 0 holds m_iq:m_ii of tap 0 and word 3 holds m_qq:m_qi of tap 1. Word w
of an average word holds bits [32w+31:32w] of the 192-bit word, in which field
f occupies bits [12f+11:12f]. Four of the sixteen fields cross a 32-bit
boundary.

=======  ===========  ====  ======  ==============================================
address  name         type  reset   fields
=======  ===========  ====  ======  ==============================================
0xC000   CTRL         RW    0x0010  [0] adapt, [1] update, [7:4] window K,
                                    [10:8] smooth S, [14:12] gain G
0xC004   STEP         RW    0x0000  [3:0] mu_0, [7:4] mu_1, [11:8] mu_2,
                                    [15:12] mu_3
0xC008   STATUS       RO    0x0000  [0] BIST busy, [1] BIST done, [2] BIST fail,
                                    [3] a load has been sent since reset,
                                    [15:8] the state last sent to the lanes,
                                    which may still be loading
0xC00C   BIST         WO    ..      write 1 to [0] to start BIST; reads 0
0xC010   BIST_FAIL    RO    0x0000  [2l+t] lane l tap SRAM t, [8+k] average
                                    SRAM k (TAPS = 2)
0xC014   ID           RO    ..      0x494D0000 + TAPS
=======  ===========  ====  ======  ==============================================

A value of K outside 1 to 12 written to ``CTRL.window`` is stored as the
nearest of 1 and 12. Unused bits read 0. A write to a read-only register is
ignored and ends OKAY. ``STATUS.done`` is set when BIST ends and cleared when
it starts. ``BIST_FAIL`` holds the result of the last BIST.

A write of ``CTRL`` or ``STEP`` takes effect at one clk_sample edge before its
answer returns. From that edge on, ``adapt`` applies to blocks whose edge 6
comes after it, K to blocks whose edge 7 comes after it, G and S to average
updates whose edge 14 (the edge after the average store issues them) comes
after it, the mu_j to updates whose edge 17 comes after it and ``update`` to
updates whose edge 18 comes after it.

AHB-Lite transfers
------------------

The slave accepts a transfer when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. IDLE and BUSY transfers end OKAY with no wait state.
Every accepted transfer crosses to the sample domain and back, so its data
phase has wait states (``ahb_hreadyout`` low). The slave ends a transfer with a
two-cycle ERROR response in these cases:

- ``ahb_hsize`` is not 2 or ``ahb_haddr[1:0]`` is not 0;
- the address is outside the map, or names a word beyond a state word;
- the access is to the taps or averages while BIST is busy;
- the sample domain is in reset, or the bridge has not yet seen it leave
  reset.

The longest data phase, from the first wait state to ``ahb_hreadyout`` high,
is 24 clk_fabric cycles. It is reached by a tap access that meets a state load
and a waiting update in the same lane.

Reads and writes of a state word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A state word is wider than a bus word, so it is never read or written in
parts:

- A read of word 0, or of a word of another lane and state than the snapshot
  holds, copies the whole state word into the snapshot register and returns
  the word from it. Reads of the other words return the snapshot. Read word 0
  first and the words of one state word come from one moment, even while
  adaptation writes it. A commit to the snapshot's lane and state, and BIST,
  empty the snapshot.
- Writes collect in a staging register, one per lane for the taps and one for
  the averages. A write of the last word (2·TAPS-1 for taps, 3·TAPS-1 for
  averages) commits the whole staging register to the state of that write in
  one SRAM write. Write every word, in any order, with the last word last.
  Words not written since reset keep 0 and words not written since the last
  commit keep their earlier value. BIST leaves the staging registers as they
  are.

Where requests meet
-------------------

============================  ===================================================
requests                      outcome
============================  ===================================================
update and load, one state    The working registers end with the update applied:
                              a load issued 2 edges after the update takes its
                              result by bypass, and an update issued after the
                              load updates the working registers because the
                              state is current.
update and snapshot read      The snapshot holds the state word before or after
                              the update, by command order, never a mix.
update and commit, one state  An update already waiting when the commit arrives
                              is written first and the commit overwrites it. An
                              update that arrives after the commit waits behind
                              it and adds its delta to the written value.
load and commit, one state    The working registers end with the committed value
                              in either order.
load and a waiting access     One load goes ahead of a waiting access; the next
                              command is the access.
two state changes             The newest state is loaded; a load not yet issued
                              is replaced.
window and state change       The window in progress is discarded in every lane,
                              and blocks in the next 8 edges are not qualified.
two correlations, averages    A waiting correlation is replaced by a newer one;
                              the older window is discarded.
access and BIST               A memory access ends ERROR while BIST is busy;
                              register accesses are served. A BIST start while
                              busy is ignored.
tune change during BIST       Held; at the end of BIST the present state is
                              loaded.
access during sample reset    ERROR, until the bridge has seen the release (at
                              most 4 clk_fabric cycles after the domain leaves
                              reset).
access during fabric reset    None is accepted and nothing on the bus acts;
                              ``ahb_hreadyout`` stays high. A transfer in the
                              first address phase after the release is served
                              normally when the sample domain is out of reset,
                              with up to two more wait states, because the
                              bridge samples the sample side twice before it
                              launches or refuses a transfer.
sample reset in a transfer    The transfer ends ERROR, or OKAY with its data
                              where its answer reached the fabric side before
                              the reset did. A write may or may not have taken
                              effect.
fabric reset in a transfer    The transfer in its data phase may or may not act
                              on the sample side, and its answer is dropped.
============================  ===================================================

Tap read-modify-write
---------------------

Each lane applies an update to its tap word with one read-modify-write on its
single-port tap SRAMs. The command is issued at edge X, reads at X+1, registers
the read data at X+2, computes the new word at X+3 and writes it at X+4. The
read-modify-write of one tap set therefore takes 3 cycles from read to write
and 4 from issue to write, within the specification's limit of 5 cycles, and
this holds for every update, whether it waited or not.

An update is issued at the edge at which the lane samples its ``upd_`` beat 1
when nothing else takes that edge. No command may issue one or three edges
after another, so an update can also wait one edge for a free edge and is then
written 5 edges after it arrives. The tap store gives a free edge first to a
state load, then to a software access and last to an update, but the free edge
after a load goes to a waiting software access or update (see the
specification, section Memory command schedule), so no kind of command is
starved.

Displaced updates
~~~~~~~~~~~~~~~~~

An update that finds a load, a software access or, behind a commit, an earlier
update on its edge is displaced and waits. Its wait W, in edges from the edge
that samples beat 1 to the edge that issues the update, is bounded by the N
commands issued in that time:

    W ≤ 2N + 1

The first edge free for the update comes at most one edge after it arrives,
and each command that takes a free edge moves the next one two edges on. The
update is written 4 edges after it issues, so at most 2N + 5 edges after it
arrives. These commands can go ahead of an update:

=========================  ====================================================
command                    how many go ahead
=========================  ====================================================
state load                 one for each change of ``tune_state`` that is
                           issued; a newer change replaces a load not yet
                           issued
software access            one for each tap access that needs the SRAM: a read
                           of word 0 or of a state word that the snapshot does
                           not hold, and the write of the last word (the
                           commit)
update ahead of a commit   at most one, the update of the same state that was
                           waiting when the commit arrived
earlier update             at most one, the update of another state that was
                           waiting when this one arrived
BIST                       none, because BIST discards a waiting update (see
                           below)
=========================  ====================================================

A tuning state that changes on every edge makes a load request on every edge.
Loads then take every second free edge, and the free edge after each load goes
to a waiting software access or update. The top sends software requests to a
lane at least 16 edges apart, so at most one software access and the loads
before and after it go ahead of the oldest waiting update. It waits at most 7
edges, or 10 when it also waits for the update ahead of a commit and for the
commit, and is written at most 11 or 14 edges after it arrives. Over every
bench run, ``scripts/check_rmw.sh`` finds the longest wait at 8 edges and the
longest time from arrival to write at 12.

While an update waits, its deltas c' and d' are held in the lane's pending
register (``pend_c_q`` and ``pend_d_q`` in ``imc_tap_store``). A later update
of the same state adds its deltas into that register, tap by tap, each sum
saturated to 16 bits, and the merged update is written with one
read-modify-write, so no delta is lost. Note that the saturation applies to
the sum, so a merged update writes a different word from separate updates
only when a sum passes the 16-bit range. An update of another state, or one
that arrives behind a commit while the earlier update of its state still
waits, is kept in a second register (``later_c_q`` and ``later_d_q``), where
later updates of its state add in the same way, and moves to the pending
register when the earlier update issues. Updates of two states reach a lane at
least 7 edges apart, so no third state arrives while both registers are full.

A sample-domain reset and the start of BIST empty both registers, and the
lanes ignore updates while BIST runs. BIST overwrites every tap word with
zero in any case, so you must write the taps again after it.

Partition ports
---------------

``imc_lane`` has ``clk_sample`` and ``rst_sample_n`` only. ``rst_sample_n``
comes from the top's synchronizer. ``lane_id`` is tied at the top to the
lane's number. All inputs are driven from top registers, and all outputs
come from partition registers, except where noted.

==============  ====  ===========  ================================================
port            dir   width        use
==============  ====  ===========  ================================================
lane_id         in    2            lane number, static
bc_valid        in    1            broadcast block valid (edge 0 registers)
bc_iL, bc_qL    in    12           broadcast samples of all four lanes
lane_valid      out   1            corrected block valid (edge 5), low until the
                                   lane's first load after reset has landed
lane_i, lane_q  out   14           corrected sample of this lane
nb_valid        in    1            neighbour outputs valid (edge 6), the valid
                                   of the block; neighbours from the previous
                                   block read zero before the first
nb_i, nb_q      in    (TAPS-1)·14  bits [14j+13:14j] hold lag j+1
tune_state      in    8            state to load
tune_load       in    1            one-cycle load request; the load command is
                                   issued from the port
cfg_adapt       in    1            correlation windows enabled
cfg_window      in    4            K, 1 to 12
corr_valid      out   1            correlation beat valid
corr_beat       out   1            0: C of each tap, 1: D of each tap
corr_state      out   8            the window's state
corr_data       out   TAPS·16      bits [16t+15:16t] hold tap t
upd_valid       in    1            update beat valid
upd_beat        in    1            0: c' of each tap, 1: d' of each tap; beat 1
                                   issues the update command from the port
upd_state       in    8            state to update
upd_data        in    TAPS·16      bits [16t+15:16t] hold tap t
mem_req         in    1            one-cycle software request
mem_lane        in    2            the lane addressed
mem_write       in    1            write
mem_state       in    8            state
mem_word        in    3            word of the state word
mem_wdata       in    32           write data
mem_ack         out   1            one-cycle answer, with mem_rdata
mem_rdata       out   32           read data (0 for a write)
mbist_start     in    1            one-cycle BIST start
mbist_done      out   1            low from the edge that samples mbist_start
                                   until the lane's BIST is finished
mbist_fail      out   TAPS         per tap SRAM, valid while mbist_done is high
==============  ====  ===========  ================================================

A correlation or an update is two beats in consecutive cycles, beat 0 first,
with the valid high in both and the state the same. At a window of 2 cycles
the beats run back to back. ``tune_``, ``cfg_``, ``upd_state``, the ``mem_``
request fields and ``mbist_start`` are the same nets for all four lanes.
``upd_data`` is one bus a lane. The top sends one ``mem_req`` at a time and
waits for its ``mem_ack``.
