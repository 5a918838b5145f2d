===================================
Fronthaul compression: interfaces
===================================

Chip top
========

The chip top ``fhc_chip_top`` sees every link as its geared word. The FPGA top
``fhc_fpga_top`` adds the pins, PLLs, edge clocks, DDR gearing cells, input delays and
LVDS buffers, and drives one asynchronous reset request per domain.

==================  =====  =========  ==============================================
Port                Width  Direction  Description
==================  =====  =========  ==============================================
clk_core            1      in         49.152 MHz
clk_sdram           1      in         98.304 MHz, phase-aligned with clk_core
clk_radio_rx        1      in         150 MHz from the radio RX forwarded clock
clk_radio_tx        1      in         150 MHz
clk_fh_rx           1      in         150 MHz from the fronthaul RX forwarded clock
clk_fh_tx           1      in         150 MHz
clk_eth_tx          1      in         125 MHz
clk_eth_rx          1      in         125 MHz from RGMII RXC
clk_mgmt_fpga       1      in         62.5 MHz from the FPGA PLL (FPGA build only)
por_n               1      in         power-on reset, asynchronous
rst_core_req_n      1      in         reset request per domain, asynchronous
rst_sdram_req_n     1      in
rst_radio_rx_req_n  1      in
rst_radio_tx_req_n  1      in
rst_fh_rx_req_n     1      in
rst_fh_tx_req_n     1      in
rst_eth_tx_req_n    1      in
rst_eth_rx_req_n    1      in
rst_mgmt_req_n      1      in
core_pll_locked     1      in         lock of the core and sdram PLL, asynchronous
radio_rx_word       44     in         clk_radio_rx, lane ``l`` in ``[4l+3:4l]``, bit ``4l+3`` first
radio_tx_word       44     out        clk_radio_tx, same mapping
fh_rx_word          24     in         clk_fh_rx
fh_tx_word          24     out        clk_fh_tx
eth_rxd             8      in         clk_eth_rx, ``[3:0]`` from the RXC rising edge, ``[7:4]`` from the falling edge
eth_rx_ctl          2      in         clk_eth_rx, ``[0]`` RX_DV, ``[1]`` RX_DV XOR RX_ER
eth_txd             8      out        clk_eth_tx, ``[3:0]`` for the TXC rising edge, ``[7:4]`` for the falling edge
eth_tx_ctl          2      out        clk_eth_tx, ``[0]`` TX_EN, ``[1]`` TX_EN XOR TX_ER
mdc                 1      out        clk_mgmt, MDIO clock, 1.95 MHz
mdio_out            1      out        clk_mgmt
mdio_oe             1      out        clk_mgmt, drive ``mdio_out`` onto MDIO
mdio_in             1      in         MDIO pin, asynchronous
sdram_cke           1      out        clk_sdram, SDRAM commands and address
sdram_cs_n          1      out        clk_sdram
sdram_ras_n         1      out        clk_sdram
sdram_cas_n         1      out        clk_sdram
sdram_we_n          1      out        clk_sdram
sdram_ba            2      out        clk_sdram
sdram_addr          12     out        clk_sdram
sdram_dqm           4      out        clk_sdram
sdram_dq_out        32     out        clk_sdram, write data
sdram_dq_oe         1      out        clk_sdram, drive ``sdram_dq_out``
sdram_dq_in         32     in         clk_sdram, read data as registered by the pad cells
reg_req             1      in         clk_mgmt, test access port, register access request, held until reg_ack
reg_write           1      in         clk_mgmt
reg_addr            12     in         clk_mgmt, byte address, bits [1:0] ignored
reg_wdata           32     in         clk_mgmt
reg_ack             1      out        clk_mgmt, one-cycle pulse ending the access
reg_error           1      out        clk_mgmt, with reg_ack
reg_rdata           32     out        clk_mgmt, with reg_ack
alarm               4      out        clk_mgmt, see ALARM register bits 3:0
clk_mgmt_out        1      out        the management clock the chip uses
==================  =====  =========  ==============================================

In the ASIC build the management clock is ``clk_eth_tx`` divided by two inside the chip,
and the divider is reset only by ``por_n``. In the FPGA build the divider wrapper selects
``clk_mgmt_fpga``, a second PLL output with the same phase, so both builds see the same
edges. ``clk_mgmt_out`` returns the selected clock so that logic outside the chip top on
the register bus runs on exactly that clock.

The SDRAM pads register every output on the sdram clock and forward ``sdram_clk``
inverted. Beat 0 of a READ that the chip puts on its outputs at edge ``e`` is in the input
register of the pads at edge ``e + 4`` and on ``sdram_dq_in`` from edge ``e + 5``, so the
controller takes it at edge ``e + 6`` (``READ_LATENCY``). The SDRAM timing budget in the
pin plan derives the three edges from the pins to the input register.

The register bus has two masters, the management port's access engine and the test
access port ``reg_*``. The FPGA build ties the test access port off, so there every
register access comes through RGMII. When both masters request in the same mgmt cycle
the one that did not have the previous access goes first, and each waits for the other's
access to end. Both reach every register.

Register access
===============

The register bus is in the mgmt domain. A master raises ``reg_req`` with the address, the
write flag and the data, and holds them until ``reg_ack``. It drops ``reg_req`` in the
cycle in which ``reg_ack`` is high and keeps the write flag and the data valid through that
cycle, because the mgmt side samples them there and a request still high at the next edge
starts another access. Exactly one access is outstanding at a time. An access ends with ``reg_error`` when the core domain is in reset,
when the core PLL is unlocked, or when the core domain is reset while the access is in
flight. The mgmt side tracks the outstanding access itself, so such an access always ends
exactly once, and an acknowledge that arrives after the error is dropped. Unmapped
addresses read as zero and ignore writes, without an error.

After a mgmt reset ends, a request waits 15 mgmt cycles for the handshake to leave its
own reset and then goes through. If the core is seen held, it ends at once with an error.
The PLL alarm arms at the first lock seen after a mgmt reset, so a PLL that never locks
raises no alarm, although accesses still end with an error.

Register map
============

All registers are 32 bits. Registers below ``0x300`` are in the core domain, and those
from ``0x300`` in the mgmt domain. Counters (CNT) are 32 bits, saturate at all ones, and
are cleared by any write. A high-water mark (MAX) holds the largest fill of its buffer
since reset, sampled every cycle of its domain, and any write restarts it from the fill of
that cycle.

Bits outside a register's fields read as zero and ignore writes, except that
``LAUNCH_OFFSET`` and ``PLAYOUT_OFFSET`` clamp the whole 32-bit value written. The
write-only registers (``LATENCY_CLEAR``, ``MDIO_COMMAND``) read as zero.

Each FIFO fill is counted in the core domain, as the core half's own pointer less the
other half's pointer after its two-flop synchronizer. This is the count behind the FIFO's
full or empty flag, so it is exact for the core half. The synchronized pointer is up to
three core cycles old, in which a link half moves three entries of four words (four when a
frame ends in short entries). An RX count can therefore be that much below the entries
written, and a TX count that much above the entries not yet sent. A TX mark of 16 means
that the core half saw the FIFO full. The smoothing fill is exact.

=======  ======================  ====  ==============================================
Offset   Name                    Type  Description
=======  ======================  ====  ==============================================
0x000    ID                      RO    ``0x46484301``
0x004    CONTROL                 RW    bit 0: ratio select (0 for ratio 2, 1 for ratio 4)
0x008    LAUNCH_OFFSET           RW    bits 7:0, default 32 core cycles, range 30 to 200. A write of a 32-bit value below 30 stores 30, one above 200 stores 200, and the read returns the stored value
0x00C    PLAYOUT_OFFSET          RW    bits 11:0, default 384 core cycles, range 288 to 704. A write of a 32-bit value below 288 stores 288, one above 704 stores 704, and the read returns the stored value
0x010    AXC_STEP_OFFSET0..7     RW    register ``i`` at ``0x010 + 4i`` holds AxC ``8i+m`` in bits ``[3m+2:3m]``, two's complement, default 0
0x030    MAC_DST_HI              RW    bits 15:0, destination MAC bytes 0-1, default ``0x0200``
0x034    MAC_DST_LO              RW    destination MAC bytes 2-5, default ``0x00000002``
0x038    MAC_SRC_HI              RW    default ``0x0200``
0x03C    MAC_SRC_LO              RW    default ``0x00000001``
0x040    LINK_STATUS             RO    bit 0 radio RX up, 1 fronthaul RX up, 2 uplink acquired, 3 downlink acquired, 4 core PLL locked
0x044    ALARM                   W1C   bit 0 radio RX clock lost, 1 fronthaul RX clock lost, 2 core PLL unlocked after its first lock, 3 radio RX or fronthaul RX overflow, uplink or downlink BF slip
0x048    LATENCY_CLEAR           WO    any write restarts minimum and maximum
0x050    UL_LATENCY_MIN          RO    core cycles, all ones before the first frame
0x054    UL_LATENCY_MAX          RO    core cycles, 0 before the first frame
0x058    UL_LATENCY_LAST         RO    core cycles, 0 before the first frame
0x05C    DL_LATENCY_MIN          RO    core cycles, all ones before the first frame
0x060    DL_LATENCY_MAX          RO    core cycles, 0 before the first frame
0x064    DL_LATENCY_LAST         RO    core cycles, 0 before the first frame
0x080    SMOOTH_OVERFLOW0..7     CNT   capped windows of engine ``e`` at ``0x080 + 4e``
0x0A0    SEGMENT_BITS0..7        RO    segment bits of engine ``e`` over the last complete block of 256 windows (sequence numbers 256k to 256k+255)
0x100    RADIO_RX_OVERFLOW       CNT   RX FIFO full on write
0x104    RADIO_RX_BF_SLIP        CNT   uplink BF phase out of tolerance
0x108    RADIO_RX_ERROR_WORD     CNT   word neither idle at its counter position nor marker outside a BF, from the first marker after alignment, or bad marker CRC
0x10C    RADIO_RX_ALIGN_ERROR    CNT   alignment lost and restarted
0x110    RADIO_RX_LOST_CLOCK     CNT   clock lost events, no edge of the clock for 16 core cycles (a link-domain reset of any length counts none)
0x11C    RADIO_RX_BF_DROP        CNT   BFs dropped whole after a lost payload entry, a cut or a hold, or before acquisition for a FIFO backlog or a marker sent back to back
0x114    RADIO_TX_UNDERRUN       CNT   BFs sent padded with zero words (FIFO empty inside a BF, or cut by a full FIFO or a short BF)
0x118    RADIO_TX_DROP           CNT   BFs not sent, refused at their first beat (FIFO held or too full, link half untrained or busy)
0x120    FH_RX_OVERFLOW          CNT   entries lost to a full RX FIFO, deframer input queue or segment queue
0x124    FH_RX_ALIGN_ERROR       CNT
0x128    FH_RX_LOST_CLOCK        CNT
0x12C    FH_RX_START_ERROR       CNT   word outside a frame that is neither idle nor a good start word, once per good start word
0x130    FH_TX_UNDERRUN          CNT   frame padded or cut to the length of its start word
0x134    FH_TX_DROP              CNT   frames dropped whole, either launched while the TX link is held or from a window that closes while two frames still wait
0x140    FCS_ERROR               CNT
0x144    HEADER_ERROR            CNT   header CRC failed or frame malformed, or frame given up (cut short, header refused, or an entry lost in the deframer's queues)
0x148    SEQUENCE_GAP            CNT
0x14C    LATE_FRAME              CNT
0x150    DL_BF_SLIP              CNT
0x154    MISSING_WINDOW          CNT   playout without a committed window
0x158    FRAMES_RX               CNT   frames committed
0x15C    FRAMES_TX               CNT   frames launched
0x160    RADIO_RX_FIFO_HIGH      MAX   bits 4:0, radio RX FIFO fill in entries of 39 bits (0 to 31, a full FIFO of 32 reads 31)
0x164    RADIO_TX_FIFO_HIGH      MAX   bits 4:0, radio TX FIFO fill in entries of four link words
0x168    FH_RX_FIFO_HIGH         MAX   bits 4:0, fronthaul RX FIFO fill in entries of up to four link words
0x16C    FH_TX_FIFO_HIGH         MAX   bits 4:0, fronthaul TX FIFO fill in entries of up to four link words
0x180    SMOOTH_HIGH0..7         MAX   bits 7:0, smoothing ring of engine ``e`` at ``0x180 + 4e``, in 72-bit words that hold segment bits, written by the compressor and not yet read by the framer (0 to 128)
0x200    TRACE_CONTROL           RW    bit 0 arm, bit 1 stop, bit 2 manual trigger (bits 0 to 2 read as 0), bits 6:4 probe, bits 10:8 engine or lane group, bits 14:12 trigger source
0x204    TRACE_TRIGGER           RW    bits 15:0 BF number, bits 16, 17 and 19 alarm mask for ALARM bits 0, 1 and 3
0x208    TRACE_POST_DEPTH        RW    bits 22:0, words written after the trigger word, default 4,194,304
0x20C    TRACE_STATUS            RO    bits 2:0 state (0 idle, 1 armed, 2 triggered, 3 done, 4 stopped, 5 aborted), bit 3 SDRAM initialized, bit 4 ring wrapped since the arm
0x210    TRACE_TRIGGER_ADDRESS   RO    bits 22:0, word address of the trigger word
0x214    TRACE_WORDS             RO    valid words in the ring, up to 8,388,608
0x218    TRACE_OVERFLOW          CNT   probe words dropped with the trace FIFO full
0x21C    TRACE_FIFO_HIGH         MAX   trace FIFO high-water mark in words
0x220    TRACE_WRITE_ADDRESS     RO    bits 22:0, next word address of the ring
0x300    MGMT_MAC_HI             RW    bits 15:0, management port MAC bytes 0-1, default ``0x0200``
0x304    MGMT_MAC_LO             RW    bytes 2-5, default ``0x00000010``
0x308    MDIO_COMMAND            WO    bits 15:0 write data, 20:16 register, 25:21 PHY address, bit 26 write; a write starts a frame
0x30C    MDIO_STATUS             RO    bits 15:0 read data, bits 23:16 commands ignored while busy (saturating, cleared by a write to MDIO_STATUS), bit 31 busy
0x310    MAC_RX_FRAMES           CNT   requests queued
0x314    MAC_RX_FCS_ERROR        CNT
0x318    MAC_RX_RUNT             CNT   frames shorter than 64 bytes
0x31C    MAC_RX_OVERSIZE         CNT   frames longer than 1,518 bytes
0x320    MAC_RX_SYMBOL_ERROR     CNT   RX_ER inside a frame, or RX_DV without an SFD
0x324    MAC_RX_UNKNOWN_TYPE     CNT   EtherType not ``0x88B6``
0x328    MAC_RX_DROP             CNT   request queue full
0x32C    MAC_RX_CLOCK_LOST       CNT   RXC lost for 16 mgmt cycles
0x330    MAC_TX_FRAMES           CNT   responses sent
0x334    MAC_TX_DROP             CNT   responses dropped with the response buffer held
0x338    MGMT_STATUS             RO    bit 0 core PLL locked, 1 core domain held, 2 sdram domain held, 3 RXC present
0x33C    MGMT_ALARM              W1C   bit 0 core PLL unlocked after its first lock (as ``ALARM`` bit 2), 1 management RXC lost
=======  ======================  ====  ==============================================

``SEGMENT_BITS`` gives the measured ratio of engine ``e`` as ``256 x 2 x 1920 / SEGMENT_BITS``.

Where requests meet
===================

==============================================  =============================================
Case                                            Outcome
==============================================  =============================================
Counter increment and write in the same cycle   the counter becomes the increment (0 or 1)
Two increments of one counter in one cycle      both count
High-water mark written                         the mark becomes the fill of the write cycle
ALARM set and write-one-to-clear together       the alarm stays set
Latency sample and LATENCY_CLEAR together       minimum, maximum and last take the sample
CONTROL written mid-symbol                      ratio takes effect at the next symbol start
AXC_STEP_OFFSET written mid-symbol              takes effect at the next symbol start
LAUNCH_OFFSET written                           the value, clamped to 30 to 200, applies from the next window that closes
PLAYOUT_OFFSET written                          applies at the next downlink acquisition, and a change of more than 64 cycles while the downlink is acquired makes the next good frame acquire again, counting one ``DL_BF_SLIP``
Register access while core is in reset          ends with ``reg_error``
Test access port and access engine together     the master that did not have the previous access first
Trace read during an armed or running capture   status 4, capture undisturbed
Request arriving during a response              queued, served after it in arrival order
Third request with two queued                   dropped, ``MAC_RX_DROP``
Counter read and increment together (mgmt)      the read returns the value before the increment
MDIO command while busy                         ignored and counted
Core reset during an access                     the access ends once with ``reg_error``
Deframer and playout on one window slot         the deframer writes only slots not being played, and a frame clears its slot's tag at its header, so a duplicate plays only if its own FCS is good
Frame outside the 64-cycle SFD window           slip, every slot tag cleared at once by ``dfr_slip``, playout muted at once
Smoothing RAM write and framer read             on different slots, the ring keeps them apart
Sample buffer write and read on one bank        never in the same cycle on one address, by the read phase
Framer staging write and send read              never on one word in one cycle, because an engine's words are sent only from the cycle after the last of them is written
Window close with two frames still waiting      the window's frame is dropped whole and counted in FH_TX_DROP, and the waiting frames are sent
==============================================  =============================================
