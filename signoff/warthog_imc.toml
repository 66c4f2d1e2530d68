include = "signoff/warthog_imc.limits.toml"
design = "design.json"

# the top reads four routed partitions flat: give every tool four times its time
patience = 4

# the partition's views: routed by default, the placed ones for an early run
[vars]
lane_views = "build/imc_lane/views"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[files]
synth = "build/warthog_imc/1_synth.v"
odb = "build/warthog_imc/final.odb"
gds = "build/warthog_imc/final.gds"

[[macro]]
name = "imc_lane"
lef = "$lane_views/imc_lane.lef"
gds = "build/imc_lane/9_final.gds"
lib = { slow = "$lane_views/imc_lane_slow.lib", typical = "$lane_views/imc_lane_typ.lib", fast = "$lane_views/imc_lane_fast.lib" }

# lockup latches where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "scan lockup latch on the launching flop's clock, transparent while that clock is low, so that it holds the bit through the high phase for the flop of the other clock after it"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the AHB-Lite slave takes a transfer on HTRANS[1] alone: NONSEQ and SEQ start one, IDLE and BUSY do not, and a BUSY beat needs no response other than IDLE's"

# scan ports and enables exist in the RTL; the flow swaps in scan flops and stitches the chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# clock-domain crossings of the AHB-Lite bridge and the sample reset
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_bridge.request_q", "u_cdc_bridge.ack_q", "u_cdc_bridge.ready_q"]
reason = "request, acknowledge and sample-side ready of the bridge's four-phase handshake, each through a two-stage imc_sync"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_reset_sync.u_sync.first_stage"]
reason = "the sample reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.payload_addr", "u_cdc_bridge.payload_write", "u_cdc_bridge.payload_wdata", "u_cdc_bridge.payload_size_ok"]
to = ["u_cdc_bridge.sample_addr", "u_cdc_bridge.sample_write", "u_cdc_bridge.sample_wdata", "u_cdc_bridge.sample_size_ok"]
reason = "the payload is held from the request's rise until the acknowledge returns, and the sample side takes it only when the synchronized request is seen in its idle state"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_bridge.fabric_error", "u_cdc_bridge.fabric_rdata"]
to = ["u_ahb_slave.ahb_hrdata", "u_ahb_slave.ahb_hreadyout", "u_ahb_slave.ahb_hresp", "u_ahb_slave.state"]
reason = "the response is written before the acknowledge rises and held until the next request, and the slave reads it only once the synchronized acknowledge completes the transfer"

[[mode]]
name = "func"
sdc = ["constraints/warthog_imc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/warthog_imc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/warthog_imc/bist.sdc"]

# HRESETn, with the AHB-Lite budget
[[timing.port]]
name = "rst_fabric_n"
input_ns = [0.0, 5.0]

# chain ends, a quarter of the sample period
[[timing.port]]
name = "scan_in*"
modes = ["func", "bist"]
input_ns = [0.0, 1.875]

[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 1.875]

# shift mode: the mission budgets, and a quarter of the 40 ns period for the reset and the chain ends
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "tune_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_sample_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# the five supply taps a rail on TopMetal2 along the north edge (flow/warthog_imc/power.tcl)
[power]
sources.VDD = [["TopMetal2", 468.0, 1709.1], ["TopMetal2", 1403.0, 1709.1], ["TopMetal2", 2338.0, 1709.1], ["TopMetal2", 3273.0, 1709.1], ["TopMetal2", 4208.0, 1709.1]]
sources.VSS = [["TopMetal2", 468.0, 1679.1], ["TopMetal2", 1403.0, 1679.1], ["TopMetal2", 2338.0, 1679.1], ["TopMetal2", 3273.0, 1679.1], ["TopMetal2", 4208.0, 1679.1]]

# The kit's extra rule groups run flat on one thread: over the whole top, its well and latch-up groups had not
# ended after 146 minutes (run T5), when every other group had. Leave them out, as a release run of over 10,000
# cells does; the partition's own runs keep them.
[decks]
extra_rules = false
