# Tap SRAMs

# Find each collar's bist_active_q as the register that drives its SRAM's A_BIST_EN, since synthesis names it after that net.
set bist_enables [get_pins u_tap_store*u_macro/A_BIST_EN]
set collar_registers [get_fanin -to $bist_enables -startpoints_only -only_cells]

# A_BIST_EN has no timing arc in the SRAM's Liberty, so nothing would time the collar's register to it. Bound that net to one sample period from the register's clock pin.
set_max_delay 7.5 -ignore_clock_latency -from $collar_registers -through $bist_enables
