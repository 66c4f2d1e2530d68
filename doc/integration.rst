Integration notes
=================

``warthog_imc`` is a hard block for the die's top strip. Its signal pins are on
the south and west edges, and it takes its supply from the chip's ring along
the north edge. This page says what you need to place it, feed it and time it.
The port behaviour is in the interface description (doc/interface.rst) and the
architecture in the specification (doc/plan.rst).

Placement
---------

Place the block with its long side south, so that the converter interface,
the decimator and the fabric, which all lie south of it, meet its pins
directly. The south edge carries, from west to east, ``adc_valid``, the
sample inputs and corrected outputs of lanes 0 and 1, ``clk_sample``, the
AHB-Lite port, ``clk_fabric``, lanes 2 and 3 and ``dec_valid``. Within a lane
the order is ``adc_i``, ``adc_q``, ``dec_i``, ``dec_q``, most significant bit
first, as the converter interface presents them. The west edge carries
``tune_state``, the resets, ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out``. Signal pins are on Metal2 and Metal3. The block routes its
signals on Metal1 to Metal5 and uses TopMetal1 and TopMetal2 for its grid, so
keep chip-level routing on those layers out of the block's outline.

Supply
------

The block's supply pins are TopMetal2 straps. Connect them at five taps per
rail, evenly spaced along the north edge where the chip's ring passes. There
is no supply connection on the south edge. The block's static IR drop is
specified at 24 mV per rail at 1.25 times the power of its power-virus
workload, fed at those taps.

Clocks and resets
-----------------

``clk_sample`` (133 MHz) comes from the converter interface and
``clk_fabric`` (100 MHz) from the fabric. They are asynchronous to each other,
and the block crosses between them itself. Drive ``rst_sample_n`` from any
source: the block synchronizes both its assertion and its release, and it must
be held low for at least 16 clk_sample cycles with the clock running.
``rst_fabric_n`` is the AHB-Lite HRESETn of the fabric; release it on a
clk_fabric edge, as AMBA requires, and hold it low for at least 4 clk_fabric
cycles.

Timing at the boundary
----------------------

The block meets these budgets at its pins, counted from the mean clock arrival
at its port registers:

==============  =========  ============================
ports           clock      budget outside the block
==============  =========  ============================
adc\_\*         clk_sample input delay 2.6 ns
dec\_\*         clk_sample output delay 3.0 ns
tune_state      clk_sample input delay 3.4 ns
ahb\_\*         clk_fabric 5.0 ns in and out
==============  =========  ============================

The constraints of each mode are in ``constraints/warthog_imc/``: ``func.sdc``
(mission), ``shift.sdc`` (scan shift at 25 MHz on both clock ports) and
``bist.sdc`` (memory BIST). Read them from the project's root.

Test
----

``test_mode`` high bypasses the reset synchronizer, and ``scan_en`` high
shifts the 8 scan chains from ``scan_in`` to ``scan_out``. Hold both low in
mission mode. Memory BIST is started by software through the AHB-Lite port and
overwrites every tap and average.

Hand-off views
--------------

``make`` builds the views of each level: the GDS, the LEF abstract, Liberty
timing views at the slow, typical and fast corners, the netlist, SPEF and SDC.
Views of the partition are built from its routed database, one corner per
session.
