#!/usr/bin/env python3
"""Beat table of the folded sub-band transform engine, written from the model's transform tables."""
import argparse
import itertools
import random
import re
import sys

ZERO, PLUS, MINUS, PLUS_J, MINUS_J = range(5)
UNIT = {PLUS: (1, 0), MINUS: (-1, 0), PLUS_J: (0, 1), MINUS_J: (0, -1)}
CODE = {value: code for code, value in UNIT.items()}

K_FIRST, K_LAST = 3, 16
SLOTS = 4
POSITIONS = 8
U_OUTPUTS = 9
V_OUTPUTS = 8                 # V[0] is never written
U_SOURCES = (0, 1, 2)         # slots that feed U
V_SOURCES = (2, 3)            # slots that feed V
SECONDARY = {1: 0, 2: 3}      # k = 16: a primary slot and the slot of its imaginary constant

# pipeline of xfs_engine.sv, counted from the beat cycle to set.valid, and from the beat cycle to
# the cycle in which the leaves read the folded inputs
ENGINE_LATENCY = 13
FOLD_READ = 2

# channel values, rows, products and outputs, each part
VALUE_BITS = 16

# chain widths of xfs_engine.sv
LEAF_BITS = VALUE_BITS + 1
PAIR_BITS = VALUE_BITS + 2
HALF_BITS = VALUE_BITS + 3
TREE_BITS = VALUE_BITS + 4
PRODUCT_BITS = VALUE_BITS + 18
Q_BITS = VALUE_BITS + 1
TERM1_BITS = VALUE_BITS + 2
TERM2_BITS = VALUE_BITS + 3
SUM_BITS = VALUE_BITS + 4

VALUE_MAX = (1 << (VALUE_BITS - 1)) - 1
VALUE_MIN = -(1 << (VALUE_BITS - 1))
CONSTANT_MAX = (1 << 17) - 1
UNIT_CONSTANT = -(1 << 17)


def fail(message):
    sys.exit('xfs_tables: ' + message)


# complex units and exact arithmetic

def code_mul(a, b):
    if a == ZERO or b == ZERO:
        return ZERO
    (ar, ai), (br, bi) = UNIT[a], UNIT[b]
    return CODE[(ar * br - ai * bi, ar * bi + ai * br)]


def apply_code(code, value):
    if code == ZERO:
        return (0, 0)
    ur, ui = UNIT[code]
    return (ur * value[0] - ui * value[1], ur * value[1] + ui * value[0])


def sat_value(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def rnde(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# model tables

def read_tables(path):
    text = open(path).read()

    def array(name):
        match = re.search(r'\b%s\[[^\]]*\] = \{([^}]*)\}' % name, text)
        if not match:
            fail('no table %s in %s' % (name, path))
        return [int(x) for x in match.group(1).replace('\n', ' ').split(',') if x.strip()]

    names = ['M', 'SA', 'SC', 'A_OFFSET', 'A', 'C_OFFSET', 'C', 'D_OFFSET', 'D_KIND', 'D_TRIVIAL', 'D_RE', 'D_IM']
    return {name: array(name) for name in names}


class Size:
    def __init__(self, t, k):
        self.k = k
        self.m = t['M'][k]
        m = self.m
        self.a = [[t['A'][t['A_OFFSET'][k] + i * k + c] for c in range(k)] for i in range(m)]
        self.c = [[t['C'][t['C_OFFSET'][k] + r * m + i] for i in range(m)] for r in range(k)]
        self.d = []
        for i in range(m):
            j = t['D_OFFSET'][k] + i
            self.d.append((t['D_KIND'][j], t['D_TRIVIAL'][j], t['D_RE'][j], t['D_IM'][j]))


# the model's matrix formula, as in model/src/stages.cpp
def model_transform(size, w):
    p = []
    for i in range(size.m):
        re_sum = im_sum = 0
        for c in range(size.k):
            re_part, im_part = apply_code(size.a[i][c], w[c])
            re_sum += re_part
            im_sum += im_part
        a = (sat_value(re_sum), sat_value(im_sum))
        kind, trivial, d_re, d_im = size.d[i]
        if trivial:
            if (d_re, d_im) == (1, 0):
                p.append(a)
            elif (d_re, d_im) == (-1, 0):
                p.append((sat_value(-a[0]), sat_value(-a[1])))
            elif (d_re, d_im) == (0, 1):
                p.append((sat_value(-a[1]), a[0]))
            else:
                p.append((a[1], sat_value(-a[0])))
        else:
            re_product = a[0] * d_re - a[1] * d_im
            im_product = a[0] * d_im + a[1] * d_re
            p.append((sat_value(rnde(re_product, 17)), sat_value(rnde(im_product, 17))))
    v = []
    for r in range(size.k):
        re_sum = im_sum = 0
        for i in range(size.m):
            re_part, im_part = apply_code(size.c[r][i], p[i])
            re_sum += re_part
            im_sum += im_part
        v.append((sat_value(re_sum), sat_value(im_sum)))
    return v


# facts the engine relies on

def mirror(code):
    return code_mul(code, MINUS)


def row_symmetry(size, i):
    k, row = size.k, size.a[i]
    if all(row[c] == row[(k - c) % k] for c in range(k)):
        return 'symmetric'
    if row[0] == ZERO and all(row[c] == mirror(row[k - c]) for c in range(1, k)):
        return 'antisymmetric'
    return None


def column_symmetry(size, i):
    k, column = size.k, [size.c[r][i] for r in range(size.k)]
    symmetric = all(column[r] == column[k - r] for r in range(1, k))
    antisymmetric = column[0] == ZERO and all(column[r] == mirror(column[k - r]) for r in range(1, k))
    return symmetric, antisymmetric


# For k = 16 the fold forms S[f] = x[f] + x[f+8] and D[f] = x[f] - x[f+8], and D[4..7] is stored
# with its parts crossed. A row on x[b], x[b+4], x[b+8], x[b+12] is then a row of two leaves,
# S[b] and S[b+4] or D[b] and D[b+4].
def sixteen_store(row, b):
    lower, upper = row[b], row[b + 4]
    real = (PLUS, MINUS)
    if lower not in real:
        return None
    if row[b + 8] == lower and row[b + 12] == upper and upper in real:
        return 's'
    if row[b + 8] == mirror(lower) and row[b + 12] == mirror(upper) and upper in (PLUS_J, MINUS_J):
        return 'd'
    return None


def check_facts(t, sizes):
    if any(t['SA'][k] or t['SC'][k] for k in range(K_FIRST, K_LAST + 1)):
        fail('SA and SC must be zero for k = 3..16, the engine does not shift')
    j_in_c = set()
    for k in range(K_FIRST, K_LAST):
        size = sizes[k]
        for i in range(size.m):
            kind = row_symmetry(size, i)
            if kind is None:
                fail('k = %d row %d of A is neither symmetric nor antisymmetric' % (k, i))
            symmetric, antisymmetric = column_symmetry(size, i)
            if kind == 'symmetric' and not symmetric or kind == 'antisymmetric' and not antisymmetric:
                fail('k = %d column %d of C does not have the symmetry of row %d of A' % (k, i, i))
            if any(code not in (ZERO, PLUS, MINUS) for code in size.a[i]):
                fail('k = %d row %d of A has a code other than 0 and +-1' % (k, i))
            d_kind, trivial, _, _ = size.d[i]
            if not trivial and d_kind not in (1, 2):
                fail('k = %d constant %d is neither trivial, real nor imaginary' % (k, i))
        if any(code in (PLUS_J, MINUS_J) for row in size.c for code in row):
            j_in_c.add(k)
    if j_in_c != {4, 8, 12}:
        fail('C has +-j codes for k = %s, expected 4, 8 and 12' % sorted(j_in_c))

    size = sizes[16]
    for i in range(size.m):
        nonzero = [c for c in range(16) if size.a[i][c] != ZERO]
        if len(nonzero) != 4 or nonzero[0] >= 4 or nonzero != [nonzero[0] + 4 * n for n in range(4)]:
            fail('k = 16 row %d of A is not x[b], x[b+4], x[b+8], x[b+12]' % i)
        b = nonzero[0]
        if any(size.a[i][c] in (PLUS_J, MINUS_J) for c in (b, b + 8)):
            fail('k = 16 row %d of A has +-j outside x[b+4] and x[b+12]' % i)
        if sixteen_store(size.a[i], b) is None:
            fail('k = 16 row %d of A is neither s1 + c s2 with c = +-1 nor d1 + c d2 with c = +-j' % i)
    kinds = [('trivial' if d[1] else d[0]) for d in size.d]
    if kinds.count(3) != 8 or kinds.count('trivial') != 8:
        fail('k = 16 needs 8 complex and 8 trivial constants')
    stores = [sixteen_store(size.a[i], [c for c in range(16) if size.a[i][c] != ZERO][0]) for i in range(size.m)]
    if stores.count('s') != 8 or stores.count('d') != 8:
        fail('k = 16 needs 8 rows on the sums and 8 on the differences, one of each per beat')

    for k in range(K_FIRST, K_LAST + 1):
        for i, (d_kind, trivial, d_re, d_im) in enumerate(sizes[k].d):
            if trivial and (d_re, d_im) not in UNIT.values():
                fail('k = %d constant %d is marked trivial but is not a unit' % (k, i))
            if not trivial and not all(-CONSTANT_MAX <= x <= CONSTANT_MAX for x in (d_re, d_im)):
                fail('k = %d constant %d does not fit 18 bits with its negation' % (k, i))


# products as the engine sees them

class Product:
    """One row of A with its constant and its column of C, in folded form."""

    def __init__(self, size, i):
        k = size.k
        self.index = i
        d_kind, trivial, d_re, d_im = size.d[i]
        if trivial:
            self.kind = 'unit'
            self.unit = CODE[(d_re, d_im)]
        else:
            self.kind = {1: 'real', 2: 'imaginary', 3: 'complex'}[d_kind]
            self.constant = (d_re, d_im)
        if k < 16:
            self.symmetric = row_symmetry(size, i) == 'symmetric'
            if self.symmetric:
                self.tree = [size.a[i][f] if f <= k // 2 else ZERO for f in range(POSITIONS)]
                self.outputs = {('u', r): size.c[r][i] for r in range(k // 2 + 1)}
            else:
                self.tree = [size.a[i][f] if 1 <= f <= (k - 1) // 2 else ZERO for f in range(POSITIONS)]
                self.outputs = {('v', r): size.c[r][i] for r in range(1, (k + 1) // 2)}
        else:
            self.symmetric = None
            b = [c for c in range(16) if size.a[i][c] != ZERO][0]
            self.store = sixteen_store(size.a[i], b)
            self.tree = [size.a[i][f] if f in (b, b + 4) else ZERO for f in range(POSITIONS)]
            self.outputs = {('u', r): size.c[r][i] for r in range(9)}
            self.outputs.update({('v', f): size.c[8 + f][i] for f in range(1, 8)})


def unit_slot(unit):
    """Slot setting of a trivial product: the multipliers take -2^17, so q is -a before saturation.
    Returns the factor that the sums apply and which parts of q saturate."""
    return {
        PLUS: (MINUS, (False, False)),
        MINUS: (PLUS, (True, True)),
        PLUS_J: (MINUS_J, (False, True)),
        MINUS_J: (PLUS_J, (True, False)),
    }[unit]


class Slot:
    def __init__(self):
        self.swap = False          # multipliers take (im, re), and the real product is negated
        self.constant = 0          # of both multipliers
        self.saturate = (True, True)
        self.combine = False       # k = 16 primary slot adds j times the products of SECONDARY
        self.copy = False          # slot 3 repeats slot 1 (k = 16)


def slot_for(product, operand_swap):
    """Slot setting and the factor lambda with p = lambda * q for a product alone in a slot."""
    slot = Slot()
    if product.kind == 'unit':
        factor, slot.saturate = unit_slot(product.unit)
        slot.constant = UNIT_CONSTANT
        return slot, factor
    if product.kind == 'real':
        slot.constant = product.constant[0]
        return slot, PLUS
    if product.kind == 'imaginary':
        slot.constant = product.constant[1]
        if operand_swap:
            slot.swap = True
            return slot, PLUS
        # p = j (a c) exactly, because rnde is odd and |a c| stays below 2^34
        return slot, PLUS_J
    fail('a complex constant outside k = 16')


# beat word

class Beat:
    def __init__(self):
        self.leaf = [[ZERO] * POSITIONS for _ in range(4)]
        self.crossed = [[False] * POSITIONS for _ in range(4)]   # the leaf reads a value with its parts crossed
        self.read_d = False
        self.slots = [Slot() for _ in range(SLOTS)]
        self.u = [[ZERO] * 3 for _ in range(U_OUTPUTS)]
        self.v = [[ZERO] * 2 for _ in range(V_OUTPUTS)]
        self.first = False
        self.last = False


def add_outputs(beat, product, factor, u_source, v_source):
    for (bank, r), code in product.outputs.items():
        code = code_mul(code, factor)
        if code == ZERO:
            continue
        if bank == 'u':
            beat.u[r][U_SOURCES.index(u_source)] = code
        else:
            beat.v[r][V_SOURCES.index(v_source)] = code


def build_small(size, placement, operand_swap):
    """placement: list of beats, each a list of SLOTS product indices or None."""
    products = [Product(size, i) for i in range(size.m)]
    beats = []
    for row in placement:
        beat = Beat()
        for s, i in enumerate(row):
            if i is None:
                continue
            product = products[i]
            if product.symmetric and s == 3 or not product.symmetric and s in (0, 1):
                fail('k = %d product %d does not fit slot %d' % (size.k, i, s))
            beat.leaf[s] = list(product.tree)
            if s == 2:
                beat.read_d = not product.symmetric
            beat.slots[s], factor = slot_for(product, operand_swap[s])
            add_outputs(beat, product, factor, s, s)
        beats.append(beat)
    return beats


def build_sixteen(size, pairs):
    """pairs: one (sum row, difference row) per beat. The sum row takes tree 1 and slot 1 (primary)
    and, for a complex constant, tree 0 and slot 0. The difference row takes tree 2 and slot 2
    (primary) and, for a complex constant, tree 3 and slot 3. Slot 3 repeats slot 1 for V."""
    products = [Product(size, i) for i in range(size.m)]
    beats = []
    for row_s, row_d in pairs:
        beat = Beat()
        beat.read_d = True
        for product_index, primary, store in ((row_s, 1, 's'), (row_d, 2, 'd')):
            product = products[product_index]
            if product.store != store:
                fail('k = 16 product %d is not a row on the %s' % (product_index, 'sums' if store == 's' else 'differences'))
            secondary = SECONDARY[primary]
            trees = (primary, secondary) if product.kind == 'complex' else (primary,)
            for t in trees:
                beat.leaf[t] = list(product.tree)
                beat.crossed[t] = [store == 'd' and f >= 4 for f in range(POSITIONS)]
            if product.kind == 'complex':
                cr, ci = product.constant
                beat.slots[primary].constant = cr
                beat.slots[primary].combine = True
                beat.slots[secondary].constant = ci
                factor = PLUS
            else:
                beat.slots[primary], factor = slot_for(product, False)
            add_outputs(beat, product, factor, primary, 3 if primary == 1 else primary)
        beat.slots[3].copy = True
        beat.slots[3].saturate = beat.slots[1].saturate
        beats.append(beat)
    return beats


def leaf_fields(code):
    """enable, swap, negate of the real part, negate of the imaginary part"""
    return {
        ZERO: (False, False, False, False),
        PLUS: (True, False, False, False),
        MINUS: (True, False, True, True),
        PLUS_J: (True, True, True, False),
        MINUS_J: (True, True, False, True),
    }[code]


# The trees have no part swap. A leaf of +-j reads a value stored with its parts crossed, which
# leaves only the sign of one part to the leaf: j (a, b) = (-b, a).
def tree_leaf_fields(code, crossed):
    """enable, negate of the real part, negate of the imaginary part"""
    enable, swap, negate_re, negate_im = leaf_fields(code)
    if enable and swap != crossed:
        fail('a tree leaf of code %d reads a value %s its parts crossed' % (code, 'with' if crossed else 'without'))
    return enable, negate_re, negate_im


def tree_leaf(beat, t, f):
    return tree_leaf_fields(beat.leaf[t][f], beat.crossed[t][f])


# carries: every negated leaf enters as its complement, and one carry-in on its way to the tree
# sum adds the missing 1. The wiring is fixed: the pairs take leaves 0, 2, 4 and 6 or 7, the
# halves 1 and 5, the tree 3. No row negates both leaves 6 and 7 of a part.
def tree_carries(beat):
    carries = {}
    for t in range(4):
        for part in range(2):
            sign = [tree_leaf(beat, t, f)[1 + part] for f in range(POSITIONS)]
            if sign[6] and sign[7]:
                fail('a tree negates both leaves 6 and 7, which share one carry')
            carries[t, part] = [[sign[0], sign[2], sign[4], sign[6] or sign[7]], [sign[1], sign[5]], sign[3]]
    return carries


# the engine's integer arithmetic, stage by stage as in xfs_engine.sv

def check_fit(value, bits, what):
    if not fits(value, bits):
        fail('%s does not fit %d bits' % (what, bits))
    return value


def leaf_value(code, value, part):
    enable, swap, negate_re, negate_im = leaf_fields(code)
    if not enable:
        return 0
    x = value[1 - part] if swap else value[part]
    negate = negate_im if part else negate_re
    return -x - 1 if negate else x


def tree_leaf_value(beat, t, f, value, part):
    enable, negate_re, negate_im = tree_leaf(beat, t, f)
    if not enable:
        return 0
    negate = negate_im if part else negate_re
    return -value[part] - 1 if negate else value[part]


def fold(k, x):
    s = [(0, 0)] * POSITIONS
    d = [(0, 0)] * POSITIONS
    if k == 16:
        for f in range(8):
            s[f] = (x[f][0] + x[8 + f][0], x[f][1] + x[8 + f][1])
            d[f] = (x[f][0] - x[8 + f][0], x[f][1] - x[8 + f][1])
            if f >= 4:
                d[f] = (d[f][1], d[f][0])
        return s, d
    s[0] = x[0]
    for f in range(1, (k - 1) // 2 + 1):
        s[f] = (x[f][0] + x[k - f][0], x[f][1] + x[k - f][1])
        d[f] = (x[f][0] - x[k - f][0], x[f][1] - x[k - f][1])
    if k % 2 == 0:
        s[k // 2] = x[k // 2]
    return s, d


def round_bit(v):
    return (v >> 16) & 1 & ((v >> 17) & 1 | (1 if v & 0xFFFF else 0))


def chain_terms(codes, q, used, part):
    """U or V sum of one beat as the chained adders form it"""
    sources = [n for n in range(len(codes)) if used[n]]
    terms = [leaf_value(codes[n], q[n], part) for n in sources]
    carries = [1 if leaf_fields(codes[n])[2 + part] else 0 for n in sources]
    return terms, carries


def accumulate(acc, keep, terms, carries, what):
    if not terms:
        return 0 if not keep else acc
    total = terms[0]
    if len(terms) >= 2:
        total = check_fit(terms[0] + terms[1] + carries[0], TERM1_BITS, what)
    if len(terms) == 3:
        total = check_fit(total + terms[2] + carries[1], TERM2_BITS, what)
    return check_fit(total + (acc if keep else 0) + carries[-1], SUM_BITS, what)


def run_engine(k, beats, x, features):
    s, d = fold(k, x)
    # the sums hold whatever the previous sub-band left
    u = [[12345, -6789] for _ in range(U_OUTPUTS)]
    v = [[0, 0]] + [[-4321, 9876] for _ in range(1, V_OUTPUTS)]
    for b, beat in enumerate(beats):
        carries = tree_carries(beat)
        tree = {}
        for t in range(4):
            source = d if t == 3 or t == 2 and beat.read_d else s
            for part in range(2):
                pair_carry, half_carry, tree_carry = carries[t, part]
                leaves = [tree_leaf_value(beat, t, f, source[f], part) for f in range(POSITIONS)]
                pairs = [check_fit(leaves[2 * p] + leaves[2 * p + 1] + pair_carry[p], PAIR_BITS, 'pair sum')
                         for p in range(4)]
                halves = [check_fit(pairs[2 * h] + pairs[2 * h + 1] + half_carry[h], HALF_BITS, 'half sum')
                          for h in range(2)]
                tree[t, part] = check_fit(halves[0] + halves[1] + tree_carry, TREE_BITS, 'tree sum')
        a = [[sat_value(tree[t, part]) for part in range(2)] for t in range(4)]

        products = []
        for t, slot in enumerate(beat.slots):
            operand = (a[t][1], a[t][0]) if slot.swap else (a[t][0], a[t][1])
            products.append((operand[0] * slot.constant, operand[1] * slot.constant))
        q = []
        for t, slot in enumerate(beat.slots):
            source = 1 if slot.copy else t
            m = products[source]
            if beat.slots[source].swap:
                m = (-m[0], m[1])
            if beat.slots[source].combine:
                other = products[SECONDARY[source]]
                m = (m[0] - other[1], m[1] + other[0])
            q_slot = []
            for part in range(2):
                value = check_fit(m[part], PRODUCT_BITS, 'product')
                raw = check_fit((value >> 17) + round_bit(value), Q_BITS, 'rounded product')
                q_slot.append(sat_value(raw) if slot.saturate[part] else raw)
            q.append(q_slot)

        for r in range(U_OUTPUTS):
            for part in range(2):
                terms, carries_u = chain_terms(beat.u[r], [q[n] for n in U_SOURCES], features['u_used'][r], part)
                u[r][part] = accumulate(u[r][part], beat.keep_u[r], terms, carries_u, 'U sum')
        for r in range(1, V_OUTPUTS):
            for part in range(2):
                terms, carries_v = chain_terms(beat.v[r], [q[n] for n in V_SOURCES], features['v_used'][r], part)
                v[r][part] = accumulate(v[r][part], beat.keep_v[r], terms, carries_v, 'V sum')

    for r in range(U_OUTPUTS):
        if not (r <= k // 2 or k == 16) and u[r] != [0, 0]:
            fail('k = %d leaves U[%d] at %s' % (k, r, u[r]))
    for r in range(1, V_OUTPUTS):
        if not (r < (k + 1) // 2 or k == 16) and v[r] != [0, 0]:
            fail('k = %d leaves V[%d] at %s' % (k, r, v[r]))

    y = [None] * k
    if k == 16:
        for r in range(9):
            y[r] = (sat_value(u[r][0]), sat_value(u[r][1]))
        for f in range(1, 8):
            y[8 + f] = (sat_value(v[f][0]), sat_value(v[f][1]))
    else:
        for r in range(k // 2 + 1):
            y[r] = (sat_value(u[r][0] + v[r][0]), sat_value(u[r][1] + v[r][1]))
        for r in range(1, (k + 1) // 2):
            y[k - r] = (sat_value(u[r][0] - v[r][0]), sat_value(u[r][1] - v[r][1]))
    return y


# features that decide the size of xfs_engine.sv

def feature_set(beats):
    found = set()
    for beat in beats:
        for s in range(SLOTS):
            if beat.slots[s].swap:
                found.add(('operand_swap', s))
        for bank, count in (('u', 3), ('v', 2)):
            for r, codes in enumerate(getattr(beat, bank)):
                for n in range(count):
                    enable, swap = leaf_fields(codes[n])[:2]
                    if enable:
                        found.add((bank + '_used', r, n))
                    if swap:
                        found.add((bank + '_swap', r, n))
    return found


def feature_lists(found):
    features = {
        'operand_swap': [False] * SLOTS,
        'u_used': [[False] * 3 for _ in range(U_OUTPUTS)],
        'u_swap': [[False] * 3 for _ in range(U_OUTPUTS)],
        'v_used': [[False] * 2 for _ in range(V_OUTPUTS)],
        'v_swap': [[False] * 2 for _ in range(V_OUTPUTS)],
    }
    for name, *index in found:
        if len(index) == 1:
            features[name][index[0]] = True
        else:
            features[name][index[0]][index[1]] = True
    return features


COST = {'operand_swap': 80, 'u_used': 42, 'u_swap': 38, 'v_used': 42, 'v_swap': 38}


def cost_of(found):
    return sum(COST[name] for name, *_ in found)


# worst cases over all inputs, so that no chain can overflow

def check_bounds(schedules):
    # a negated leaf enters as its complement, so every leaf lies in the leaf range, and the
    # carries that have reached a sum are one fewer than its leaves from the half on
    leaf_min, leaf_max = -(1 << (LEAF_BITS - 1)), (1 << (LEAF_BITS - 1)) - 1
    limits = ((2, 1, PAIR_BITS, 'pair sum'), (4, 3, HALF_BITS, 'half sum'), (8, 7, TREE_BITS, 'tree sum'))
    for count, carries, bits, what in limits:
        if not (fits(count * leaf_min, bits) and fits(count * leaf_max + carries, bits)):
            fail('%s of %d leaves can overflow %d bits' % (what, count, bits))
    # a tree adds the true values of its leaves, and only a negated leaf reaches -leaf_min
    for k, beats in schedules.items():
        for b, beat in enumerate(beats):
            for t in range(4):
                for part in range(2):
                    fields = [tree_leaf(beat, t, f) for f in range(POSITIONS)]
                    fields = [field for field in fields if field[0]]
                    high = sum(-leaf_min if field[1 + part] else leaf_max for field in fields)
                    if not (fits(len(fields) * leaf_min, TREE_BITS) and fits(high, TREE_BITS)):
                        fail('k = %d beat %d tree %d can overflow %d bits' % (k, b, t, TREE_BITS))
    q = 1 << (VALUE_BITS - 1)
    if 2 * q + 1 >= 1 << (TERM1_BITS - 1) or 3 * q + 2 >= 1 << (TERM2_BITS - 1):
        fail('the term sums can overflow')
    for k, beats in schedules.items():
        count = {}
        for beat in beats:
            for s, slot in enumerate(beat.slots):
                width = abs(slot.constant)
                if slot.combine:
                    width += abs(beat.slots[SECONDARY[s]].constant)
                product = width * (1 << (VALUE_BITS - 1))
                if product >= 1 << (PRODUCT_BITS - 1) or (product >> 17) + 1 >= 1 << (Q_BITS - 1):
                    fail('k = %d slot %d can overflow its product' % (k, s))
            for bank, codes in (('u', beat.u), ('v', beat.v)):
                for r, row in enumerate(codes):
                    count[bank, r] = count.get((bank, r), 0) + sum(code != ZERO for code in row)
        for (bank, r), n in count.items():
            if n * (q + 1) >= 1 << (SUM_BITS - 1):
                fail('k = %d %s[%d] adds %d terms and can overflow %d bits' % (k, bank.upper(), r, n, SUM_BITS))


# placement of the products on beats and slots

def beat_count(k, m):
    return 8 if k == 16 else -(-m // SLOTS)


def initial_small(size):
    products = [Product(size, i) for i in range(size.m)]
    symmetric = [p.index for p in products if p.symmetric]
    antisymmetric = [p.index for p in products if not p.symmetric]
    beats = beat_count(size.k, size.m)
    if len(symmetric) > 3 * beats or len(antisymmetric) > 2 * beats:
        fail('k = %d does not fit %d beats (%d symmetric, %d antisymmetric products)'
             % (size.k, beats, len(symmetric), len(antisymmetric)))
    placement = [[None] * SLOTS for _ in range(beats)]
    order = [(b, 3) for b in range(beats)] + [(b, 2) for b in range(beats)]
    for i, (b, s) in zip(antisymmetric, order):
        placement[b][s] = i
    free = [(b, s) for s in (0, 1, 2) for b in range(beats) if placement[b][s] is None]
    for i, (b, s) in zip(symmetric, free):
        placement[b][s] = i
    return placement


def legal(size, i, s):
    if i is None:
        return True
    symmetric = row_symmetry(size, i) == 'symmetric'
    return s in (0, 1, 2) if symmetric else s in (2, 3)


def initial_sixteen(size):
    products = [Product(size, i) for i in range(size.m)]
    rows_s = [p.index for p in products if p.store == 's']
    rows_d = [p.index for p in products if p.store == 'd']
    return list(zip(rows_s, rows_d))


def build(size, placement, operand_swap):
    if size.k == 16:
        beats = build_sixteen(size, placement)
    else:
        beats = build_small(size, placement, operand_swap)
    beats[0].first = True
    beats[-1].last = True
    used_u = [any(beat.u[r][n] != ZERO for beat in beats for n in range(3)) for r in range(U_OUTPUTS)]
    used_v = [any(beat.v[r][n] != ZERO for beat in beats for n in range(2)) for r in range(V_OUTPUTS)]
    for beat in beats:
        # a sum that the sub-band does not use restarts in every beat, so it stays zero, and the
        # keep flags of the sums differ, so that synthesis keeps one register per sum
        beat.keep_u = [used_u[r] and not beat.first for r in range(U_OUTPUTS)]
        beat.keep_v = [used_v[r] and not beat.first for r in range(V_OUTPUTS)]
    return beats


def search(sizes, operand_swap):
    """Hill climbing over exchanges of two placements, on the union of the features of all sizes."""
    placement = {k: initial_small(sizes[k]) if k < 16 else [list(pair) for pair in initial_sixteen(sizes[k])]
                 for k in range(K_FIRST, K_LAST + 1)}
    found = {k: feature_set(build(sizes[k], placement[k], operand_swap)) for k in placement}

    def total():
        return cost_of(set().union(*found.values()))

    best = total()
    improved = True
    while improved:
        improved = False
        for k in range(K_FIRST, K_LAST + 1):
            size = sizes[k]
            cells = [(b, s) for b in range(len(placement[k])) for s in range(len(placement[k][b]))]
            for (b1, s1), (b2, s2) in itertools.combinations(cells, 2):
                grid = placement[k]
                i1, i2 = grid[b1][s1], grid[b2][s2]
                if i1 == i2:
                    continue
                if k < 16 and not (legal(size, i1, s2) and legal(size, i2, s1)) or k == 16 and s1 != s2:
                    continue
                grid[b1][s1], grid[b2][s2] = i2, i1
                saved = found[k]
                found[k] = feature_set(build(size, grid, operand_swap))
                cost = total()
                if cost < best:
                    best = cost
                    improved = True
                else:
                    grid[b1][s1], grid[b2][s2] = i1, i2
                    found[k] = saved
    return placement, best


# worst schedule of one block

def worst_partition(beats):
    widths = range(1, 17)
    worst = (0, ())
    count = 0

    def walk(smallest, channels, parts, chosen):
        nonlocal worst, count
        if chosen:
            count += 1
            total = sum(beats[w] for w in chosen if w >= K_FIRST)
            if total > worst[0]:
                worst = (total, tuple(chosen))
        if parts == 8:
            return
        for w in widths:
            if w < smallest or channels + w > 32:
                continue
            walk(w, channels + w, parts + 1, chosen + [w])

    walk(1, 0, 0, [])
    return worst, count


# package text

def leaf_enables(beat):
    return [[tree_leaf(beat, t, f)[0] for f in range(POSITIONS)] for t in range(4)]


def leaf_signs(beat):
    return [[[tree_leaf(beat, t, f)[1 + part] for part in range(2)] for f in range(POSITIONS)] for t in range(4)]


def sum_field(bank, count, index):
    def get(beat):
        codes = getattr(beat, bank)
        if index is None:
            return [[[leaf_fields(codes[r][n])[2 + part] for part in range(2)] for n in range(count)]
                    for r in range(len(codes))]
        return [[leaf_fields(codes[r][n])[index] for n in range(count)] for r in range(len(codes))]
    return get


# the three words of a beat: name, dimensions, element width, value; the first field is the most
# significant. The last item is the ROM style of its lookup.
WORDS = [
    ('tree_t', 'tree_word', 'sequence and trees, the last flag read in the beat cycle', [
        ('last', [], 1, lambda beat: beat.last),
        ('read_d', [POSITIONS], 1, lambda beat: [beat.read_d and beat.leaf[2][f] != ZERO for f in range(POSITIONS)]),
        ('leaf_enable', [4, POSITIONS], 1, leaf_enables),
        ('leaf_negate', [4, POSITIONS, 2], 1, leaf_signs),
    ], 'logic'),
    ('slot_t', 'slot_word', 'slots, read in stage 3', [
        ('operand_swap', [SLOTS], 1, lambda beat: [slot.swap for slot in beat.slots]),
        ('constant', [SLOTS], 18, lambda beat: [slot.constant for slot in beat.slots]),
        ('saturate', [SLOTS, 2], 1, lambda beat: [list(slot.saturate) for slot in beat.slots]),
        ('combine', [SLOTS], 1, lambda beat: [slot.combine for slot in beat.slots]),
        ('copy', [], 1, lambda beat: beat.slots[3].copy),
    ], 'block'),
    ('sum_t', 'sum_word', 'U and V terms, read in stage 8', [
        ('u_enable', [U_OUTPUTS, 3], 1, sum_field('u', 3, 0)),
        ('u_swap', [U_OUTPUTS, 3], 1, sum_field('u', 3, 1)),
        ('u_negate', [U_OUTPUTS, 3, 2], 1, sum_field('u', 3, None)),
        ('v_enable', [V_OUTPUTS, 2], 1, sum_field('v', 2, 0)),
        ('v_swap', [V_OUTPUTS, 2], 1, sum_field('v', 2, 1)),
        ('v_negate', [V_OUTPUTS, 2, 2], 1, sum_field('v', 2, None)),
        ('u_keep', [U_OUTPUTS], 1, lambda beat: beat.keep_u),
        ('v_keep', [V_OUTPUTS], 1, lambda beat: beat.keep_v),
    ], 'block'),
]


# the leaves of tree t alone, in the layout of leaf_t
def leaf_word_fields(t):
    return [
        ('read_d', [POSITIONS], 1, lambda beat: [t == 2 and beat.read_d and beat.leaf[2][f] != ZERO
                                                 for f in range(POSITIONS)]),
        ('enable', [POSITIONS], 1, lambda beat: leaf_enables(beat)[t]),
        ('negate', [POSITIONS, 2], 1, lambda beat: leaf_signs(beat)[t]),
    ]


def pack(value, dims, width):
    if not dims:
        return int(value) & ((1 << width) - 1)
    word = 0
    size = width
    for d in dims[1:]:
        size *= d
    for index in range(dims[0]):
        word |= pack(value[index], dims[1:], width) << (index * size)
    return word


def field_bits(dims, width):
    bits = width
    for d in dims:
        bits *= d
    return bits


def sv_dims(dims, width):
    text = ''.join('[%d:0]' % (d - 1) for d in dims)
    return text + ('[%d:0]' % (width - 1) if width > 1 else '')


def sv_bits(rows):
    """a two-dimensional mask as a packed literal, first index most significant"""
    return "'{%s}" % ', '.join("%d'b%s" % (len(row), ''.join('1' if x else '0' for x in reversed(row)))
                               for row in reversed(rows))


# The lookups assign a result and return once at the end, because Verilator 5.046 counts no line
# coverage on a case item that ends in return, even when it runs.
def package_text(header, beats_of, base_of, schedules, features):
    lines = [
        '// Generated by rtl/xfs/xfs_tables.py from %s, do not edit' % header,
        'package xfs_tables_pkg;',
        '',
        '  // beats per sub-band of k channels, and cycles from the last beat to set.valid',
        '  localparam int BEATS [17] = \'{%s};' % ', '.join(str(beats_of.get(k, 0)) for k in range(17)),
        '  localparam int ENGINE_LATENCY = %d;' % ENGINE_LATENCY,
        '  localparam int FOLD_READ = %d;     // cycles from a beat to the leaves\' read of the folded inputs'
        % FOLD_READ,
        '',
        '  // chain widths',
    ]
    for name in ('LEAF_BITS', 'PAIR_BITS', 'HALF_BITS', 'TREE_BITS', 'PRODUCT_BITS', 'Q_BITS',
                 'TERM1_BITS', 'TERM2_BITS', 'SUM_BITS'):
        lines.append('  localparam int %s = %d;' % (name, globals()[name]))
    lines += [
        '',
        '  // positions that the table uses, so that the engine builds only those',
        "  localparam logic [%d:0] OPERAND_SWAP = %d'b%s;" % (
            SLOTS - 1, SLOTS, ''.join('1' if x else '0' for x in reversed(features['operand_swap']))),
        '  localparam logic [%d:0][2:0] U_USED = %s;' % (U_OUTPUTS - 1, sv_bits(features['u_used'])),
        '  localparam logic [%d:0][2:0] U_SWAP = %s;' % (U_OUTPUTS - 1, sv_bits(features['u_swap'])),
        '  localparam logic [%d:0][1:0] V_USED = %s;' % (V_OUTPUTS - 1, sv_bits(features['v_used'])),
        '  localparam logic [%d:0][1:0] V_SWAP = %s;' % (V_OUTPUTS - 1, sv_bits(features['v_swap'])),
        '',
        '  function automatic logic [5:0] beat_base(input logic [4:0] k);',
        '    logic [5:0] base;',
        '    case (k)',
    ]
    for k in range(K_FIRST, K_LAST + 1):
        lines.append("      5'd%d: base = 6'd%d;" % (k, base_of[k]))
    lines += ["      default: base = 6'd0;", '    endcase', '    return base;', '  endfunction']

    # The tree word stays in logic, because the sequencer needs its last flag in the cycle of its
    # lookup. The leaves of each tree, the slot and the sum words are registered right after their
    # lookup, so they go to block RAM, which saves the logic cells that their codes and constants
    # would take.
    beats = [beat for k in range(K_FIRST, K_LAST + 1) for beat in schedules[k]]

    def rom(function, type_name, bits, rom_style, fields):
        text = [
            '',
            '  function automatic %s %s(input logic [5:0] address);' % (type_name, function),
            '    %s word;' % type_name,
            '    (* rom_style = "%s" *)' % rom_style,
            '    case (address)',
        ]
        for address, beat in enumerate(beats):
            word = 0
            for name, dims, width, get in fields:
                word = (word << field_bits(dims, width)) | pack(get(beat), dims, width)
            text.append("      6'd%d: word = %d'h%0*x;" % (address, bits, (bits + 3) // 4, word))
        return text + ["      default: word = '0;", '    endcase', '    return word;', '  endfunction']

    def struct(type_name, comment, fields):
        text = ['', '  // %s' % comment, '  typedef struct packed {']
        for name, dims, width, _ in fields:
            shape = sv_dims(dims, width)
            text.append('    logic %s%s;' % (shape + ' ' if shape else '', name))
        return text + ['  } %s;' % type_name]

    for type_name, function, comment, fields, rom_style in WORDS:
        bits = sum(field_bits(dims, width) for _, dims, width, _ in fields)
        lines += struct(type_name, comment, fields)
        lines += rom(function, type_name, bits, rom_style, fields)
        if type_name == 'tree_t':
            lines += struct('leaf_t', 'leaves of one tree, one block RAM per tree; only tree 2 reads D by position',
                            leaf_word_fields(0))
            for t in range(4):
                leaf_fields = leaf_word_fields(t)
                leaf_bits = sum(field_bits(dims, width) for _, dims, width, _ in leaf_fields)
                lines += rom('leaf_word_%d' % t, 'leaf_t', leaf_bits, 'block', leaf_fields)
    lines += ['', 'endpackage', '']
    return '\n'.join(lines)


# checks of the finished table

def test_inputs(k, rng, count):
    """corners, impulses and random inputs: full scale, small, and crowded at the negative limit"""
    cases = [
        [(VALUE_MAX, VALUE_MAX)] * k,
        [(VALUE_MIN, VALUE_MIN)] * k,
        [(VALUE_MIN, VALUE_MAX)] * k,
        [((VALUE_MAX, VALUE_MIN)[c % 2], (VALUE_MIN, VALUE_MAX)[c % 2]) for c in range(k)],
        [(VALUE_MIN if c == 0 else 0, 0) for c in range(k)],
    ]
    for c in range(k):
        cases.append([(VALUE_MIN, VALUE_MIN) if n == c else (0, 0) for n in range(k)])
        cases.append([(VALUE_MAX, VALUE_MIN) if n == c else (VALUE_MIN, VALUE_MAX) for n in range(k)])
    for _ in range(count):
        style = rng.random()
        if style < 0.6:
            lo, hi = VALUE_MIN, VALUE_MAX
        elif style < 0.8:
            lo, hi = -(1 << (VALUE_BITS - 4)), (1 << (VALUE_BITS - 4)) - 1
        else:
            lo, hi = VALUE_MIN, VALUE_MIN + 3
        cases.append([(lo + int(rng.random() * (hi - lo + 1)), lo + int(rng.random() * (hi - lo + 1)))
                      for _ in range(k)])
        corner = [(VALUE_MIN, VALUE_MAX, 0, -1)[int(rng.random() * 4)] for _ in range(2 * k)]
        cases.append([(corner[2 * c], corner[2 * c + 1]) for c in range(k)])
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--header', default='model/gen/das_xform.h')
    parser.add_argument('--out', default='rtl/xfs/xfs_tables_pkg.sv')
    parser.add_argument('--cases', type=int, default=300, help='random inputs per size and kind')
    args = parser.parse_args()

    t = read_tables(args.header)
    sizes = {k: Size(t, k) for k in range(K_FIRST, K_LAST + 1)}
    check_facts(t, sizes)

    best = None
    # only the primary slots 1 and 2 have the chain that negates the real product
    for operand_swap in ((False,) * 4, (False, False, True, False), (False, True, False, False),
                         (False, True, True, False)):
        placement, cost = search(sizes, operand_swap)
        if best is None or cost < best[0]:
            best = (cost, placement, operand_swap)
    cost, placement, operand_swap = best
    schedules = {k: build(sizes[k], placement[k], operand_swap) for k in sizes}
    features = feature_lists(set().union(*(feature_set(beats) for beats in schedules.values())))

    check_bounds(schedules)
    beats_of = {k: len(schedules[k]) for k in schedules}
    for k, size in sizes.items():
        if beats_of[k] != beat_count(k, size.m):
            fail('k = %d takes %d beats' % (k, beats_of[k]))
    (worst, partition), count = worst_partition(beats_of)
    if worst > 16:
        fail('the partition %s needs %d beats in a block of 16 cycles' % ('+'.join(map(str, partition)), worst))

    rng = random.Random(1)
    checked = 0
    for k, size in sizes.items():
        for x in test_inputs(k, rng, args.cases):
            expected = model_transform(size, x)
            got = run_engine(k, schedules[k], x, features)
            if got != expected:
                fail('k = %d input %s: engine %s, model %s' % (k, x, got, expected))
            checked += 1

    base_of = {}
    for k in range(K_FIRST, K_LAST + 1):
        base_of[k] = sum(beats_of[n] for n in range(K_FIRST, k))
    if sum(beats_of.values()) > 64:
        fail('%d beats do not fit a 6-bit address' % sum(beats_of.values()))

    open(args.out, 'w').write(package_text(args.header, beats_of, base_of, schedules, features))
    print('xfs_tables: %d beats, feature cost %d, operand swap on slots %s, '
          '%d partitions with at most %d beats (%s), %d inputs checked'
          % (sum(beats_of.values()), cost, [s for s in range(SLOTS) if operand_swap[s]] or 'none',
             count, worst, '+'.join(map(str, partition)), checked))


if __name__ == '__main__':
    main()
