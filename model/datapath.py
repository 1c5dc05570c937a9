import math

import lane_program as lp
from prs_phases import prs_phase_index

CARRIERS = 1536
SUBBANDS = 96
BRANCHES = 4
INVALID_EXPONENT = 3          # an unused subband stands for R = LOADING x 2^-20 I
WIDE = 40                     # raw lane results and covariance sums

CONSTANTS = {"one": (16384, 0), "c_two": (16384, 0), "c_three": (24576, 0)}
AXES = [(16384, 0), (0, 16384), (-16384, 0), (0, -16384)]
DIAGONAL = 11585


# INTEGER RULES
def round_shift(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def leading_one(value):
    """Position of the highest set bit, 0 for values of 0 or less."""
    return value.bit_length() - 1 if value > 0 else 0


def normalise(raw):
    """Plain normaliser: mantissa in [2^14, 2^15) and its right shift."""
    shift = leading_one(raw) - 14
    if raw <= 0:
        return 0, shift
    return round_shift_truncate(raw, shift), shift


def normalise_even(raw):
    """Pivot normaliser: d = dm 4^-e with dm in [2^13, 2^15), odd right shift."""
    shift = leading_one(raw) - 14
    if shift % 2 == 0:
        shift += 1
    exponent = (15 - shift) >> 1
    if raw <= 0:
        return 0, exponent
    return round_shift_truncate(raw, shift), exponent


def round_shift_truncate(value, shift):
    return value >> shift if shift >= 0 else value << -shift


def reciprocal_seed(mantissa):
    index = (mantissa >> 8) & 63
    middle = 0.5 + (index + 0.5) / 128.0
    return min(32767, int(math.floor(16384.0 / middle + 0.5)))


def rsqrt_seed(mantissa):
    index = (mantissa >> 9) & 63
    if index < 16:
        seed = 32767
    else:
        middle = (index + 0.5) / 64.0
        seed = min(32767, int(math.floor(16384.0 / math.sqrt(middle) + 0.5)))
    square = (seed * seed + (1 << 14)) >> 15
    return seed, square


RECIPROCAL_SEED = [reciprocal_seed(index << 8) for index in range(64)]
RSQRT_SEED = [rsqrt_seed(index << 9) for index in range(64)]


def lane(op, regs, exponents):
    """One lane accumulation with its extract stage."""
    acc_i = acc_q = 0
    if op.addend:
        ci, cq = CONSTANTS.get(op.addend) or regs[op.addend]
        if op.addend_conj:
            cq = -cq
        ci <<= op.addend_shift
        cq <<= op.addend_shift
        if op.addend_neg:
            ci, cq = -ci, -cq
        acc_i, acc_q = ci, cq
    for term in op.terms:
        ai, aq = CONSTANTS.get(term.a) or regs[term.a]
        bi, bq = CONSTANTS.get(term.b) or regs[term.b]
        if term.conj_a:
            aq = -aq
        if term.conj_b:
            bq = -bq
        pi = ai * bi - aq * bq
        pq = ai * bq + aq * bi
        if op.neg:
            pi, pq = -pi, -pq
        acc_i += pi
        acc_q += pq
    shift = op.shift
    if op.dyn:
        shift += -exponents[op.dyn] if op.dyn_neg else exponents[op.dyn]
    ri = round_shift(acc_i, shift)
    rq = round_shift(acc_q, shift)
    if op.raw:
        assert -(1 << (WIDE - 1)) <= ri < (1 << (WIDE - 1)), op.name
        assert -(1 << (WIDE - 1)) <= rq < (1 << (WIDE - 1)), op.name
        return ri, rq
    bits = 12 if op.sat12 else 16
    return saturate(ri, bits), saturate(rq, bits)


def rotate(value, quarter):
    """value x j^quarter."""
    i, q = value
    for _ in range(quarter % 4):
        i, q = -q, i
    return i, q


def slicer(y, symbol):
    yi, yq = y
    if symbol % 2:
        if abs(yi) >= abs(yq):
            return AXES[0] if yi >= 0 else AXES[2]
        return AXES[1] if yq >= 0 else AXES[3]
    return (DIAGONAL if yi >= 0 else -DIAGONAL, DIAGONAL if yq >= 0 else -DIAGONAL)


def predict(previous, earlier):
    """PRS estimate of a carrier from the LS estimates of the two carriers before it."""
    return (saturate(2 * previous[0] - earlier[0], 16), saturate(2 * previous[1] - earlier[1], 16))


def value_index(i, j):
    """Place of R(i, j), i <= j, in the 16 values of a subband."""
    if i == j:
        return [i]
    pairs = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    base = 4 + 2 * pairs.index((i, j))
    return [base, base + 1]


class Datapath:
    def __init__(self, track_shift=3, cov_shift=4, loading=0x0100):
        self.track_shift = track_shift
        self.cov_shift = cov_shift
        self.loading = loading
        self.carrier_ops = lp.carrier_ops()
        self.inverse_ops = lp.inverse_ops()
        self.order_inverse()
        self.estimates = [[(0, 0)] * BRANCHES for _ in range(CARRIERS)]
        self.estimated = [[False] * BRANCHES for _ in range(CARRIERS)]
        self.cov_valid = [False] * SUBBANDS
        self.cov = [([0] * 16, INVALID_EXPONENT) for _ in range(SUBBANDS)]
        self.inv = [None] * SUBBANDS
        self.sums = [[0] * 16, [0] * 16]
        self.stats = {"erased": 0}
        self.prs_history = [((0, 0), (0, 0))] * BRANCHES     # L(k-1) and L(k-2) of each branch

    def order_inverse(self):
        done = set(["one", "c_two", "c_three", "dm0", "rs0", "q0", "e0"]
                   + [f"A{i}{j}" for i in range(4) for j in range(i, 4)])
        ordered = []
        pending = list(self.inverse_ops)
        while pending:
            for op in pending:
                needs = [t.a for t in op.terms] + [t.b for t in op.terms]
                if op.addend and op.addend not in CONSTANTS:
                    needs.append(op.addend)
                if op.dyn:
                    needs.append(op.dyn)
                if all(n in done for n in needs):
                    ordered.append(op)
                    pending.remove(op)
                    name = op.name
                    done.add(name)
                    if name.startswith("d"):
                        done.update({f"dm{name[1]}", f"e{name[1]}", f"rs{name[1]}", f"q{name[1]}"})
                    if name.startswith("rm"):
                        done.add(f"W{name[2]}{name[2]}")
                    if name.startswith("R") and name[1] == name[2] and all(
                            f"R{k}{k}" in done for k in range(4)):
                        done.add("et")
                    break
            else:
                raise RuntimeError("inverse program has a cycle")
        self.inverse_ops = ordered

    # INVERSE OF ONE SUBBAND
    def inverse(self, subband, mask):
        mantissas, exponent = self.cov[subband]
        regs = {}
        exps = {}
        for i in range(BRANCHES):
            for j in range(i, BRANCHES):
                index = value_index(i, j)
                if i == j:
                    value = (saturate(mantissas[index[0]] + (self.loading >> 1), 16), 0)
                else:
                    value = (mantissas[index[0]], mantissas[index[1]])
                if not (mask >> i) & 1 or not (mask >> j) & 1:
                    value = (32767, 0) if i == j else (0, 0)
                regs[f"A{i}{j}"] = value
        dm, exps["e0"] = normalise_even(regs["A00"][0] << 15)
        regs["dm0"] = (dm, 0)
        rs, q = RSQRT_SEED[(dm >> 9) & 63]
        regs["rs0"], regs["q0"] = (rs, 0), (q, 0)
        diagonal = {}
        for op in self.inverse_ops:
            result = lane(op, regs, exps)
            name = op.name
            if name.startswith("d"):
                j = name[1]
                dm, exps[f"e{j}"] = normalise_even(result[0])
                regs[f"dm{j}"] = (dm, 0)
                rs, q = RSQRT_SEED[(dm >> 9) & 63]
                regs[f"rs{j}"], regs[f"q{j}"] = (rs, 0), (q, 0)
            elif name.startswith("R") and name[1] == name[2]:
                diagonal[int(name[1])] = result[0]
                if len(diagonal) == BRANCHES:
                    trace = sum(diagonal.values())
                    _, exps["et"] = normalise(trace)
            else:
                regs[name] = result
                if name.startswith("rm"):
                    j = int(name[2])
                    regs[f"W{j}{j}"] = (saturate(round_shift(result[0], 3 - exps[f"e{j}"]), 16), 0)
        values = [0] * 16
        for i in range(BRANCHES):
            values[i] = saturate(round_shift(diagonal[i], exps["et"]), 16)
            for j in range(i + 1, BRANCHES):
                index = value_index(i, j)
                values[index[0]], values[index[1]] = regs[f"R{i}{j}"]
        scale = exps["et"] - exponent
        self.inv[subband] = (values, scale, mask)

    # COVARIANCE AVERAGE OF ONE SUBBAND
    def average(self, subband):
        sums = self.sums[subband % 2]
        mantissas, exponent = self.cov[subband]
        new = []
        for v in range(16):
            if self.cov_valid[subband]:
                old = mantissas[v] << exponent
                delta = sums[v] - old
                new.append(old + round_shift(delta, self.cov_shift))
            else:
                new.append(sums[v])
        top = max(new[0:4])
        exponent = max(leading_one(top) - 13, 0)
        self.cov[subband] = ([saturate(round_shift(v, exponent), 16) for v in new], exponent)
        self.cov_valid[subband] = True
        self.sums[subband % 2] = [0] * 16

    def drop_sums(self):
        """A symbol cut short leaves no partial sums for a later average."""
        self.sums = [[0] * 16, [0] * 16]

    # ONE CARRIER
    def carrier(self, k, symbol, x, active, estimate, estimates_only):
        """x: four (I, Q) 12-bit pairs, zero for inactive branches.  Returns out_word or None."""
        subband = k // 16
        prs = symbol == 1
        if k % 16 == 0:
            self.inverse((subband + 1) % SUBBANDS, active)
        stored = self.estimates[k]
        phase = prs_phase_index(k)
        bank = self.inv[subband]
        if bank is None:
            bank = ([0] * 16, 0, 0)
        values, scale, bank_mask = bank
        combine = active & bank_mask
        erased = (bank_mask & ~active) & 0xF
        regs = {}
        for i in range(BRANCHES):
            for j in range(i, BRANCHES):
                index = value_index(i, j)
                regs[f"bank{i}{j}"] = (values[index[0]], 0) if i == j else (values[index[0]], values[index[1]])
        samples = []
        for b in range(BRANCHES):
            xi, xq = x[b]
            samples.append((xi << 3, xq << 3))
            # a branch that only renews its estimate on this PRS enters the lanes with zero x
            regs[f"x{b}"] = samples[b] if (active >> b) & 1 else (0, 0)
            if prs:
                least_squares = rotate(samples[b], -phase)
                reference = least_squares
                # residual against the prediction from the two carriers before
                if k > 1:
                    reference = predict(*self.prs_history[b])
                self.prs_history[b] = (least_squares, self.prs_history[b][0])
            else:
                least_squares = stored[b]
                reference = stored[b]
            regs[f"hc{b}"] = least_squares if (combine >> b) & 1 else (0, 0)
            regs[f"ha{b}"] = reference if (active >> b) & 1 else (0, 0)
        exps = {}
        word = None
        sums = self.sums[subband % 2]
        for op in self.carrier_ops:
            if op.name == "e0":
                if prs:
                    regs["s"] = rotate((16384, 0), phase)
                else:
                    regs["s"] = slicer(regs["y"], symbol)
            result = lane(op, regs, exps)
            if op.name == "g":
                gm, exps["eg"] = normalise(result[0])
                regs["gm"] = (gm, 0)
                regs["r0"] = (RECIPROCAL_SEED[(gm >> 8) & 63], 0)
            elif op.name.startswith("c") and op.name[1:].isdigit():
                i, j = int(op.name[1]), int(op.name[2])
                if not estimates_only and not erased:
                    index = value_index(i, j)
                    sums[index[0]] += result[0]
                    if i != j:
                        sums[index[1]] += result[1]
            else:
                regs[op.name] = result
        # output word
        if not estimates_only:
            level = exps["eg"] + scale - 12
            reliability = 2 * level + ((regs["gm"][0] >> 13) & 1)
            reliability = max(0, min(15, reliability))
            if erased:
                reliability = 0
                self.stats["erased"] += 1
            yi, yq = regs["y"]
            word = ((yi & 0xFFF) << 18) | ((yq & 0xFFF) << 6) | (reliability << 2) \
                | ((1 if k == 0 else 0) << 1) | (1 if prs else 0)
        # estimates
        new = list(stored)
        for b in range(BRANCHES):
            if prs:
                if (estimate >> b) & 1:
                    new[b] = rotate(samples[b], -phase)
                    self.estimated[k][b] = True
            elif (active >> b) & 1 and not erased and not estimates_only:
                ei, eq = regs[f"e{b}"]
                hi, hq = stored[b]
                new[b] = (saturate(hi + round_shift(2 * ei, self.track_shift), 16),
                          saturate(hq + round_shift(2 * eq, self.track_shift), 16))
        self.estimates[k] = new
        if k % 16 == 15 and not estimates_only:
            self.average(subband)
        return word


def unpack(word):
    def signed(v):
        return v - 4096 if v & 0x800 else v
    return signed((word >> 18) & 0xFFF), signed((word >> 6) & 0xFFF), (word >> 2) & 15
