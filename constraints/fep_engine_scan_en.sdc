# SCAN ENABLE TIMING
# Read after the shift constraints by the project's flat timing of scan_en
# only; neither the flow nor sign-off reads it. The shift constraints hold
# scan_en at 1, so no mode times it. The scan test protocol (specification,
# section Clocks, resets and modes) changes scan_en only while both clocks
# are stopped, at least one shift period after the last rising edge at the
# clock ports and at least one before the next. Here scan_en is freed and
# launched from a virtual clock of the shift period with no latency: it
# changes at the latest at a rising edge, so it must settle within one shift
# period after the clocks' edge at the ports, which is what the protocol
# gives, and at the earliest one period after the edge, as the protocol
# keeps it.
unset_case_analysis [get_ports scan_en]
create_clock -name scan_clk -period $period
set_input_delay -max 0 -clock scan_clk [get_ports scan_en]
set_input_delay -min $period -clock scan_clk [get_ports scan_en]
