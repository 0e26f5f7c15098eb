source $::env(FEP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/fep_engine/clock_pins.tcl
buffer_clock_pins $::env(FEP_CLOCK_PIN_SLEW) clock_pin_buffer $::env(FEP_CLOCK_PIN_DISTANCE)

source flow/common/cts_post.tcl
