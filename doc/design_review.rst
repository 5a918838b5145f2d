=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. Each finding below has its failing case, its severity,
the fix taken in the specification (or the reason for none) and the test or run that
covers it. Rows R2 come from a second review of the plan. The status column says what
the named test showed in ``bash .ci/run`` on a clean clone of commit ``1a7a135``, unless
it names another run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - With four-BF windows a 274-BF symbol ends in a two-BF window whose frame is due
       256 cycles after a 427-cycle frame, so the launch slips by up to 256 cycles.
     - high
     - Two-BF windows tile both symbol lengths. The smoothing RAM is a ring of four
       window slots.
     - ``tb/top`` launch-schedule check over the short case and a full slot
       (``make top-slot``), both ratios
     - passes in ``short``, ``step`` and the full slot (every frame start 256 cycles after the previous, within 2 cycles; ``runs/top/top_slot_20261220_871dae0.md``)
   * - DR-2
     - A silence-to-full-scale step at a symbol start trips the cap with k near 13, and
       the remaining zero residuals still cost k+1 bits each, overrunning the frame.
     - high
     - At the cap the engine emits nothing more in the window, the segment length marks
       the end, and both sides take zero residuals. The cap is 2,288 bits, derived
       with 100 ppm and whole link words.
     - ``model/tests`` cap case, ``tb/top`` case ``step``, segments at or below the cap
       and launches on schedule
     - passes (model cap case, ``step`` at both checks)
   * - DR-3
     - If the 30.72 MHz reference stops, the core PLL unlocks and every core-domain alarm
       and register target stops with it, so nothing is reported and accesses hang.
     - medium
     - PLL lock is watched from mgmt, which raises the alarm, holds core and sdram in
       reset and ends register accesses with an error.
     - ``tb/top`` case ``pll_loss`` with the PLL model dropping LOCK
     - passes (``pll_loss``)
   * - DR-4
     - RGMII RXC in bank 4 would reach the clock network through general routing with a
       seed-dependent delay.
     - medium
     - RGMII and MDIO in bank 1 with RXC on PCLKT1_0. Bank 4 holds only reset and alarms.
     - ``tools/pinplan/check_pins.py`` (every clock input on a PCLK, GR_PCLK or PLL input
       pin) and its planted-fault tests
     - pin check passes; the RGMII receive budget from routed delays is not done, because the MAC is not built
   * - DR-5
     - A fronthaul peer 100 ppm fast moves the playout point by one BF in 2,500 windows,
       so latency drifts and windows are muted.
     - medium
     - The peer shares the reference. A peer that does not makes the deframer slip one
       BF and count it.
     - ``tb/top`` cases ``peer_drift`` (2,000 ppm BF timing offset) and ``early_frame``
     - passes (``peer_drift``): two slips at 2,000 ppm, each counted, skipping one BF number at the radio TX and muting one symbol, bit-exact from the next symbol start. ``early_frame``: a frame 145 cycles early slips at once, clears every slot tag and mutes playout
   * - DR-6
     - Resetting only the link half of a FIFO with both pointers at 21 leaves 11 stale
       words readable, and a short mgmt reset leaves an acknowledge high.
     - medium
     - Either side's reset resets both halves through a synchronizer and holds both sides
       until both have ended with pointers at zero.
     - Murphi bridge model (``make model``), ``tb/unit/link`` single-side resets at a
       non-zero pointer, ``tb/top`` reset cases with an access in the next cycle
     - passes (``make model``, ``tb/unit/link``, ``domain_resets``)
   * - DR-7
     - The bridge FIFOs need more than 134.3 and 73.2 bits per core cycle, against 72
       bits for two EBR ports.
     - low
     - LUT RAM FIFOs, four link words wide and 16 deep.
     - ``tb/top`` case ``cap_slow_link`` FIFO high-water mark, and the per-unit RAM counts
       of the synthesis report
     - passes (``cap_slow_link``, no overflow counted); there is no high-water register, so the counters stand in for it. Synthesis uses 151 of 208 EBR (``runs/pnr/pnr_20261220_e1c312d.md``)
   * - DR-8
     - Inside a four-BF window the wait of each BF differs by 384 cycles if latency is
       read per BF.
     - low
     - Two-BF windows. Latency is defined per frame.
     - ``tb/top`` latency registers against the testbench's own pin-to-pin measurement
     - passes (``short``: pins 463.3 to 464.7 uplink and 552.2 to 553.7 downlink, every register value within the testbench tolerance of them; ``registers`` checks MIN, MAX and LAST after ``LATENCY_CLEAR``)
   * - DR-9
     - A chip divider reset with eth_tx would stop mgmt while the FPGA PLL output runs on.
     - low
     - The divider is reset only at power-on.
     - ``tb/top`` case ``eth_tx_reset`` comparing the ASIC divider model with the FPGA top
     - not built
   * - R2-1
     - One BF counter for both directions has an arbitrary phase. After a radio board
       restart the uplink reads start 60 cycles early and compress stale data, and a
       core relock restarts the BF number used for playout.
     - high
     - Each direction has its own BF phase and number, acquired from radio RX markers
       (uplink) and from the first good frame (downlink), and acquired again after every
       link loss, slip or core reset.
     - ``tb/top`` case ``radio_restart`` (markers move by 60 cycles) and ``core_reset``
     - passes (``radio_restart``, slip counted and traffic resumes)
   * - R2-2
     - One step index per engine cannot carry the later per-carrier priority weights
       without a stream format change.
     - medium
     - A 3-bit step offset per AxC is sent at each symbol start and added to the step
       index in both engines. Offsets are zero until the weights arrive.
     - ``model/tests`` offset cases, RTL compared with model vectors with non-zero offsets
     - passes (model offset cases; compressor and decompressor bit-exact on ``loss_ratio_change`` with non-zero offsets)
   * - R2-3
     - A core reset during a register access clears both halves of the handshake, so the
       mgmt master waits for an acknowledge that never comes.
     - medium
     - The outstanding access is tracked in mgmt outside the handshake reset and ends
       once with an error, and a late acknowledge is dropped.
     - ``tb/top`` case ``reg_reset_sweep``, a core reset in every cycle of an access
     - passes (``reg_reset_sweep``, ``tb/unit/link`` handshake test)
   * - R2-4
     - Checking each latency against its own mean admits a spread of 256 cycles.
     - medium
     - Maximum minus minimum latency per direction must be at most 128 cycles over a run,
       read from the minimum and maximum registers.
     - ``tb/top`` latency check
     - passes (``short``, spread at the pins 1.4 cycles uplink and 1.5 downlink)
