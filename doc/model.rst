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
``fhc.engine``         reference engines, one sample at a time, writing real bits
``fhc.fast``           the same engines for 8 engines x 16 components in lockstep
``fhc.ratecontrol``    rate controller
``fhc.framing``        frame assembly and the deframer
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

============================================================  ==================================
Call                                                          Result
============================================================  ==================================
``fhc.uplink.compress(iq, first_bfn, ratio, offsets=None)``   ``recon``, ``smoothing_overflow``,
                                                              ``bits_per_bf``, ``steps``,
                                                              ``frames``, ``segments``
``fhc.downlink.decompress(frames, first_bfn, num_bf,          ``samples``, ``mute``,
lost=set())``                                                 ``engine_mute``, counters
``fhc.links.radio_words(iq, first_bfn)``                      44-bit radio link words
``fhc.links.parse_radio_words(words)``                        BF numbers, flags and samples
``fhc.links.fronthaul_words(frames)``                         24-bit fronthaul link words
``fhc.links.parse_fronthaul_words(words)``                    frames
============================================================  ==================================

``iq`` is int16 of shape (64, n, 2) with I and Q last, and ``n`` is a multiple of 8. The
first BF is ``first_bfn``, which must be even. ``ratio`` is 2 or 4, or an array with one
value per BF that the controllers sample at every symbol start. ``offsets`` holds the 64
AxC step offsets (-4 to 3).

Vector files
============

``model/make_vectors.py --case <json> --out <dir>`` writes the files below for the RTL
testbenches. Every file is plain text with one record per line. Fields are lowercase
hexadecimal without prefix, separated by one space, with the fixed number of digits given
in each table, so ``$fscanf(fd, "%h %h ...")`` reads them in Icarus and Verilator. There
are no comment or header lines. Samples are 15-bit two's complement in four digits
(``0000`` to ``7fff``).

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
to FCS inclusive), then every byte (2 digits each). Sequence numbers start at 0 with the
first frame of the case.

``ul_overflow.txt`` has one line with the smoothing overflow count of each engine (8
digits each) at the end of the case.

``fh_words.txt`` has one fronthaul link word per line (6 digits), as the uplink TX sends
it. The stream starts with 256 idle words, and frame ``k`` starts at word
``256 + floor(3125 k / 4)``, which is the nominal link time of one window (781.25 words).
Word ``i`` of the file has idle counter ``i mod 4``. The launch time in the chip depends on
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
the uplink frames on the same schedule, except that a lost frame of the case is replaced
by idle words, and a corrupted frame has the last FCS byte inverted.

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
digits each): frames committed, FCS errors, header errors, sequence gaps and missing
windows.
