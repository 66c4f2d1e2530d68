# Floorplan figures

# TopMetal1 of the top's grid: VDD and VSS straps side by side, one pair per pitch
set tm1_width 8.0
set tm1_gap 4.0

# Partitions with their channels repeat every whole number of TopMetal1 pitches, and so does the centre column with one
# channel, so that every channel holds exactly one pair. The pitch comes out near 60 um and the channel just under 30 um.
set channel_limit 30.0
set lane_master [[ord::get_db] findMaster imc_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set lane_pitches [expr {round(($lane_width + $channel_limit) / 60.0)}]
set lane_step [expr {floor(($lane_width + $channel_limit) / ($lane_pitches * 0.48)) * $lane_pitches * 0.48}]
set tm1_pitch [expr {$lane_step / $lane_pitches}]
set channel_width [expr {$lane_step - $lane_width}]
if {$channel_width < 20.0} {
  error "plan: a $channel_width um channel beside a $lane_width um partition is too narrow for a TopMetal1 pair"
}

# Centre column: its width holds three upright SRAMs (118.78 um each) and an 80 um channel at least, and the
# floorplan sizes it for all logic but that of the strip's units; later stages read it back from the outline.
# Synthesis names only registers after their unit, and the strip's units are mostly registers. The SRAMs then
# stand two upright at the column's sides and one across its north end over a pin channel of its own.
set strip_units {u_adc_capture u_reassembly u_tune u_reset_sync}
set column_density 0.55
set sram_channel 80.0
set sram_pin_channel 40.0
set core [[ord::get_db_block] getCoreArea]
if {[$core dx] > 0} {
  set column_width [expr {[microns [$core dx]] - 4 * $lane_step}]
}

# south strip: at least the planned 0.3 mm, more where its horizontal tracks need it
set strip_floor 300.0

# Keep 4.5 um from a partition's edge: pdngen cuts a channel strap that passes closer to the partition's TopMetal1.
set tm1_width [expr {min($tm1_width, ($channel_width - $tm1_gap - 9.0) / 2)}]

# TopMetal2 straps across the whole block
set tm2_width 10.0
set tm2_pitch 60.0

# band between the die edge and the core, for pin access and the outer lanes' scan pins
set core_margin 10.0

# share of the strip's horizontal Metal3 and Metal5 tracks that the long nets may take
set long_net_share 0.6

# partition pins that stay local to the lane's own registers in the strip
set local_lane_pins {clk_sample rst_sample_n test_mode scan_en lane_id* lane_valid lane_i* lane_q* scan_in* scan_out*}
