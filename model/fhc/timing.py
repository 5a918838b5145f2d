import numpy as np

from fhc import params as p

SYMBOL_OFFSETS = tuple(int(v) for v in np.concatenate([[0], np.cumsum(p.SYMBOL_BF)[:-1]]))


def bf_numbers(first_bfn, num_bf):
    return (first_bfn + np.arange(num_bf)) % p.BF_PER_RADIO_FRAME


def bf_flags(bfn):
    """Symbol start and slot start of each BF number."""
    offset = np.asarray(bfn) % p.BF_PER_SLOT
    symbol = np.isin(offset, SYMBOL_OFFSETS)
    return symbol, offset == 0

