# Lugano-CAL transmit lanes in two-corner sessions

# Leave the transmit lanes to the one-corner sessions of flow/transmit_lanes.tcl
# With both corners loaded, OpenSTA gives the generated clock tx_clk one latency for both: the fast
# corner's in the slow corner's setup check and the slow corner's in the fast corner's hold check. On
# route-2 that read -87 ps of setup and -94 ps of hold on tx_data, where one corner a session (and
# sign-off) read +86 and +91 ps. This session's repair and reports must not act on those figures, so the
# lanes are false paths here only; the SDC itself times them.
set_false_path -to [get_ports {tx_data[*]}]
