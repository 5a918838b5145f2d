import numpy as np

from fhc import params as p
from fhc.bits import crc8
from fhc.framing import FrameError, frame_length, parse_header
from fhc.timing import bf_flags, bf_numbers

TRAINING_IDLE_WORDS = 256
RADIO_BF_PERIOD = (3125, 8)        # 390.625 words
FH_WINDOW_PERIOD = (3125, 4)       # 781.25 words
RADIO_ALL_ONES = (1 << p.RADIO_WORD_BITS) - 1
FH_ALL_ONES = (1 << p.FH_WORD_BITS) - 1
CONTAINER_BITS = 2 * p.SAMPLE_BITS
PAYLOAD_BITS = p.NUM_AXC * p.SAMPLES_PER_BF * CONTAINER_BITS
SAMPLE_MASK = (1 << p.SAMPLE_BITS) - 1


def idle_word(index, width):
    """Idle word sent at stream position index (the 2-bit counter is index mod 4)."""
    return (1 << width) - 1 if index % 4 == 0 else 0


def _start_words(count, period, lead):
    numerator, denominator = period
    return lead + (np.arange(count) * numerator) // denominator


# RADIO LINK

def marker_word(bf_number, symbol_start, slot_start, mute=False):
    upper = (p.RADIO_SYNC << 24) | (bf_number << 8) | (int(symbol_start) << 7) | (int(slot_start) << 6) \
        | (int(mute) << 5)
    return (upper << 8) | crc8(upper, 36)


def is_marker(word):
    upper = word >> 8
    return upper >> 24 == p.RADIO_SYNC and crc8(upper, 36) == word & 0xFF


def payload_words(samples):
    """(num_bf, 64, 8, 2) samples to (num_bf, 350) payload words as uint64."""
    samples = np.asarray(samples, dtype=np.int64)
    num_bf = samples.shape[0]
    containers = (samples[..., 0] & SAMPLE_MASK) | ((samples[..., 1] & SAMPLE_MASK) << p.SAMPLE_BITS)
    containers = containers.reshape(num_bf, -1)
    bits = (containers[..., np.newaxis] >> np.arange(CONTAINER_BITS)) & 1
    bits = bits.reshape(num_bf, PAYLOAD_BITS)
    padded = np.zeros((num_bf, p.RADIO_PAYLOAD_WORDS * p.RADIO_WORD_BITS), dtype=np.uint64)
    padded[:, :PAYLOAD_BITS] = bits
    weights = np.left_shift(np.uint64(1), np.arange(p.RADIO_WORD_BITS, dtype=np.uint64))
    return (padded.reshape(num_bf, p.RADIO_PAYLOAD_WORDS, p.RADIO_WORD_BITS) * weights).sum(axis=2, dtype=np.uint64)


def payload_samples(words):
    """(num_bf, 350) payload words back to (num_bf, 64, 8, 2) samples."""
    words = np.asarray(words, dtype=np.uint64)
    num_bf = words.shape[0]
    bits = (words[..., np.newaxis] >> np.arange(p.RADIO_WORD_BITS, dtype=np.uint64)) & np.uint64(1)
    bits = bits.reshape(num_bf, -1)[:, :PAYLOAD_BITS].astype(np.int64)
    containers = (bits.reshape(num_bf, -1, CONTAINER_BITS) << np.arange(CONTAINER_BITS)).sum(axis=2)
    i_part = containers & SAMPLE_MASK
    q_part = containers >> p.SAMPLE_BITS
    samples = np.stack([i_part, q_part], axis=-1)
    samples = np.where(samples >= 1 << (p.SAMPLE_BITS - 1), samples - (1 << p.SAMPLE_BITS), samples)
    return samples.reshape(num_bf, p.NUM_AXC, p.SAMPLES_PER_BF, 2)


def radio_bf_words(samples, bf_number, mute=None):
    """Marker and payload words of every BF: (num_bf, 351) uint64. samples is (64, n, 2)."""
    samples = np.asarray(samples)
    num_bf = samples.shape[1] // p.SAMPLES_PER_BF
    bfn = np.asarray(bf_number)
    symbol_start, slot_start = bf_flags(bfn)
    mute = np.zeros(num_bf, dtype=bool) if mute is None else np.asarray(mute)
    per_bf = samples.reshape(p.NUM_AXC, num_bf, p.SAMPLES_PER_BF, 2).transpose(1, 0, 2, 3)
    words = np.zeros((num_bf, 1 + p.RADIO_PAYLOAD_WORDS), dtype=np.uint64)
    words[:, 1:] = payload_words(per_bf)
    words[:, 0] = [marker_word(int(n), s, t, m) for n, s, t, m in zip(bfn, symbol_start, slot_start, mute)]
    return words


def radio_words(iq, first_bfn, mute=None, lead=TRAINING_IDLE_WORDS, tail=64):
    """Radio link word stream with training and idle words, BF k at lead + floor(3125 k / 8)."""
    num_bf = np.asarray(iq).shape[1] // p.SAMPLES_PER_BF
    bf_words = radio_bf_words(iq, bf_numbers(first_bfn, num_bf), mute)
    starts = _start_words(num_bf, RADIO_BF_PERIOD, lead)
    total = (int(starts[-1]) + bf_words.shape[1] if num_bf else lead) + tail
    stream = np.where(np.arange(total) % 4 == 0, np.uint64(RADIO_ALL_ONES), np.uint64(0))
    for start, words in zip(starts, bf_words):
        stream[start:start + len(words)] = words
    return stream


def parse_radio_words(words):
    """Find BFs in a radio word stream. Returns (list of (bfn, symbol, slot, mute, samples), error words)."""
    words = [int(w) for w in words]
    found, errors, i = [], 0, 0
    while i < len(words):
        word = words[i]
        if is_marker(word) and i + p.RADIO_PAYLOAD_WORDS < len(words):
            payload = np.array([words[i + 1:i + 1 + p.RADIO_PAYLOAD_WORDS]], dtype=np.uint64)
            found.append(((word >> 16) & 0xFFFF, bool(word >> 15 & 1), bool(word >> 14 & 1),
                          bool(word >> 13 & 1), payload_samples(payload)[0]))
            i += 1 + p.RADIO_PAYLOAD_WORDS
            continue
        if word != idle_word(i, p.RADIO_WORD_BITS):
            errors += 1
        i += 1
    return found, errors


# FRONTHAUL LINK

START_LENGTH_MASK = (1 << p.FH_START_LENGTH_BITS) - 1


def frame_words(frame):
    data = bytes(frame) + bytes(-len(frame) % 3)
    return [int.from_bytes(data[i:i + 3], "big") for i in range(0, len(data), 3)]


def start_word(count):
    """Start word ahead of a frame of count link words."""
    if not 1 <= count <= START_LENGTH_MASK + 1:
        raise ValueError(f"a frame of {count} words does not fit the start word")
    upper = (p.FH_START_SYNC << p.FH_START_LENGTH_BITS) | (count - 1)
    return (upper << 8) | crc8(upper, 16)


def start_length(word):
    """Frame words announced by a start word, or None when its sync or check bits fail."""
    upper = word >> 8
    if upper >> p.FH_START_LENGTH_BITS != p.FH_START_SYNC or crc8(upper, 16) != word & 0xFF:
        return None
    return (upper & START_LENGTH_MASK) + 1


def fronthaul_words(frames, lead=TRAINING_IDLE_WORDS, tail=16):
    """Fronthaul word stream with frame k at lead + floor(3125 k / 4) and its start word
    just before it. A None frame leaves idles."""
    starts = _start_words(len(frames), FH_WINDOW_PERIOD, lead)
    total = (int(starts[-1]) + (p.FH_WORDS_PER_WINDOW if frames else 0)) + lead * (not frames) + tail
    stream = np.where(np.arange(total) % 4 == 0, np.uint64(FH_ALL_ONES), np.uint64(0))
    end = 0
    for start, frame in zip(starts, frames):
        if frame is None:
            continue
        words = frame_words(frame)
        if start - p.FH_START_WORDS < end + p.FH_MIN_GAP_WORDS:
            raise ValueError(f"frame at word {start} follows the previous frame by less than two idle words")
        stream[start - 1] = start_word(len(words))
        stream[start:start + len(words)] = words
        end = start + len(words)
    return stream


def _bytes_of(words):
    return b"".join(int(w).to_bytes(3, "big") for w in words)


def parse_fronthaul_words(words):
    """Cut frames out of a fronthaul word stream as the RX link half does. Outside a frame,
    all-zero and all-ones words are skipped and any other word must be a start word. The
    words that its length announces are the frame, whatever they hold. A word that fails
    the start check drops the words up to the next two idle words, and counts only after a
    good start word, so a damaged start word counts once. Returns (frames, start errors),
    each frame cut to the length its header gives when the header is good."""
    words = [int(w) for w in words]
    frames, start_errors, synced, i = [], 0, False, 0
    while i < len(words):
        if words[i] in (0, FH_ALL_ONES):
            i += 1
            continue
        count = start_length(words[i])
        if count is None:
            start_errors += synced
            synced = False
            i += 1
            idle_run = 0
            while i < len(words) and idle_run < 2:
                idle_run = idle_run + 1 if words[i] == idle_word(i, p.FH_WORD_BITS) else 0
                i += 1
            continue
        synced = True
        if i + 1 + count > len(words):
            break
        data = _bytes_of(words[i + 1:i + 1 + count])
        try:
            data = data[:frame_length(parse_header(data)[3])]
        except FrameError:
            pass
        frames.append(data)
        i += 1 + count
    return frames, start_errors
