=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and
working concrete cases through it. Each finding below has its failing case, its severity,
the fix taken in the specification (or the reason for none) and the test or run that
covers it. Rows R2 come from a second review of the plan, rows R3 from a review of the
management port and trace capture sections before their RTL, and the other rows from
faults that directed cases and reviews of the RTL found in the design. The status column
says what the named test showed in ``bash .ci/run`` on a clean clone of commit
``3049cb7``, unless it names another run.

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
     - passes in ``short``, ``step`` and the full slot (every frame start 256 cycles after the previous within 2 cycles, less the change of start delay of row L-3 since ``e5f54ee``; ``runs/top/top_slot_20261220_871dae0.md``)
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
       seed-dependent delay. On PCLKT1_0, RXC still reaches the IDDRX1F cells 3 to 4 ns
       after the pin, inside the next nibble's window, so every byte mixes two bytes and
       no frame starts.
     - medium
     - RGMII and MDIO in bank 1 with RXC on PCLKT1_0. Bank 4 holds only reset and alarms.
       RXD and RX_CTL pass a DELAYG of 127 taps (3.175 ns), which keeps the sampling
       point inside its own nibble over the whole insertion range.
     - ``tools/pinplan/check_pins.py`` (every clock input on a PCLK, GR_PCLK or PLL input
       pin) and its planted-fault tests. ``tb/top`` at FPGA level, where the PHY model
       drives each nibble only 1.2 ns either side of its edge and RXC arrives after the
       insertion (``+rxc_insertion``, 4.0 ns by default): ``short``, ``mgmt_mac`` and
       ``mgmt_resets`` at 4.0 and 3.0 ns. The stand-in route of ``tests/pinplan`` for the
       127 taps in the top-edge I/O cells
     - passes (``short``, ``mgmt_mac``, ``mgmt_resets`` at both insertions, and the pin
       tests, in ``runs/top/rgmii_rx_20261221.md``). The budget in ``doc/pin_plan.rst``
       leaves 0.375 ns of hold at 4.0 ns on assumed figures. The insertion and the tap size
       stay assumed, because nextpnr gives the primary clock network no delay and does not
       model the taps, and the input register's own setup and hold are not in the budget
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
     - ``tb/top`` case ``cap_slow_link``, every FIFO and smoothing ring high-water
       register read at the end and checked against its bound in the specification
       (Buffers) and for a non-zero fill, and the per-unit RAM counts of the synthesis
       report
     - passes (``cap_slow_link``: radio RX 10 of 11 entries, radio TX 14 of 15, fronthaul RX 3 of 3, fronthaul TX 15 of 16, smoothing rings 33 to 52 of 64 words, no overflow counted; the check fails when the registers read 5 entries high). Synthesis uses 151 of 208 EBR (``runs/pnr/pnr_20261220_e1c312d.md``)
   * - DR-8
     - Inside a four-BF window the wait of each BF differs by 384 cycles if latency is
       read per BF.
     - low
     - Two-BF windows. Latency is defined per frame.
     - ``tb/top`` latency registers against the testbench's own pin-to-pin measurement
     - passes (``short`` on ``0b1d4e0``: pins 464.0 to 465.3 uplink and 553.1 to 554.7 downlink, every ``LAST`` value within the 2-cycle testbench tolerance of them; ``registers`` checks MIN, MAX and LAST after ``LATENCY_CLEAR``)
   * - DR-9
     - If the chip's divider were reset with eth_tx, mgmt would stop for the reset at chip
       level while the FPGA's PLL output runs on, and the first access after it would
       differ between the two.
     - low
     - The divider is reset only at power-on.
     - ``tb/top`` case ``mgmt_resets`` at chip level (ASIC divider) and at FPGA level (PLL
       output): eth_tx held in reset for 5 us during a 256-word response, mgmt edges
       counted through it, and a register access in the first mgmt cycle after it
     - passes at both levels: 313 mgmt edges in the 5,000 ns of the reset with no gap above 16 ns, and the
       access after the reset reads ID (``runs/top/fpga_level_20261221.md``). With the
       divider reset by eth_tx in a planted copy the case fails on the stopped clock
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
     - passes (``short``, spread at the pins 1.3 cycles uplink and 1.6 downlink)
   * - R3-1
     - A capture that ends with fewer than 8 words queued never writes them, and they become the first words of the next capture, shifting its addresses.
     - high
     - The probe words cross with first-word and last-word flags. The last part-burst is written with DQM masking, and the capture is done only after it.
     - trace unit bench, post depths 0 to 9 with every word read back
     - passes (``unit-trace`` at ``822c60b``: ``depths``, post depths 0 to 9 after a longer capture with every word read back, and ``arm_flush``, arms while the final part-burst is written)
   * - R3-2
     - Probe 3 as two lanes of four words needs 32 bits of lane data in 24.
     - medium
     - Probe 3 carries one lane (16 bits) with the start and count flags.
     - ``tb/top`` case ``trace_probes``, lane 5 captured over six frames, read back over
       the management port and compared with ``model/trace_expect.py``
     - passes (``trace_probes`` on commit ``fa2861b``, 1,401 words equal to the model at
       chip level with 887 entries and at FPGA level with 890)
   * - R3-3
     - A 28-bit code can make an engine write ring words faster than the probe drains them (3 ring words pending in a model run), so a two-word queue drops words.
     - medium
     - Queue of 8 ring words from the 4.5-word bound at the cap, drops counted in ``TRACE_OVERFLOW``.
     - ``tb/top`` case ``trace_probes``, engine 3 triggered on a symbol start and captured
       into the capped windows that follow silence, read back over the management port
       and compared with ``model/trace_expect.py``
     - passes (``trace_probes`` on commit ``fa2861b``, 1,558 words at chip level and 1,520
       at FPGA level equal to the model, at most 3 ring words queued, no overflow). The
       drops of a full queue are checked only in the trace unit bench (``probes``, a ring
       word from every engine in 40 cycles), against the bench's own model
   * - R3-4
     - An arm before the SDRAM is initialized fills the 512-word FIFO in 1,000 cycles and drops about 4,400 words.
     - medium
     - An arm is ignored until ``TRACE_STATUS`` bit 3 is set.
     - trace unit bench, arm during initialization
     - passes (``unit-trace`` at ``822c60b``: ``arm_early``, an arm before the initialization leaves ``TRACE_STATUS``, ``TRACE_WORDS`` and ``TRACE_OVERFLOW`` at 0)
   * - R3-5
     - After a stop before the trigger the host cannot place the valid words.
     - medium
     - ``TRACE_WRITE_ADDRESS`` gives the next word, so the oldest word is its difference with ``TRACE_WORDS``.
     - trace unit bench, stop before and after the trigger
     - passes (``unit-trace`` at ``822c60b``: ``stop``, stops before the trigger and halfway through the post depth, each capture read back from its oldest word)
   * - R3-6
     - With the core PLL unlocked every core register read ends in error, so the PLL alarm can be neither read nor cleared over the port.
     - medium
     - ``MGMT_STATUS`` and ``MGMT_ALARM`` in the mgmt domain.
     - top-level case ``pll_loss`` at FPGA level
     - passes at FPGA level: with the PLL unlocked an access over RGMII ends with status 1,
       ``MGMT_STATUS`` reads ``0xE`` and ``MGMT_ALARM`` 1, and the ``ALARM`` bit 2 write
       clears both (``runs/top/fpga_level_20261221.md``). It fails with the ``MGMT_STATUS``
       bits swapped in a planted copy
   * - R3-7
     - Seven crossings of the MAC and trace units were missing from the list.
     - medium
     - Listed with kind and bound, and the SDRAM controller alone decides the trace read status.
     - crossing check of the routed run
     - passes (``runs/pnr/pnr_20261221_d768420.md``: 356 arcs on 18 clock pairs, 0
       failures on seeds 2 and 3 against the table's bounds, VG-5; the first routed run's
       1,642 findings led to the fixes routed at ``d640078``)
   * - R3-8
     - Three 1,518-byte frames exceed the 4,096-byte queue, so a third frame overwrites the one in service.
     - medium
     - A slot is claimed at the SFD and the frame in service holds its slot. A frame with no slot is not written.
     - ``tb/top`` case ``mgmt_mac`` at FPGA level: three 1,518-byte requests at the 12-byte
       gap behind a 256-word read, and two requests at the minimum gap during a 256-word
       trace readout
     - passes: the first two large requests are answered with their data, the third counts
       once in ``MAC_RX_DROP`` with no answer, and both requests during the readout are
       answered in order after it, every MAC counter exact
       (``runs/top/fpga_level_20261221.md``)
   * - R3-9
     - Commands leave with a 0-degree forwarded clock, at the SDRAM's sampling edge, and the read capture delay was not stated.
     - medium
     - ``sdram_clk`` is forwarded at 180 degrees and read data is taken at the third edge, from a budget with assumed figures.
     - SDRAM model timing checks at FPGA level, with the pin plan's I/O and board delays
       between the pins and the model, and readouts compared with the model's contents
     - passes in every FPGA-level case, and every word of the readouts in ``mgmt_mac`` and
       ``mgmt_resets`` equals the SDRAM contents. The first FPGA-level run stopped on a
       0 ns command setup, because the ODDRX1F model took D1 at the falling edge. The model
       now takes both inputs at the rising edge and has a test of its own. The budget is
       not checked with routed delays
   * - R3-10
     - A 100 Mb/s link partner makes RXC 25 MHz and the port unusable, with MDIO then unreachable.
     - medium
     - The PHY is strapped to 1000BASE-T full duplex only, with its RGMII delay mode stated.
     - none, a board requirement
     - stated in the specification (management port), not testable in simulation
   * - R3-11
     - Resets during a request left open whether it is answered, and an sdram reset mid-read had no status.
     - medium
     - Each reset's effect on the request in service and the queued ones is stated, and status 5 covers a cut read.
     - ``tb/top`` case ``mgmt_resets`` at FPGA level: each reset alone in mid-frame,
       mid-capture or mid-readout, with a register access in the first mgmt cycle after it
     - passes after MG-5. eth_tx cuts the response on the wire and drops the one completed
       in the reset (``MAC_TX_DROP`` 1). eth_rx answers the request in service and loses
       the queued one and the one being received without a count. mgmt loses the trace
       read in service and clears the MAC counters. sdram ends a readout with status 5 and
       the 61 words read before it (60 at chip level), each equal to the SDRAM, answers
       status 5 until initialized, and aborts a capture
       (``runs/top/fpga_level_20261221.md``)
   * - R3-12
     - A trace read at an unaligned address returns a wrapped burst.
     - medium
     - Bursts start on 8-word boundaries and surplus words are discarded.
     - trace unit bench, unaligned reads
     - passes (``unit-trace`` at ``822c60b``: ``unaligned``, 40 reads at random unaligned addresses and counts, and reads across the ring end)
   * - R3-13
     - Lows: status 3 rejected unaligned trace addresses, the MDIO ignore count overlapped the read data, symbol errors were counted as FCS errors, fixed priority could starve the engine, a toggle monitor on RXC itself reads constant, and sticky alarm bits give no trigger edge.
     - low
     - Each rule is restated in the specification (status 3 for register opcodes only, bits 23:16, symbol errors first, alternating priority, RXC divided by 8, mask of ALARM bits 0, 1 and 3).
     - MAC cases and the trace unit bench
     - trace parts pass (``unit-trace`` at ``822c60b``: ``triggers``, source 4 ignores a rise of ALARM bit 2 and triggers on bits 1 and 3, and ``unaligned``, unaligned trace reads answered with status 0). MAC parts pass in ``mgmt_mac`` at FPGA
       level: RX_ER and a missing SFD count as symbol errors and not FCS errors, a command
       while busy counts in ``MDIO_STATUS`` bits 23:16 beside the read data, and a stopped
       RXC raises ``MGMT_ALARM`` bit 1 and counts once in ``MAC_RX_CLOCK_LOST``, with the
       port serving again without a reset. Alternating priority has no top-level case
   * - DF-1
     - A duplicate of a committed window fails its FCS. The RTL cleared a slot's tag only at
       the playout point and on a slip, so the old tag stayed valid over a slot that the
       duplicate had partly rewritten, and the window played from it. The duplicate's
       header can also come before the first copy's verdict, whose commit would then set
       the tag again over the duplicate's writes.
     - high
     - A frame that will be written clears its slot's tag at its header (``dfr_clear``), and
       a commit sets the tag only while its frame is the last one whose header cleared the
       slot. The model removes a window at every good header, so the window mutes to the
       next symbol start unless the duplicate's own FCS is good.
     - ``tb/top`` case ``dup_bad_fcs`` (one duplicate with its FCS inverted, one with a segment
       byte inverted), ``model/tests`` duplicate and late-frame tests
     - passes (``dup_bad_fcs``: both windows mute to the next symbol start, ``FCS_ERROR`` 2,
       ``MISSING_WINDOW`` 2, ``FRAMES_RX`` and the other counters exact). The previous RTL
       plays BF 19400 unmuted. With the owner check removed the duplicate's header comes 2
       cycles before the first copy's verdict and the case fails the same way
   * - DF-2
     - The slip cleared the tags with four commits of BF number 0xFFFF, so any commit with
       that number was taken for a slip. The header check keeps real BF numbers below
       38,400, so only a fault upstream reaches it, and the clear took four cycles.
     - low
     - ``dfr_slip`` from the deframer to the decompressors and the downlink timing clears
       every tag in one cycle and is the downlink timing's slip.
     - ``tb/top`` cases ``peer_drift`` and ``early_frame`` (every tag clear 8 cycles after
       the slip)
     - passes (``peer_drift``: slips counted, one BF number skipped and one symbol muted
       each; ``early_frame``: two slips, tags cleared)
   * - DF-3
     - Every segment at the cap, the peer 100 ppm fast on its link and frame timing, frames
       back to back. A frame takes 256 writes and the aligner stalls 3 cycles at each frame
       start, 259 cycles against a frame every 255.97 cycles, so the writes fall 3 cycles
       behind per frame and the 32-entry segment queue overflows after about 14 frames.
     - high
     - The last write of each segment also writes word 0 of the next one through a second
       port (``dfr_wr2``), so a capped frame takes 252 cycles (1.6 % margin). A write lost
       to a full queue gives its frame up (row DF-5).
     - ``tb/top`` case ``deframer_write_worst`` (peer held at step index 0, so every
       segment of every window is capped), ``tb/unit/core`` ``tb_deframer_vectors`` on the
       same frames at the link rate, 100 ppm fast
     - passes (``deframer_write_worst``; ``tb_deframer_vectors`` at the link rate: every
       commit within 16 cycles of the frame's last word, at most 3 entries queued). With one
       write port the case stops on a lost write at core time 5,346
   * - DF-4
     - A frame inside the SFD window whose last word reaches the deframer after its playout
       point had no case, so ``LATE_FRAME`` and the mute of that window alone were not
       shown.
     - low
     - No change to the design was needed. The specification states that a late window
       also counts as missing and the next frame counts a sequence gap.
     - ``tb/top`` case ``late_frame`` (``PLAYOUT_OFFSET`` 288, the last window of a symbol
       60 cycles late)
     - passes (``late_frame``: ``LATE_FRAME`` 1, ``MISSING_WINDOW`` 1, ``SEQUENCE_GAP`` 1,
       the window's two BFs muted and every other BF bit-exact). With late windows
       committed in a planted copy of the RTL it fails on ``LATE_FRAME``, ``SEQUENCE_GAP``
       and ``FRAMES_RX``
   * - DF-5
     - Downlink acquired at the nominal rate, then capped frames back to back for 20
       windows on a fronthaul RX link 8 % fast. A segment write that found the queue full
       was dropped, but the aligner still waited for the frame's bytes and blocked the queue
       at the frame's last entry, so it never drained, ``FH_RX_OVERFLOW`` kept counting on
       frames at the legal rate and the downlink stayed muted until a core reset. An entry
       that found the input queue full overwrote the head entry.
     - high
     - A lost segment write marks its frame lost, the frame pushes nothing more and fails,
       and the aligner drops its queued entries, which carry the frame number. A lost input
       entry is not written and gives the open frame up. Each given-up frame counts one
       ``HEADER_ERROR``, and a header is refused while four frames wait for their verdicts.
     - ``tb/top`` case ``deframer_overrun``, ``tb/unit/core`` ``tb_deframer_vectors``
       runs ``segment_overrun`` and ``input_overrun``
     - passes (``deframer_overrun``, ``tb/unit/core/run.sh``; see
       ``runs/top/deframer_overrun_20261221.md``). The deframer of ``f41a00f`` fails all
       three
   * - DF-6
     - Capped frames back to back, and the downlink acquires on frame 1646 in the cycle
       after the deframer captured the header of frame 1648, or in the same cycle. The
       deframer took that header's SFD error against the schedule held before the
       acquisition and slipped, so BFs 1646 to 1919 were muted and ``DL_BF_SLIP`` read 1.
       After a frame 100 cycles late that slips and acquires again, the header of the
       next frame met the new acquisition in the same way and counted a second slip.
     - high
     - The downlink timing gives the deframer its acquisition pulse with the acquiring
       frame's SFD window and BF number. The schedule loads on every acquisition, and a
       header captured in the acquisition cycle is checked against the new values.
     - ``tb/top`` cases ``dl_acquire_header``, ``dl_acquire_header_same`` and
       ``dl_acquire_header_after`` (the header of frame 1648 captured one cycle before,
       in and one cycle after the acquisition) and ``dl_acquire_steps`` (32 late frames,
       the next frame 8 cycles early to 23 cycles late)
     - passes: no slip and BF 1646 played in the first three, ``DL_BF_SLIP`` 32 in the
       last (``runs/top/dl_acquire_header_20261222.md``). Before the fix the first two
       muted BFs 1646 to 1919 and ``dl_acquire_steps`` read 36
   * - DF-7
     - The downlink acquires on the window of BF 19200, a symbol start, and the window of
       BF 19202 is lost. The core timing set its playing state only at a symbol start
       launched with no acquisition pending, and the launch of the acquiring window is
       the pending one, so the window was muted but not counted in ``MISSING_WINDOW``.
     - medium
     - The playing state is also set at the launch of the acquiring window when that
       window is a symbol start, and never in a cycle that acquires again.
     - ``tb/top`` cases ``dl_play_acquire_symbol`` and ``dl_play_start``
     - passes, ``MISSING_WINDOW`` 1 and 0 (``runs/top/acquisition_repair_20261222.md``).
       Before the fix ``dl_play_acquire_symbol`` read 0
   * - L-1
     - A valid frame whose data holds an all-ones word at counter position 0 between zero
       words (three zero words, all ones, three zero words) looks like an idle run longer
       than three words. The fronthaul RX link half dropped four of its words, the frame
       failed its FCS and took the next frame with it.
     - high
     - Every frame follows a start word with its length in link words and a CRC-8. The RX
       link half passes exactly that many words whatever they hold, and a failing start
       word counts on ``FH_RX_START_ERROR``. The segment cap stays 286 bytes.
     - ``tb/top`` cases ``fh_rx_idle_pattern`` and ``fh_rx_split_sfd`` with exact
       downlink counters, ``model/tests/test_model_links.py``, ``tb/unit/link`` frames with
       idle-pattern runs and a damaged start word
     - passes (both cases, every pattern and split frame committed, no counter off); before the fix ``fh_rx_idle_pattern`` read ``FCS_ERROR`` 1, ``HEADER_ERROR`` 1 and ``FRAMES_RX`` 48 of 50
   * - L-2
     - ``radio_rx_errors`` and ``radio_rx_slip`` read ``UL_LATENCY_LAST`` 465 against
       469.0 at the pins for discard-window frames. The register counted to the write of
       a frame's start entry into the TX FIFO, but the link half starts a frame when 12
       entries or the whole frame are queued, and a discard-window frame, packed from
       one-byte segments, is whole about 5 cycles later than a full frame has 12 entries.
       The start word added about 0.7 cycles to every frame, which took these frames past
       the 4-cycle tolerance. At ``LAUNCH_OFFSET`` 3 the register read 436 against 457.3.
     - medium
     - The uplink count ends at ``frame_sent``, which the TX bridge raises when the start
       FIFO's read pointer shows the frame's start word sent, with the frame's BF number
       kept beside its start word. ``UL_CROSSING_DELAY`` is 4 and the testbench tolerance
       2 cycles, both derived in the specification's Latency section. A frame whose first
       marker failed its CRC has no start point and is not compared.
     - ``tb/top`` cases ``radio_rx_errors``, ``radio_rx_slip``, ``registers`` (register
       against the pins at every ``LAUNCH_OFFSET`` step) and every other top-level case,
       ``tb/unit/link`` ``tb_fh_link`` (every frame reported once, in order, with its BF
       number, at a fixed delay from its first word at the TX pins)
     - passes (``runs/top/ul_latency_20261221_0b1d4e0.md``: every top-level case but the
       listed ``radio_rx_overflow``, registers less pins -1.29 to 0.00 uplink and -1.78 to
       0.37 downlink, 457 against 457.3 at offset 3; ``frame_sent`` 2.35 to 3.34 cycles
       after the first word). The same bench fails ``radio_rx_errors``, ``radio_rx_slip``
       and ``registers`` on the RTL before the fix, and ``tb_fh_link`` fails with the BF
       number read one address off or ``frame_sent`` taken from the start word writes
   * - L-3
     - The testbench took every uplink frame start as 256 cycles after the previous within
       2 cycles, but the TX link half starts a frame when its 13th entry or its whole frame
       is queued, and the framer writes the 13th entry 13 to 18 cycles after the first,
       depending on the segment lengths. In ``silent_mid_symbol`` a frame whose 13th entry
       came 2 cycles late was spaced 258.2 and 254.0 cycles from its neighbours. Discard
       windows start 4.67 cycles later than full frames, so ``radio_rx_errors`` ran with
       the check off.
     - low
     - No design change. The specification's Latency section derives each frame's start
       delay, and the testbench computes it from the frame's segment lengths and checks
       spacing less the change in delay within 2 cycles of 256. A fixed start delay in the
       link half was not taken, because covering a discard window would leave a capped
       frame's start entry waiting on a full FIFO on a slow link, and that wait adds up.
     - ``tb/top`` cases ``silent_mid_symbol`` (BFs 283 to 322 silent) and
       ``radio_rx_errors`` (spacing now checked across its discard windows), and every
       other top-level case
     - passes (``runs/top/frame_spacing_20261221_e5f54ee.md``: spacing less delay changes
       255.27 to 257.56 in ``silent_mid_symbol`` and 255.84 to 256.25 in
       ``radio_rx_errors``). The bench before the change fails both, and the new check
       fails ``radio_rx_errors`` with the link half's start level planted at 8 and
       ``silent_mid_symbol`` with the short-piece cycles left out of its delay
   * - L-4
     - A frame 50 cycles late, inside the SFD window, pushes the 769-word frames behind it
       back to back, two idle words apart. With its start word and gap each frame is 772
       words, so every gap falls on the same pair of counter positions, and on pairs 1-2
       and 2-3 the link went 13,127 words without a position-0 idle. The RX link half
       restarted alignment after 4,096 words of any kind and could not align again on
       gaps shorter than 16 words, so 19 frames were lost in each of those two trials.
     - high
     - Only words outside frames (idle, start and dropped words) count toward the
       4,096-word bound, and frame words neither count nor clear it. The specification's
       Fronthaul link section bounds what a good link adds at 1,340 words, and a lane slip
       still leaves only dropped words.
     - ``tb/top`` cases ``fh_rx_catch_up`` (four late frames, gaps on each pair of
       positions, exact downlink counters) and ``dl_acquire_steps`` (its peer no longer
       holds a frame start for a position-0 idle), ``tb/unit/link`` ``tb_fh_link`` frames
       back to back and a lane slip each way
     - passes at chip and FPGA level (``runs/top/fh_rx_catch_up_20261226.md``). Before
       the fix ``fh_rx_catch_up`` read ``FH_RX_ALIGN_ERROR`` 2 and ``FRAMES_RX`` 84 of
       122, ``dl_acquire_steps`` lost 5 frames and ``tb_fh_link`` 14 to 22. With the
       4,096-word restart removed neither lane slip restarts alignment
   * - V-1
     - ``LAUNCH_OFFSET`` stored any value in bits 9:0. At 0 to 2 the send may read a
       staging word in the cycle the copy writes it, and a write of ``0xFFFFFFFF``,
       stored as 1,023, let descriptors be overwritten before their frames went out, so
       ``registers`` timed out with 164 of 550 frames checked.
     - medium
     - The register stores its lower limit for any write below it (30 since row V-4) and
       200 for any write above 200, and reads back the stored value.
     - ``tb/top`` case ``registers`` (writes of 0, 29, 201 and ``0xFFFFFFFF`` read back
       30, 30, 200 and 200, and the frames after each write launch 256 cycles apart at the
       stored offset), ``tb/unit/core`` bench ``tb_core_timing``
     - passes (``registers``, ``tb/unit/core``); failed on the design before the change
   * - V-2
     - ``LAUNCH_OFFSET`` 3 with the radio link idle, so every window is a discard window
       with one-byte segments. The framer released an engine to the send in the cycle of
       its last staging write, and a send that had caught up with the copy read that
       word as it was written, which the SRAM leaves undefined.
     - high
     - An engine is released to the send in the cycle after its last staging write, so
       no staging word is read in its write cycle at any offset or segment length.
     - ``tb/top`` case ``launch_offset_idle`` (eight discard windows at the lowest offset,
       then traffic), ``tb/unit/core`` bench ``tb_framer_vectors`` with the collision check
       on every case and ``framer_discard`` at offset 3
     - passes (``runs/top/framer_20261221_53c1af6.md``); before the change both stop on
       a staging RAM collision
   * - V-3
     - The fronthaul TX clock 20 % slow for 20 windows under frames of about 656 words.
       The framer wrote the next of its two descriptors at every window close, so frame
       ``k+2`` overwrote frame ``k`` while it waited or was sent. Frames went out padded
       or malformed under a good FCS, windows went missing with ``FH_TX_DROP`` at 0, and
       the send stayed two windows behind.
     - high
     - A window that closes while the frames of both windows before it are still held
       is dropped whole and counted in ``FH_TX_DROP``, and keeps its sequence number. The
       held frames go out back to back once the link keeps up.
     - ``tb/top`` case ``fh_tx_slow`` (every frame compared with the model frame of its
       BF number, ``FH_TX_DROP`` equal to the frames missing, none missing from two
       windows after the clock returns), ``tb/unit/core`` bench ``tb_framer_vectors``
       ``slow_link``
     - passes (``runs/top/framer_20261221_53c1af6.md``: one window dropped and counted,
       119 frames bit-exact); before the change ``fh_tx_slow`` fails on a padded frame
       with a bad FCS
   * - V-4
     - ``LAUNCH_OFFSET`` 14 and a window with segments of 540, 711, 2,287, 540, 2,283,
       2,279, 2,182 and 875 bits. The send takes a segment only once all of it is copied,
       and a capped segment takes 32 cycles to copy, so the link drained the header and
       the two short segments first. The frame ran dry at engine 2 and left padded with
       zero words under a bad FCS, counted in ``FH_TX_UNDERRUN``. Windows of this kind
       run dry at every offset from 3 to 27.
     - high
     - The register's lower limit is 30, above the 28.8 cycles that the specification
       derives for a capped segment behind the segments that delay its copy most, with
       the frame end and the link 100 ppm fast. The default of 32 is unchanged.
     - ``tb/unit/core`` bench ``tb_framer_vectors`` case ``copy_lead`` (137 windows with
       short segments and then a capped one in each stream, the window above, the derived
       worst cases and 120 random windows) through the TX bridge with the link 100 ppm
       fast, at the offset that ``LAUNCH_OFFSET`` stores for a write of 0.
       ``tb_core_timing`` and ``tb/top`` ``registers`` read back 30 for writes below it.
       ``tb/top`` case ``launch_offset_mixed`` (a write of 14, 65 windows of mixed load,
       every frame whole and bit-exact, ``FH_TX_UNDERRUN`` 0)
     - passes (``tb/unit/core``, ``registers``, ``launch_offset_mixed``); with the register
       block before the change ``copy_lead`` runs at 3 and fails with 20 underruns
       (``runs/top/framer_copy_lead_20261221.md``), and ``launch_offset_mixed`` sent five
       frames padded under a bad FCS (``runs/top/fault_cases_20261222.md``)

Radio TX bridge hazards
=======================

Three hazards of the radio TX bridge were found after its logic was cut for size, each
with a case that ends in a spliced BF on the link. The fixes and the counting rules are
in the specification's radio TX bridge section. The status column gives the runs of
``tb/unit/link/run.sh`` (seeds 1 and 2) and ``tb/top/run.sh radio_tx_reset`` on the
fixed RTL. Before the fix the unit testbench showed a spliced BF in each case, and the
top-level case failed on a spliced BF after the core reset between two BFs and on a
drop counted for the BF cut by the radio_tx reset.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - TX-1
     - A core reset while the link half holds a BF start that waits for 12 entries leaves
       that entry at its head. The next BF's entries then reach the level, and the stale
       marker and three words go out with the next BF behind them, 355 words in all.
     - high
     - The link half sees the FIFO's crossing reset through two flops and clears its head,
       so the waiting BF is lost to the reset, and a BF being sent is completed with zero
       words. Neither is counted, because the reset clears the counters.
     - ``tb/unit/link/tb_radio_tx.sv`` core resets with a waiting BF start and inside a
       BF, ``tb/top`` case ``radio_tx_reset`` (core resets inside a BF and 12 words after
       one, radio_tx reset inside a BF)
     - passes: the BF at the reset padded or whole, the waiting BF lost, muted BFs to the
       symbol start and bit-exact from it, both counters 0
   * - TX-2
     - The link clock stops inside a BF until the FIFO is full. The core half cuts the BF,
       the next BF is admitted once 8 entries or fewer are queued, and the link half sends
       the next BF's marker and entries as payload of the cut BF.
     - high
     - A first entry that reaches the head while a BF is short of its last entry ends that
       BF, which is padded and counted in ``RADIO_TX_UNDERRUN``. A BF is refused and
       counted in ``RADIO_TX_DROP`` while the link half has more than 51 words of a BF to
       send, so the padded BF cannot overflow the next one.
     - ``tb/unit/link/tb_radio_tx.sv`` link clock stops of 40 to 90 core cycles at
       several words of a BF, and the 127-beat BF of TX-3 for the first-entry rule
     - passes: each stop pads one BF and drops the next, both counted, and the BF after
       them is exact
   * - TX-3
     - A BF of 127 beats followed at once by the next takes the next BF's first beat as
       its last beat. The flush writes the new marker as the cut BF's last entry and
       loses the new BF's entry 0, so payload word 3 is sent as its marker.
     - medium
     - The last beat is the 128th beat that is not a first beat. The short BF writes no
       last entry and is padded from payload word 343 and counted in
       ``RADIO_TX_UNDERRUN``, and the next BF starts whole.
     - ``tb/unit/link/tb_radio_tx.sv`` 127-beat BF
     - passes: padded from payload word 343 and counted once, the next BF exact

Radio RX bridge overflow
========================

The radio RX FIFO was not overflowed by any case until ``radio_rx_overflow``, which needs
a link clock far outside its tolerance to do it. The status column gives that case on the
current RTL, run with ``+continue_on_error`` so that every error is counted. Rows RX-2 and
RX-3 came from driving the chip top through its ports with BFs early inside the uplink
tolerance and from comparing the RX bridges' clock monitor with the bridge model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RX-1
     - A radio RX link clock 25 % fast for four BFs on the reference BF schedule, far
       beyond the 100 ppm that the FIFO is sized for, overflows the FIFO once in each of
       those BFs. The link half then skips the rest of the BF, so the FIFO drains before
       the next marker. Each dropped BF has already sent part of its beats when it is
       cut, so the sample buffer holds it in part and the engines compress it from stale
       samples instead of sending discard BFs. The rate controller then carries a wrong
       bit count into the next symbol.
     - medium
     - The link half sends the abort of a BF that lost an entry as soon as the FIFO has
       room, so the core half cuts it right after its last kept beat and flags it on
       ``ul_bf_drop``. The uplink timing reads it and every BF to the next symbol start
       as discard BFs on the same counter, and the engines and rate controller restart
       there.
     - ``tb/top`` case ``radio_rx_overflow`` (``RADIO_RX_OVERFLOW`` and
       ``RADIO_RX_BF_DROP`` exactly four, alarm bit 3, discard windows to the next symbol
       start, bit-exact from there), ``tb/unit/link`` drop flag checks,
       ``tb/unit/core`` discard flags around drops, model test of a dropped BF
     - passes since the uplink latency register measures to the start word (row L-2):
       counters 4, alarm raised, 88 discard windows and all 62 frames from the symbol
       start bit-exact (``runs/top/radio_rx_overflow_20261221.md``). Before the fix
       every frame from the symbol start differed from the model
   * - RX-2
     - Radio BFs from one BF on 6, 7 or 8 cycles early, inside the uplink tolerance, with
       nominal clocks. An early BF waits in the RX FIFO for the BF before it, so it still
       starts writing on its predicted cycle and no slip is counted, but its entries pile
       up. The 16-entry FIFO, sized for BFs on time, overflowed, and the BF was dropped
       with the rest of its symbol.
     - high
     - The radio RX FIFO has 32 entries and the beat RAM 64 rows, sized in the
       specification (Buffers) for a BF 8 cycles early, with a high-water bound of 17
       entries. BFs up to about 30 cycles early are held without loss.
     - ``tb/top`` case ``radio_rx_early`` (steps of 6, 7 and 8 cycles early, no overflow,
       drop or slip, high-water marks within their bounds, bit-exact)
     - passes (``RADIO_RX_FIFO_HIGH`` 15). On the RTL before the fix the case counted two
       overflows and two BF drops, and 26 of its 48 uplink frames differed from the model
       (``runs/top/radio_rx_early_20261221.md``)
   * - RX-3
     - A radio_rx or fh_rx reset longer than 16 core cycles cleared the clock monitor's
       toggle, so it counted a lost clock and raised ALARM bit 0 or 1. The loss reset was a
       4-cycle pulse, so after a clock stop the link half ran again while the core still
       held the loss, an order that the bridge model did not cover.
     - medium
     - The toggle is cleared by the core reset alone, the loss reset is held while the
       clock is lost and is released after two core cycles with a toggle edge, as the
       bridge model checks. The model now also counts those edges as the RTL does.
     - ``tb/unit/link`` (a 200-cycle RX link reset counts no lost clock, the link half
       stays in reset while ``clock_lost`` is high), ``make model`` with the variant
       ``bridge_loss_pulse``
     - passes (``runs/formal/bridge_monitor_20261221.md``). On the RTL before the fix
       the unit benches counted a lost clock in the long reset and released the link
       half during the loss

Uplink acquisition
==================

These faults were found by driving the chip top through its ports after a slip of the
radio RX markers. The cases failed on the RTL before the fix, and the status column gives
them on the fixed RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - UA-1
     - The marker of an odd BF fails its CRC and the markers after it come 2 or 4 cycles
       early. The next marker acquires before the read of the even BF before it ends, and
       the schedule restarts at the acquired BF, so the odd BF is never read, its window
       never closes and no frame is sent for it. With the CRC fault on an even BF the odd
       BF after it is read alone and continues the closed window before it, whose ring
       words are then sent as a coded window that was never written.
     - high
     - The read schedule changes phase only after an odd BF. The window in progress gets
       its odd BF as a discard BF, and the new phase starts on an even BF, a BF at a time
       later if needed, so a phase that moves ahead skips one whole window, counted as
       missing by the receiver.
     - ``tb/top`` cases ``radio_rx_resync_odd``, ``radio_rx_resync_odd4`` and
       ``radio_rx_resync_even`` (the window in progress bit-exact, then consecutive
       discard windows, bit-exact from the next symbol start, ``MISSING_WINDOW`` one per
       skipped window)
     - passes: the window in progress equal to the model, then discard windows in
       sequence, one window skipped and counted missing, bit-exact from the next symbol
       start (``runs/top/uplink_resync_20261221.md``). Before the fix ``odd`` and
       ``odd4`` sent no frame for window 1944, and ``even`` sent a coded window of BF 1960
   * - UA-2
     - From one BF on, every radio BF comes 20 (or 60) cycles early. The RX FIFO backs up
       and drops a BF, and the next one starts writing 21 (or 27) cycles ahead, at cycle
       107 (or 101) of the read of the BF in its half. That BF is then compressed from
       samples partly overwritten and sent as a coded window.
     - high
     - A BF whose first beat comes before read cycle 112 of a data BF in its half has its
       writes held off and does not acquire the counter, so the BF being read keeps its
       samples.
     - ``tb/top`` cases ``radio_rx_early20`` (BFs 20 cycles early, now held in the 32-entry
       RX FIFO, see RX-2) and ``radio_rx_early60`` (BF 1962 dropped, BF 1963 starting 52
       cycles early at read cycle 76 of BF 1961 in its half)
     - passes: ``radio_rx_early20`` bit-exact with no overflow or slip, and in
       ``radio_rx_early60`` window 1960 equal to the model, BF 1963 held off and read as a
       discard BF, one overflow and slip, two drops (BF 1962 for the overflow and BF 1964
       for the backlog of UA-3), bit-exact from the next symbol start. With the 16-entry
       FIFO and without the hold, window 1958 was 1,962 bytes against the model's 1,953;
       with the hold tied low, ``radio_rx_early60`` fails on window 1960. The latency
       register is not compared in these cases (README known issue 16)
   * - UA-3
     - BFs 7 cycles early from BF 1936 and 48 from BF 1960. BF 1961 overflows the RX FIFO
       and is dropped, and BF 1962 starts its beats behind about 20 entries already
       queued. The acquisition after the slip takes its phase from a BF with the same lag,
       which stays because BFs arrive and leave at the same rate. The FIFO keeps a fill of
       28, a later step of 7 cycles overflows it again, and ``UL_LATENCY_LAST`` reads 26
       cycles below the pins.
     - high
     - Until the uplink is acquired again, the core half drops every BF whose marker it
       reads with more than three entries in the FIFO, skipping its entries at one per
       cycle, and counts it in ``RADIO_RX_BF_DROP``. The BF that acquires then starts
       within about two cycles of its arrival.
     - ``tb/top`` case ``radio_rx_overflow_backlog`` (one overflow, two drops, one slip,
       ``RADIO_RX_FIFO_HIGH`` at most 11 after the acquisition, ``UL_LATENCY_LAST`` within
       2 cycles of the pins, a further 7-cycle step at BF 2220 held, bit-exact from BF 2196
       to the end)
     - passes: ``RADIO_RX_FIFO_HIGH`` 10, register 0.09 to 1.24 cycles below the pins
       (``runs/top/fault_cases_20261222.md``). Before the fix the first latency read
       failed (468 against 494.8), the mark read 28 and BF 2220 overflowed
   * - UA-4
     - BFs 85 cycles late from BF 1942 slip the uplink, and BF 1942 acquires a phase
       behind the old one. The radio_rx domain is reset 110 cycles after its marker, while
       the read schedule waits after an odd BF for that phase. The lost link clears the
       pending start and nothing restarts the schedule, so one frame leaves in the eight
       windows of the reset.
     - high
     - A wait whose pending start is given up by a lost link starts the next even BF at
       once as a discard BF.
     - ``tb/top`` case ``radio_rx_lost_in_wait`` (a frame in every window of the reset,
       acquisition within 24 BFs of its end, bit-exact from BF 2196)
     - passes with eight frames in the eight windows
       (``runs/top/fault_cases_20261222.md``). Before the fix one frame left in the eight
       windows
   * - UA-5
     - Link clocks nominal, BFs 4 cycles early from BF 1936 and 87 from BF 1960, so the
       link sends BFs 1960 to 1965 back to back and the last of them leave it late
       against the new timing. BF 1962 loses its marker to the full FIFO, BF 1964 is
       dropped for the backlog of UA-3, and BF 1965 acquires 5 cycles late against the BFs
       after it. Every later BF waits behind it in the FIFO: ``UL_LATENCY_LAST`` reads 6
       cycles below the pins and ``RADIO_RX_FIFO_HIGH`` 13. The lag grows with the step
       (15 cycles and a mark of 19 at 96 cycles early), and a later step inside the
       tolerance can then overflow the FIFO.
     - high
     - The radio RX link half flags a marker that comes less than three link words after
       the BF before, which the link sent back to back with it. Until the uplink is
       acquired, the core half drops such a BF as it drops one read behind a backlog
       (UA-3), so the first BF on the new timing acquires, with the FIFO fill of BFs on
       time.
     - ``tb/top`` case ``radio_rx_back_to_back`` (one overflow, three drops, one uplink
       slip and one downlink slip, ``RADIO_RX_FIFO_HIGH`` at most 11 after the
       acquisition, ``UL_LATENCY_LAST`` within 2 cycles of the pins, a further 6-cycle
       step at BF 2222 held with no alarm, bit-exact from BF 2196 to the end)
     - passes: BFs 1963 to 1965 dropped, BF 1966 acquires, ``RADIO_RX_FIFO_HIGH`` 10,
       register 0.34 to 1.25 cycles below the pins
       (``runs/top/acquisition_repair_20261222.md``). With the flag tied low the register
       reads 5.24 to 6.15 cycles below the pins and the mark 13
   * - UA-6
     - The radio's first BF after alignment, BF 1910, acquires the uplink, and every BF
       from BF 1911 on comes 5 to 8 cycles early against it. The first BF after an
       acquisition was dropped when its marker was read with more than three FIFO
       entries, which a BF 4 or more cycles early always is, so BF 1911 was dropped and
       slipped inside the tolerance. With BF 2194 30 cycles late and the BFs after it 8
       cycles early against it, BF 2195 slipped in the same way, and the uplink acquired
       too late for the symbol start at BF 2196, which lost a whole symbol.
     - high
     - The drop of the first BF after an acquisition is removed. From the acquisition on
       every BF is held in the FIFO as usual, and a late BF from a run sent back to back
       no longer acquires (UA-5).
     - ``tb/top`` cases ``ul_acquire_early5`` to ``ul_acquire_early8`` (no drop, no slip,
       only BF 1910 acquires, bit-exact) and ``ul_slip_acquire_early`` (one slip, no
       drop, BF 2194 acquires, bit-exact from BF 2196 to BF 2471)
     - passes at chip and FPGA level, ``RADIO_RX_FIFO_HIGH`` 13 to 15
       (``runs/top/ul_acquire_early_20261222.md``). Before the fix each early case read
       one drop and one slip, and ``ul_slip_acquire_early`` two slips and 137 discard
       windows

Management unit findings
========================

The management unit RTL was read against the specification and the queue model. The cases
of MG-1 and MG-3 failed in the unit testbench (``tb/unit/mgmt/run.sh``) before their
fixes, and that of MG-5 in the top-level case ``mgmt_resets``. MG-2 and MG-4 were
differences between the specification and the RTL in which the RTL was kept and the
documents were changed. The status column gives that testbench on the fixed RTL and, for
MG-2, ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - MG-1
     - Four reads, each sent while the response before it is on the wire. A (256 words)
       lands in slot 0 and B (100 words) in slot 1, then C in slot 0 while A's response is
       sent and D in slot 1 while B's response is sent. The engine marked the older slot
       only when an arrival found the other slot empty, so slot 1 stayed the older one and
       D was served before C. A host that keeps the queue full holds C back for as long
       as it goes on sending.
     - medium
     - At each commit that the engine sees, a slot already queued becomes the older one.
     - unit case ``queue order``, model variant ``mgmt_queue_older_kept``
     - passes. Before the fix the responses came back as A, B, D, C
   * - MG-2
     - An eth_rx reset while a request is served, then a request in the first cycle after
       the reset. The specification held the queue until the engine was idle, so the
       second request would be refused, but the RTL answers it. The RTL keeps slot
       ownership in a commit and a release toggle per slot, which an eth_rx reset does not
       clear, while the specification and the queue model described Gray-coded frame
       pointers. The model therefore did not cover the RTL, and it could not find MG-1.
     - low
     - The specification describes the slot toggles and the eth_rx reset as the RTL has
       them. The queue model was rewritten to the slot toggles and the engine's arrival
       order, with MG-1 and an eth_rx reset that clears the toggles as failing variants.
     - unit cases ``eth_rx reset`` (a 256-word write in service) and ``eth_rx reset after
       a commit`` (a minimum reset 0 to 60 ns after a commit), ``make model``
     - passes. Both variants fail as planted
   * - MG-3
     - A mgmt reset after ``MGMT_MAC_LO`` was written. The reset returned the copy of the
       port MAC toward eth_rx to the default at once, while the receiver still saw the load
       flag high through its two flops and loaded the copy, so it could capture a mix of
       the two addresses and keep it until the flag rose again 8 mgmt cycles later.
     - low
     - The copy has no reset and changes only while the flag is low. The receiver's
       address and flag synchronizer are reset with the queue crossing, so the receiver
       filters on the default address from the start of a mgmt reset.
     - unit case ``port MAC``, with a check that the copy never changes while the flag can
       be high on the receiver side
     - passes. Failed at the mgmt reset before the fix
   * - MG-4
     - A write to ``MDIO_STATUS`` clears its count of ignored commands, but the register
       map listed the register as read-only, so the count had no documented way back to 0.
     - low
     - The register map states that any write clears bits 23:16.
     - unit case ``MDIO`` (the count reads 0 after a write)
     - passes. Fails with the clear removed
   * - MG-5
     - An eth_rx reset released while a request is on the line. The receiver's input
       registers were reset to RX_DV low, so the receiver left WAIT_IDLE in its first
       cycle, took the rest of the request as bytes without an SFD and counted
       ``MAC_RX_SYMBOL_ERROR``, where the specification loses that frame without a count.
     - low
     - The input registers run through the reset, so WAIT_IDLE waits for the line's own
       RX_DV to fall. A request that starts after the reset is still received.
     - ``tb/top`` case ``mgmt_resets`` (eth_rx reset inside a request), unit case ``eth_rx
       reset`` (a request from the first cycle after the reset)
     - passes. Before the change ``mgmt_resets`` read ``MAC_RX_SYMBOL_ERROR`` 1

Verification gaps
=================

These rows come from a reading of the run records and known issues against what the
release needs. Each closes a gap in the checks rather than a fault in the design. The
status column gives ``bash .ci/run`` on the commit that the README names, unless it names
another run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - VG-1
     - The gated-clock step was proved on a test block only, and the proof on a whole
       compressor gave no decision four times, so nothing showed that the mapped netlist
       after the step computes what the RTL does.
     - high
     - A netlist smoke test: the compressor and the decompressor go through
       ``flow/synth.sh`` as their own tops, and the netlists (ECP5 cell models, with
       models of DP16KD and MULT18X18D) replace the RTL of engine 0 in the chip top for
       the ``short`` case. The whole chip as one netlist runs under ``make netlist-smoke``
       because it is too slow for CI. The engine proof stays listed as undecided.
     - CI check ``netlist-engines``, ``make netlist-plant`` (one parity LUT inverted)
     - passes (``short`` bit-exact on the netlists of engine 0, and on the whole chip's
       netlist under ``make netlist-smoke`` at ``67cb9be``). ``make netlist-plant``
       fails as it must at the first frame (2,153 bytes against 2,128), once the whole
       parity LUT is inverted: the single flipped entry used before was never reached
   * - VG-2
     - The four-state reset run covered 4,000 idle cycles, so an unknown value that
       appears only once traffic flows went unseen.
     - medium
     - After the idle cycles the run configures the chip and carries a 4-BF case: two
       frames uplink and two downlink, each checked against the model. Every readable
       register is read after the idle run, during traffic and at the end, and
       ``fh_tx_ready`` and ``fh_tx_frame_start`` are checked in every cycle.
     - CI check ``reset-x`` (SRAMs unknown, zero and one), with three planted faults in
       ``tb/unit/reset/faults.txt``
     - passes (no unknown output or register value, every frame bit-exact)
   * - VG-3
     - The run records said that each unit cut for size was shown equal to its earlier
       version with side-by-side benches, which were not committed, so the claim could not
       be checked again.
     - low
     - The records now state that the benches were not kept and that the claim rests on
       the top-level cases, the unit benches and the routed runs.
     - ``runs/ooc/ooc_20261220_e1c312d.md``
     - closed by the statement, no bench
   * - VG-4
     - The planted-fault table drew only from the compressor, the LPF and the gated-clock
       script, so the decompressor, the deframer and the bridges had no fault that a check
       had to catch.
     - medium
     - Categories for the decompressor, the deframer and the radio RX bridge, each with
       the bench that compares its unit bit for bit, and six rows drawn in them. Rows that
       cannot change an output are listed as equivalent with the reason.
     - CI check ``mutants``, ``tests/mutations/README.md``
     - passes (every row run is caught, rows 8, 9 and 11 equivalent, row 13 made the model
       case ``ramp_steep``)
   * - VG-5
     - The crossing check bounded every arc by its destination period, so a 12.4 ns
       radio_rx to core write-pointer arc passed against 20.35 ns where the table allowed
       6.67 ns. The table gave the destination period to the readout FIFO pointer and the
       MAC counts, and had no row for the FIFO read pointers back into core.
     - high
     - Every Gray-coded pointer or count is bounded by the shorter of its two periods.
       The table lists all 31 crossings with their first flops, and
       ``flow/crossing_check.py`` takes its bounds from it and fails on an arc above its
       bound, a clock pair with no row and a missing or malformed table.
     - ``tests/flow/test_crossing_check.py`` in CI check ``primitives`` (cases
       ``crossing_gray_slow.json`` and ``crossing_gray_fast.json``, a routed fronthaul RX
       bridge), out-of-context runs of the six units with crossings
     - passes (28 tests, and the 12.4 ns arc fails where the earlier check passed it; six
       units with no failure, worst arc 1.88 ns, ``runs/ooc/crossings_20261221_0f2b026.md``).
       The routed whole design of ``d768420`` passes on seeds 2 and 3, 356 arcs on 18
       clock pairs, worst Gray-coded arc 2.08 ns against 6.67 ns
       (``runs/pnr/pnr_20261221_d768420.md``)

Register block findings
=======================

Two faults were found by driving the chip top through its ports against the register map
and the specification, and the core clock missed on the register read in the routed run of
``d640078``. The status column gives the named cases at chip level on the fixed RTL. Before
the fixes the new cases were run on the RTL of ``f41a00f`` with ``+continue_on_error``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - RG-1
     - ``AXC_STEP_OFFSET0`` to ``7`` written with offsets that differ between engines
       (register ``e`` holding the fields ``(e + m) mod 8``). Every register read back what
       was written, but engine ``e`` quantized with and sent the value of register
       ``(e + 4) mod 8``, because the block took the register from byte-address bits 4:2,
       which are 4 at ``0x010``. The ``short`` case gives every engine the same offsets.
     - high
     - The write and the read path take register ``(address - 0x010) / 4``.
     - ``tb/top`` case ``axc_offsets`` (distinct offsets per engine, every frame and BF
       compared with the model bit for bit), ``tb/unit/core`` ``tb_core_regs_counters``
     - passes. Before the fix the first uplink frame differed from the model (2,125
       bytes against 2,126)
   * - RG-2
     - ``PLAYOUT_OFFSET`` written 800 or more before the downlink starts. The deframer
       writes a frame only if its header comes at most 768 cycles before its playout
       point, so after the acquiring frame every frame was refused, every window counted
       ``MISSING_WINDOW`` and every BF played muted. Below about 276 cycles a frame of
       capped segments commits too late even on schedule, and at 0 no frame after the
       acquiring one is written.
     - high
     - The register stores a write outside 288 to 704 at the nearer limit. The
       specification derives both limits under downlink timing.
     - ``tb/top`` cases ``playout_offset_low`` (0 written, 288 stored, capped segments on a
       link 100 ppm slow), ``playout_offset_high`` (704, ratio 4, one frame 56 cycles
       early) and ``playout_offset_above`` (3,800 written, 704 stored), each with the
       stored value read back, exact downlink counters and bit-exact playout
     - passes (downlink latency at the pins 458 cycles at 288 and 874 to 930 at 704,
       ``runs/top/playout_offset_20261221_187877e.md``). Before the fix
       ``playout_offset_above`` read ``FRAMES_RX`` 1 and ``MISSING_WINDOW`` 146 and
       ``playout_offset_low`` ``FRAMES_RX`` 1 and ``MISSING_WINDOW`` 100.
       ``playout_offset_high`` passes there too, and with the offset at 740 its early
       frame is refused (``MISSING_WINDOW`` 1)
   * - RG-3
     - Seed 1 of ``d640078`` missed clk_core by 0.54 ns on the register read, from the
       request copy of the handshake through the address decode, the counter RAM and the
       pending-sum adder to the response flop, with 16 of its 21 ns in routing.
     - medium
     - A read takes two core cycles. The first registers the address and the counter
       slot, the second decodes, reads and adds, and ``access_done`` rises a cycle later.
       The trace unit's answer is held a cycle at the chip top. Writes act in the cycle
       of the request as before.
     - ``tb/unit/core`` ``tb_core_regs_counters`` (reads compared with the reference a
       cycle late, ``access_done`` two cycles after every access), ``flow/ooc.py
       fhc_core_regs``, ``tb/top`` cases ``registers``, ``trace_probes``, ``short`` at
       chip and FPGA level
     - passes, out of context 101.0 and 103.4 MHz on seeds 1 and 2
       (``runs/ooc/ooc_core_regs_20261221_e5ff8d2.md``). Routed at ``d768420``, the core
       clock reaches 63.26 and 60.57 MHz on seeds 2 and 3, with its worst path in the
       deframer (``runs/pnr/pnr_20261221_d768420.md``)
