===============
Bit-exact model
===============

Design
======

The model in ``model/fhc`` defines the output that the chip must reproduce at its pins. It
covers the compressor and decompressor engines, the rate controllers, the framer, the
deframer with its loss handling, and the words on both links. Everything is integer
arithmetic on numpy arrays, so the model gives the same bits on every machine.

=====================  =================================================================
Module                 Content
=====================  =================================================================
``fhc.params``         shared constants, also written to ``rtl/common/fhc_pkg.sv``
``fhc.bits``           bit writer and reader, CRC-8, CRC-16/CCITT-FALSE, CRC-32
``fhc.timing``         BF numbers, symbol and slot starts
``fhc.engine``         reference engine, one sample at a time, and the rate controller
``fhc.fast``           the same engines for 8 engines x 16 components in lockstep
``fhc.framing``        frame assembly and the frame checks of the deframer
``fhc.uplink``         ``compress()``: compressors, rate control and framer
``fhc.downlink``       ``decompress()``: deframer, playout and decompressors
``fhc.links``          radio and fronthaul link words and their parsers
=====================  =================================================================

The engines exist twice. The reference path in ``fhc.engine`` follows the specification
step by step for one engine and one component at a time, and writes each item into the
segment as it goes. The fast path in ``fhc.fast`` runs every engine in lockstep. One
vector step covers one sample time of a BF, which is 16 engine cycles of all eight engines
(128 components), and the segment cap is resolved inside the step from the cumulative
code lengths in cycle order. Both paths must give identical reconstructions, bit counts,
step indexes, cap events and segments, and ``compress(..., path="reference")`` selects the
slow one for that comparison.

Interfaces for other tools
==========================

=================  =====================================================  ======================
Module             Call                                                   Result
=================  =====================================================  ======================
``fhc.uplink``     ``compress(iq, first_bfn, ratio, offsets=None)``       ``recon``,
                                                                          ``smoothing_overflow``,
                                                                          ``bits_per_bf``,
                                                                          ``steps``, ``frames``,
                                                                          ``segments``
``fhc.downlink``   ``decompress(frames, first_bfn, num_bf, lost=set())``  ``samples``, ``mute``,
                                                                          ``engine_mute``,
                                                                          counters
``fhc.links``      ``radio_words(iq, first_bfn)``                         44-bit radio words
``fhc.links``      ``parse_radio_words(words)``                           BF numbers, flags,
                                                                          samples
``fhc.links``      ``fronthaul_words(frames)``                            24-bit fronthaul words
``fhc.links``      ``parse_fronthaul_words(words)``                       frames
=================  =====================================================  ======================

``iq`` is int16 of shape (64, n, 2) with I and Q last, and ``n`` is a multiple of 8. The
first BF is ``first_bfn``, which must be even. ``ratio`` is 2 or 4, or an array with one
value per BF that the controllers sample at every symbol start. ``offsets`` holds the 64
AxC step offsets (-4 to 3), either once or as an array of shape (num_bf, 64) with the
register values during each BF, which the engines load at every symbol start.

The uplink result also carries ``used_bits`` (the count ``U`` of the rate controller),
``buckets``, the ratio in effect and the discard flag per BF, the capped flag per window
and engine, and ``muted`` (BFs that the decoder outputs as zero). ``compress`` takes
``discard``, one flag per BF, to model ``eng_in_discard``. The downlink result carries
``mute_start``, the first muted engine cycle of each BF and engine (128 when the BF is
not muted), and the deframer counters.

Speed
-----

The lockstep path codes one radio frame of 64 AxCs (38,400 BFs) in 60 to 90 s per
ratio on a shared 15-core machine, so the full-size EVM run of both ratios takes about
three minutes. The reference path is about eight times slower. ``decompress`` parses
the bits in plain Python and runs the arithmetic in lockstep, which takes about twice as
long as ``compress``.

Vector files
============

``model/make_vectors.py --case <json> --out <dir>`` writes the files below for the RTL
testbenches. Every file is plain text with one record per line. Fields are lowercase
hexadecimal without prefix, separated by one space, with the fixed number of digits given
in each table, so ``$fscanf(fd, "%h %h ...")`` reads them in Icarus and Verilator. There
are no comment or header lines. Samples are 15-bit two's complement in four digits
(``0000`` to ``7fff``), except in ``dl_engine_out.txt``, which holds them as 16-bit two's
complement.

The BFs of a case are numbered ``first_bfn`` to ``first_bfn + num_bf - 1`` (modulo 38,400).
The uplink and downlink files cover the same BFs, because the downlink input of every case
is the uplink output looped back, with the losses of the case applied.

Configuration
-------------

``config.txt`` holds one line with the register values that the testbench writes before
traffic starts.

=====================  ======  ==========================================================
Field                  Digits  Content
=====================  ======  ==========================================================
ratio                  1       ``CONTROL`` bit 0 at the first BF (0 for ratio 2)
axc_step_offset 0..7   8 each  ``AXC_STEP_OFFSET0`` to ``AXC_STEP_OFFSET7``
launch_offset          3       ``LAUNCH_OFFSET``
playout_offset         3       ``PLAYOUT_OFFSET``
num_bf                 4       BFs in the case
num_frames             4       frames in the case
=====================  ======  ==========================================================

Uplink
------

``ul_engine_in.txt`` has 128 lines per BF, one per engine cycle, with what the uplink
sample buffer hands to the compressors (``eng_in_*``).

=====================  ======  ==========================================================
Field                  Digits  Content
=====================  ======  ==========================================================
bf_number              4       ``eng_in_bf_number``
cycle                  2       ``eng_in_cycle``
symbol_start           1       ``eng_in_symbol_start``
slot_start             1       ``eng_in_slot_start``
discard                1       ``eng_in_discard``
ratio                  1       ``CONTROL`` bit 0 during this BF
sample 0..7            4 each  ``eng_in_sample`` of engines 0 to 7
=====================  ======  ==========================================================

A ratio change in a case is written in the ratio field of the BF where the register
changes. The controllers only sample it at the next symbol start.

``ul_steps.txt`` has one line per BF with the rate controller outputs.

=====================  ======  ==========================================================
Field                  Digits  Content
=====================  ======  ==========================================================
bf_number              4
ratio                  1       ratio in effect for this BF (0 for ratio 2)
discard                1       the engines emit discard BFs
step 0..7              2 each  step index of engines 0 to 7
used 0..7              3 each  bits emitted for this BF (header and codes, no raw samples)
bucket 0..7            4 each  bucket ``D`` after this BF's update, 14-bit two's complement
=====================  ======  ==========================================================

The step and bucket of a discard BF are written but need not be compared, because no
output depends on them.

``ul_recon.txt`` has 128 lines per BF: ``bf_number`` (4), ``cycle`` (2) and the eight
reconstructed samples (4 each), in the order of ``ul_engine_in.txt``. These are the samples
the decompressors will output. A muted (discard) BF has zero samples.

``ul_trace.txt`` helps to find the first wrong step when a reconstruction differs. It
has 128 lines per BF: ``bf_number`` (4), ``cycle`` (2) and then four fields for each
engine, engine 0 first.

=====================  ======  ==========================================================
Field                  Digits  Content
=====================  ======  ==========================================================
prediction             4       ``p``, 15-bit two's complement
q                      5       quantized residual after the cap, 17-bit two's complement
k                      1       Rice parameter
code_length            2       bits of the code appended, 0 when none was
=====================  ======  ==========================================================

Raw samples, capped samples and muted discard BFs have all four fields zero, except that
a capped sample keeps its prediction and ``k``.

``ul_segments.txt`` has eight lines per window, engine 0 first.

=====================  ======  ==========================================================
Field                  Digits  Content
=====================  ======  ==========================================================
bf_number              4       first BF of the window
engine                 1
length                 3       segment length in bits (``win_length``)
capped                 1       ``win_capped``
bytes                  2 each  ``ceil(length / 8)`` segment bytes, zero-padded
=====================  ======  ==========================================================

``ul_frames.txt`` has one line per frame: the frame length in bytes (4 digits, preamble
to FCS inclusive), then every byte (2 digits each). Sequence numbers start with the
first frame of the case at ``first_sequence`` (0 unless the case or ``--first-sequence``
says otherwise). A chip-level testbench in which the chip sends discard frames before
the first window of the case sets it to the number of those frames, so that the header
CRC and FCS match as well.

``ul_overflow.txt`` has one line with the smoothing overflow count of each engine (8
digits each) at the end of the case.

``fh_words.txt`` has one fronthaul link word per line (6 digits), as the uplink TX sends
it. The stream starts with idle words, and frame ``k`` starts at word
``256 + floor(3125 k / 4)``, which is the nominal link time of one window (781.25 words),
with its start word just before it. Word ``i`` of the file has idle counter ``i mod 4``. The launch time in the chip depends on
the crossing, so a testbench compares the non-idle words in order and checks every idle
word against its own counter, not the number of idle words.

``radio_rx_words.txt`` has one radio link word per line (11 digits), the input to the
radio RX pins. The stream starts with 256 idle words, and BF ``k`` of the case has its
marker at word ``256 + floor(3125 k / 8)``, so BF periods are 390 or 391 words and average
390.625. Word ``i`` has idle counter ``i mod 4``. BFs that the case marks as discard are sent
normally, and the testbench itself drives the loss that causes them.

Downlink
--------

``fh_rx_words.txt`` is the fronthaul RX input in the format of ``fh_words.txt``. It holds
the uplink frames on the same schedule, except that a lost frame of the case and its
start word are replaced by idle words, and a corrupted frame has the last FCS byte
inverted.

``dl_engine_out.txt`` has 128 lines per BF with the decompressor outputs (``eng_out_*``).

=====================  ======  ==========================================================
Field                  Digits  Content
=====================  ======  ==========================================================
bf_number              4
cycle                  2
symbol_start           1
slot_start             1
mute                   2       bit ``e`` set when engine ``e`` is muted in this cycle
sample 0..7            4 each  zero for a muted engine
=====================  ======  ==========================================================

``radio_tx_bfs.txt`` has 351 lines per BF, each one radio link word (11 digits): the marker
and then the 350 payload words expected at the radio TX pins. The marker mute flag is set
when any engine is muted in the BF. The file starts at the first BF of the case, so the
testbench skips any BF the chip sends before that BF number. Idle words are not listed.

``dl_counters.txt`` has one line with the deframer counts at the end of the case (8
digits each): frames committed, FCS errors, header errors, sequence gaps, missing
windows and late frames.

Trace words
-----------

``model/trace_expect.py`` gives the words that a trace capture must hold, from the vector
files of a case, and checks the captures that the top-level testbench reads back over the
management port.

=====  ====================================================================================
Probe  Words from the model
=====  ====================================================================================
0      one word per engine cycle from ``ul_engine_in.txt``
1      the ring words of each window from ``ul_segments.txt``, written at the cycles that
       the item lengths give (the BF headers, the raw samples and the code lengths of
       ``ul_trace.txt``, cut at the cap), then passed through the 8-word queue from the arm
2      one word per engine cycle from ``dl_engine_out.txt``
3      the entry words of each frame of ``ul_frames.txt``, renumbered from the chip's first
       sequence number of the case, for the counter position of the frame's first word
=====  ====================================================================================

The model knows the uplink trigger cycle, so a probe 0 or probe 1 capture with trigger
source 1, 2 or 3 is compared word for word from the arm to its last word, and the
trigger must be the first one after the arm. The downlink plays out at a phase that the
testbench sets, so a probe 2 capture is placed by its first BF start and must match the
model at exactly one BF. Probe 3 entries arrive at cycles set by the link crossing, so
only the non-zero words are compared, in order and frame by frame, with the counter
position of each frame taken from the count of its first entry. Every capture must also
read ``TRACE_STATUS`` done, no ``TRACE_OVERFLOW``, and ``TRACE_WORDS`` equal to the
trigger address plus one plus ``TRACE_POST_DEPTH``. The commands are::

    python3 model/trace_expect.py --vectors DIR expect --probe 1 --group 3 --source 2 \
        --trigger-index 276 --pre 533 --post 1024
    python3 model/trace_expect.py --vectors DIR check build/tb/trace_probes-chip/trace_*.txt

Cases and commands
------------------

A case in ``tests/cases/model`` is a JSON object with the keys below.

==================  ===================================================================
Key                 Meaning
==================  ===================================================================
``num_bf``          BFs in the case
``first_bfn``       first BF number, even (default 0)
``ratio``           2 or 4 at the first BF
``ratio_changes``   list of ``[bf_index, ratio]`` register writes
``source``          ``{"kind": ...}``, see below
``offsets``         64 AxC step offsets (default all 0)
``discard``         list of ``[first, last]`` BF indexes with ``eng_in_discard`` set
``dl_lost``         frame indexes that never reach the downlink
``dl_corrupt``      frame indexes whose last FCS byte is inverted on the downlink
``dl_duplicate``    list of ``[frame_index, byte]``: the frame arrives again right after
                    itself with that byte inverted (negative from the end)
``dl_late``         frame indexes that arrive after their playout point, counted and not
                    committed
``peer_step``       the downlink carries frames of the same source compressed with the step
                    index held at this value
``silent_bfs``      list of ``[first, last]`` BF indexes whose samples are set to zero
``playout_offset``  ``PLAYOUT_OFFSET`` written by the testbench (default 384)
``launch_offset``   ``LAUNCH_OFFSET`` written by the testbench (default 32)
``first_sequence``  sequence number of the first frame (default 0)
==================  ===================================================================

The source kinds are ``lte`` (``num_axc``, ``seed``, ``backoff_db``, ``qam_order``, passed
to ``fhc.lte.generate``, with the remaining AxCs at zero), ``zeros``, ``ramp`` (a wrapping
ramp with ``slope`` per sample and a different phase per AxC, Q the inverse of I),
``noise`` (full-scale uniform noise from ``seed``) and ``step`` (silence, then full-scale
noise on every AxC from BF index ``at_bf``, which must be a symbol start).
In ``mixed`` the eight AxCs of each engine carry, window by window, one of silence, noise
of ``small_amplitude``, the ``lte`` carrier or full-scale noise, drawn from ``seed``.
``make_vectors.py`` then lists the windows in which a segment of ``long_bits`` or more
follows one of ``short_bits`` or less in a framer copy stream (engines 0 to 3 or 4 to 7),
and fails if there are fewer than ``min_windows``.

==========================  ==========  ==========================================================
Case                        BFs         Purpose
==========================  ==========  ==========================================================
``ci_lte_r2.json``          552         one 276-BF and one 274-BF symbol from a slot start, ratio 2
``ci_lte_r4.json``          552         the same at ratio 4
``dr2_step.json``           552         silence, then full-scale noise from the second symbol
                                        start, the first nine windows of it capped, ratio 2
``dr2_step_r4.json``        552         the same at ratio 4
``cap_noise.json``          64          full-scale noise on every AxC from a slot start, the
                                        first two windows capped
``ramp_zeros.json``         64          wrapping ramps from a symbol start, ratio 4
``ramp_steep.json``         160         steep wrapping ramps from a symbol start, which bring a
                                        tap-5 coefficient up to 7 and then step it down, ratio 2
``zeros.json``              552         silence
``loss_ratio_change.json``  600         starts 6 BFs before a symbol, discard BFs mid-symbol,
                                        AxC step offsets, a ratio change, a lost and a corrupted
                                        frame, 256-QAM
==========================  ==========  ==========================================================

The vectors are written with::

    python3 model/make_vectors.py --case tests/cases/model/ci_lte_r2.json --out build/vectors/ci_lte_r2

``--check-reference`` also runs both reference paths and fails if any output differs
from the lockstep path. A 552-BF case is 70,656 core cycles, which the engine-level
testbenches simulate in seconds. The chip-level testbench adds the link domains at about
three link words per core cycle, and for it the 64-BF cases are the short ones.

Every case keeps its first frame, because the chip acquires the downlink timing from the
first good frame and would otherwise not play the first BFs of the case at all.

Tuning
======

We measured added EVM with ``model/run_evm.py`` on 64 AxCs of 64-QAM at 13 dB back-off
(seed 20480), first over one slot and then over the full radio frame. The structure of
the algorithm is unchanged, only the constants in ``params.py`` moved.

========================================  ===========  ===========  ==============  ===============
Constants                                 EVM ratio 2  EVM ratio 4  Overflow r2/r4  Payload ratio 4
========================================  ===========  ===========  ==============  ===============
``RICE_SUM_INIT`` 4096, ``S_NOM`` 6/14    0.177 %      2.995 %      59 / 56         3.948
``RICE_SUM_INIT`` 128, ``S_NOM`` 6/14     0.177 %      2.948 %      16 / 0          3.983
``RICE_SUM_INIT`` 128, ``S_NOM`` 12/24    0.177 %      2.947 %      0 / 0           3.986
``RICE_SUM_INIT`` 128, ``S_NOM`` 14/26    0.177 %      2.947 %      0 / 0           3.987
========================================  ===========  ===========  ==============  ===============

Over the full radio frame (20 slots) the final constants give an added EVM of 0.177 %
at ratio 2 and 2.948 % at ratio 4 (worst AxC 2.956 %), with no smoothing overflow. The
payload ratios are 2.000 and 3.986, and the ratios on the link, with frame overhead and
the minimum idle gap, are 1.950 and 3.792. The full-size run is::

    cd model && python3 run_evm.py

The first row overflows in the first window of nearly every symbol. A Rice sum of 4,096
starts every component at ``k = 8``, so the 160 codes of that window cost about 1,360
bits against the 809 bits left after the headers and the raw samples, whatever the step.
A start of 128 (``k = 3``) removes these, and ``S`` follows the data within a few
samples anyway.

The remaining ratio-2 overflows came from the start of the run. After a restart the
bucket sits near zero once the raw charge is paid, so the step falls to ``S_NOM``, while
the carrier settles near step 12 at ratio 2 and 24 at ratio 4. A nominal step of 6 is far
too fine, the first windows overspend and two of them hit the cap. We checked nominal
steps of 10/20, 12/24 and 14/26 over one slot at 8, 10, 13, 16 and 20 dB back-off. Only
14/26 had no overflow at every back-off (10/20 had 16 at 8 dB and 3 at 10 dB, 12/24 had
one at 8 dB), and EVM did not change in the third decimal, so we took it. A nominal step
above the settled one costs only a slightly coarser first symbol, while one below it
costs overflows.

Rules settled in the model
==========================

The specification leaves the points below open. The model implements them as written
here.

Engines
-------

* A capped sample runs every step with ``q = 0``. Its reconstruction is the prediction,
  no coefficient moves, the Rice sum still decays (``S = S - (S >> 4)``) and the history
  shifts the prediction in. This includes the sample whose code failed the cap check.
* Raw samples are items for the cap check. They are always in the first BF of a window
  after a 33-bit header, so they always fit.
* The engines start at the first symbol start whose BF has ``eng_in_discard`` low, after a
  reset or after any discard BF. From a BF with ``eng_in_discard`` set to that symbol
  start, every BF is a discard BF, even when ``eng_in_discard`` falls mid-symbol.
* A discard BF whose 4-bit header no longer fits is processed as a capped normal BF (the
  output is the prediction and the BF is not muted), because that is what the decoder
  sees. A discard BF with its header sent is muted with zero output.

Rate control
------------

* After a reset the bucket is 0, both previous counts are ``T`` and the ratio is the
  register value at the first BF.
* At the symbol start where the engines start, the controller restarts exactly as on a
  ratio change: ``D`` from ``R[b]``, both previous counts ``T``. Discard BFs before it
  therefore leave no trace, and their step and bucket are never observable.
* ``U`` of a discard BF is the number of bits it emitted (4, or 0 when capped).

Decoder
-------

* The decoder expects the header that its own timing predicts: command ``110`` at a slot
  start, ``111`` at any other symbol start and enable ``0`` elsewhere. Any other header is
  handled as a reserved command, so the engine is muted from that BF to the next symbol
  start. A discard header mutes it in the same way.
* A symbol start BF without a header (a segment of length 0) is a decoder error.
* On a decoder error in the middle of a BF, the samples decoded before the error cycle
  are output, and the engine outputs zero from that cycle on. ``eng_out_mute`` is asserted
  from that cycle, and the BF counts as muted.
* Muting is per engine. The marker mute flag of a BF at the radio TX is set when any
  engine is muted in it, and the AxCs of the other engines still carry their samples.
* An escape value of 65,535, which no compressor sends, decodes to ``q = -32768`` by the
  usual mapping.

Framing
-------

* The first frame after a reset has sequence number 0. Every window, including discard
  windows, has a frame.
* The deframer checks each sequence number against the last committed frame. The first
  committed frame after a reset is not checked.
* A frame is malformed, counted as a header error and dropped when its EtherType is not
  ``0x88B5``, its BF count is not 2, a reserved bit of byte 5 is set, its BF number is odd
  or beyond 38,399, or a segment length exceeds 2,288. MAC addresses are not checked,
  because the link is point to point.
* A frame with a good header takes its window back before its FCS is checked, so when two
  frames carry the same window the later one is played if its FCS is good, and the window
  is missing if it is not.
* The idle counter of a transmitter is 0 on its first word after reset.

Not modelled
============

The model has no notion of core cycles outside a BF, so BF slips, latency and the
acquisition of the uplink and downlink timing are left to the testbenches, and late frames
are named in the case. The
link parsers take words that are already aligned and deskewed. ``decompress`` matches
windows to BFs by the BF number in their header, as if every frame arrived in time.
