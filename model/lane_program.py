from dataclasses import dataclass, field

BRANCHES = 4

# OPERAND FORMATS (fraction bits of 16-bit signed I and Q)
FRAC = {
    "x": 14, "h": 14, "hc": 14, "ha": 14, "bank": 15, "u": 12, "zn": 15,
    "gm": 15, "r0": 14, "a": 13, "t": 14, "y": 10, "s": 14, "e": 13,
    "one": 14, "A": 15, "dm": 15, "rs": 14, "q": 13, "tq": 14, "rm": 14,
    "n": 15, "l": 15, "w": 11, "sw": 11,
}

# Latency of a lane operation: products issue at t, the accumulator is
# final at the end of t+1, the extract stage registers the result at the
# end of t+2, so a dependent product can issue at t+3.
RESULT_DELAY = 3
# A raw result goes through a normaliser (one cycle) and a seed table
# (one more cycle) before its products can use it.
NORM_DELAY = 4
SEED_DELAY = 5


@dataclass
class Term:
    a: str
    b: str
    conj_a: bool = False
    conj_b: bool = False


@dataclass
class Op:
    """One accumulation: dst = extract(addend + sum(+-a*b))."""
    name: str
    terms: list
    kind: str                 # 'carrier' or 'inverse'
    shift: int = 0            # static right shift of the extract stage
    dyn: str = None           # exponent register added to the shift
    dyn_neg: bool = False     # subtract the exponent instead
    sat12: bool = False
    raw: bool = False         # wide result for a normaliser or accumulator
    neg: bool = False         # products are subtracted
    addend: str = None        # operand added before the products
    addend_shift: int = 0
    addend_neg: bool = False
    addend_conj: bool = False
    deps: list = field(default_factory=list)
    ready: int = 0            # earliest issue (carrier ops, cycles from slot_open)
    # filled by the scheduler
    lane: int = -1
    issue: list = field(default_factory=list)


def bank_name(i, j):
    """Bank value of R^-1 (i, j) and whether it is the conjugate of the stored one."""
    if i <= j:
        return f"bank{i}{j}", False
    return f"bank{j}{i}", True


def carrier_ops():
    ops = []
    # u = R^-1 hc
    for i in range(BRANCHES):
        terms = []
        for j in range(BRANCHES):
            name, conj = bank_name(i, j)
            terms.append(Term(name, f"hc{j}", conj_a=conj))
        ops.append(Op(f"u{i}", terms, "carrier",
                      shift=FRAC["bank"] + FRAC["hc"] - FRAC["u"],
                      deps=[], ready=5))
    # g = Re(hc^H u), raw for the normaliser
    ops.append(Op("g", [Term(f"hc{i}", f"u{i}", conj_a=True) for i in range(BRANCHES)],
                  "carrier", raw=True, deps=[f"u{i}" for i in range(BRANCHES)]))
    # z = u^H x, scaled by the exponent of g
    ops.append(Op("zn", [Term(f"u{i}", f"x{i}", conj_a=True) for i in range(BRANCHES)],
                  "carrier", shift=2, dyn="eg",
                  deps=[f"u{i}" for i in range(BRANCHES)] + ["eg@x"]))
    # reciprocal Newton step folded into y = (zn r0)(2 - gm r0)
    ops.append(Op("a", [Term("zn", "r0")], "carrier",
                  shift=FRAC["zn"] + FRAC["r0"] - FRAC["a"] - 2, deps=["zn", "r0"]))
    ops.append(Op("t", [Term("gm", "r0")], "carrier", neg=True,
                  addend="c_two", addend_shift=16,
                  shift=FRAC["gm"] + FRAC["r0"] - FRAC["t"], deps=["gm", "r0"]))
    ops.append(Op("y", [Term("a", "t")], "carrier", sat12=True,
                  shift=FRAC["a"] + FRAC["t"] - FRAC["y"], deps=["a", "t"]))
    # residual e = x conj(s) - h
    for b in range(BRANCHES):
        ops.append(Op(f"e{b}", [Term(f"x{b}", "s", conj_b=True)], "carrier",
                      addend=f"ha{b}", addend_shift=FRAC["s"], addend_neg=True,
                      shift=FRAC["x"] + FRAC["s"] - FRAC["e"], deps=["s"]))
    # e e^H, raw into the covariance sums
    for i in range(BRANCHES):
        for j in range(i, BRANCHES):
            ops.append(Op(f"c{i}{j}", [Term(f"e{i}", f"e{j}", conj_b=True)], "carrier",
                          raw=True, shift=8, deps=[f"e{i}", f"e{j}"]))
    return ops


def inverse_ops():
    """Cholesky A = L L^H with L = diag-scaled by rsqrt, W = L^-1, R^-1 = W^H W."""
    ops = []
    n = BRANCHES

    def a_name(i, j):
        if i <= j:
            return f"A{i}{j}", False
        return f"A{j}{i}", True

    for j in range(n):
        # pivot d_j = a_jj - sum |l_jk|^2, raw at 2^-30 for the even normaliser;
        # d_0 is a_00 itself and goes to the normaliser without a product
        if j > 0:
            ops.append(Op(f"d{j}", [Term(f"L{j}{k}", f"L{j}{k}", conj_b=True) for k in range(j)],
                          "inverse", raw=True, neg=True, addend=f"A{j}{j}",
                          addend_shift=FRAC["A"],
                          deps=[f"L{j}{k}" for k in range(j)]))
        # Newton step of the reciprocal square root, rm = rs (3 - dm rs^2) / 2,
        # with rs and q = rs^2 from the seed table
        ops.append(Op(f"tq{j}", [Term(f"dm{j}", f"q{j}")], "inverse", neg=True,
                      addend="c_three", addend_shift=15,
                      shift=FRAC["dm"] + FRAC["q"] - FRAC["tq"] + 1,
                      deps=[f"dm{j}", f"q{j}"]))
        ops.append(Op(f"rm{j}", [Term(f"rs{j}", f"tq{j}")], "inverse",
                      shift=FRAC["rs"] + FRAC["tq"] - FRAC["rm"], deps=[f"rs{j}", f"tq{j}"]))
        # column j below the diagonal
        for i in range(j + 1, n):
            if j == 0:
                name, conj = a_name(i, 0)
                ops.append(Op(f"L{i}0", [Term(name, "rm0", conj_a=conj)], "inverse",
                              shift=FRAC["A"] + FRAC["rm"] - FRAC["l"], dyn="e0", dyn_neg=True,
                              deps=["rm0", "e0"]))
            else:
                name, conj = a_name(i, j)
                ops.append(Op(f"N{i}{j}", [Term(f"L{i}{k}", f"L{j}{k}", conj_b=True) for k in range(j)],
                              "inverse", neg=True, addend=name, addend_conj=conj,
                              addend_shift=FRAC["A"],
                              shift=2 * FRAC["l"] - FRAC["n"], dyn=f"e{j}", dyn_neg=True,
                              deps=[f"L{i}{k}" for k in range(j)] + [f"L{j}{k}" for k in range(j)]
                              + [f"e{j}"]))
                ops.append(Op(f"L{i}{j}", [Term(f"N{i}{j}", f"rm{j}")], "inverse",
                              shift=FRAC["n"] + FRAC["rm"] - FRAC["l"],
                              deps=[f"N{i}{j}", f"rm{j}"]))
    # W = L^-1 below the diagonal; W_jj = rm_j 2^e_j is formed by a shifter
    for i in range(1, n):
        for j in range(i):
            ops.append(Op(f"S{i}{j}", [Term(f"L{i}{k}", f"W{k}{j}") for k in range(j, i)],
                          "inverse", shift=FRAC["l"] + FRAC["w"] - FRAC["sw"],
                          deps=[f"L{i}{k}" for k in range(j, i)] + [f"W{k}{j}" for k in range(j, i)]))
            ops.append(Op(f"W{i}{j}", [Term(f"S{i}{j}", f"rm{i}")], "inverse", neg=True,
                          shift=FRAC["sw"] + FRAC["rm"] - FRAC["w"], dyn=f"e{i}", dyn_neg=True,
                          deps=[f"S{i}{j}", f"rm{i}", f"e{i}"]))
    # R^-1 = W^H W, upper triangle; the diagonal sums are raw, their total
    # sets the exponent et that scales every value of the subband
    for i in range(n):
        ops.append(Op(f"R{i}{i}", [Term(f"W{k}{i}", f"W{k}{i}", conj_a=True) for k in range(i, n)],
                      "inverse", raw=True, shift=0,
                      deps=[f"W{k}{i}" for k in range(i, n)]))
    for i in range(n):
        for j in range(i + 1, n):
            ops.append(Op(f"R{i}{j}", [Term(f"W{k}{i}", f"W{k}{j}", conj_a=True) for k in range(j, n)],
                          "inverse", shift=0, dyn="et",
                          deps=[f"W{k}{i}" for k in range(j, n)] + [f"W{k}{j}" for k in range(j, n)]
                          + ["et"]))
    return ops


def term_count(ops):
    return sum(len(o.terms) for o in ops)
