import lane_program as lp

EXPONENTS = {"eg", "e0", "e1", "e2", "e3", "et"}
CONSTANTS = {"one", "c_two", "c_three"}


def interval(lanes):
    return 12 if lanes == 4 else 16


def operands(op, k):
    term = op.terms[k]
    return [term.a, term.b]


def base(name):
    """Register name without the branch or matrix index."""
    return name.rstrip("0123456789")


class CarrierSchedule:
    def __init__(self, lanes, reserved=()):
        self.lanes = lanes
        self.ii = interval(lanes)
        self.ops = lp.carrier_ops()
        self.busy = {slot: ("spare", 0) for slot in reserved}
        self.avail = {}
        for b in range(lp.BRANCHES):
            self.avail[f"x{b}"] = 3
            self.avail[f"hc{b}"] = 5
            self.avail[f"ha{b}"] = 5
        self.run()

    def when(self, name):
        if name.startswith("bank") or name in CONSTANTS:
            return 0
        return self.avail[name]

    def run(self):
        for op in self.ops:
            # latest operand last
            op.terms.sort(key=lambda term: max(self.when(term.a), self.when(term.b)))
            n = len(op.terms)
            start = op.ready
            while True:
                ok = all(max(self.when(op.terms[k].a), self.when(op.terms[k].b)) <= start + k
                         for k in range(n))
                if op.addend and op.addend not in CONSTANTS:
                    ok = ok and self.when(op.addend) <= start
                if op.dyn:
                    # the extract shift is registered in the cycle before the extract
                    ok = ok and self.when(op.dyn) <= start + n - 1 + 1
                lane = None
                if ok:
                    for candidate in range(self.lanes):
                        if all(((start + k) % self.ii, candidate) not in self.busy for k in range(n)):
                            lane = candidate
                            break
                if lane is not None:
                    break
                start += 1
                if start > op.ready + 200:
                    raise RuntimeError(f"no slot for {op.name}")
            op.lane = lane
            op.issue = [start + k for k in range(n)]
            for k in range(n):
                self.busy[((start + k) % self.ii, lane)] = (op.name, k)
            last = op.issue[-1]
            if op.name == "g":
                self.avail["gm"] = last + lp.NORM_DELAY
                self.avail["eg"] = last + lp.NORM_DELAY
                self.avail["r0"] = last + lp.SEED_DELAY
            elif op.name == "y":
                self.avail["y"] = last + lp.RESULT_DELAY
                self.avail["s"] = last + lp.RESULT_DELAY + 1
                self.output = last + lp.RESULT_DELAY
            elif op.raw:
                self.avail[op.name] = last + lp.RESULT_DELAY + 1
            else:
                self.avail[op.name] = last + lp.RESULT_DELAY

    def spare(self):
        return [(phase, lane) for phase in range(self.ii) for lane in range(self.lanes)
                if self.busy.get((phase, lane), ("spare",))[0] == "spare"]

    def table(self):
        lines = []
        for lane in range(self.lanes):
            cells = []
            for phase in range(self.ii):
                entry = self.busy.get((phase, lane))
                cells.append(f"{entry[0]}" if entry and entry[0] != "spare" else "-")
            lines.append(f"lane {lane}: " + " ".join(f"{c:>4}" for c in cells))
        return "\n".join(lines)


class InverseSchedule:
    """List schedule of the inverse program in the spare slots."""

    def __init__(self, lanes, spare):
        self.lanes = lanes
        self.ii = interval(lanes)
        self.spare = set(spare)
        self.ops = lp.inverse_ops()
        self.by_name = {op.name: op for op in self.ops}
        self.avail = {}
        for i in range(lp.BRANCHES):
            for j in range(i, lp.BRANCHES):
                self.avail[f"A{i}{j}"] = 0
        # a_00 goes straight to the normaliser and the seed table
        self.avail["dm0"] = self.avail["e0"] = 1
        self.avail["rs0"] = self.avail["q0"] = 2
        self.diagonal = []
        self.priority = {}
        for op in self.ops:
            self.length(op.name)
        self.run()

    def length(self, name):
        """Cycles from the start of this operation to the end of the program."""
        if name in self.priority:
            return self.priority[name]
        users = [op for op in self.ops if name in op.deps or name in
                 [t.a for t in op.terms] + [t.b for t in op.terms]]
        tail = max([self.length(user.name) for user in users], default=0)
        self.priority[name] = tail + 4 + len(self.by_name[name].terms)
        return self.priority[name]

    def when(self, name):
        if name in CONSTANTS:
            return 0
        return self.avail.get(name, None)

    def term_ready(self, op, k, cycle):
        for name in (op.terms[k].a, op.terms[k].b):
            available = self.when(name)
            if available is None or available > cycle:
                return False
        return True

    def run(self):
        pending = sorted(self.ops, key=lambda op: -self.priority[op.name])
        owner = [None] * self.lanes
        next_term = {}
        trace_done = []
        cycle = 0
        while pending or any(owner):
            phase = cycle % self.ii
            for lane in range(self.lanes):
                if (phase, lane) not in self.spare:
                    continue
                op = owner[lane]
                if op is None:
                    for candidate in pending:
                        candidate.terms.sort(key=lambda term: max(
                            self.avail.get(term.a, 0 if term.a in CONSTANTS else 10**6),
                            self.avail.get(term.b, 0 if term.b in CONSTANTS else 10**6)))
                        if not all(self.term_ready(candidate, k, cycle)
                                   for k in range(len(candidate.terms))):
                            continue
                        if candidate.dyn and self.when(candidate.dyn) is None:
                            continue
                        if candidate.addend and candidate.addend not in CONSTANTS:
                            if self.when(candidate.addend) is None or self.when(candidate.addend) > cycle:
                                continue
                        op = candidate
                        break
                    if op is None:
                        continue
                    pending.remove(op)
                    op.lane = lane
                    op.issue = []
                    owner[lane] = op
                    next_term[op.name] = 0
                k = next_term[op.name]
                if not self.term_ready(op, k, cycle):
                    continue
                last = k == len(op.terms) - 1
                if last and op.dyn:
                    # the extract shift is registered in the cycle before the extract
                    available = self.when(op.dyn)
                    if available is None or available > cycle + 1:
                        continue
                op.issue.append(cycle)
                next_term[op.name] = k + 1
                if last:
                    owner[lane] = None
                    self.finish(op, cycle, trace_done)
            cycle += 1
            if cycle > 600:
                raise RuntimeError("inverse program does not converge")
        self.cycles = max(max(op.issue) for op in self.ops) + lp.RESULT_DELAY

    def finish(self, op, last, trace_done):
        name = op.name
        if name.startswith("d"):
            j = name[1]
            self.avail[f"dm{j}"] = last + lp.NORM_DELAY
            self.avail[f"e{j}"] = last + lp.NORM_DELAY
            self.avail[f"rs{j}"] = last + lp.SEED_DELAY
            self.avail[f"q{j}"] = last + lp.SEED_DELAY
        elif name.startswith("R") and name[1] == name[2]:
            trace_done.append(last)
            if len(trace_done) == lp.BRANCHES:
                # raw sums are stored after the extract, added one cycle later, then normalised
                self.avail["et"] = max(trace_done) + lp.NORM_DELAY + 2
        else:
            self.avail[name] = last + lp.RESULT_DELAY
            if name.startswith("rm"):
                self.avail[f"W{name[2]}{name[2]}"] = last + lp.RESULT_DELAY + 1


def search(lanes, tries=300, seed=1):
    """Pick the spare slots that give the shortest inverse program."""
    import random
    rng = random.Random(seed)
    ii = interval(lanes)
    best = None
    for attempt in range(tries):
        phases = rng.sample(range(ii), 7) if attempt else []
        reserved = [(phase, rng.randrange(lanes)) for phase in phases]
        try:
            carrier = CarrierSchedule(lanes, reserved)
            if carrier.output > 28 or len(carrier.spare()) != 7:
                continue
            inverse = InverseSchedule(lanes, carrier.spare())
        except RuntimeError:
            continue
        if best is None or inverse.cycles < best[0]:
            best = (inverse.cycles, reserved)
    return best[1]


RESERVED = {3: [(13, 2), (14, 2), (11, 2), (15, 0), (4, 1), (2, 2), (7, 0)],
            4: [(2, 0), (1, 0), (4, 2), (11, 2), (0, 1), (8, 2), (7, 0)]}


def check(lanes, verbose=False):
    reserved = RESERVED[lanes]
    if reserved is None:
        reserved = search(lanes)
    carrier = CarrierSchedule(lanes, reserved)
    ii = carrier.ii
    report = []
    total = lp.term_count(carrier.ops)
    report.append(f"spare slots {sorted(carrier.spare())}")
    report.append(f"lanes {lanes}, interval {ii}: {total} carrier products in "
                  f"{lanes * ii} slots, {len(carrier.spare())} spare")
    assert total <= lanes * ii
    report.append(f"output register written for out_valid at cycle {carrier.output} after slot_open")
    assert carrier.output <= 31, "carrier latency above 32 cycles"
    last = max(max(op.issue) for op in carrier.ops)
    report.append(f"last carrier product at cycle {last}, "
                  f"covariance sums complete at {last + lp.RESULT_DELAY + 1}")
    inverse = InverseSchedule(lanes, carrier.spare())
    report.append(f"inverse: {lp.term_count(inverse.ops)} products, "
                  f"{inverse.cycles} cycles = {inverse.cycles / ii:.1f} intervals")
    report.append("FAIL" if inverse.cycles > 13 * ii else "ok")
    if verbose:
        report.append(carrier.table())
    return carrier, inverse, report


if __name__ == "__main__":
    for lanes in (3, 4):
        carrier, inverse, report = check(lanes, verbose=True)
        print("\n".join(report))
        for op in carrier.ops:
            print(f"  {op.name:5} lane {op.lane} issue {op.issue}")
