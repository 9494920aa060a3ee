import math

import numpy

# The rank-sum test is exact: its null distribution is that of every split of the pooled slacks
# into the two builds, counted with mid-ranks, so ties need no correction and no normal
# approximation enters the test itself.


class RankTestError(Exception):
    pass


def check_sample(values, name):
    if not isinstance(values, (list, tuple)) or not values:
        raise RankTestError(f'{name}: no slacks')
    for value in values:
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise RankTestError(f'{name}: slack {value!r} is not a finite number')


def doubled_ranks(values):
    """Twice the mid-rank of each value in ascending order, as integers."""
    order = sorted(range(len(values)), key=lambda index: values[index])
    ranks = [0] * len(values)
    start = 0
    while start < len(order):
        stop = start
        while stop + 1 < len(order) and values[order[stop + 1]] == values[order[start]]:
            stop += 1
        for position in range(start, stop + 1):
            ranks[order[position]] = start + stop + 2
        start = stop + 1
    return ranks


def split_counts(ranks, size):
    """Number of subsets of the given size for every sum of their ranks."""
    counts = [dict() for _ in range(size + 1)]
    counts[0][0] = 1
    for rank in ranks:
        for taken in range(size, 0, -1):
            for total, ways in counts[taken - 1].items():
                counts[taken][total + rank] = counts[taken].get(total + rank, 0) + ways
    return counts[size]


def lower_p(with_trace, without_trace):
    """One-sided p of the Wilcoxon rank-sum test against less slack with the trace unit, and the
    rank sum of the build with it."""
    check_sample(with_trace, 'with the trace unit')
    check_sample(without_trace, 'without the trace unit')
    ranks = doubled_ranks(list(with_trace) + list(without_trace))
    observed = sum(ranks[:len(with_trace)])
    counts = split_counts(ranks, len(with_trace))
    below = sum(ways for total, ways in counts.items() if total <= observed)
    return below / math.comb(len(ranks), len(with_trace)), observed / 2


def least_p(size, other):
    return 1 / math.comb(size + other, size)


def holm(p_values, alpha):
    """Holm's step-down levels and verdicts over every clock: the k-th smallest p is held against
    alpha / (K - k + 1), and the first that fails stops every rejection after it."""
    if not p_values:
        raise RankTestError('no clocks to test')
    order = sorted(p_values, key=lambda clock: (p_values[clock], clock))
    results, rejecting = {}, True
    for position, clock in enumerate(order):
        level = alpha / (len(order) - position)
        rejecting = rejecting and p_values[clock] <= level
        results[clock] = (level, rejecting)
    return results


def shift_estimate(with_trace, without_trace):
    """Hodges-Lehmann estimate of the change of least slack with the trace unit."""
    return float(numpy.median(numpy.subtract.outer(numpy.asarray(with_trace, float),
                                                   numpy.asarray(without_trace, float))))


def pooled_spread(with_trace, without_trace):
    """Standard deviation of the seeds about each build's own mean, pooled over both builds."""
    with_trace = numpy.asarray(with_trace, float)
    without_trace = numpy.asarray(without_trace, float)
    freedom = len(with_trace) + len(without_trace) - 2
    if freedom < 1:
        raise RankTestError('too few seeds for a spread')
    squares = ((with_trace - with_trace.mean()) ** 2).sum() + ((without_trace - without_trace.mean()) ** 2).sum()
    return math.sqrt(squares / freedom)


# DETECTABLE LOSS
# Power is taken for normal seed noise of unit spread and a shift of every slack of the build with
# the trace unit, so the loss found scales with each clock's spread. Common random numbers keep
# the power monotone in the shift, so bisection finds it.
def critical_sum(size, other, level):
    counts = split_counts([2 * rank for rank in range(1, size + other + 1)], size)
    total, critical = 0, None
    for doubled in sorted(counts):
        total += counts[doubled]
        if total / math.comb(size + other, size) > level:
            break
        critical = doubled // 2
    return critical


def power(size, other, level, shift, trials=20000, seed=1):
    critical = critical_sum(size, other, level)
    if critical is None:
        return 0.0
    generator = numpy.random.default_rng(seed)
    with_trace = generator.standard_normal((trials, size)) - shift
    without_trace = generator.standard_normal((trials, other))
    pooled = numpy.concatenate([with_trace, without_trace], axis=1)
    ranks = pooled.argsort(axis=1).argsort(axis=1)[:, :size] + 1
    return float((ranks.sum(axis=1) <= critical).mean())


def detectable_shift(size, other, level, wanted=0.8, trials=20000):
    """Least shift, in units of the seed spread, that the test at the given level finds with the
    wanted power."""
    if critical_sum(size, other, level) is None:
        return math.inf
    low, high = 0.0, 1.0
    while power(size, other, level, high, trials) < wanted:
        low, high = high, 2 * high
        if high > 64:
            return math.inf
    while high - low > 0.005:
        middle = (low + high) / 2
        if power(size, other, level, middle, trials) >= wanted:
            high = middle
        else:
            low = middle
    return high
