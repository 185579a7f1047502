"""Register parameters and the variance-code table."""

import math
from dataclasses import dataclass
from decimal import ROUND_HALF_UP, Decimal

import numpy as np

MEAN_BITS = 12
CODE_BITS = 6
CODE_MAX = (1 << CODE_BITS) - 1
COMPONENTS = 3
FIELDS = 3
MEAN, VARIANCE, WEIGHT = 0, 1, 2
FIELD_BITS = (MEAN_BITS, CODE_BITS, CODE_BITS)
RECORD_BITS = COMPONENTS * sum(FIELD_BITS)


def _sigma_table():
    # Round half away from zero on the exact decimal form of the double, not on a float sum.
    table = [Decimal(8 * 2 ** (code / 9)).quantize(Decimal(1), rounding=ROUND_HALF_UP)
             for code in range(1 << CODE_BITS)]
    return np.array([int(value) for value in table], dtype=np.int64)


SIGMA = _sigma_table()
SIGMA.setflags(write=False)


def _graded_bounds():
    # The recursive form s'^2 = s^2 + alpha (d^2 - s^2), with alpha = 1 - 2^(-2/9), rounded to the
    # nearest code moves k codes up once d / s passes sqrt(1 + (2^((2k - 1) / 9) - 1) / alpha), and
    # one code down below sqrt(1 - (1 - 2^(-1/9)) / alpha). The ratios are kept in sixteenths.
    alpha = 1 - 2 ** (-2 / 9)
    up = tuple(round(16 * math.sqrt(1 + (2 ** ((2 * k - 1) / 9) - 1) / alpha)) for k in range(1, 7))
    down = round(16 * math.sqrt(1 - (1 - 2 ** (-1 / 9)) / alpha))
    return up, down


# The step stops at six codes, which covers d up to 3.5 s (K2 at its reset value).
GRADED_UP, GRADED_DOWN = _graded_bounds()


@dataclass(frozen=True)
class Params:
    k1: int = 20
    k2: int = 28
    kbf: int = 24
    vinit: int = 39
    winit: int = 1
    q: tuple = (8, 12, 17)
    a: int = 26
    f: int = 77
    graded_variance: bool = True
