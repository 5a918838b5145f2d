DIRECTED := step cap_slow_link frame_loss scripted launch_offset radio_clock_stop domain_resets \
            reg_reset_sweep pll_loss radio_restart peer_drift radio_rx_errors radio_rx_slip fh_rx_cut \
            registers radio_rx_error_words radio_tx_reset dup_bad_fcs deframer_write_worst late_frame fh_rx_idle_pattern fh_rx_split_sfd \
            trace_probes silent_mid_symbol

.PHONY: short slot directed $(DIRECTED)

short:
	./run.sh short

slot:
	./run.sh slot

directed: $(DIRECTED)

$(DIRECTED):
	./run.sh $@
