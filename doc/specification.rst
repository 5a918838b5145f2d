==============================================
Fronthaul compression subsystem: specification
==============================================

Design
======

The subsystem compresses uplink IQ from the radio board into Ethernet frames on the
fronthaul link and decompresses downlink frames back into basic frames (BFs) toward the
radio board. Eight compressor engines and eight decompressor engines each serve eight
antenna-carriers (AxCs). Engine ``e`` serves AxC ``8e`` to ``8e+7``.

The prototype runs at a tenth of silicon speed. The core clock is 49.152 MHz, so one BF
(260.41 ns at silicon speed) lasts 128 core cycles and every engine handles exactly one
component (I or Q of one AxC) per core cycle. The bit-exact model in ``model/fhc`` defines
correct output. Every rule in this document is implemented there, and the RTL must match
the model bit for bit at the pins.

Numbers used below come from ``model/fhc/params.py``. The RTL reads the same values from
``rtl/common/fhc_pkg.sv``, which is generated from that file.

Time base and BF numbering
==========================

A BF carries 8 samples per AxC (30.72 MHz / 3.84 MHz). BFs are numbered 0 to 38,399 within
a 10 ms radio frame. A slot is 1,920 BFs. Slot ``s`` covers BF numbers ``1920s`` to
``1920s+1919``. Each slot holds seven OFDM symbols. Symbol 0 has a 160-sample cyclic
prefix and lasts 276 BFs, and symbols 1 to 6 have a 144-sample prefix and last 274 BFs.
Symbols therefore start at slot offsets 0, 276, 550, 824, 1098, 1372 and 1646.

A window is two consecutive BFs, always starting on an even BF number. Both symbol
lengths are even, so windows tile every symbol and never cross a symbol boundary. The
compressors always see a window whole, its even BF and then at once its odd BF, and every
window they see is sent as exactly one frame. When the uplink BF phase changes, a window
may be skipped whole, but none is ever split (see Uplink timing).

Radio link
==========

Link word
---------

The radio link carries 11 LVDS data lanes at 600 Mb/s and a forwarded clock. The chip sees
the link as a 44-bit word per 150 MHz word clock. Lane ``l`` carries word bits
``[4l+3:4l]``, and bit ``4l+3`` is the first bit on the wire.

Every 128 core cycles the transmitter sends one BF as a marker word followed by 350
payload words. Idle words fill the rest of the 390.625-word BF period, so the number of
idle words between BFs varies with the link clock offset.

Marker word
-----------

=========  ======  ===========================================================
Bits       Width   Field
=========  ======  ===========================================================
[43:32]    12      sync pattern ``0xB4D``
[31:16]    16      BF number
[15]       1       symbol start (first BF of an OFDM symbol)
[14]       1       slot start (first BF of a slot, also a symbol start)
[13]       1       mute (radio TX only: the payload is zero because data was lost)
[12:8]     5       reserved, sent as zero, ignored
[7:0]      8       CRC-8 over bits [43:8], polynomial 0x07, initial value 0, MSB first
=========  ======  ===========================================================

A receiver accepts a word as a marker only if the sync pattern and the CRC match.

Payload
-------

The 15,360 AxC bits of a BF are taken as one bit vector ``P``. AxC ``a`` holds bits
``240a`` to ``240a+239``. Within it, sample ``n`` (0 to 7) holds bits ``240a+30n`` to
``240a+30n+29``, with I in the lower 15 bits and Q in the upper 15 bits, both two's
complement with the LSB at the lower bit index. This follows the container layout of the
reference document ("FPGA-Based Testbed for Fronthaul Signal Compression", section
2.1.1): AxCs in ascending order, samples in chronological order from LSB to MSB, I and Q
interleaved.

Payload word ``w`` (0 to 349) carries ``P[44w+43:44w]`` with ``P[44w]`` at word bit 0.
The last word carries 40 zero bits above ``P[15359:15356]``.

Idle words and alignment
------------------------

The transmitter keeps a 2-bit counter that advances on every word it sends, idle or not,
and is 0 on its first word after reset.
An idle word has every lane nibble at ``0xF`` when the counter is 0 and ``0x0`` otherwise.
After its own reset a transmitter sends at least 256 idle words before the first marker.

A receiver aligns each lane on its own. It tries the four bit rotations of the lane's
nibble stream and locks on the rotation in which the pattern ``F,0,0,0`` repeats four
times in a row (16 words). It then delays each lane by 0 to 3 words so that the ``F``
nibbles of all lanes fall in the same word, choosing the smallest delays. Lane skew must
stay below two words. Once aligned, the receiver checks every word that it classifies as
idle. Eight consecutive idle words with a wrong pattern count an alignment error and
restart alignment.

Outside a BF (marker plus 350 payload words), a receiver classifies each word as idle,
marker or error. A word is idle when it matches the idle pattern of its counter position,
and every word that is neither idle nor a marker is an error word. This includes a
wrong-phase idle word (all ones away from counter position 0, or all zeros at position 0).
An error word is counted and otherwise ignored, and the BF that follows it is received as
usual.

The radio RX link half recognizes a marker by its sync pattern, and the core half checks
its CRC. A marker with a bad CRC counts one error word, and its 350 payload words are
dropped as that BF. That BF never starts writing, so an acquired uplink counts a BF slip.
Error words are counted only from the first marker after alignment.
The words before it are still checked by the alignment monitor below, but they are not
counted, because a lock can come up on payload that happens to look like idle words.

The alignment monitor of the radio RX link counts a wrong idle word outside a BF when a
word at counter position 0 is not all ones (and not a marker) or a word at another
position is all ones. Eight wrong words without a correct position-0 idle between them
restart alignment. Each lane tries one rotation at a time, skipping one word after each
change, and deskew picks the common position with the smallest maximum delay.
Around an alignment restart ``RADIO_RX_ERROR_WORD`` is exact to one word, because the word
after the eighth wrong word is still classified and counted if it is an error word.

Fronthaul link
==============

Link word
---------

The fronthaul link carries 6 LVDS data lanes at 600 Mb/s and a forwarded clock, seen by
the chip as a 24-bit word per 150 MHz word clock with the lane mapping of the radio link.
Idle words and alignment follow the radio link rules with 6 lanes.

Frames are byte-striped. Byte ``i`` of a frame, counted from the first preamble byte,
goes to word ``floor(i/3)`` bits ``[23-8(i mod 3) -: 8]``, so the first byte occupies the
upper bits. Unused bytes of its last word are zero. Every frame follows a start word that
gives its length in link words, and at least two idle words separate the last word of a
frame from the next start word.

Start word
----------

=========  ======  ===========================================================
Bits       Width   Field
=========  ======  ===========================================================
[23:18]    6       sync pattern ``0x2D``
[17:8]     10      frame words less one, so a frame has 1 to 1,024 words
[7:0]      8       CRC-8 over bits [23:8], polynomial 0x07, initial value 0, MSB first
=========  ======  ===========================================================

The sync pattern holds both ones and zeros, so a start word is never all ones or all
zeros and cannot be taken for an idle word at any counter position.

The TX link half sends the start word and then exactly the words it announces. The TX core
half computes the length as ``ceil((46 + sum of ceil(L/8)) / 3)`` words from the eight
segment lengths ``L`` in frame bytes 28 to 39, which lie in entries 2 and 3 of the frame.
A frame whose entries run out or end before that count is padded with zero words to it,
and a longer one is cut at it. Either counts one ``FH_TX_UNDERRUN``, and the entries left
over are discarded. A reset of either side of the TX FIFO also empties the link half's
head entry, so that a frame being sent is padded to its length.

Receiving
---------

Outside a frame the RX link half takes every all-zero and all-ones word as an idle word,
whatever its counter position, and any other word must be a start word. A word whose sync
pattern and CRC match opens a frame, and exactly the announced number of words that follow
go to the FIFO as frame data, whatever they hold. Frame data that looks like idle words,
in phase or not, is therefore never lost. The link half is outside a frame again after the
last frame word and after every alignment.

A word outside a frame that fails the start check counts one ``FH_RX_START_ERROR``, and
the words up to the next two consecutive idle words (idle at their counter positions) are
dropped. A start error counts only if a good start word has come since the last alignment
and since the last start error. A damaged start word therefore counts once, although the
dropped frame data after it can fail the check again, and a lock that comes up inside frame
data counts nothing. The frame of a damaged start word is lost whole, and the deframer sees
none of it.

The alignment monitor never checks frame words. Between frames every all-ones word away
from counter position 0 and every all-zero word at position 0 is a wrong idle, and eight
of them without a position-0 idle between them restart alignment. Words dropped after a
start error are not checked for wrong idles, but a position-0 idle among them still
counts as one. 4,096 words outside frames (idle words, start words and dropped words)
without a position-0 idle also restart alignment, while frame words neither count nor
clear the count. This catches a lane slip that shows only mixed words, because a mixed
word fails the start check and is dropped. A start word that the slipped lane leaves
intact, where its nibble equals that of the word before, still opens its frame, and the
words of that frame delay the restart.

On a good link any four consecutive idle words hold a position-0 idle, so only a gap of
two or three idle words can miss it, and such a gap and the start word after it add at
most four words to the count. Frames go with gaps that short only while they are sent
back to back, as when they catch up with their schedule after a late frame. A frame that
fills the 781-word budget with its start word and two idle words moves the next gap one
counter position on, so gaps that keep missing position 0 need frames that average at
most 780 words with their start word and gap. Against windows of at least 781.17 words,
such a run moves at least 1.17 words a window earlier on its schedule, and the SFD
window of 64 cycles either side (196 words) ends it within 335 windows, which adds at
most 1,340 words to the count.

RX entries
----------

Only frame words enter the RX FIFO. An entry holds the frame words of one group of four
counter positions, so it closes at counter position 3 or at the last word of its frame.
``fh_rx_start`` marks the entry that holds the first word of a frame, and that entry has
one to four words, depending on the counter position of the first word. A frame that
starts at position 2 or 3 therefore has its SFD word (frame word 2) in its second entry.
An entry never holds words of two frames, and because frames are separated by at least
three words, the FIFO takes at most one entry every four words.

Frame layout
------------

===================  =======  =======================================================
Field                Bytes    Content
===================  =======  =======================================================
Preamble, SFD        8        ``0x55`` seven times, then ``0xD5``
Destination MAC      6        register ``MAC_DST`` (default ``02:00:00:00:00:02``)
Source MAC           6        register ``MAC_SRC`` (default ``02:00:00:00:00:01``)
EtherType            2        ``0x88B5``
Metadata header      20       see below
Engine segments      varies   segment ``e`` for engines 0 to 7, each padded to whole bytes
FCS                  4        Ethernet CRC-32 from the destination MAC to the last segment
===================  =======  =======================================================

All multi-byte fields are big-endian. The FCS is the IEEE 802.3 CRC-32 (reflected
polynomial 0xEDB88320, initial value and final XOR 0xFFFFFFFF), sent least significant
byte first as in Ethernet. This link is point to point, so the 64-byte minimum frame size
is not applied.

Metadata header
---------------

=======  =====  ==============================================================
Bytes    Bits   Field
=======  =====  ==============================================================
0-1      16     sequence number, one more than the previous frame, wrapping. A frame dropped at the TX link keeps its number, so the peer sees one number missing for each ``FH_TX_DROP``
2-3      16     BF number of the first BF of the window
4        8      BF count, always 2
5        8      bit 0: ratio in effect (0 for ratio 2, 1 for ratio 4), others 0
6-17     96     eight 12-bit segment lengths in bits, engine 0 first, packed MSB first
18-19    16     header CRC, CRC-16/CCITT-FALSE (polynomial 0x1021, initial 0xFFFF) over bytes 0-17
=======  =====  ==============================================================

The deframer takes the frame length from the segment lengths. A header whose CRC fails
is counted, and the rest of its frame is dropped up to the next ``fh_rx_start``.

Frame budget and segment cap
----------------------------

A window lasts 256 core cycles, which is 781.25 fronthaul words at nominal rates. With the
link clock up to 100 ppm slow against the core, it is 781.17 words, so we budget 781 whole
words per window. Two of them are the minimum idle gap and one is the start word, which
leaves 778 words or 2,334 bytes for a frame. The frame overhead is 46 bytes, so 2,288
bytes remain for eight segments. Each segment is capped at 286 bytes, which is a cap of
2,288 bits per engine per window (1.19 times the ratio-2 target of 1,920 bits per window).
Without the start word the cap would still be 286 bytes (2,291 bytes over eight), so the
start word costs no segment bits.

A frame at the cap is 2,334 bytes or exactly 778 words. With its start word and two idle
words it fills the 781-word budget, so frames never back up on the link, even with the
link 100 ppm slow.

Engine bitstream
================

Segment structure
-----------------

An engine segment holds the bitstream of one window. Bits are appended in the order
below, each field MSB first, and packed into bytes MSB first. The segment length in the
metadata header counts the bits actually emitted, before padding.

Each BF starts with a header, followed by one code for each of its 128 engine cycles in
cycle order. Engine cycle ``t`` (0 to 127 within a BF) handles component ``c = t mod 16``
of sample ``n = t div 16``. Component ``c`` is AxC ``8e + (c div 2)``, I when ``c`` is even
and Q when odd.

BF header
---------

The header uses the enable flag and command flags of the reference document (section
3.2.1, table 3.2): one enable bit, then three command bits when the enable bit is set.

================  ======================================  ==================================
BF kind           Header bits                             Then
================  ======================================  ==================================
normal            ``0``, step index (5)                    128 codes
symbol start      ``1``, ``111``, step index (5), eight    6 x 16 raw samples, then 32 codes
                  AxC step offsets (3 each, AxC 0 first)
slot start        as symbol start with command ``110``     as symbol start
discard           ``1``, ``100``                           nothing
================  ======================================  ==================================

A header is 6 bits for a normal BF, 33 bits for a symbol or slot start and 4 bits for a
discard BF. Command ``000`` (uncompressed samples) and the other codes are reserved. A
decoder that meets a reserved command treats the rest of the window as lost.

A raw sample is the 15-bit two's complement input sample. The first BF of a symbol
carries 96 raw samples, which is 1,440 bits.

Golomb-Rice code
----------------

The quantized residual ``q`` is mapped to ``u = 2q`` when ``q >= 0`` and ``u = -2q-1``
otherwise, so ``u`` fits 16 bits. With parameter ``k``, let ``m = u >> k``.

* If ``m < 12``, the code is ``m`` one bits, a zero bit, then the low ``k`` bits of ``u``.
* Otherwise the code is twelve one bits followed by ``u`` in 16 bits (escape).

A code is at most 28 bits long.

The parameter adapts per component from a running sum ``S`` (20 bits, unsigned):
``k = bitlen(S >> 5)``, where ``bitlen(0) = 0`` and ``bitlen(v)`` is the position of the
highest set bit plus one. ``S`` then becomes ``S + u - (S >> 4)``. ``S`` never exceeds
``16 x 65534``, so ``k`` never exceeds 15.

Segment cap rule
----------------

Before appending any item (a header or a code) of ``L`` bits to a segment that holds
``B`` bits, the engine checks ``B + L <= 2288``. If the check fails, the engine is capped
for the rest of the window. It emits nothing more in that window, not even the next BF's
header, and it counts one smoothing overflow. Every remaining sample of the window is
processed as ``q = 0``.

A decoder reads an item only while its bit pointer is below the segment length. At the
segment length it is capped in the same way and takes ``q = 0`` for the rest of the
window. A capped BF whose header was not sent is decoded as a normal BF. The first items
of a symbol's first window (33 + 1,440 bits) always fit, so a symbol start is never lost
to the cap.

Engine arithmetic
=================

State
-----

Each component has six taps. Tap ``j`` holds an 18-bit signed coefficient ``w[j]`` with 14
fraction bits (range -8 to 8) and a 16-bit signed history word ``h[j]``, the reconstructed
sample from ``j+1`` samples ago. Each component also has a Rice sum ``S``. The step index
``s`` and the eight AxC step offsets ``o[a]`` (3-bit signed) are per engine.

Symbol restart
--------------

At the first BF of every symbol, every component is reset: ``w`` takes the values
``W_INIT`` of ``params.py``, ``h`` is zero and ``S`` is 128. ``W_INIT`` is 33,579, -48,423,
50,923, -39,761, 22,000 and -7,193 for taps 0 to 5 (14 fraction bits). The AxC step offsets are
loaded from the ``AXC_STEP_OFFSET`` registers (compressor) or from the header (decompressor)
and hold for the symbol.

Samples 0 to 5 of that BF are sent raw. For a raw sample the reconstruction is the input
itself, the history shifts it in, and ``w`` and ``S`` are not updated.

Coded sample
------------

For every other sample ``x`` (15-bit signed) of component ``c``, in this order:

1. Prediction. ``acc = sum(w[j] * h[j])`` exactly (each product is 34 bits, the sum 37
   bits). ``p = sat15((acc + 2^13) >>> 14)``, where ``>>>`` is an arithmetic shift and
   ``sat15`` clamps to -16,384 to 16,383.
2. Residual. ``r = x - p`` (17 bits).
3. Step. ``d = STEP_TABLE[clamp(s + o[c div 2], 0, 31)]``. For indexes 0 to 31,
   ``STEP_TABLE`` holds 1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64, 80, 96, 128,
   160, 192, 256, 320, 384, 512, 640, 768, 1,024, 1,280, 1,536, 2,048 and 2,560. Every table
   entry is 1, 3 or 5 times a power of two, and the RTL stops at elaboration otherwise.
4. Quantization. ``q = sign(r) * floor((|r| + floor(d/2)) / d)``. The RTL computes the
   quotient by shifting the numerator down by the power of two of ``d`` and multiplying by
   ``ceil(2^18 / c)`` for the odd factor ``c``, which is exact for every ``|r| <= 32767``
   and every table entry.
5. Reconstruction. ``y = sat15(p + q * d)``. The compressor forms ``q * d`` by shifts and
   one add, and the decompressor by one 18 x 13 multiply clamped to 17 bits.
6. Code. ``u`` and ``k`` as above, with ``S`` as left by the previous sample of this
   component.
7. Update. For every tap, ``w[j] = sat18(w[j] + 8 * sign(q) * sign(h[j]))``, with
   ``sign(0) = 0`` and ``sat18`` clamping to -131,072 to 131,071. Then
   ``S = S + u - (S >> 4)``, and the history shifts: ``h[j] = h[j-1]`` for ``j`` from 5
   down to 1, and ``h[0] = y``.

When the engine is capped, ``q = 0``, so ``y = p``, ``u = 0`` and no coefficient moves.
Every other step still runs: ``S`` decays and the history shifts. This includes the sample
whose code failed the cap check. Raw samples count as items for the cap check.

Engine start
------------

After a reset, and after any discard BF, an engine emits discard BFs until the first
symbol start whose ``eng_in_discard`` is low. It starts there, and its rate controller
restarts there as on a ratio change. A discard BF whose header does not fit under the cap
is processed as a capped normal BF, because that is what the decoder sees.

Decoder checks
--------------

The decoder expects command ``110`` at a slot start, ``111`` at any other symbol start,
and the enable bit clear everywhere else. Any other header is treated as a reserved
command. A discard header mutes the engine until the next symbol start, and so does a
symbol start whose segment is empty. A decoder error in the middle of a BF keeps the
samples before it and mutes from that cycle. Muting is per engine. The radio TX marker's
mute flag is set when any engine is muted, and the AxCs of the other engines carry their
samples.

Pipeline constraint
-------------------

A component is revisited every 16 core cycles. Its state must be read, carried through
steps 1 to 7 and written back within that interval, so the pipeline from state read to
write-back is at most 15 stages and needs no forwarding. The Rice sum ``S`` follows the
same rule.

In the compressor the outcome of a sample (reconstruction, update direction, restart
and nonzero flags) waits in a 16-entry pending RAM written at stage 13, and it is applied
to the taps when the component is read again. Each history word in the state RAMs carries
a flag that it is nonzero, in both engines. Every symbol start falls on an even BF
number, so it always opens a window, and both engines rely on this.

Rate control
============

Each engine has a rate controller that sets the step index of every BF. The target ``T``
is 960 bits per BF at ratio 2 and 480 at ratio 4.

The controller keeps a signed bucket ``D``. At the start of BF ``b`` it updates

``D = clamp(D + U[b-2] - T + R[b], DMIN, DMAX)``

and sets ``s[b] = S_NOM + (D >>> 7)``, where:

* ``U[b-2]`` is the number of bits the engine emitted for BF ``b-2`` (header and codes),
  not counting raw samples. The lag of two BFs lets the count finish in the pipeline.
  After a reset or ratio change, ``U`` of BFs before it count as ``T``.
* ``R[b]`` is 1,440 when BF ``b`` is the first BF of a symbol and 0 otherwise. The raw
  bits of a symbol are charged at once, so the coded samples of the first window of a
  symbol (which lie in the cyclic prefix) get a coarser step and the following BFs pay
  back the rest.
* ``S_NOM`` is 14 at ratio 2 and 26 at ratio 4. These values start each symbol near the
  settled step, so the first windows do not overspend.
* ``DMIN = -128 * S_NOM`` and ``DMAX = 128 * (31 - S_NOM) + 127``, so ``s`` always lies
  in 0 to 31 and the bucket never winds up beyond the table.

The ratio select register is sampled at the first BF of every symbol. When it changes,
``D`` restarts from ``R[b]`` with the new target, and the previous two counts are taken as
``T``.

A discard BF counts the bits it actually emitted (4, or 0 when capped). After a reset
``D`` is 0, both previous counts are ``T``, and the ratio is the register value at the
first BF.

The smoothing overflow counter of an engine counts windows in which the cap was hit.

Uplink data path
================

Radio RX bridge
---------------

The link half aligns and deskews the lanes and classifies words. It writes the payload of
each BF into a beat RAM of 64 rows of 120 bits (30 nibble lanes of LUT RAM, each with its
own write enable), used as a ring in which row ``r+i`` holds beat ``i`` of a BF that
starts at row ``r``. The BF's control crosses in an asynchronous FIFO of 32 entries of 39
bits:

* one marker entry per BF, with the BF number, the symbol and slot flags, the CRC result,
  the BF's first row and a flag for a marker less than three words after the BF before;
* one payload entry per four payload words (88 per BF), which tells the core half that
  those words are in the beat RAM.

Every entry also carries the number of entries that found the FIFO full before it (4
bits) and the number of error words before it (6 bits). The core half checks markers,
counts BF slips and error words, and reads the beat RAM as 128 beats of eight 15-bit
values in container order (beat ``i`` holds AxC ``i div 2``, samples ``4(i mod 2)`` to
``4(i mod 2)+3``, each sample I then Q, value ``v`` at bits ``[15v+14:15v]``).

The BF rate equals the core rate, so the core half takes the next marker while the last
beats of the previous BF are still leaving. It reads at most one entry per cycle and has
no spare cycle between the last payload entry of a BF and the next marker, so any other
entry there would delay every later BF by a cycle and pile up in the FIFO for good.
``ul_marker`` can come up to two beats before the previous BF's last beat, and
``ul_bf_number`` and the flags change with ``ul_beat_first``. Overflow is counted per
entry that found the FIFO full, and a BF that lost an entry, or was cut by a marker or a
hold, is dropped whole and counted as a BF drop. A BF whose marker entry finds the FIFO
full never starts. It counts the overflow, and a slip on an acquired uplink, but no BF
drop.

When an entry of a BF finds the FIFO full, the link half skips the rest of the BF and
sends its abort at once, in an error entry of its own that waits for room in the FIFO. A
marker or error entry issued first carries the abort instead. The abort entry takes the
place of a lost entry, so it never delays the next marker, and it adds no overflow count
because it is only issued into a FIFO with room. The core half cuts the BF when the abort
reaches the head of the FIFO, which is within 8 cycles of the last beat that the BF kept.
A cut waits until the BF before has sent its last beat, so a complete BF is never lost
with the one that is cut. A cut BF that has sent its first beat raises ``ul_bf_drop`` for
one cycle. A cut BF that sent no beat is a BF that never started.

Error words therefore take no entry of their own. They are handled as follows:

* The link half counts them, and the count goes with the next entry that the FIFO
  accepts. That entry is normally the marker of the BF that follows, which is delivered
  as usual.
* A count that reaches 63 before any entry is accepted is sent in an error entry of its
  own. An idle gap holds at most 40 words, so only a gap that lost its marker can reach
  this.
* The core half adds each count to ``RADIO_RX_ERROR_WORD`` at one word per cycle, so the
  register shows the error words of a gap once the next marker has crossed. Its backlog
  saturates at 255 words, which only a flood of error entries reaches.
* Error words counted before a realignment are kept and go with the first marker after
  it. Those seen while the FIFO is held are not counted, and those not yet sent when the
  link half is reset are discarded with the reset.

Uplink timing
-------------

The uplink BF phase and number come from the radio RX markers. The first marker after
the link is aligned starts the acquisition: its BF number and the core cycle of its first
beat define the uplink BF counter. The engines start at the next symbol start. Every
later BF must start writing within 8 cycles of the predicted cycle. Otherwise a BF slip is
counted, the engines emit discard BFs, and the counter is acquired again from the next
marker. A reset of the core domain or a lost radio RX clock also forces acquisition.

A BF that arrives early at the radio RX pins waits in the RX FIFO and the beat RAM until
the BF before it has sent its last beat, so it still starts writing on its predicted cycle
and is compressed. The FIFO and the beat RAM hold a BF that comes 8 cycles early, the early
end of the tolerance, with margin (see Buffers). An earlier BF is held in the same way
while the FIFO has room, which runs out at about 30 cycles. Beyond that an entry finds the
FIFO full, the BF is dropped as an overflow, and the BF after it starts writing early. It
counts a slip if it starts more than 8 cycles early, and its writes are held off while
they would overwrite the BF being read in its half (see Sample buffer).

A BF that starts writing behind entries already queued in the FIFO keeps that lag, and so
does every BF after it, because BFs arrive and leave the FIFO at the same rate. The lag
would shift the acquired phase, leave less room for an early BF and be left out of
``UL_LATENCY``. It builds up after an early step, while the link still sends the BFs that
were due back to back: behind the entries queued after an overflow, and behind the last BF
of such a run, which comes late against the BFs after it. Until the uplink is acquired,
the core half therefore drops every BF whose marker it reads with more than three entries
in the FIFO, and every BF whose marker comes less than three link words after the last
payload word of the BF before (or after the link aligned), which the link sent back to back
with it. It skips that
BF's entries at one per cycle, faster than they arrive, and counts it in
``RADIO_RX_BF_DROP``. A BF on time finds one or two entries there and about 40 idle words
before its marker, and a BF 8 cycles early still about 15, so the BF that acquires starts
writing within about two cycles of its arrival, with the FIFO fill of a BF on time. A
dropped BF would not have been compressed, because the engines send discard BFs until the
uplink is acquired and the next symbol start has come. From the acquisition on, every BF
is held as described above, including the first BF after it. A BF that acquires late
against the BFs after it without being sent back to back, such as a single late BF beyond
the tolerance, is therefore kept, and the BFs after it wait that long in the FIFO.

The read schedule changes to a new phase only between windows. From an acquisition until
the new phase starts, the schedule runs on in the old phase with discard BFs and waits
after an odd BF. At an acquisition that comes while a window is being read, the window's
odd BF is therefore read next as a discard BF, and the window closes and is sent as
usual. The new phase starts with the acquired BF if that BF is even and the schedule is
waiting by its read start. Otherwise the start moves on by one BF at a time, with the
next BF number, until both hold. A new phase ahead of the old one skips at least one
window this way, even when it is ahead by a single cycle. No frame is sent for a skipped
window, the sequence numbers stay consecutive, and the receiver counts it as a missing
window. If the radio RX link goes down before the new phase starts, the start is given
up and the schedule starts its next even BF at once, as a discard BF, so the frame
schedule never stops.

A BF that the bridge drops after its first beat is read as a discard BF
(``eng_in_discard`` set), and every later BF is read as one up to the next symbol start,
where the engines start again and the rate controller restarts. The sample buffer holds
the dropped BF in part, but a discard BF is not read. The counter keeps its phase, so no
slip is counted and the next BF is checked against it as usual.

The drop reaches the timing within 8 cycles of the last beat that the BF kept, and the
read of the BF starts 128 cycles after its write. The later the overflow comes in the BF,
the less room is left, and the latest is at its last entries, on a link just fast enough
to overflow (36 % fast with the 32-entry FIFO). There the link unit testbench saw the drop
124 cycles after the BF's first beat, which is after the read start of a BF that came
more than 4 cycles late. A drop that comes after the read of its BF has started makes the
next BF the first discard BF, and the dropped BF is compressed from the samples that it
left, which damages only its own symbol. In ``radio_rx_overflow``, link speeds from 36 %
to 60 % fast with BFs on time gave every dropped BF as a discard BF
(``runs/top/radio_rx_early_20261221.md``).

Sample buffer
-------------

Each direction has a sample buffer of eight banks of 256 x 15 bits, holding two BFs. The
value of engine ``e``, sample ``n``, part ``iq`` (0 for I) of AxC-in-engine ``j`` lives in
bank ``(e + 2 (n mod 4) + iq) mod 8`` at address ``128 h + 16 n + 2 j + iq``. The half ``h``
is ``bfn mod 2`` in the uplink. In the downlink it alternates with every BF written,
starting at 0 after reset.
A write beat in container order and a read beat in engine order each touch all eight banks
once.

The uplink read of a BF starts 128 cycles after its write starts. A read at cycle ``t``
after the read start needs the value written at beat ``16e + 2j + (n div 4)``, so reads must
start at least 113 cycles after the write start. The write of the BF two later reuses the
address at beat ``256 + 16e + 2j + (n div 4)``, so reads must start at most 143 cycles after
the write start. The chosen 128 leaves 15 cycles of margin each way for crossing jitter. The
uplink buffer is not read for discard BFs, because before acquisition the read schedule
runs free of the writes and could read an address in the cycle it is written.

A BF whose first beat comes before cycle 112 of a read of the other BF in its half, where
that read is not a discard BF, would overwrite samples before they are read (its first
write reaches the RAM a cycle after the beat, less than 113 cycles after that read
started). Only a BF more than 15 cycles ahead of the read phase can do this, so it is a
slip or would acquire the counter. The uplink timing holds off every write of such a BF
(``write_hold``), so the BF being read keeps its samples, and the BF does not acquire
because it was never written. The next marker acquires instead.

Compressor and framer
---------------------

The compressor writes its segment into its smoothing RAM, a ring of four window slots
striped over two RAMs of 128 x 36 bits, so a slot is 32 words of 72 bits (2,304 bits, which
holds the 2,288-bit cap) and the ring moves 72 bits per core cycle. At the end of each
window the engine reports the segment length and whether it was capped. ``win_done``
comes exactly 16 cycles after engine cycle 127 of the window's second BF, and the
reconstruction port follows its input by 13 cycles.

The engine datapath runs on its gated clock and updates only in cycles where
``gate_enable`` is high. Timing and control keeps the gate open while ``eng_in_valid`` is
high and for at least 20 cycles after the last valid cycle, and drives ``gate_enable``
straight from a flop. The smoothing ring runs on the free clock so that the framer can
read it, with ``gate_enable`` in its write enable.

The framer launches frame ``k`` at ``LAUNCH_OFFSET`` cycles after window ``k`` closes
(default 32). From window close it copies the segments into its staging buffer in two
streams, engines 0 to 3 and engines 4 to 7, each in send order at one 72-bit ring word per
cycle. Frame ``k`` is sent from the staging buffer, so the ring only has to hold window
``k`` until its copy ends and window ``k+1`` as it is written (see Buffers). The send
reads the segment of an engine only from the cycle after the copy has written its last
staging word, so no staging word is read in the cycle it is written, whatever the offset
and the segment lengths. A stream copies more slowly than the 73.24 bits per cycle that
the link drains, and the send waits for a whole segment, so the offset must give the copy
a lead, which sets the register's lower limit below.

The framer holds two frames, the one being sent and the next. A window that closes while
the frames of both windows before it are still held, because the TX link has fallen that
far behind, is dropped whole. It is neither copied nor sent, it counts one
``FH_TX_DROP``, and it keeps its sequence number. A frame is therefore never overwritten
while it waits or is sent, and once the link runs at its rate again the held frames go
out back to back and every window gets its frame.

The register holds ``LAUNCH_OFFSET`` between 30 and 200 cycles and stores the nearest
limit for any other value. Above about 250 cycles frame ``k`` would still be held when
window ``k+2`` closes, and that window would be dropped. At 30 and above no frame runs out
of entries on a link 100 ppm fast, whatever the segment lengths. The launch follows the
offset. At 30 a segment of engine 0 above 2,016 bits is still being copied when the send
reaches it, which holds the SFD back by up to 3 cycles, and ``UL_LATENCY`` follows the
pins.

Lower limit of the launch offset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame runs dry when the TX link half has sent every entry queued ahead of a segment
before the copy of that segment ends. The link half then pads the frame with zero words
under a bad FCS and counts ``FH_TX_UNDERRUN``. We count cycles from the cycle of
``win_done`` for a frame launched at offset ``L``:

* Copy. Stream ``s`` reads its first ring word in cycle ``3 + s``. A segment of ``l`` bits
  takes ``2 ceil(l / 144)`` cycles, at least 2. The send may take engine ``e`` from cycle
  ``5 + s + C``, where ``C`` counts the ring words of ``e`` and of the engines ahead of it
  in its stream (two cycles to the staging RAM and one for the mark).
* Send. The header pieces are read in cycles ``L + 1`` to ``L + 3``, and a segment piece
  in the cycle its engine is marked. An entry reaches the TX FIFO 3 cycles after its piece
  is read, so the 13th entry is written at ``L + 17`` at the earliest (see Frame start),
  and the link half sends the first frame word about 3 cycles later, at ``L + 20.1``.
* Link. At 100 ppm fast the link half takes an entry of four words every
  4 x 49.152 / 150.015 = 1.3106 cycles. An entry must be in the FIFO 2.1 cycles before
  its first word leaves, for the pointer synchronizer and the head register.

The first entry of segment ``e`` is entry ``n = floor(B / 12)``, where ``B`` counts the frame
bytes ahead of the segment, 42 of them preamble and headers. It is written in cycle
``8 + s + C`` and leaves at ``L + 20.1 + 1.3106 n`` at the earliest, so the frame stays
whole at ``e`` if

    ``L >= s + C - 1.3106 n - 10.0``

``C - 1.3106 n`` is largest when the segments ahead of ``e`` in its stream take many ring
words for few bytes. A segment just past a pair of ring words costs 2 cycles of copy for
one byte, and one of 2,161 to 2,168 bits takes 32 cycles against the 29.6 cycles that its
271 bytes last on the link. Segments of the other stream add bytes and no copy. A search
over every length gives 35.6, for a capped segment after segments of 2,024, 2,168 and
2,168 bits in its stream (``C`` = 126, ``n`` = 69). The bound is then 26.6 cycles for
engine 7 after four empty segments, and 25.6 for engine 3.

The frame end adds to this. After the last segment piece the send needs 12 cycles (CRC
drain, tail, FCS and flush) before the last entry is written, and each engine after ``e``
takes at least one cycle, even when empty. If the link has just caught up at ``e``, the
last entry is about 0.6 cycles late when ``e`` is engine 7, and 3.2 cycles late when ``e``
is engine 3 and engines 4 to 7 hold one byte each. The worst case is therefore engine 3,
capped after the three segments above, with engines 4 to 7 nearly empty:

    25.6 + 3.2 = 28.8 cycles

The lower limit is 30, which leaves 1.2 cycles for the link word phase. The bound ignores
that the copy of the early segments also holds back the 13th entry and with it the start
of the frame, so frames stay whole from a somewhat smaller offset. The framer testbench
finds frames running dry at 27 cycles and none at 28, over about 39,000 windows chosen to
stress the copy (``runs/top/framer_copy_lead_20261221.md``). The 3.1 cycles from the 13th
entry to the first word and the 2.1 cycles ahead of the link come from the same
testbench, from the offsets at which the windows of its ``copy_lead`` case start to fail.

Downlink data path
==================

Deframer
--------

The deframer takes aligned words from the fronthaul RX bridge, finds the preamble and SFD,
checks the header CRC, and writes each segment into the input window buffer of its
decompressor as the bytes arrive. At the FCS it commits the window if the FCS is good,
and discards it otherwise. The input window buffer holds four windows.

A window slot has a tag (valid flag and BF number). A frame that will be written clears its
slot's tag when its header is accepted (``dfr_clear``), before its first segment write, and
the tag becomes valid with the window's BF number only at a good FCS. A frame that is not
written, because its header is outside the write range given under downlink timing, leaves
every tag alone. Every playout point clears the tag of its slot, whether the window plays
or mutes. These rules, settled with the deframer model (``formal/deframer.m``), keep a stale
or half-written window from ever being played, also after the BF number wraps. Three slots
are the minimum at both playout offsets, so four leave one window of margin.

The header of one frame can be accepted before the verdict of the frame ahead of it, because
the verdict waits for that frame's last writes. Frames are therefore numbered in header
order, and a commit sets the tag only while its frame is still the last one whose header
cleared that slot. A duplicate of a window takes the slot over at its header in this way,
so the window plays from the duplicate if its FCS is good and mutes until the next symbol
start if it is not, whether or not the earlier copy has committed by then. The earlier copy
still counts in ``FRAMES_RX`` and in the sequence check.

Each committed window is checked against the downlink timing:

* Sequence gap. A sequence number other than the last committed one plus one is counted.
  The frame is still used. The first committed frame after a reset is not checked. The
  framer sends sequence 0 first after its reset, and every window gets a frame, including
  windows of discard BFs, except a window that the framer drops (see Compressor and
  framer).
* Malformed frame. An EtherType other than ``0x88B5``, a BF count other than 2, reserved
  ratio bits set, an odd BF number or one of 38,400 or more, or a segment length over
  2,288 counts as a header error. MAC addresses are not checked.
* Duplicate window. If a window is committed twice, the later frame is played.
* Late frame. A window committed after its playout point minus 8 cycles is discarded and
  counted. Its header has cleared the slot, so the window mutes its decompressors until the
  next symbol start and also counts as a missing window, and the next committed frame counts
  a sequence gap.
* Missing window. A window whose playout point arrives without a committed window mutes
  its decompressors until the next symbol start. ``MISSING_WINDOW`` counts at the
  playout point, once per window while the downlink plays, including a window that
  follows the last frame a peer sent. A window before the downlink plays is muted and not
  counted: from a reset, a slip or a lost fronthaul RX link to the next acquisition, and
  from an acquisition to the symbol start where playout begins.

The deframer opens a frame at every ``fh_rx_start``, which marks exactly the first word
of every frame. A start that comes before all words of the open frame are in means that
words were lost on the way (an RX FIFO overflow, or a start word whose length disagrees
with the header). The open frame is then given up and counted as a header error, as is a
frame cut by link loss, and the new frame is received as usual. A frame cut before four of
its words are in is dropped without a count of its own. The SFD arrival is stamped with the
cycle in which the entry holding frame word 2 leaves the RX FIFO, which is the first or the
second entry of the frame.

A frame that loses an entry or a write in the deframer's own queues is given up too:

* An entry that finds the four-entry input queue full is not written. The open frame is
  given up once the entry ahead of the loss has entered the packer, unless that entry
  completed the frame.
* A segment write that finds the segment queue full marks its frame lost. The frame
  pushes no more writes, and its verdict fails. Segment entries carry the frame's number in
  header order, modulo 8, and the aligner drops the lost frame's entries from the queue
  head, one per cycle, until the head holds a later frame's entry or the queue is empty.
  It therefore never waits for bytes that will not come.
* A header is refused while four accepted frames wait for their verdicts, because the
  descriptor and verdict queues hold four frames each.

Every given-up frame counts one ``HEADER_ERROR``, including a frame that lost its start
entry in the input queue or was given up before any of its entries left the packer, and
every lost entry or write counts one ``FH_RX_OVERFLOW``. Counts that meet in one cycle are
taken one per cycle. The window of a given-up frame is never committed, so it mutes its
decompressors until the next symbol start and the next committed frame counts a sequence
gap. Once frames arrive at a legal rate nothing more is lost, and playout is bit-exact again
from the first symbol start after the downlink is acquired again.

The deframer relies on two properties of the fronthaul RX bridge. ``fh_rx_count`` is 1 to
4 whenever ``fh_rx_valid`` is high, and ``fh_rx_link_up`` stays low for at least two core
cycles once it falls, which the relock (16 good idle words per lane, deskew and the
synchronizer) guarantees.

Downlink timing
---------------

The downlink BF phase and number come from the first good frame after a reset of the core
domain, a lost fronthaul RX clock or a BF slip. Its SFD arrival cycle plus
``PLAYOUT_OFFSET`` (default 384) becomes the playout point of its first BF, and later BFs
follow every 128 cycles. The radio TX BF with that number starts a fixed number of cycles
later. Playout starts at the next symbol start after acquisition.
Until playout starts, the radio TX sends muted BFs with zero payload on the free-running
downlink counter, which starts at BF 0 after a core reset.

The register holds ``PLAYOUT_OFFSET`` between 288 and 704 cycles and stores the nearest
limit for any other value, so that every frame on schedule is written and committed in
time:

* The deframer writes a frame only if its header check, 8 to 15 cycles after the SFD,
  comes 8 to 768 cycles before the playout point (see below). At 704 a frame up to 64
  cycles early, the edge of the SFD window, is still written. From an offset of 784 no
  frame after the acquiring one would be written.
* A frame must commit 8 cycles before its playout point. A frame of capped segments on a
  link 100 ppm slow commits 265 to 268 cycles after its SFD, so on schedule it commits in
  time from an offset of 276, and 288 leaves 12 cycles of margin.

At 704 the downlink latency at the pins is about 874 cycles, far inside the limit.

If a frame's SFD arrives more than 64 cycles away from the point predicted by the downlink
counter, a BF slip is counted and the counter is acquired again, so a peer that is not
syntonized costs one symbol. The same window of 64 cycles decides whether a frame may be
written at all. A frame outside it mutes playout at once and clears every slot tag, and it
can itself acquire the downlink if its FCS is good. The acquiring frame is committed, and
playout starts at the first symbol-start window whose playout point comes after
acquisition, which can be the acquiring window itself.

The deframer applies the window when a frame's header is accepted while the downlink is
acquired. Because the counter puts every playout point at the SFD of the acquiring frame
plus the offset and 128 cycles per BF, the SFD error of a frame with BF number ``b`` and SFD
time ``t`` is ``t - t0 - 128 (b - b0)``, where ``t0`` and ``b0`` belong to the frame that
made the acquisition in force when the header is accepted.
It is taken modulo 65,536 cycles (512 BFs, which divides 38,400), and the frame is outside
when the error is below -64 or above 64. A frame outside the window is handled as follows:

* Its header is accepted as usual, and it is written if its header comes 8 to 768 cycles
  before its playout point by the counter that it slips, as every frame of an acquired
  downlink is. The decompressors read the slot in play to the end of its window, so a frame
  outside this range is not written and not committed, although it still acquires the
  downlink if its FCS is good.
* Once the verdicts of all frames before it have been given, the deframer pulses
  ``dfr_slip`` for one cycle, which clears the tags of all four slots at once. Its own
  verdict follows in a later cycle.
* The downlink timing takes the same pulse as the slip. It counts ``DL_BF_SLIP``, drops the
  acquisition and the playing state, and drops any good frame still in its acquisition
  pipeline. It closes the decompressor gates for the cycle after the pulse, which mutes
  every decompressor at once until the next symbol start.
* The counter runs on without acquisition, so the frame that slipped is not late and
  acquires at its FCS if the FCS is good.

In the chip the slip comes 20 to 30 cycles after the SFD at the fronthaul RX pins. A BF
that is playing then is sent with the mute flag, its samples before the slip kept and the
rest zero. The downlink timing also checks every good frame against ``PLAYOUT_OFFSET``.
That check agrees with the deframer's except after ``PLAYOUT_OFFSET`` is written while
acquired, and the interface description gives when the new offset applies. A frame that
acquires the counter again on this check does so without the tag clear, and the
decompressors mute from the next BF start, whose spacing breaks their checks.

A frame up to 64 cycles late is still inside the SFD window, so with capped segments it can
commit too late and count on ``LATE_FRAME`` at offsets below about 340 cycles.

The acquisition decision is pipelined and comes exactly 3 cycles after the good frame is
reported. The SFD age grows with the delay while the counter runs on, so the error is
exact. A good frame within 3 cycles after an acquiring one is not checked, which real
frame spacing never produces.

After an acquisition the counter starts again at the first playout point after the end of
the BF being played, so two BF starts are never less than 128 cycles apart. A slip to
earlier timing therefore skips one BF number, and the radio TX shows one stretched interval
without that number. The downlink sample buffer alternates its halves with every BF
written, so a skipped number cannot land on the half that is still being read.

A single frame far off its window slips the downlink twice, because the next frame on the
old schedule is as far off the schedule that the first one acquired. Both frames are
committed, and playout is bit-exact again from the first symbol start after the second
acquisition.

Decompressor
------------

The decompressor reads its window from the input buffer at the playout point and decodes
one component per cycle with the arithmetic above, advancing its bit pointer once per
cycle. Its output for engine cycle 0 comes exactly 12 cycles after ``dl_bf_start``.

The input buffer is two RAMs of 128 x 36 bits on the free clock, four slots of 32 words of
72 bits, with a table per slot (committed, BF number, length). It takes one write per cycle
from either deframer port, which never address the same engine in one cycle. Writes to
word 32 or above, for another engine, or during reset are dropped. A clear of a slot
(``dfr_clear`` or ``dfr_slip``) in the cycle of a commit to it wins, because the commit can
only come from an earlier frame. At ``dl_bf_start`` of the window's first
BF the engine checks that the slot holds a committed window with that BF number and
consumes the entry, so a window is never played twice. A commit must come at least one
cycle before that ``dl_bf_start``. The engine reads the slot from the cycle after it until
the next window's ``dl_bf_start``, and the deframer must not write the slot in that span.

The engine mutes, outputs zero and flags its samples from the failing cycle to the end of
the BF, and stays muted until the next symbol start, where it resumes bit-exactly, when it
meets any of these:

* a missing window (``missing_window`` pulses once per window, also when already muted);
* a discard or reserved command, a normal header at a symbol start or a restart header
  elsewhere, command ``111`` at a slot start or ``110`` at another symbol start;
* an item that ends past the segment length, or the segment ending inside the raw
  samples;
* a ``dl_bf_start`` that is not 128 cycles after the previous one or whose BF number is
  not the previous plus one;
* ``gate_enable`` low, which also mutes at once.

After a core reset the slot table is empty and the engine is muted until a symbol start.

Radio TX bridge
---------------

The core half reads the downlink sample buffer in container order and packs each BF into
FIFO entries of four link words, marked first and last. Entry 0 holds the marker and
three payload words, and the last of the 88 entries holds three words. The link half
sends the marker word, the 350 payload words and idle words. A muted BF is sent with the
mute flag and zero payload.

A BF is taken at its first beat only if all of these hold:

* the FIFO is not held,
* the link half is trained,
* the link half is not busy, that is, it is not sending a BF with more than 51 of its
  words still to go,
* at most 8 entries are queued.

Otherwise the whole BF is dropped, and ``RADIO_TX_DROP`` counts it in the cycle after its
first beat. In steady traffic the link half is about 20 words from the end of the
previous BF when the next first beat arrives. The busy rule keeps a BF that the link half
is padding, and so not draining the FIFO, from overflowing the FIFO with the next BF.

Once the link half has sent a marker it always completes the BF to 351 words, so the
radio board keeps its framing. A BF whose entries stop before its last entry is completed
with zero words and counted once in ``RADIO_TX_UNDERRUN``. The link half sees this either
as an empty FIFO inside the BF or as the first entry of the next BF, which then starts
its own BF. Later entries of the padded BF are discarded. The marker has already left, so
a padded BF does not carry the mute flag. The core half stops writing a BF, without
counting it, when one of its entries finds the FIFO full or held, or when a first beat
arrives before the BF's 128th beat. Such a BF reaches the link padded and is counted there.

Every BF whose first beat the core half sees therefore ends in exactly one of these ways:

* sent whole,
* sent padded with zero words and counted in ``RADIO_TX_UNDERRUN``,
* not sent at all and counted in ``RADIO_TX_DROP``,
* lost to a reset and not counted.

A BF is lost to a reset if its first beat came before the reset asserted (before the
reset ended, for a core reset) and its last word had not left the link by then.

* Core reset. The core half and the FIFO are cleared, but the link half keeps running. It
  sees the FIFO reset through two flops, drops the entry at its head and completes a BF
  that it is sending with zero words. Its underrun event comes within four link cycles of
  the reset, inside the crossing reset of at least two core cycles, so it is not counted,
  and the reset clears the counters in any case.
* radio_tx reset. The link half and the FIFO are cleared, and the link restarts with 256
  training idle words. A BF on the link is cut where the reset asserts. BFs whose first
  beat comes while the FIFO is held or the link half is training are dropped and counted.

The radio board sees the following.

======================================  ===============================================  ==============
Case                                    At the radio TX pins                             Counted in
======================================  ===============================================  ==============
Core reset with a BF start held at      that BF is missing, idle words in its place,     not counted
the link half's head                    the next BF whole
Core reset while a BF is sent           the BF is completed with zero words from at      not counted
                                        most four link words after the reset asserts
radio_tx reset                          the BF on the link cut at the reset, zero        ``RADIO_TX_DROP``
                                        words during the reset, then training idle       for each
                                        words (the board realigns if their phase         missing BF
                                        moved), BFs missing until the link is trained    after the cut
FIFO full inside a BF                   the BF up to the last entry written, then zero   ``RADIO_TX_UNDERRUN``,
                                        words, and the next BF missing if it starts      ``RADIO_TX_DROP``
                                        while the link half is still busy with the       for the next
                                        padded one                                       BF
BF of 127 beats followed at once by     the short BF whole up to payload word 342, zero  ``RADIO_TX_UNDERRUN``
the next                                words from word 343, the next BF whole
FIFO empty inside a BF                  the BF up to the underrun, then zero words       ``RADIO_TX_UNDERRUN``
======================================  ===============================================  ==============

Latency
=======

Latency is measured per frame in core cycles:

* Uplink, from the first word of a window's first BF at the radio RX pins to the SFD of its
  frame at the fronthaul TX pins.
* Downlink, from the SFD of a frame at the fronthaul RX pins to the first word of its first
  BF at the radio TX pins.

A word is at the pins at the edge of its link clock that takes it in. For RX that is the
edge at which the chip's input register takes the word, and for TX it is the edge after
the one that launches the word.

Inside the chip, each direction counts the core cycles between two core-domain events and
adds a fixed crossing delay for the paths between those events and the pins:

* Uplink, from ``ul_marker`` of the window's first BF to ``frame_sent`` of its frame. The
  fronthaul TX bridge raises ``frame_sent`` when it sees that the link half has sent the
  frame's start word, so the count follows every wait of the frame in the link half.
* Downlink, from the ``fh_rx_valid`` that carries the SFD word of a committed frame to
  ``dl_marker`` of its window's first BF.

A frame whose first BF never started writing (its marker failed the CRC or was lost) has
no start point, and a window that is not committed has no SFD time, so neither changes the
registers. Registers hold the minimum, maximum and last values per direction. The
requirement is at most 9,830 cycles, constant to within one BF, which we check as maximum
minus minimum at most 128 cycles over a whole run.

==============================================  ==============  =====
Crossing path                                   Core cycles     Added
==============================================  ==============  =====
Radio RX pins (marker word) to ``ul_marker``    6.0 to 7.0
``frame_sent`` to fronthaul TX pins (SFD)       -2.7 to -1.7
Uplink                                          3.3 to 5.3      4
Fronthaul RX pins (SFD) to its ``fh_rx_valid``  6.3 to 8.3
``dl_marker`` to radio TX pins (marker word)    18.0 to 18.3
Downlink                                        24.3 to 26.6    25
==============================================  ==============  =====

The ranges come from the link unit testbench (``tb/unit/link/run.sh``, seeds 1 and 2),
which sweeps the link clocks against the core clock. Both events of a count are core clock
edges, so a register differs from the pins by the added value less the crossing sum: -1.3
to 0.7 cycles uplink and -1.6 to 0.7 downlink. The top-level cases show -1.3 to 0.0 and
-1.8 to 0.4 (register less pins), so the downlink goes 0.2 cycles beyond the unit ranges,
which we have not traced. The testbench therefore accepts a ``UL_LATENCY_LAST`` or
``DL_LATENCY_LAST`` within 2 cycles of the latency it measures at the pins for the same
frame, and minimum registers no more than 2 cycles below the smallest latency at the pins.
The uplink path above holds for a BF on its predicted cycle. A BF that arrives early waits
in the radio RX FIFO before ``ul_marker``, up to about 30 cycles while the FIFO has room,
and the register leaves that wait out, so it then reads that much below the pins. With
BFs 6 cycles early it read 462 or 463 against 469.2 at the pins, and with BFs 20 cycles
early 462 or 463 against 483.1 to 483.5, so the cases ``radio_rx_early``,
``radio_rx_early20`` and ``radio_rx_early60`` do not compare the register with the pins.

==========================================  ================  =================
Uplink stage                                Cycles            Note
==========================================  ================  =================
RX link half and FIFO                       about 8
Write of first BF to read start             128               ``UL_READ_PHASE``
Engine window (2 BF) and pipeline           256 + about 16
Launch offset                               32                register
Launch to SFD at the TX pins                19 to 24          see below
Total                                       463 to 470        limit 9,830
==========================================  ================  =================

==========================================  ================  =================
Downlink stage                              Cycles            Note
==========================================  ================  =================
SFD to playout point                        384               ``PLAYOUT_OFFSET``
Decoder pipeline                            about 16
Sample buffer write to read                 128
TX FIFO and link half                       about 8
Total                                       about 540         limit 9,830
==========================================  ================  =================

Frame start
-----------

The framer launches one frame every 256 cycles and writes the frame's first entry into
the TX FIFO 3 cycles after the launch. The TX link half starts the frame when 12 entries
are queued behind that first entry, or when the whole frame is queued. The start therefore
follows the launch by a delay that depends on how fast the framer fills the frame's first
entries, and the spacing of frames at the pins and the uplink latency move with that delay.

We derive the delay from the framer's packing:

* The framer packs pieces of up to 18 bytes into entries of 12 bytes. The header goes in
  pieces of 18, 18 and 6 bytes, and each segment in pieces of 18 bytes and a last piece of
  the rest. The packer takes a piece only while it holds fewer than 12 bytes, and it writes
  an entry in every cycle in which it holds 12 bytes or more.
* The 6-byte header piece always leaves one cycle without an entry, and a last segment
  piece can leave another when it is short. The 13th entry is therefore written 13 cycles
  after the first when the segment of engine 0 has 114 bytes or more, and up to 18 cycles
  after it when several short last pieces fall before frame byte 156 (segments of 19 to 40
  bytes).
* Every window with a normal BF has at least 134 + 4 bits per engine, so its frame has at
  least 46 + 8 x 18 = 190 bytes in 16 entries and waits for its 13th entry. Only a discard
  window is shorter. Its frame has 54 bytes in five entries, and its last entry is written
  18 cycles after the first, because the eight one-byte segment pieces, the CRC drain, the
  CRC tail, the FCS piece and the flush each take their own cycles.
* The frame end reaches the start decision one link word (0.33 cycles) sooner than the
  FIFO level, which passes one more register.

The delay from the first entry to the start decision is thus 13 to 18 cycles for a frame
with a normal BF and 18 - 0.33 = 17.67 cycles for a discard window, plus a crossing of about
2 cycles. A discard window leaves 4.67 cycles later than a full frame.

Two consecutive frames are spaced 256 cycles plus the change in this delay, within a
residual of 1.67 cycles:

* The crossing ends on a link word, so each start varies by up to one link word.
* Frames at the cap on a link slower than the core go back to back. The level that the
  start decision reads is two link words old and can still count the last entry of the
  frame before, so such a frame can start with 11 of its entries behind the first, one
  cycle early, and the spacing before it shrinks and the one after it grows by that cycle.

The testbench computes each frame's delay from its segment lengths by these rules and
accepts spacings, less the change in delay, within 2 cycles of 256. A discard window
frame sees the same 4.67 cycles in its uplink latency, which stays well inside the 128
cycles that the latency may vary by. The uplink registers follow it because they count to
``frame_sent``.

Management port
===============

A host reads and writes the registers and reads the trace memory over the gigabit
management port. The port is RGMII at 1000 Mb/s toward an external PHY, with an MDIO
master for the PHY's own registers. The MAC, the register access engine and the MDIO
master are chip RTL. The FPGA top adds the RGMII DDR cells and the TXC output.

Chip boundary
-------------

The chip sees RGMII as GMII-like byte lanes. Each RXC or TXC cycle carries one byte,
the low nibble on the rising edge and the high nibble on the falling edge. The control
signal carries the data valid on the rising edge and valid XOR error on the falling edge,
as RGMII defines. The DDR cells and their clocks are outside the chip, so the chip ports
below are single-edge.

* Receive (eth_rx, 125 MHz from RXC): ``eth_rxd[3:0]`` from the rising edge, ``eth_rxd[7:4]``
  from the falling edge of the same RXC cycle, ``eth_rx_ctl[0]`` (RX_DV) and
  ``eth_rx_ctl[1]`` (RX_DV XOR RX_ER). The FPGA top registers both halves so that the chip
  sees them together on the next rising edge.
* Transmit (eth_tx, 125 MHz): ``eth_txd[3:0]`` for the rising edge, ``eth_txd[7:4]`` for the
  falling edge, ``eth_tx_ctl[0]`` (TX_EN) and ``eth_tx_ctl[1]`` (TX_EN XOR TX_ER). The
  transmitter never asserts TX_ER. TXC is eth_tx shifted by 90 degrees, so the PHY sees
  data centred on both TXC edges.

MAC receive
-----------

The receiver looks for the preamble and the SFD (``0xD5``) at the start of RX_DV, then
collects bytes until RX_DV falls. A frame counts from the destination MAC to the FCS.

==================================  ==========================  ==========================
Condition                           Action                      Counter
==================================  ==========================  ==========================
RX_ER inside the frame, or no SFD   dropped                     ``MAC_RX_SYMBOL_ERROR``
Longer than 1,518 bytes             dropped at byte 1,519       ``MAC_RX_OVERSIZE``
FCS wrong                           dropped                     ``MAC_RX_FCS_ERROR``
Shorter than 64 bytes               dropped                     ``MAC_RX_RUNT``
Destination not the port's MAC      dropped                     none
EtherType not ``0x88B6``            dropped                     ``MAC_RX_UNKNOWN_TYPE``
No free queue slot at the SFD       dropped                     ``MAC_RX_DROP``
Otherwise                           queued as a request         ``MAC_RX_FRAMES``
==================================  ==========================  ==========================

The port's MAC address is ``MGMT_MAC_HI`` and ``MGMT_MAC_LO`` (default
``02:00:00:00:00:10``). A frame's destination is compared with the address as the
receiver holds it at the SFD, which follows a write of either register within 9 mgmt
cycles. The conditions are checked in the order of the table and each dropped frame
counts once, in the first row that applies.

The SFD is the first ``0xD5`` byte after RX_DV rises, after zero to seven ``0x55`` bytes.
Any other byte before it is a symbol error. After a reset, or when RXC returns with
RX_DV high, the receiver waits for RX_DV to fall before it looks for the next frame.

The request queue has two slots of 2,048 bytes in one dual-clock RAM of 4,096 bytes
(written in eth_rx, read in mgmt). The receiver claims a slot at the SFD and writes the
frame into it. A frame whose checks fail at its end (runt, FCS) releases its slot, so a
bad frame never reaches the access engine, and a good frame is committed to the queue.
The frame in service holds its slot until its response has been written, so it counts
as queued. A frame whose SFD finds no free slot is not written. It is still checked, and
it counts in ``MAC_RX_DROP`` only if it passes every other check.

Each slot has a commit toggle, which the receiver flips when it commits a frame to the
slot, and a release toggle, which the engine flips once the response to that frame has
been written. A slot is free while its two toggles are equal, and the receiver claims the
free slot with the lower number. The slots therefore do not fill in turn, and the engine
serves them in the order in which it saw their commits. The toggles belong to the queue
crossing, which only a mgmt reset clears.

Loss of RXC is seen from the mgmt domain by the toggle monitor of the link bridges,
which watches RXC divided by 8. After 16 mgmt cycles without a change the
``MGMT_ALARM`` bit 1 (management RXC lost) is set and ``MAC_RX_CLOCK_LOST`` counts once.
The bit is cleared by writing a one to it. The receiver resumes on the first frame after RXC
returns, without any reset. A frame cut by the loss fails its FCS or is a runt.

MAC transmit
------------

Each response is sent as seven preamble bytes, the SFD, the frame and its FCS, padded
with zero bytes to 60 bytes before the FCS. At least 12 idle byte times separate two
frames. The transmit buffer holds one frame of up to 1,518 bytes in a dual-clock RAM
(written in mgmt, read in eth_tx). The access engine writes the next response only after
the MAC has finished sending the previous one. A response completed while the buffer is
held by an eth_tx reset is dropped and counted in ``MAC_TX_DROP``, and the engine goes on
with the next request. The reset of that crossing also frees the buffer on the mgmt side,
because the acknowledge of a cut response never comes.

The PHY must be strapped to advertise 1000BASE-T full duplex only, with the RGMII receive
delay inside the PHY and its transmit delay off, because the chip sends TXC at 90 degrees
and takes RXC as it arrives. At 10 or 100 Mb/s the port does not work, and the RXC loss
alarm can fire at 10 Mb/s.

Register access protocol
------------------------

Every request is one Ethernet frame with EtherType ``0x88B6`` addressed to the port's MAC.
Every request that passes the MAC checks gets exactly one response frame, sent to the
request's source MAC from the port's MAC with the same EtherType. Multi-byte fields are
big-endian. The payload after the EtherType is:

=======  =====  ===============================================================
Bytes    Bits   Field
=======  =====  ===============================================================
0        8      opcode: ``0x01`` register read, ``0x02`` register write, ``0x03`` trace read
1        8      tag, copied into the response
2-3      16     count of 32-bit words, 1 to 256
4-7      32     register byte address (bits 11:0 used, bits 1:0 must be 0) or trace word
                address (0 to 8,388,607)
8-       32 n   write data, ``count`` words (register write only)
=======  =====  ===============================================================

A register read or write accesses ``count`` consecutive registers from the address
upward, one at a time, in address order. A trace read returns ``count`` words of trace
memory from the word address upward, wrapping from 8,388,607 to 0. Bytes after the
expected payload (Ethernet padding) are ignored.
Write data is taken from the frame as received, padding included, so status 3 for a short
write applies only when the FCS begins before the end of the last data word.

The response payload is:

=======  =====  ===============================================================
Bytes    Bits   Field
=======  =====  ===============================================================
0        8      request opcode OR ``0x80``
1        8      tag of the request
2-3      16     count of the request
4-7      32     address of the request
8        8      status, see below
9        8      zero
10-11    16     words done
12-      32 n   read data, ``words done`` words (reads only)
=======  =====  ===============================================================

======  ==================================================================================
Status  Meaning
======  ==================================================================================
0x00    every word done
0x01    register access ended with ``reg_error`` (core domain in reset, core PLL unlocked),
        at word ``words done``, and the request stopped there
0x02    unknown opcode, nothing done
0x03    count 0 or above 256, a register access with address bits 1:0 not zero or
        running past ``0xFFC``, a trace address of 8,388,608 or more, or a write shorter
        than its count, nothing done
0x04    trace read while a capture is armed or running, nothing done
0x05    trace read while the sdram domain is in reset or not initialized (nothing
        done), or cut by an sdram reset (``words done`` words returned)
======  ==================================================================================

For an error response the count and address fields still echo the request, so that a
host can always match a response to its request by tag, opcode, count and address.

Requests are served one at a time, in the order in which they were queued. Accesses of
the test access port can fall between the words of a multi-word request, so a request is
not atomic. A response carries the port's MAC address as it is when the response is
written, so the answer to a write of ``MGMT_MAC_LO`` already comes from the new address.
The engine keeps no sequence state, and the host sees the rules below. The queue, engine
and response buffer with their resets are model-checked (``formal/mgmt_queue.m``).

* A lost request gets no response. A lost response leaves the host without an answer.
  The host repeats a read freely. It repeats a write only where a second write does no
  harm, because the engine cannot tell a repeat from a new request. Writes that clear a
  counter or an alarm bit clear it again, and increments between the two are lost.
* A duplicated request is served twice and answered twice.
* Requests that arrive out of order are served in their arrival order.
* A request that arrives while a response is being sent waits in the queue. A trace read
  of 256 words takes about 8.6 us on the wire, so a host that keeps at most two requests
  outstanding never loses one to a full queue.
* Every request that passes the MAC checks gets exactly one response unless a reset cuts
  it. A mgmt reset loses the request in service and those queued. An eth_rx reset loses
  the queued requests not yet in service, while the one in service is finished and
  answered. An eth_tx reset cuts a response being sent or drops the one that finds the
  buffer held.

The engine accesses the core-domain registers through the register bus handshake of the
chip. Registers at ``0x300`` to ``0x3FF`` are in the mgmt domain and are served without a
crossing, for both bus masters, also while the core domain is in reset. Accesses to
``0x200`` to ``0x2FF`` go to the trace unit in the core domain through the same handshake.
The core side answers two core cycles after the request arrives. The register block
registers the address in the first cycle, because the request copy of the handshake is
placed far from it, and the trace unit's answer, ready after one cycle, is held for the
second at the chip top.
When both masters request in the same cycle, the one that did not have the previous
access goes first.

MDIO master
-----------

The MDIO master runs clause 22 frames (32 preamble ones, start ``01``, opcode, 5-bit PHY
address, 5-bit register address, turnaround and 16 data bits) with MDC at 62.5 MHz / 32
(1.95 MHz). MDIO changes 16 mgmt cycles after a rising MDC edge and is sampled at the
rising edge. A write to ``MDIO_COMMAND`` starts a frame. ``MDIO_STATUS`` shows the busy
bit and, after a read, the 16 data bits. A command written while busy is ignored and
counted in ``MDIO_STATUS`` bits 23:16 (saturating). A read from an absent PHY returns
``0xFFFF`` through the MDIO pull-up, and there is no error flag.

Trace capture
=============

The trace unit writes one 32-bit probe word per core cycle into the 256-Mbit SDR SDRAM,
which holds 8,388,608 words, or 0.17 s of prototype time. The SDRAM controller runs in the
sdram domain at twice the core clock. A Gray-coded FIFO carries the probe words from core
to sdram, and a second one carries read data from sdram to mgmt for the readout.

Probes
------

``TRACE_CONTROL`` bits 6:4 select the probe and bits 10:8 its engine or lane ``g``.
Probes 4 to 7, lanes 6 and 7 of probe 3, probe 0 outside ``eng_in_valid`` and probe 2
outside ``eng_out_valid`` give zero words. The model produces the same words for comparison.

=====  ==================  ===============================================================
Probe  Name                Word
=====  ==================  ===============================================================
0      uplink input        ``[31]`` set in engine cycle 0 of a BF, ``[30]`` set with it when
                           that BF starts a symbol, ``[29:15]`` the input component of
                           engine ``g``, ``[14:0]`` that of engine ``g+1 mod 8``, for the
                           engine cycle of this core cycle
1      uplink segment      compressed bits of engine ``g`` as written to its smoothing ring,
                           24 bits per word, see below
2      downlink output     as probe 0, for the decompressor outputs (``eng_out_*``)
3      fronthaul RX lane   lane ``g`` (0 to 5) of the fronthaul RX words as they leave the
                           RX FIFO, see below
=====  ==================  ===============================================================

Probes 1 and 3 are narrower than their source, so they carry flags with the data:

* Probe 1: each 72-bit smoothing-ring word of engine ``g`` gives three trace words,
  ``{1'b1, part[1:0], window_start, 4'b0, bits[23:0]}``, part 0 holding ring-word bits
  71:48, in three consecutive cycles. ``window_start`` is set in the three words of ring
  word 0 of a window. A core cycle without a pending part gives ``32'h0``. A code is at
  most 28 bits, so an engine can write ring words faster than the three cycles each takes
  to trace. At the cap, at most 81 cycles at 28 bits exceed the drain of 24 bits per
  cycle by 324 bits (4.5 ring words), so the probe queues 8 ring words. A ring word that
  finds the queue full is dropped and counted in ``TRACE_OVERFLOW``. The arm empties the
  queue, so the first ring word traced is the first one written after the arm write.
* Probe 3: each RX FIFO entry gives one trace word, ``{1'b1, start, count[2:0], 11'b0,
  lane[15:0]}``. ``lane`` holds bits ``4g+3:4g`` of each of the entry's words, the first
  word in bits 15:12, and zero in place of the words past ``count``. A core cycle without
  an entry gives ``32'h0``.

The ring words follow the segment bits in order, zero-padded after the last bit of the
window. A ring word is written 14 core cycles after the engine cycle whose item completes
it. The last word of a window is written 14 cycles after the window's last engine cycle,
or 15 cycles after it when the last item completes one word and carries on into the next.
A segment that ends on a word boundary is still followed by one word without segment
bits, so a segment of ``L`` bits gives ``floor(L / 72) + 1`` ring words. Part 0 of a ring
word is traced one cycle after its write at the earliest.

An RX FIFO entry holds the frame words of one group of four counter positions (start
words are not frame words), so a frame whose first word arrives at counter position
``q`` starts with an entry of ``4 - q`` words, and its later entries hold four words up
to the last one. The probe 3 words between entries depend on the link crossing, so the
model gives the entry words of each frame for comparison, and the testbench compares
every non-zero word with them in order.

Trigger and depth
-----------------

Writing ``TRACE_CONTROL`` bit 0 (arm) starts a capture, but only once the SDRAM is
initialized (``TRACE_STATUS`` bit 3), and an arm before that is ignored. Word 0 of the
ring is the probe word of the cycle after the arm write. The unit writes probe words into
the SDRAM as a ring, watches the trigger, and after the trigger word offers
``TRACE_POST_DEPTH`` further words (counted in cycles, dropped words included), then
stops. The pre-trigger depth is whatever the ring still holds, up to
``8,388,608 - TRACE_POST_DEPTH - 1`` words before the trigger word.
``TRACE_WRITE_ADDRESS`` is the next word address and ``TRACE_WORDS`` the number of valid
words, so the oldest valid word is at ``(TRACE_WRITE_ADDRESS - TRACE_WORDS) mod
8,388,608`` in every state. A trigger word dropped by an overflow still sets
``TRACE_TRIGGER_ADDRESS`` to the address it would have had.

The capture is ``done`` only after its last word has been written to the SDRAM. The probe
words cross to the sdram domain with two flags, the first word of a capture (which
restarts the ring address in order with the data) and the last word (which makes the
controller write the final part-burst with the unused words masked by DQM).

An arm during a capture starts a new one at once, also while the last part-burst of
the previous capture is still being written. The new capture is then done only after its
own last word has been written. A stop while idle does nothing. The manual
trigger works only in the armed state and only with source 5. ``TRACE_POST_DEPTH``,
the probe, the group and the trigger settings are taken at the arm write. A core reset
clears the trace registers and ends a capture, so its bookkeeping is lost, although
the SDRAM keeps its contents while the sdram domain runs.

=======  ==============================================================================
Source   Trigger
=======  ==============================================================================
0        at once, in the cycle after the arm write
1        uplink BF start with the BF number in ``TRACE_TRIGGER`` bits 15:0
2        uplink symbol start
3        uplink slot start
4        a rising edge of ``ALARM`` bit 0, 1 or 3 selected in ``TRACE_TRIGGER`` bits 16, 17
         and 19; the bit must be clear at the arm, because it is sticky
5        a write of ``TRACE_CONTROL`` with bit 2 set (manual trigger)
6, 7     never
=======  ==============================================================================

The trigger word is the probe word of the first cycle after the arm write in which the
trigger condition holds. Sources 1 to 3 hold in engine cycle 0 of the uplink BF at the
compressor inputs (``eng_in_*``), so with probe 0 the trigger word is that BF's first word.
Writing bit 1 (stop) ends a capture at once. A full-depth capture sets
``TRACE_POST_DEPTH`` to 8,388,607 with source 0.

Readout
-------

A trace read request of the management port reads trace memory only when the capture is
idle, stopped, done or aborted. During an armed or running capture it is answered with
status 4 and no data, and the capture goes on undisturbed. The SDRAM controller alone
decides status 4 or 5, from its own view of the capture, and returns it through the
trace-read handshake, so the decision and the capture cannot cross. Readout and capture
never share the SDRAM, so the capture bandwidth below holds without readout. The
contents after an sdram reset or a core PLL loss are undefined, because refresh stops.

Overflow
--------

When the core-to-sdram FIFO is full, the probe word of that cycle is dropped and
``TRACE_OVERFLOW`` counts it. The capture goes on, so the ring then holds fewer words
than cycles. ``TRACE_FIFO_HIGH`` keeps the FIFO's high-water mark.

SDRAM controller
----------------

The SDRAM is a 256-Mbit device of 4 banks x 4,096 rows x 512 columns x 32 bits. Trace
word address ``a`` maps to column ``a[8:0]``, bank ``a[10:9]`` and row ``a[22:11]``, so a
sequential stream moves to the next bank at each row end.

The figures below are assumed from a generic 100 MHz-class SDR SDRAM datasheet. They are
not from a particular part. The controller rounds each up to whole 98.304 MHz cycles
(10.17 ns).

==========  ========  ===========  ===================================================
Parameter   Assumed   Cycles used  Meaning
==========  ========  ===========  ===================================================
tRCD        20 ns     2            ACTIVE to READ or WRITE
tRP         20 ns     2            PRECHARGE to ACTIVE
tRAS        42 ns     5            ACTIVE to PRECHARGE, minimum
tRC         63 ns     7            ACTIVE to ACTIVE, same bank
tWR         2 CLK     2            last write data to PRECHARGE
tRFC        66 ns     7            AUTO REFRESH to any command
tMRD        2 CLK     2            MODE REGISTER SET to any command
CL          2         2            READ to data, at up to 100 MHz
tREF        64 ms     4,096 rows   one AUTO REFRESH at most every 15.625 us
Power-up    100 us    9,831        stable clock before the first command
==========  ========  ===========  ===================================================

Initialization: hold CKE high with NOP for the power-up time, then PRECHARGE ALL, two
AUTO REFRESH commands and MODE REGISTER SET (burst length 8, sequential, CAS latency 2,
burst write). The controller repeats the whole sequence after every sdram reset, because
it cannot know the state the device was left in.

Operation:

* Capture writes go in bursts of 8 words from the FIFO, starting only when 8 words are
  queued. The row stays open while the stream stays in it (open page). At a row end the
  controller precharges that bank and activates the next one.
* AUTO REFRESH every 1,500 cycles (15.26 us), after closing the open row, with refresh
  taking priority over the next burst.
* Readout activates, reads in bursts of 8 and precharges, in the order of the requested
  addresses, and only outside a capture. A burst always starts at an 8-word boundary,
  because a sequential burst wraps within its group, and the words before the requested
  address and after the requested count are discarded.

Bandwidth. A capture needs one word per core cycle, which is one word per two sdram
cycles, or 1.57 Gb/s against 3.15 Gb/s peak. One row (512 words, 64 bursts) takes 512 data
cycles plus ACTIVE and tRCD (3), tWR, PRECHARGE and tRP (5), about 520 cycles. A refresh
every 1,500 cycles costs a precharge of the open row, tRFC and the new ACTIVE, about 14
cycles. The sustained rate is then ``512 / 520 x (1 - 14 / 1500)`` = 97.5 % of peak, or
3.07 Gb/s, well above the 2.2 Gb/s that the requirement's 70 % gives, and twice what the
capture needs.

FIFO depth. The longest time without a burst is a row change and a refresh back to back:
5 + 7 + 3 + 2 = 17 cycles plus the 8-cycle burst the stall waited for, 25 sdram cycles
in which about 13 core words arrive. A FIFO of 512 words (one block RAM) covers that
stall 39 times over, so no overflow is possible at full rate once the SDRAM is
initialized, which is why an arm waits for it. The overflow counter is there for a
controller that falls behind through a fault.

Clock and read capture. The FPGA top forwards ``sdram_clk`` inverted (180 degrees), so
commands, address and write data, which leave from I/O registers on the rising edge,
are half a period away from the SDRAM's sampling edge. Read data is registered in the
I/O cells. With assumed figures (4 ns output delay, tAC 6 ns, tOH 2.5 ns, 1.5 ns board and
input delay) it is valid from about 27 to 34 ns after the edge that launches READ, so
the I/O register takes it at the third rising edge (30.5 ns), and the controller uses it
in the cycle after that. The timing budget in the pin plan gives the figures.

Clocks
======

======================  ===========  ========================================  ==============
Domain                  Frequency    Source                                    OOC target
======================  ===========  ========================================  ==============
core                    49.152 MHz   PLL from the 30.72 MHz reference           65.5 MHz
sdram                   98.304 MHz   same PLL, phase-aligned with core          131 MHz
radio_rx                150 MHz      radio RX forwarded clock / 2              200 MHz
radio_tx                150 MHz      PLL from 25 MHz                           200 MHz
fh_rx                   150 MHz      fronthaul RX forwarded clock / 2          200 MHz
fh_tx                   150 MHz      PLL from 25 MHz                           200 MHz
eth_tx                  125 MHz      PLL from 25 MHz                           167 MHz
eth_rx                  125 MHz      RGMII RXC                                 167 MHz
mgmt                    62.5 MHz     eth_tx / 2                                83 MHz
======================  ===========  ========================================  ==============

The management divider is reset only at power-on, so a reset of eth_tx alone leaves mgmt
running.

Clock crossings
---------------

Every data crossing ends in a first flop of the destination domain, with no logic between
the source flop and that flop. FIFO pointers and event counts cross in Gray code through
two flops, and single events cross as toggles. The data words of a FIFO are written in the
source domain and read in the destination domain only after their pointer has crossed, so
they need no synchronizer. Request data crosses the same way, held in the source domain
until its acknowledge returns.

The flow checks the routed delay of every crossing arc, from the clock edge of the source
flop to the data input of the first flop, against one period of the domain in the last
column. A Gray-coded pointer or count is bounded by the shorter of its two periods, because
its bits must all arrive within one source step of each other for the synchronizer to take
either the old or the new value. Every other crossing is bounded by the destination period.

========  ========  ==================================  ============================================  ========
From      To        Kind                                First flops                                   Bound
========  ========  ==================================  ============================================  ========
radio_rx  core      Gray-coded FIFO write pointer,      fifo.write_pointer_sync.meta                  radio_rx
                    FIFO 39 x 32, beat RAM 64 x 120
core      radio_rx  Gray-coded FIFO read pointer        fifo.read_pointer_sync.meta                   radio_rx
radio_rx  core      FIFO release, aligned level, align  fifo.write_up_sync.meta                       core
                    error toggle, toggle monitor        aligned_level_sync.meta
                                                        align_error_sync.sync.meta monitor.sync.meta
core      radio_rx  FIFO release                        fifo.read_up_sync.meta                        radio_rx
core      radio_tx  Gray-coded FIFO write pointer,      fifo.write_pointer_sync.meta                  radio_tx
                    FIFO 4 x 44 x 16
radio_tx  core      Gray-coded FIFO read pointer        fifo.read_pointer_sync.meta                   radio_tx
core      radio_tx  FIFO release                        fifo.write_up_sync.meta                       radio_tx
radio_tx  core      FIFO release, trained and busy      fifo.read_up_sync.meta                        core
                    levels, underrun toggle             trained_level_sync.meta busy_level_sync.meta
                                                        underrun_sync.sync.meta
fh_rx     core      Gray-coded FIFO write pointer,      fifo.write_pointer_sync.meta                  fh_rx
                    FIFO 4 x 24 x 16, start error       start_error_sync.meta
                    count (3-bit Gray)
core      fh_rx     Gray-coded FIFO read pointer        fifo.read_pointer_sync.meta                   fh_rx
fh_rx     core      FIFO release, aligned level, align  fifo.write_up_sync.meta                       core
                    error toggle, toggle monitor        aligned_level_sync.meta
                                                        align_error_sync.sync.meta monitor.sync.meta
core      fh_rx     FIFO release                        fifo.read_up_sync.meta                        fh_rx
core      fh_tx     Gray-coded FIFO write pointers,     fifo.write_pointer_sync.meta                  fh_tx
                    FIFO 4 x 24 x 16, start words       start_fifo.write_pointer_sync.meta
                    24 x 16, frame end count (4-bit     ends_count_sync.meta
                    Gray)
fh_tx     core      Gray-coded FIFO read pointers       fifo.read_pointer_sync.meta                   fh_tx
                                                        start_fifo.read_pointer_sync.meta
core      fh_tx     FIFO release                        fifo.write_up_sync.meta                       fh_tx
                                                        start_fifo.write_up_sync.meta
fh_tx     core      FIFO release, trained level,        fifo.read_up_sync.meta                        core
                    underrun toggle                     start_fifo.read_up_sync.meta
                                                        trained_level_sync.meta
                                                        underrun_sync.sync.meta
mgmt      core      Register bus request toggle and     register_handshake.request_toggle_sync.meta   core
                    request data, handshake release     register_handshake.request_copy
                                                        register_handshake.source_up_sync.meta
core      mgmt      Register bus acknowledge toggle     register_handshake.ack_toggle_sync.meta       mgmt
                    and read data, handshake release,   register_handshake.response_copy
                    core released, alarms               register_handshake.destination_up_sync.meta
                                                        core_up_sync.meta alarm_sync.meta
core      sdram     Gray-coded trace FIFO write         trace_fifo.pointers.write_pointer_sync.meta   sdram
                    pointer, FIFO 512 x 34
sdram     core      Gray-coded trace FIFO read pointer  trace_fifo.pointers.read_pointer_sync.meta    sdram
core      sdram     Trace FIFO release, capture busy    trace_fifo.pointers.write_up_sync.meta        sdram
                                                        busy_sync.meta
sdram     core      Trace FIFO release, initialized     trace_fifo.pointers.read_up_sync.meta         core
                    flag, last word written toggle      ready_sync.meta last_written_sync.sync.meta
sdram     mgmt      Gray-coded readout FIFO write       read_fifo.pointers.write_pointer_sync.meta    sdram
                    pointer, FIFO 512 x 32
mgmt      sdram     Gray-coded readout FIFO read        read_fifo.pointers.read_pointer_sync.meta     sdram
                    pointer
mgmt      sdram     Trace read request toggle and       read_request.request_toggle_sync.meta         sdram
                    request data, handshake and         read_request.request_copy
                    readout FIFO release                read_request.source_up_sync.meta
                                                        read_fifo.pointers.read_up_sync.meta
sdram     mgmt      Trace read acknowledge toggle and   read_request.ack_toggle_sync.meta             mgmt
                    status, handshake and readout       read_request.response_copy
                    FIFO release, SDRAM reset state     read_request.destination_up_sync.meta
                                                        read_fifo.pointers.write_up_sync.meta
                                                        sdram_running_sync.meta
eth_rx    mgmt      MAC counter events, 3-bit Gray      registers.event_synchronizer.meta             eth_rx
                    count per event
eth_rx    mgmt      Request queue commit toggle per     engine.commit_synchronizer.meta               mgmt
                    slot, slot lengths copied every     engine.length_copy
                    cycle, queue release, RXC toggle    engine.rx_up_synchronizer.meta
                    monitor                             rxc_monitor.sync.meta
mgmt      eth_rx    Queue slot release toggle per       mac_rx.release_synchronizer.meta              eth_rx
                    slot, port MAC address held by a    mac_rx.mac_valid_synchronizer.meta
                    two-flop load flag, RXC lost level  mac_rx.rx_mac mac_rx.lost_synchronizer.meta
mgmt      eth_tx    Response request toggle and         mac_tx.request_synchronizer.meta              eth_tx
                    length, mgmt release                mac_tx.length
                                                        mac_tx.mgmt_up_synchronizer.meta
eth_tx    mgmt      Response sent toggle, eth_tx        engine.ack_synchronizer.meta                  mgmt
                    release                             engine.tx_up_synchronizer.meta
========  ========  ==================================  ============================================  ========

``flow/crossing_check.py`` reads this table and the clock table above. It matches a
routed arc to a row by its two clocks and by the name of the flop it ends in, with any
hierarchy in front of the listed name. Synthesis can rename a flop, so an arc that ends in
no listed flop of its clock pair is held to the smallest bound of that pair. The check
fails on an arc above its bound, an arc between two clocks that have no row, an arc that
passes through logic, and a table row that gives a Gray-coded crossing more than the
shorter of its two periods. Reset requests cross into the reset synchronizers of every
domain, which assert at once and release on the domain's clock. Their assertion needs no
bound, so the check only requires that every arc into a clear or set input ends in a
two-stage reset synchronizer.

Resets
======

Every domain has its own asynchronous reset request, synchronized inside the chip so
that it is asserted at once and released on the domain's clock. A reset lasts at least two
cycles of the slowest clock of every crossing it touches.

==========  ============================================================================
Domain      What a reset of this domain alone does
==========  ============================================================================
core        Clears engines, rate controllers, framer, deframer, sample buffers, timing
            and counters. Both halves of every FIFO and handshake to core are held. The
            uplink and downlink timing are acquired again, and traffic resumes at the next
            symbol start. A register access in flight ends with an error. A trace
            capture in progress ends, the trace registers are cleared, and the trace
            FIFO is held on both sides.
            The core-domain registers return to their defaults, except ``ALARM`` bit 2,
            which the mgmt domain keeps.
radio_rx    Clears the RX alignment. The RX FIFO is held on both sides. The core half sees
            the link down, mutes the uplink engines and reacquires after alignment. The
            clock monitor keeps watching the running clock, so a reset of any length
            counts no lost clock and leaves ALARM bit 0 alone.
radio_tx    Clears the TX link half and FIFO on both sides. The core drops BFs for that
            link until the FIFO is released, and the link restarts with training idles.
fh_rx       As radio_rx, for the downlink, with ALARM bit 1. Decompressors mute until the
            next symbol start after the downlink is acquired again.
fh_tx       As radio_tx. Frames launched while it is held are dropped and counted.
mgmt        Clears the register access engine, the MDIO master and the mgmt-domain
            registers (MAC counters included). The request queue and the response buffer
            are held on both sides, so queued requests and a response being sent are lost.
            A core-side acknowledge for an access that no longer exists is dropped.
eth_rx      Clears the MAC receiver. Frames queued and not yet in service are lost,
            without a count, and so is a frame being received. The frame in service is
            finished and answered, because its slot belongs to the mgmt side. The slot
            toggles of the queue crossing are kept, so the receiver cannot claim the slot
            in service. The engine gives back the queued slots as soon as it sees the
            reset, and the receiver takes new frames from the end of its own reset, also
            while the frame in service is served. A frame that ended a few mgmt cycles
            before the reset can reach the engine only after the reset, and is then
            served and answered.
            The receiver leaves its reset at the second eth_rx edge after the request is
            released. A frame whose RX_DV is already high then is ignored without a count.
eth_tx      Clears the MAC transmitter. The response buffer is held on both sides and a
            response being sent is cut (the PHY sees TX_EN fall). A response completed
            while the buffer is held is dropped and counted in ``MAC_TX_DROP``. mgmt
            keeps running, because the divider is reset only at power-on.
sdram       Stops the controller and runs the initialization again. The core-to-sdram
            FIFO is held on both sides, a capture in progress ends in the aborted state,
            a trace read in progress ends with status 5 and the words already returned,
            and a new one is answered with status 5 until the initialization is done.
==========  ============================================================================

A reset of either side of a crossing resets both halves of every FIFO and handshake on
that crossing. The rules below were settled with the bridge model (``formal/bridge.m``):

* A reset of either side asserts in both halves at once, asynchronously, and is released
  in each domain through two flops of that domain's clock. This holds for the core's
  reset request toward a link domain too, which must work while that link clock is
  stopped.
* After its own release, each side stays held until it has seen, through two flops, that
  the other side is released. Both pointers are then zero.
* Whatever is in the FIFO when a reset or a clock loss asserts is discarded and accounted
  to that event (the lost-clock or BF-slip counter), never to the overflow counter.
* The toggle flop that the clock monitor watches is not cleared by the link reset or by
  the loss reset. The loss reset stays asserted while the clock is lost and is released
  after two core cycles that each saw a toggle edge, which need not be consecutive. The
  toggle flips every four link cycles. A core reset clears the monitor and the toggle,
  which restarts two link cycles after the core reset ends.

No port accepts a transfer while the logic behind it is held.

Outstanding register accesses are tracked in the mgmt domain, outside the handshake reset.
When the core domain is reset while an access is in flight, that access completes once
with an error, and any late acknowledge is discarded.

Buffers
=======

==========================  ==============  ========================  ===================
Buffer                      Size            Capacity need             Port need
==========================  ==============  ========================  ===================
Engine state, per tap       16 x 36         16 components             1 read, 1 write
Smoothing ring, per engine  2 x 128 x 36    2 of 4 slots of 2,304     72 bits per cycle
Sample buffer, per dir.     8 x 256 x 15    2 BFs                     8 x 15 per cycle
Radio RX FIFO               32 x 39         see below                 one entry per cycle
Radio RX beat RAM           64 x 120        see below                 120 bits per cycle
Radio TX FIFO               16 x 180        see below                 176 > 134.3 bits
Framer output queue         16 x 117        a capped frame's tail     one entry per cycle
Fronthaul FIFO              16 x 103        see below                 96 > 73.2 bits
Fronthaul TX start words    16 x 24         one per frame queued      one per frame
Decompressor input buffer   2 x 128 x 36    4 windows                 72 bits per cycle,
                                                                      two engines a cycle
Management request queue    4,096 x 8       2 frames of 1,518 bytes   1 byte per eth_rx cycle
Management response buffer  2,048 x 8       1 frame of 1,518 bytes    1 byte per eth_tx cycle
Trace FIFO                  512 x 34        see SDRAM controller      1 word per core cycle
Trace readout FIFO          512 x 32        two bursts                1 word per mgmt cycle
==========================  ==============  ========================  ===================

The radio RX FIFO fills while the 350 payload words arrive at 6.6 Gb/s and the core
reads 120 bits per cycle (5.9 Gb/s). The payload of a BF arrives in 114.7 core cycles and
leaves in 128, so the excess over one BF is about 1,630 bits, or ten entries. The FIFO
must also hold a BF that comes up to 8 cycles before its predicted cycle, the early end
of the uplink tolerance. Such a BF starts its beats 8 cycles later against its own
entries, while the core half reads 88 entries in 128 cycles, so 8 x 88 / 128 = 5.5 more
entries wait. With the entries that the core half reads ahead and the FIFO's own latency
this needs 17 entries (see the high-water bounds below), and the Gray-coded FIFO takes the
next power of two, 32.

The link half stops writing a BF into the beat RAM at its first entry that finds the FIFO
full, and the next BF starts on the first row that the accepted entries do not cover. A
payload entry covers 44 nibbles, or 1.47 rows, so the 32 entries in the FIFO, the three in
the core half's slots and the four words of the next entry cover at most 53 rows ahead of
the beat being read. The ring therefore has 64 rows.

The deframer's write path is sized for the worst case, in which every segment is at the
cap and the peer sends frames back to back, 100 ppm fast on both its link clock and its
frame timing:

* A capped segment of 286 bytes takes 32 writes of 9 bytes (the last one 7 bytes), so a
  frame takes 256 writes.
* A frame then comes every 256 x (1 - 10^-4) = 255.97 cycles. Its 778 words arrive in
  254.9 cycles, at 9.16 bytes per cycle, and three idle words separate it from the next.
* The write path stalls at the start of each frame. The aligner takes the next frame's
  descriptor in the cycle after the last write of a frame and then loads two entries,
  because the segments start at byte 6 of entry 3, so 3 cycles carry no write. The window
  refills by 12 bytes a cycle against the 9 that a write uses, and the input buffers have
  their own write ports, so no other stall is needed with one port.
* With one write a cycle a frame needs 259 cycles, so the writes fall behind by 3 cycles a
  frame, and the 32-entry segment queue (42 cycles of writes) overflows after about 14
  frames.
* The deframer therefore writes word 0 of the next segment of the frame through a second
  port in the cycle that writes the last word of a segment, when the next segment is longer
  than one word. That saves 7 cycles a frame, so a frame needs 252 cycles and leaves about
  4 cycles (1.5 %) of margin, and inside a frame the writes move 286 bytes in 31 cycles
  (9.23 bytes per cycle), ahead of the link.
* With 276 capped frames fed faster than the link, the aligner took 249 write cycles per
  frame and waited 2.25 cycles per frame with data queued, at the frame start and now and
  then for a refill after a paired write, which can use up two entries. At the link rate, 100 ppm fast, every frame committed
  within 16 cycles of its last word and the segment queue never held more than 3 entries.

Beyond these rates a full segment or input queue loses writes, and the deframer gives the
frames that lost them up, as its section describes. The top-level case
``deframer_overrun`` sends 20 capped frames back to back on a link 8 % fast.

The high-water registers show these fills in operation, and the top-level case
``cap_slow_link`` (every engine at its cap, the fronthaul TX clock 100 ppm slow) checks
each of them against the bound below. The FIFO counts are taken as the interface
description states, on the core side of each crossing.

* Radio RX FIFO, at most 17 entries, margin 15. The beats of a BF on its predicted cycle
  start about three cycles after its first payload entry is written. When the last of its
  88 payload entries crosses, about 111 beats have been read, which used 75 entries, and
  the core half holds up to three more in its slots, so ten wait in the FIFO. One more
  entry covers the jitter of the marker against the link words, which can start the beats
  a cycle later. A BF 8 cycles early adds 5.5 entries, which gives 17. ``cap_slow_link``
  has its BFs on time, and ``radio_rx_early`` steps them 6, 7 and 8 cycles early.
* Radio TX FIFO, at most 15 entries, margin 1. The core half cannot wait, so it must
  never see the FIFO full. The link half starts a BF once it sees twelve entries behind
  its head, which the core half has written by beat 19 of the BF. The first read after the
  start reaches the core half's count five or six cycles later (the pointer crossing, two
  flags of the start decision, the head's four words and the crossing back). Beats 21, 22
  and 24 write three more entries meanwhile, so the count peaks at 14, or at 15 when a
  synchronizer takes its extra cycle.
* Fronthaul RX FIFO, at most 3 entries, margin 13. The deframer takes each entry two
  cycles after its pointer crosses and one per cycle after that. In frame data the link
  half closes an entry at counter position 3 or at the last word of a frame, and a short
  entry closed by the word that opens the next can bring two entries across in one core
  cycle, so three are counted at once. Frame content does not change where entries close,
  because frame words are counted from the start word whatever they hold.
* Fronthaul TX FIFO, at most 16 entries. The framer writes up to one entry per cycle
  against the 0.76 that the link drains, so the FIFO can fill, and ``fh_tx_ready`` then
  holds the framer, whose output queue takes the stall. A full FIFO loses nothing here.
* Smoothing ring, at most 64 words of 72 bits, margin 64. The framer copies window ``k``
  out of the ring from ``win_done`` in two streams of four engines, at most 32 words per
  engine, so the last word is read 131 cycles after ``win_done``. Until then the ring
  holds window ``k`` and the part of window ``k+1`` written so far, which is two slots of
  32 words against 128. The engines copied last (3 and 7) see the highest fill.

Unit boundaries
===============

These are the core-domain interfaces between units. Signals are active high, and a
pulse lasts one core cycle.

Radio RX bridge to uplink sample buffer and timing
--------------------------------------------------

====================  =====  ===========================================================
Signal                Width  Meaning
====================  =====  ===========================================================
ul_marker             1      the marker word of a BF left the RX FIFO (latency start)
ul_beat_valid         1      a payload beat, at most one per cycle, gaps allowed
ul_beat_first         1      first beat of a BF, with ``ul_beat_valid``
ul_beat_data          120    value ``v`` at ``[15v+14:15v]``, container order
ul_bf_number          16     BF number from the marker, held from the marker to the next
ul_bf_symbol_start    1      marker flag, held as ``ul_bf_number``
ul_bf_slot_start      1      marker flag, held as ``ul_bf_number``
ul_link_up            1      lanes aligned and clock present
ul_bf_drop            1      pulse, the BF of the last ``ul_beat_first`` is dropped
====================  =====  ===========================================================

A BF delivers exactly 128 beats. A BF cut short by link loss or an overflow is dropped by
the bridge and counted.

Uplink sample buffer to compressors
-----------------------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
eng_in_valid            1      engine cycle valid, 128 consecutive cycles per BF
eng_in_cycle            7      engine cycle ``t`` within the BF
eng_in_sample           120    sample of engine ``e`` at ``[15e+14:15e]``
eng_in_bf_number        16     BF number, held for the BF
eng_in_symbol_start     1      held for the BF
eng_in_slot_start       1      held for the BF
eng_in_discard          1      held for the BF: the engines emit discard BFs
======================  =====  =========================================================

Once the uplink is acquired, BFs follow each other without gaps. Before acquisition and
while the uplink is lost, ``eng_in_valid`` still runs on the free-running counter with
``eng_in_discard`` set, so the frame schedule never stops. ``eng_in_valid`` pauses only
after an odd BF, while the read schedule waits for a new phase. Before acquisition the
frames carry the BF numbers of the free-running counter, which starts at 0 after a core
reset.

Compressor to framer
--------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
win_done                1      pulse, all bits of a window are in the smoothing RAM
win_slot                2      ring slot, ``(first BF number >> 1) mod 4``
win_length              12     segment length in bits
win_capped              1      the cap was hit in this window
win_bf_number           16     first BF number of the window
win_ratio               1      ratio in effect (1 for ratio 4)
smooth_rd_en            1      framer read request
smooth_rd_addr          8      ``{slot, word}``, word 0 to 31 of 72 bits, bit 5 unused
smooth_rd_data          72     one cycle after the request, the first bit in bit 71
======================  =====  =========================================================

``win_done`` of every engine comes in the same cycle, a fixed number of cycles after the
last engine cycle of the window.

Framer to fronthaul TX bridge
-----------------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
fh_tx_valid             1      an entry of 1 to 4 words
fh_tx_ready             1      the FIFO accepts the entry
fh_tx_count             3      number of words
fh_tx_words             96     first word in ``[95:72]``
fh_tx_frame_start       1      the entry starts a frame (preamble)
fh_tx_frame_end         1      the entry ends a frame
======================  =====  =========================================================

The TX link halves start sending a BF or a frame only when 12 entries of it, or all of
it, are queued, because the core side fills the FIFO slightly slower than the link drains
it. A frame also waits for its start word, which the core half computes from entries 2 and
3 and passes through a FIFO of its own. Every entry of a frame but its last must therefore
hold four words, as the framer's entries do. After a frame the link half sends at least
two idle words. An underrun inside a BF or frame is counted.

Fronthaul TX bridge to timing
-----------------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
frame_sent              1      pulse, the link half has sent the start word of a frame
frame_sent_bf_number    16     BF number of that frame, valid with ``frame_sent``
======================  =====  =========================================================

The core half takes the BF number from frame bytes 24 and 25 (entry 2) and keeps it at the
write address of the frame's start word. The link half pops the start word in the cycle
that it sends it, so the start FIFO's read pointer, seen through its synchronizer on the
write side, counts the frames sent. Each step of that pointer raises ``frame_sent`` with
the BF number kept at the old pointer. A reset of either side clears both pointers and the
count together.

Fronthaul RX bridge to deframer
-------------------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
fh_rx_valid             1      an entry of 1 to 4 frame words
fh_rx_count             3      number of words
fh_rx_words             96     first word in ``[95:72]``
fh_rx_start             1      the first word is the first word of a frame
fh_rx_link_up           1      lanes aligned and clock present
======================  =====  =========================================================

Deframer to decompressors
-------------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
dfr_wr_en               1      write one word of 72 bits
dfr_wr_engine           3      target engine
dfr_wr_addr             8      ``{slot, word}``, word 0 to 31, slot as ``win_slot``
dfr_wr_data             72     the first bit in bit 71
dfr_wr2_en              1      write word 0 of ``dfr_wr2_slot`` for engine ``dfr_wr2_engine``,
                               only in a cycle of ``dfr_wr_en`` for another engine
dfr_wr2_engine          3      target engine, the engine of ``dfr_wr_engine`` plus one
dfr_wr2_slot            2
dfr_wr2_data            72     the first bit in bit 71
dfr_commit              1      pulse, the window in ``dfr_commit_slot`` passed its FCS, and no
                               later frame has cleared the slot
dfr_commit_slot         2
dfr_commit_bf_number    16
dfr_commit_length       96     eight 12-bit segment lengths, engine 0 in ``[11:0]``
dfr_clear               1      pulse, a frame that will write ``dfr_clear_slot`` was accepted
dfr_clear_slot          2      slot whose tag is cleared
dfr_slip                1      pulse, the downlink slipped, every slot tag is cleared
======================  =====  =========================================================

Playout comes from the downlink timing as ``dl_bf_start`` (pulse at engine cycle 0),
``dl_bf_number`` and the symbol and slot flags computed from the BF number.

Decompressors to downlink sample buffer
---------------------------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
eng_out_valid           1      128 consecutive cycles per BF
eng_out_cycle           7
eng_out_sample          120    engine ``e`` at ``[15e+14:15e]``
eng_out_bf_number       16
eng_out_symbol_start    1
eng_out_slot_start      1
eng_out_mute            8      engine ``e`` muted for this BF
======================  =====  =========================================================

Downlink sample buffer to radio TX bridge
-----------------------------------------

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
dl_beat_valid           1      128 beats per BF, container order
dl_beat_first           1
dl_beat_data            120
dl_bf_number            16
dl_bf_symbol_start      1
dl_bf_slot_start        1
dl_bf_mute              1      any engine muted
dl_marker               1      pulse from the bridge: the marker was written to the FIFO
======================  =====  =========================================================

Each bridge also reports its counters as increment pulses (overflow, underrun, BF slip,
error word, alignment error, lost clock) and its ``link_up`` state to the register block.
The fronthaul RX start errors come as a count of 0 to 3 per cycle, because a start error
can follow the previous one after three link words.

Management unit to trace unit
-----------------------------

These signals are in the mgmt domain. The trace unit crosses them to sdram.

======================  =====  =========================================================
Signal                  Width  Meaning
======================  =====  =========================================================
trace_read_request      1      held until ``trace_read_ack``
trace_read_address      23     first trace word
trace_read_count        9      words, 1 to 256
trace_read_ack          1      pulse, the request is taken or refused
trace_read_status       3      with the acknowledge, 0 taken, 4 capture busy, 5 sdram not ready;
                               decided in the sdram domain
trace_read_valid        1      a read word is available
trace_read_data         32     the word, in address order
trace_read_pop          1      the management unit takes the word
trace_read_abort        1      pulse, the stream ends early because of an sdram or mgmt reset
======================  =====  =========================================================

The address and count are held through the acknowledge cycle. After a taken request
the trace unit delivers exactly ``count`` words unless it sends
``trace_read_abort``, in which case the response reports status 5 and the words received
before it. A second request waits until the stream of the first has ended.
