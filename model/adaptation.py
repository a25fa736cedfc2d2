from predistorter import TAPS, gain_word, idx, pd_sample, sat16, word_gain

CAP_SAMPLES = 1024
PASS_FIRST = 3
PASS_LAST = 1022
SEARCH_FIRST = 3
SEARCH_LENGTH = 64
LAGS = (0, -1, 1)             # candidates in the order of the search
ERROR_LIMIT = 2 ** 32 - 1


# LAG SEARCH

def mag(sample):
    """Eight-bit magnitude estimate, max + min/2 of |I| and |Q|, over 256."""
    first = abs(int(sample[0]))
    second = abs(int(sample[1]))
    return (max(first, second) + (min(first, second) >> 1)) >> 8


def correlation(z, y, lag):
    """C(lag) and E(lag) over k = 3..66."""
    total = 0
    energy = 0
    for k in range(SEARCH_FIRST, SEARCH_FIRST + SEARCH_LENGTH):
        feedback = mag(y[k + lag])
        total += mag(z[k]) * feedback
        energy += feedback * feedback
    return total, energy


def better(candidate, best):
    """True if C^2/E of candidate is strictly above that of best; E = 0 is a ratio of 0."""
    c_new, e_new = candidate
    c_old, e_old = best
    if e_new == 0:
        return False
    if e_old == 0:
        return c_new != 0
    return c_new * c_new * e_old > c_old * c_old * e_new


def lag_search(z, y):
    """Lag in {-1, 0, +1} that maximises the normalised correlation."""
    sums = {lag: correlation(z, y, lag) for lag in LAGS}
    chosen = LAGS[0]
    for lag in LAGS[1:]:
        if better(sums[lag], sums[chosen]):
            chosen = lag
    return chosen


# REFRESH

def refresh(active):
    """Shadow copies after a refresh: every entry of the three active tables."""
    return [list(table) for table in active]


# PASS

def delta(product, mu_shift):
    """(p + 2^(15+mu)) >> (16+mu), arithmetic."""
    return (int(product) + (1 << (15 + mu_shift))) >> (16 + mu_shift)


def adaptation_pass(z, y, active, shadow, mu_shift, lag=None):
    """One pass over samples 3..1022.

    z and y are 1024 (i, q) pairs, active and shadow three tables of 256 words each
    (word = {gain_i, gain_q}).  Returns (lag, new shadow tables, pass_error).
    """
    if lag is None:
        lag = lag_search(z, y)
    tables = [list(table) for table in shadow]
    error_energy = 0
    for n in range(PASS_FIRST, PASS_LAST + 1):
        inputs = [(int(y[n - m + lag][0]), int(y[n - m + lag][1])) for m in range(TAPS)]
        indices = [idx(a_i, a_q) for a_i, a_q in inputs]

        estimate_i, estimate_q = pd_sample(inputs, active)

        error_i = sat16(int(z[n][0]) - estimate_i)
        error_q = sat16(int(z[n][1]) - estimate_q)
        error_energy += (error_i * error_i + error_q * error_q) >> 16

        for m in range(TAPS):
            a_i, a_q = inputs[m]
            product_i = a_i * error_i + a_q * error_q
            product_q = a_i * error_q - a_q * error_i
            old_i, old_q = word_gain(tables[m][indices[m]])
            new_i = sat16(old_i + delta(product_i, mu_shift))
            new_q = sat16(old_q + delta(product_q, mu_shift))
            tables[m][indices[m]] = gain_word(new_i, new_q)

    return lag, tables, min(ERROR_LIMIT, error_energy)


def adaptation(z, y, active, shadow, mu_shift):
    """Lag search followed by the pass."""
    return adaptation_pass(z, y, active, shadow, mu_shift, lag_search(z, y))
