#!/usr/bin/env python3
"""Checks that every placement of every band plan has a history read schedule in one block."""

import argparse
import collections
import functools
import itertools
import random
import sys
import time

from xformgen import CHANNELS, K_MAX, MAX_SUBBANDS, partitions

CYCLES = 16
LANES = 2

# lane profile of one cycle as seen by its neighbours: the lane used and whether it reads
# an edge; a cycle with both lanes used is closed
OPEN_PROFILES = ((1, 0), (1, 1), (2, 0), (2, 1))
CLOSED = 0

# sub-band classes: the lane pattern of a sub-band depends only on these
CLASSES = ("even", "odd", "first", "last")


def lane(c):
    return 0 if c == 0 or (c % 2 == 1 and c != CHANNELS - 1) else 1


def class_of(c0, k):
    if c0 == 0:
        return "first"
    if c0 + k == CHANNELS:
        return "last"
    return "even" if c0 % 2 == 0 else "odd"


def class_start(cls, k):
    return {"first": 0, "last": CHANNELS - k, "even": 2, "odd": 1}[cls]


class Rules:
    def __init__(self, edges=1, cycles=CYCLES, pairs="near", order="plan", share=True, plant=None):
        self.plant = plant
        self.edges = edges
        self.cycles = cycles
        self.pairs = pairs
        self.order = order
        self.share = share

    def describe(self):
        return (f"{self.cycles} cycles, {self.edges} edge run(s) per cycle, fold pairs {self.pairs}, "
                f"order {self.order}, boundary cycle {'shared' if self.share else 'not shared'}")


def fold_partners(k, rules):
    """Partner index of each input of a k-channel sub-band, or None."""
    partner = [None] * k
    if k == 16:
        pairs = [(i, i + 8) for i in range(8)]
    elif k == 2:
        pairs = [] if rules.pairs == "plan" else [(0, 1)]
    else:
        pairs = [(f, k - f) for f in range(1, (k - 1) // 2 + 1)]
    if rules.pairs == "none":
        pairs = []
    for a, b in pairs:
        partner[a], partner[b] = b, a
    return partner


def reads(c0, k, rules):
    """(channel, lane, edge, partner) of every input of a sub-band."""
    partner = fold_partners(k, rules)
    return [(c0 + i, lane(c0 + i), i in (0, k - 1), partner[i]) for i in range(k)]


# one sub-band alone

def cycle_choices(items, placed, forced, rules):
    """Sets of inputs that one cycle can read: at most one per lane, every forced one, at most
    `rules.edges` edges, and every pair read as the pair rule allows."""
    by_lane = [[None], [None]]
    for i, (_, ln, _, _) in enumerate(items):
        if not placed >> i & 1:
            by_lane[ln].append(i)
    for a, b in itertools.product(*by_lane):
        chosen = [i for i in (a, b) if i is not None]
        if not chosen:
            continue
        mask = sum(1 << i for i in chosen)
        if forced & ~mask:
            continue
        if sum(items[i][2] for i in chosen) > rules.edges:
            continue
        next_forced = 0
        legal = True
        for i in chosen:
            j = items[i][3]
            if j is None or placed >> j & 1 or mask >> j & 1:
                continue
            # partner left for the next cycle
            if rules.pairs == "plan" and items[j][1] != items[i][1]:
                legal = False
            next_forced |= 1 << j
        if legal:
            yield mask, next_forced, profile([items[i] for i in chosen])


def profile(chosen):
    if len(chosen) == LANES:
        return CLOSED
    return (1 << chosen[0][1], int(chosen[0][2]))


@functools.lru_cache(maxsize=None)
def subband_table(k, cls, rules_key):
    """Shortest run of a sub-band for each pair of first and last cycle profiles, as a tuple of
    (first, last, length). Every input is read once, cycle after cycle with no empty cycle."""
    rules = Rules(*rules_key)
    items = reads(class_start(cls, k), k, rules)
    full = (1 << k) - 1
    best = {}
    layer = {}
    for mask, forced, first in cycle_choices(items, 0, 0, rules):
        layer[(mask, forced, first, first)] = True
    length = 1
    while layer:
        following = {}
        for (placed, forced, first, last) in layer:
            if placed == full:
                if forced == 0 and (first, last) not in best:
                    best[(first, last)] = length
                continue
            for mask, next_forced, prof in cycle_choices(items, placed, forced, rules):
                following[(placed | mask, next_forced, first, prof)] = True
        layer = following
        length += 1
    return tuple((first, last, length) for (first, last), length in sorted(best.items(), key=str))


# the blocks of a band

def compatible(previous, first, rules):
    if previous == CLOSED or first == CLOSED:
        return False
    edges = previous[1] + first[1]
    if rules.plant == "edge-count":
        edges = min(edges, 1)
    return previous[0] & first[0] == 0 and edges <= rules.edges


def reduce_state(t, profiles):
    """Profiles at the same last cycle t; an open lane with no edge covers the same lane with one."""
    profiles = set(profiles)
    for ln in (1, 2):
        if (ln, 0) in profiles:
            profiles.discard((ln, 1))
    if profiles - {CLOSED}:
        profiles.discard(CLOSED)
    return (t, frozenset(profiles))


def union(a, b):
    if a is None:
        return b
    if b is None:
        return a
    if a[0] != b[0]:
        return a if a[0] < b[0] else b
    return reduce_state(a[0], a[1] | b[1])


START = (-1, frozenset([CLOSED]))


@functools.lru_cache(maxsize=None)
def step(state, k, cls, rules_key):
    """State after one more sub-band: the earliest last cycle and its profiles."""
    rules = Rules(*rules_key)
    t, profiles = state
    result = None
    for first, last, length in subband_table(k, cls, rules_key):
        result = union(result, reduce_state(t + length, [last]))
        if rules.share and any(compatible(p, first, rules) for p in profiles):
            result = union(result, reduce_state(t + length - 1, [last if length > 1 else CLOSED]))
    return result


@functools.lru_cache(maxsize=None)
def run_group(state, items, rules_key):
    """State after a group of sub-bands read in any order among themselves. `items` is a sorted
    tuple of (k, class)."""
    if not items:
        return state
    result = None
    for index, item in enumerate(items):
        if index and items[index - 1] == item:
            continue
        rest = items[:index] + items[index + 1:]
        result = union(result, run_group(step(state, item[0], item[1], rules_key), rest, rules_key))
    return result


def groups(subbands, rules):
    """The order rule: the groups of sub-bands that are read one after another, each in any
    order among itself."""
    items = sorted(subbands, reverse=True)
    if rules.order == "free":
        return [tuple(sorted(items))]
    wide = [s for s in items if s[0] >= 3]
    small = tuple(sorted(s for s in items if s[0] < 3))
    ordered = [tuple(sorted(g)) for _, g in itertools.groupby(wide, key=lambda s: s[0])]
    if rules.order == "small-anywhere":
        return ordered, small
    return ordered + ([small] if small else [])


def cycles_needed(subbands, rules):
    """Fewest cycles of any schedule of the sub-bands, given as (k, class)."""
    rules_key = key_of(rules)
    arranged = groups(subbands, rules)
    if rules.order == "small-anywhere":
        return small_anywhere(arranged[0], arranged[1], rules_key)
    state = START
    for group in arranged:
        state = run_group(state, group, rules_key)
    return state[0] + 1


def small_anywhere(ordered, small, rules_key):
    """Wide sub-bands in their groups, with the one- and two-channel ones between any two."""
    @functools.lru_cache(maxsize=None)
    def best(state, index, left):
        options = []
        if index == len(ordered) and not left:
            return state[0] + 1
        if index < len(ordered):
            options.append(best(run_group(state, ordered[index], rules_key), index + 1, left))
        for i, item in enumerate(left):
            if i and left[i - 1] == item:
                continue
            options.append(best(step(state, item[0], item[1], rules_key), index, left[:i] + left[i + 1:]))
        return min(options)
    return best(START, 0, small)


def key_of(rules):
    return (rules.edges, rules.cycles, rules.pairs, rules.order, rules.share, rules.plant)


# placements

def min_gaps(parity, crossings_up, crossings_down, loops_even, loops_odd):
    """Fewest one-channel gaps for a walk over start parities that begins at `parity`."""
    if parity == 1:
        crossings_up, crossings_down = crossings_down, crossings_up
        loops_even, loops_odd = loops_odd, loops_even
    if crossings_up > crossings_down:
        return max(0, crossings_up - 1 - crossings_down)
    if crossings_up == crossings_down:
        return 1 if crossings_up == 0 and loops_odd else 0
    return crossings_down - crossings_up


def realizable(subbands):
    """Whether some placement in the band has exactly these (k, class) sub-bands."""
    first = [k for k, cls in subbands if cls == "first"]
    last = [k for k, cls in subbands if cls == "last"]
    if len(first) > 1 or len(last) > 1:
        return False
    middle = [(k, cls) for k, cls in subbands if cls in ("even", "odd")]
    start = first[0] if first else 1
    end = CHANNELS - last[0] if last else CHANNELS - 1
    counts = collections.Counter((cls == "odd", k % 2) for k, cls in middle)
    gaps = min_gaps(start % 2, counts[(False, 1)], counts[(True, 1)], counts[(False, 0)], counts[(True, 0)])
    return start + sum(k for k, _ in middle) + gaps <= end


def classes_of(partition):
    """Every multiset of sub-band classes that a placement of the partition can have."""
    seen = set()
    size = len(partition)
    for assignment in itertools.product(CLASSES, repeat=size):
        subbands = tuple(sorted(zip(partition, assignment)))
        if subbands in seen:
            continue
        seen.add(subbands)
        if realizable(subbands):
            yield subbands


def placements(partition):
    """Every placement of the sub-bands of a partition in the band, as sorted (c0, k)."""
    widths = sorted(set(partition))
    def rec(position, left):
        if not any(left.values()):
            yield []
            return
        for c0 in range(position, CHANNELS):
            for k in widths:
                if left[k] and c0 + k <= CHANNELS:
                    left[k] -= 1
                    for rest in rec(c0 + k, left):
                        yield [(c0, k)] + rest
                    left[k] += 1
    yield from rec(0, collections.Counter(partition))


# every class of every partition, counted through the groups in reading order

def compositions(k, count_left, sum_left, first_free, last_free):
    """Ways to add a group of sub-bands of width k: (items, count, first used, last used)."""
    for n in range(0, min(count_left, sum_left // k) + 1):
        for first in range(0, 2 if first_free else 1):
            for last in range(0, 2 if last_free else 1):
                if first + last > n:
                    continue
                for odd in range(0, n - first - last + 1):
                    even = n - first - last - odd
                    items = (("even",) * even + ("odd",) * odd + ("first",) * first + ("last",) * last)
                    yield tuple(sorted((k, cls) for cls in items)), n, first, last


def add_resources(resources, items):
    total, count, first, last, up, down, loops_even, loops_odd = resources
    for k, cls in items:
        total += k
        count += 1
        if cls == "first":
            first = k
        elif cls == "last":
            last = k
        elif cls == "even":
            if k % 2:
                up += 1
            else:
                loops_even += 1
        else:
            if k % 2:
                down += 1
            else:
                loops_odd += 1
    return (total, count, first, last, up, down, loops_even, loops_odd)


def fits(resources):
    total, count, first, last, up, down, loops_even, loops_odd = resources
    start = first if first else 1
    end = CHANNELS - last if last else CHANNELS - 1
    middle = total - first - last
    return start + middle + min_gaps(start % 2, up, down, loops_even, loops_odd) <= end


def count_classes(rules):
    """Number of realizable classes and one example for each fewest number of cycles and number
    of channels used."""
    rules_key = key_of(rules)
    layer = {(START, (0, 0, 0, 0, 0, 0, 0, 0)): [1, ()]}
    for k in range(K_MAX, 2, -1):
        following = {}
        for (state, resources), (number, example) in layer.items():
            total, count, first, last = resources[:4]
            for items, n, _, _ in compositions(k, MAX_SUBBANDS - count, CHANNELS - total, not first, not last):
                new_state = run_group(state, items, rules_key) if items else state
                entry = following.setdefault((new_state, add_resources(resources, items)), [0, example + items])
                entry[0] += number
        layer = following
    result = {}
    for (state, resources), (number, example) in layer.items():
        total, count, first, last = resources[:4]
        for ones in compositions(1, MAX_SUBBANDS - count, CHANNELS - total, not first, not last):
            used = add_resources(resources, ones[0])
            for twos in compositions(2, MAX_SUBBANDS - used[1], CHANNELS - used[0], not used[2], not used[3]):
                final = add_resources(used, twos[0])
                if final[1] == 0 or not fits(final):
                    continue
                small = tuple(sorted(ones[0] + twos[0]))
                entry = result.setdefault((run_group(state, small, rules_key)[0] + 1, final[0]),
                                          [0, example + small])
                entry[0] += number
    return result


# direct search on one placement, independent of the tables above

def order_candidates(subbands, done, rules):
    """Sub-bands that may be started next under the order rule."""
    left = [i for i in range(len(subbands)) if i not in done]
    if rules.order == "free":
        return left
    wide = [i for i in left if subbands[i][1] >= 3]
    small = [i for i in left if subbands[i][1] < 3]
    if rules.order == "small-anywhere":
        widest = max((subbands[i][1] for i in wide), default=None)
        return [i for i in wide if subbands[i][1] == widest] + small
    if wide:
        widest = max(subbands[i][1] for i in wide)
        return [i for i in wide if subbands[i][1] == widest]
    return small


def search(placement, rules, overlap=False):
    """Exhaustive search for a schedule of a placement [(c0, k), ...]. Returns the schedule as a
    list of cycles of (lane 0 channel, lane 1 channel), or None. With `overlap`, each lane reads
    the sub-bands in order on its own and at most two sub-bands are open in a cycle; otherwise a
    sub-band's reads fill one run of cycles and only its first and last cycle can be shared."""
    subbands = list(placement)
    inputs = []
    for index, (c0, k) in enumerate(subbands):
        base = len(inputs)
        for channel, ln, edge, partner in reads(c0, k, rules):
            inputs.append((channel, ln, edge, None if partner is None else base + partner, index))
    members = [[j for j, item in enumerate(inputs) if item[4] == i] for i in range(len(subbands))]
    full = (1 << len(inputs)) - 1
    failed = set()

    def complete(i, placed):
        return all(placed >> j & 1 for j in members[i])

    def rec(t, placed, forced, sequence):
        if placed == full:
            return [] if forced == 0 else None
        if t == rules.cycles:
            return None
        left = [sum(1 for j, item in enumerate(inputs) if item[1] == ln and not placed >> j & 1) for ln in (0, 1)]
        edges_left = sum(1 for j, item in enumerate(inputs) if item[2] and not placed >> j & 1)
        if max(left) > rules.cycles - t or edges_left > (rules.cycles - t) * rules.edges:
            return None
        key = (t, placed, forced, sequence)
        if key in failed:
            return None
        candidates = order_candidates(subbands, set(sequence), rules)
        options = []
        for ln in (0, 1):
            choice = [None]
            for j, item in enumerate(inputs):
                if item[1] != ln or placed >> j & 1:
                    continue
                band = item[4]
                if band in sequence or band in candidates:
                    choice.append(j)
            options.append(choice)
        for a, b in itertools.product(*options):
            chosen = [j for j in (a, b) if j is not None]
            mask = sum(1 << j for j in chosen)
            if forced & ~mask:
                continue
            if sum(inputs[j][2] for j in chosen) > rules.edges:
                continue
            new_bands = []
            for j in chosen:
                band = inputs[j][4]
                if band not in sequence and band not in new_bands:
                    new_bands.append(band)
            if len(new_bands) > 1 and rules.order != "free":
                # two new sub-bands in one cycle must both be allowed in either order
                if not all(x in order_candidates(subbands, set(sequence) | {y}, rules) for x in new_bands for y in new_bands if x != y):
                    continue
            new_sequence = sequence + tuple(new_bands)
            new_placed = placed | mask
            legal = True
            next_forced = 0
            for j in chosen:
                partner = inputs[j][3]
                if partner is None or new_placed >> partner & 1:
                    continue
                if rules.pairs == "plan" and inputs[partner][1] != inputs[j][1]:
                    legal = False
                next_forced |= 1 << partner
            if not legal:
                continue
            # the order and together rules
            position = {band: n for n, band in enumerate(new_sequence)}
            for j in chosen:
                band = inputs[j][4]
                n = position[band]
                if overlap:
                    # each lane in order
                    for earlier in new_sequence[:n]:
                        if any(not new_placed >> m & 1 and inputs[m][1] == inputs[j][1] for m in members[earlier]):
                            legal = False
                    # at most two open: every sub-band two places back has ended before this cycle
                    for earlier in new_sequence[:max(0, n - 1)]:
                        if not complete(earlier, placed):
                            legal = False
                else:
                    # every earlier sub-band ends in this cycle at the latest, every later one
                    # has not started before it
                    for earlier in new_sequence[:n]:
                        if not complete(earlier, new_placed):
                            legal = False
                    for later in new_sequence[n + 1:]:
                        if later in sequence and any(placed >> m & 1 for m in members[later]):
                            legal = False
            if not legal:
                continue
            rest = rec(t + 1, new_placed, next_forced, new_sequence)
            if rest is not None:
                return [tuple(inputs[j][0] if j is not None else None for j in (a, b))] + rest
        failed.add(key)
        return None

    return rec(0, 0, 0, ())


def validate(placement, schedule, rules, overlap=False):
    """Independent check of a schedule against the rules; returns a list of faults."""
    faults = []
    bands = {}
    for index, (c0, k) in enumerate(placement):
        for channel, ln, edge, partner in reads(c0, k, rules):
            bands[channel] = (index, ln, edge, None if partner is None else c0 + partner)
    cycle_of = {}
    for t, pair in enumerate(schedule):
        if t >= rules.cycles:
            faults.append(f"cycle {t} beyond {rules.cycles}")
        for ln, channel in enumerate(pair):
            if channel is None:
                continue
            if channel not in bands:
                faults.append(f"channel {channel} is in no sub-band")
            elif lane(channel) != ln:
                faults.append(f"channel {channel} read on lane {ln}")
            if channel in cycle_of:
                faults.append(f"channel {channel} read twice")
            cycle_of[channel] = t
        if sum(bands[c][2] for c in pair if c in bands) > rules.edges:
            faults.append(f"cycle {t} has more than {rules.edges} edges")
    for channel, (index, ln, edge, partner) in bands.items():
        if channel not in cycle_of:
            faults.append(f"channel {channel} not read")
            continue
        if partner is not None and partner in cycle_of:
            gap = abs(cycle_of[channel] - cycle_of[partner])
            if gap > 1 or (rules.pairs == "plan" and gap != (1 if lane(partner) == ln else 0)):
                faults.append(f"pair {channel}, {partner} read {gap} cycles apart")
    if faults:
        return faults

    # order and together
    spans = []
    for index, (c0, k) in enumerate(placement):
        cycles = [cycle_of[c] for c in range(c0, c0 + k)]
        spans.append((min(cycles), max(cycles), index))
    spans.sort()
    widths = [placement[i][1] for _, _, i in spans]
    wide = [k for k in widths if k >= 3]
    if rules.order != "free" and wide != sorted(wide, reverse=True):
        faults.append(f"sub-bands of three or more channels out of order: {widths}")
    if rules.order == "plan" and any(a < 3 <= b for a, b in zip(widths, widths[1:])):
        faults.append(f"a one- or two-channel sub-band before a wider one: {widths}")
    for (s0, e0, i0), (s1, e1, i1) in zip(spans, spans[1:]):
        if not overlap and s1 < e0:
            faults.append(f"sub-bands at {placement[i0][0]} and {placement[i1][0]} overlap")
    if overlap:
        for (s0, e0, _), (s2, _, _) in zip(spans, spans[2:]):
            if s2 <= e0:
                faults.append("three sub-bands open in one cycle")
        for ln in (0, 1):
            sequence = [bands[c][0] for t, pair in enumerate(schedule) for c in [pair[ln]] if c is not None]
            runs = [b for n, b in enumerate(sequence) if n == 0 or sequence[n - 1] != b]
            rank = {i: n for n, (_, _, i) in enumerate(spans)}
            if len(runs) != len(set(runs)) or [rank[b] for b in runs] != sorted(rank[b] for b in runs):
                faults.append(f"lane {ln} leaves a sub-band and comes back, or reads them out of order")
    return faults


# reports

def placement_of(subbands):
    """One placement in the band of a realizable list of (k, class)."""
    first = [k for k, cls in subbands if cls == "first"]
    last = [k for k, cls in subbands if cls == "last"]
    middle = sorted((k, cls) for k, cls in subbands if cls in ("even", "odd"))
    start = first[0] if first else 1
    end = CHANNELS - last[0] if last else CHANNELS - 1

    def rec(position, left):
        if not left:
            return []
        for i, (k, cls) in enumerate(left):
            if i and left[i - 1] == (k, cls):
                continue
            c0 = position + ((cls == "odd") != (position % 2 == 1))
            if c0 + k > end:
                continue
            rest = rec(c0 + k, left[:i] + left[i + 1:])
            if rest is not None:
                return [(c0, k)] + rest
        return None

    placed = rec(start, middle)
    if placed is None:
        raise AssertionError(f"no placement of {subbands}")
    return ([(0, first[0])] if first else []) + placed + ([(end, last[0])] if last else [])


def realizable_by_search(subbands):
    """Whether some placement has exactly these (k, class) sub-bands, by trying every start."""
    @functools.lru_cache(maxsize=None)
    def rec(position, left):
        if not left:
            return True
        for c0 in range(position, CHANNELS):
            for i, (k, cls) in enumerate(left):
                if (not i or left[i - 1] != (k, cls)) and c0 + k <= CHANNELS and class_of(c0, k) == cls:
                    if rec(c0 + k, left[:i] + left[i + 1:]):
                        return True
        return False
    return rec(0, tuple(sorted(subbands)))


def check_classes(seed, samples=1000):
    """The class rule against every placement of up to three sub-bands, and the gap count against
    a search on random lists of classes."""
    faults = []
    found = set()

    def rec(position, left, placed):
        if placed:
            found.add(tuple(sorted((k, class_of(c0, k)) for c0, k in placed)))
        if left:
            for c0 in range(position, CHANNELS):
                for k in range(1, min(K_MAX, CHANNELS - c0) + 1):
                    rec(c0 + k, left - 1, placed + [(c0, k)])
    rec(0, 3, [])
    listed = set()
    for partition in partitions():
        if len(partition) <= 3:
            listed |= set(classes_of(tuple(partition)))
    if found != listed:
        faults.append(f"{len(found)} classes of up to three sub-bands in the band, {len(listed)} listed")
    rng = random.Random(seed)
    every = list(partitions())
    for _ in range(samples):
        partition = rng.choice(every)
        subbands = tuple(sorted((k, rng.choice(CLASSES)) for k in partition))
        if realizable(subbands) != realizable_by_search(subbands):
            faults.append(f"placement rule wrong for {subbands}")
    return len(found), faults


def count_placements():
    """Sets of at most MAX_SUBBANDS disjoint runs of 1 to K_MAX channels in the band."""
    @functools.lru_cache(maxsize=None)
    def rec(position, left):
        if position >= CHANNELS or left == 0:
            return 1
        total = rec(position + 1, left)
        for k in range(1, min(K_MAX, CHANNELS - position) + 1):
            total += rec(position + k, left - 1)
        return total
    return rec(0, MAX_SUBBANDS) - 1


def random_placement(rng, least_channels=1, least_subbands=1):
    while True:
        n = rng.randint(least_subbands, MAX_SUBBANDS)
        widths = [rng.randint(1, K_MAX) for _ in range(n)]
        if not least_channels <= sum(widths) <= CHANNELS:
            continue
        free = CHANNELS - sum(widths)
        cuts = sorted(rng.randint(0, free) for _ in range(n))
        position, placement = 0, []
        for gap, k in zip([cuts[0]] + [b - a for a, b in zip(cuts, cuts[1:])], widths):
            position += gap
            placement.append((position, k))
            position += k
        return placement


def show(placement):
    return " + ".join(f"{k}@{c0}" for c0, k in placement)


def show_schedule(schedule):
    return " ".join(f"{'-' if a is None else a}/{'-' if b is None else b}" for a, b in schedule)


def first_failure(rules):
    """First partition in the generator's order with a placement that has no schedule, and the
    first such placement."""
    for partition in partitions():
        failing = {c for c in classes_of(tuple(partition)) if cycles_needed(c, rules) > rules.cycles}
        if not failing:
            continue
        for placement in placements(partition):
            if tuple(sorted((k, class_of(c0, k)) for c0, k in placement)) in failing:
                return partition, placement
    return None


def cross_check(rules, samples, seed):
    """Tables against the direct search on random placements, and every schedule found against
    the rules."""
    rng = random.Random(seed)
    faults, verdicts = [], collections.Counter()
    for n in range(samples):
        placement = random_placement(rng, *((1, 1), (28, 1), (24, 6))[n % 3])
        subbands = tuple(sorted((k, class_of(c0, k)) for c0, k in placement))
        by_table = cycles_needed(subbands, rules) <= rules.cycles
        schedule = search(placement, rules)
        verdicts[(by_table, schedule is not None)] += 1
        if by_table != (schedule is not None):
            faults.append(f"{show(placement)}: tables say {'a' if by_table else 'no'} schedule, "
                          f"the search {'found one' if schedule else 'found none'}")
        if schedule is not None:
            faults += [f"{show(placement)}: {f}" for f in validate(placement, schedule, rules)]
    return verdicts, faults


def report_counts(rules, label):
    start = time.time()
    result = count_classes(rules)
    by_cycles = collections.Counter()
    for (cycles, total), (number, _) in result.items():
        by_cycles[cycles] += number
    classes = sum(by_cycles.values())
    good = sum(n for c, n in by_cycles.items() if c <= rules.cycles)
    print(f"{label}: {rules.describe()}")
    print(f"  {classes} classes, {good} with a schedule, {classes - good} without "
          f"({time.time() - start:.1f} s)")
    return result, classes, good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", action="store_true",
                        help="also count the relaxed rules and search a sample of failures with each")
    parser.add_argument("--samples", type=int, default=240, help="random placements for the cross-check")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", choices=["edge-count"], help="planted fault in the tables")
    args = parser.parse_args()
    begin = time.time()
    rules = Rules(plant=args.plant)

    print(f"{count_placements()} placements of at most {MAX_SUBBANDS} sub-bands of 1 to {K_MAX} channels "
          f"in {CHANNELS} channels")
    result, classes, good = report_counts(rules, "rules")
    by_cycles = collections.Counter()
    for (cycles, total), (number, _) in result.items():
        by_cycles[cycles] += number
    print("  fewest cycles   classes")
    for cycles in sorted(by_cycles):
        print(f"  {cycles:13d} {by_cycles[cycles]:9d}")
    print("  channels used   classes   without a schedule   fewest cycles, worst")
    for total in range(1, CHANNELS + 1):
        rows = [(c, n) for (c, t), (n, _) in result.items() if t == total]
        if rows:
            print(f"  {total:13d} {sum(n for _, n in rows):9d} "
                  f"{sum(n for c, n in rows if c > rules.cycles):20d} {max(c for c, _ in rows):20d}")
    worst = max(c for c, _ in result)
    examples = sorted(example for (c, _), (_, example) in result.items() if c == worst)
    placement = placement_of(examples[0])
    print(f"  worst: {worst} cycles, for example {show(placement)}")

    failures = []
    if good < classes:
        found = first_failure(rules)
        if found is None:
            failures.append("the count has classes without a schedule, the partitions none")
        else:
            partition, placement = found
            print(f"  first partition with a placement that has no schedule: {' + '.join(map(str, partition))}, "
                  f"first such placement {show(placement)}")
            if search(placement, rules) is not None:
                failures.append(f"the direct search schedules {show(placement)}")
            else:
                print("  the direct search confirms that it has no schedule")

    start = time.time()
    small, faults = check_classes(args.seed)
    print(f"classes checked against all placements of up to three sub-bands ({small} classes) and "
          f"a search on 1,000 random lists ({time.time() - start:.1f} s)")
    failures += faults

    # the tables' examples on either side of the limit, searched directly
    start = time.time()
    border = [placement_of(example) for (c, _), (_, example) in sorted(result.items())
              if c in (rules.cycles, rules.cycles + 1)]
    for placement in border:
        subbands = tuple(sorted((k, class_of(c0, k)) for c0, k in placement))
        by_table = cycles_needed(subbands, rules) <= rules.cycles
        schedule = search(placement, rules)
        if by_table != (schedule is not None):
            failures.append(f"{show(placement)}: tables say {'a' if by_table else 'no'} schedule, "
                            f"the search {'found one' if schedule else 'found none'}")
        if schedule is not None:
            failures += [f"{show(placement)}: {f}" for f in validate(placement, schedule, rules)]
    print(f"cross-check on {len(border)} examples of {rules.cycles} and {rules.cycles + 1} cycles: "
          f"{len(failures)} disagree ({time.time() - start:.1f} s)")

    verdicts, faults = cross_check(rules, args.samples, args.seed)
    print(f"cross-check on {args.samples} random placements: "
          f"{verdicts[(True, True)]} with a schedule, {verdicts[(False, False)]} without, "
          f"{verdicts[(True, False)] + verdicts[(False, True)]} disagree")
    failures += faults

    if args.full:
        full_report(rules, args.seed)

    print(f"run time {time.time() - begin:.0f} s")
    if failures:
        for line in failures:
            print(f"schedgen: {line}", file=sys.stderr)
        print("schedgen: cross-check failed", file=sys.stderr)
        sys.exit(2)
    if good < classes:
        print(f"schedgen: {classes - good} of {classes} classes have no schedule", file=sys.stderr)
        sys.exit(1)


def full_report(rules, seed):
    """Counts under relaxed rules, and a sample of failures searched with other readings."""
    for label, relaxed in (("two edge runs per cycle", Rules(edges=2)),
                           ("fold pairs as the plan words them", Rules(pairs="plan")),
                           ("no shared boundary cycle", Rules(share=False))):
        report_counts(relaxed, label)

    rng = random.Random(seed + 1)
    sample = []
    while len(sample) < 60:
        placement = random_placement(rng, 24)
        subbands = tuple(sorted((k, class_of(c0, k)) for c0, k in placement))
        if cycles_needed(subbands, rules) > rules.cycles:
            sample.append(placement)
    readings = (("per-lane order", Rules(), True),
                ("small sub-bands anywhere", Rules(order="small-anywhere"), False),
                ("any order", Rules(order="free"), False),
                ("per-lane order, small sub-bands anywhere", Rules(order="small-anywhere"), True),
                ("per-lane order, two edge runs per cycle", Rules(edges=2), True))
    print(f"{len(sample)} random placements of 24 or more channels without a schedule, searched again")
    for label, relaxed, overlap in readings:
        start = time.time()
        fixed, faults = 0, []
        for placement in sample:
            schedule = search(placement, relaxed, overlap)
            if schedule is not None:
                fixed += 1
                faults += validate(placement, schedule, relaxed, overlap)
        print(f"  {label}: {fixed} scheduled, {len(faults)} faults ({time.time() - start:.1f} s)")
        left = [p for p in sample if search(p, relaxed, overlap) is None]
        if left:
            print(f"    still none, for example {show(left[0])}")


if __name__ == "__main__":
    main()
