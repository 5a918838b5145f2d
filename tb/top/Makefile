DIRECTED := step cap_slow_link frame_loss scripted launch_offset radio_clock_stop domain_resets \
            reg_reset_sweep pll_loss radio_restart peer_drift radio_rx_errors radio_rx_slip fh_rx_cut \
            registers radio_rx_error_words radio_tx_reset dup_bad_fcs deframer_write_worst late_frame \
            fh_rx_idle_pattern fh_rx_split_sfd early_frame radio_rx_overflow trace_probes silent_mid_symbol \
            mgmt_mac mgmt_resets deframer_overrun
DIRECTED += radio_rx_resync_odd radio_rx_resync_odd4 radio_rx_resync_even radio_rx_early20 radio_rx_early60
DIRECTED += axc_offsets playout_offset_low playout_offset_high playout_offset_above launch_offset_idle radio_rx_early
DIRECTED += radio_rx_overflow_backlog launch_offset_mixed radio_rx_lost_in_wait
DIRECTED += radio_rx_back_to_back
DIRECTED += dl_play_start dl_play_acquire_symbol
DIRECTED += ul_acquire_early5 ul_acquire_early6 ul_acquire_early7 ul_acquire_early8 ul_slip_acquire_early
DIRECTED += dl_acquire_header dl_acquire_header_same dl_acquire_header_after dl_acquire_steps fh_rx_catch_up
# The FPGA level takes the fronthaul TX clock from a PLL that the bench cannot slow down.
CHIP_ONLY := fh_tx_slow

# Every directed case reads its counters at the end, so each also runs at FPGA level, where
# the registers are reached only through the RGMII pins.
FPGA := $(DIRECTED:%=%-fpga)

.PHONY: short slot directed directed-chip directed-fpga $(DIRECTED) $(CHIP_ONLY) $(FPGA)

short:
	./run.sh short

slot:
	./run.sh slot

directed: directed-chip directed-fpga

directed-chip: $(DIRECTED) $(CHIP_ONLY)

directed-fpga: $(FPGA)

$(DIRECTED) $(CHIP_ONLY):
	./run.sh $@ verilator chip

$(FPGA):
	./run.sh $(@:%-fpga=%) verilator fpga
