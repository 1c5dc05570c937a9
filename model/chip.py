from datapath import Datapath, CARRIERS

SYMBOLS_PER_FRAME = 76


def to_signed12(value):
    return value - 4096 if value & 0x800 else value


class ReceivePort:
    """Beats of one tuner to receive buffer words (dicts)."""

    def __init__(self):
        self.words = []
        self.dropping = True
        self.symbol = 0
        self.carrier = 0
        self.beats = []
        self.in_burst = False

    def lose(self):
        self.words.append({"lost": True})
        self.dropping = True
        self.beats = []
        self.in_burst = False

    def cycle(self, frame, valid, data):
        if not valid:
            if self.in_burst and not self.dropping:
                self.lose()
            return
        if frame:
            if self.in_burst and not self.dropping:
                self.words.append({"lost": True})
            self.dropping = False
            self.symbol = 1
            self.carrier = 0
            self.beats = []
            self.in_burst = True
        elif self.dropping:
            return
        elif not self.in_burst:
            self.in_burst = True
            self.symbol += 1
            self.carrier = 0
            if self.symbol > SYMBOLS_PER_FRAME:
                self.dropping = True
                self.in_burst = False
                return
        self.beats.append(data)
        if len(self.beats) == 4:
            b = self.beats
            self.words.append({"lost": False, "i": to_signed12((b[0] << 6) | b[1]),
                               "q": to_signed12((b[2] << 6) | b[3]),
                               "sos": self.carrier == 0, "prs": self.symbol == 1,
                               "symbol": self.symbol, "carrier": self.carrier})
            self.beats = []
            self.carrier += 1
            if self.carrier == CARRIERS:
                self.in_burst = False


def receive(streams):
    ports = [ReceivePort() for _ in streams]
    for port, stream in zip(ports, streams):
        for frame, valid, data in stream:
            port.cycle(frame, valid, data)
    return [port.words for port in ports]


class Sequencer:
    """Carrier contexts in order, by the sequencer rules."""

    def __init__(self, words, enable=0xF):
        self.queues = [list(w) for w in words]
        self.enable = enable
        self.contexts = []

    def pop(self, branch):
        queue = self.queues[branch]
        return queue.pop(0) if queue else None

    def run(self):
        while True:
            if not self.start_up():
                return self.contexts
            if not self.frames():
                continue

    def start_up(self):
        held = [None] * 4
        for b in range(4):
            if not (self.enable >> b) & 1:
                continue
            while True:
                word = self.pop(b)
                if word is None:
                    break
                if not word["lost"] and word["sos"] and word["prs"]:
                    held[b] = word
                    break
        if not any(held):
            return False
        self.held = held
        self.active = sum(1 << b for b in range(4) if held[b])
        self.rejoin_estimate = 0
        self.lost = 0
        self.first = True
        return True

    def frames(self):
        symbol = 1
        while True:
            estimate = self.active | self.rejoin_estimate
            active = self.active
            for k in range(CARRIERS):
                x = [(0, 0)] * 4
                for b in range(4):
                    if not (estimate >> b) & 1:
                        continue
                    word = self.held[b] if k == 0 and self.held[b] else self.pop(b)
                    if k == 0:
                        self.held[b] = None
                    good = (word is not None and not word["lost"] and word["sos"] == (k == 0)
                            and word["symbol"] % 32 == symbol % 32)
                    if good:
                        x[b] = (word["i"], word["q"])
                    else:
                        active &= ~(1 << b)
                        estimate &= ~(1 << b)
                        if word is not None:
                            self.lost |= 1 << b
                        if word is not None and not word["lost"] and word["sos"]:
                            self.held[b] = word
                # every branch out in mid-symbol: the rest is not sent and the chip starts up again
                if not estimate:
                    if k > 0:
                        self.contexts[-1]["cut"] = True
                    return False
                self.contexts.append({"k": k, "symbol": symbol, "x": x, "active": active,
                                      "estimate": (estimate if symbol == 1 else 0),
                                      "estimates_only": self.first and symbol == 1})
            self.first = False
            # a branch that renewed its estimate on this PRS is combined from the next symbol
            active = estimate
            # symbol boundary: a PRS on every active branch starts a new frame
            heads = [self.queues[b][0] if self.queues[b] else None
                     for b in range(4) if (active >> b) & 1]
            vote = bool(heads) and all(w is not None and not w["lost"] and w["sos"] and w["prs"]
                                       for w in heads)
            symbol = 1 if vote or symbol == SYMBOLS_PER_FRAME else symbol + 1
            next_active = active
            self.rejoin_estimate = 0
            for b in range(4):
                if not (self.enable >> b) & 1:
                    continue
                if (active >> b) & 1:
                    continue
                word = self.held[b]
                while word is None or word["lost"] or not word["sos"]:
                    word = self.pop(b)
                    if word is None:
                        break
                self.held[b] = word
                if word is not None and word["symbol"] % 32 == symbol % 32:
                    if symbol == 1 and (self.lost >> b) & 1:
                        self.rejoin_estimate |= 1 << b
                        self.lost &= ~(1 << b)
                    else:
                        next_active |= 1 << b
            self.active = next_active
            for b in range(4):
                if (self.active >> b) & 1 and self.held[b] is None:
                    word = self.pop(b)
                    if word is None:
                        self.active &= ~(1 << b)
                    else:
                        self.held[b] = word
            if not self.active and not self.rejoin_estimate:
                return False
            if not any(self.queues[b] or self.held[b] for b in range(4)):
                return True


def expected(streams, registers, writes=()):
    """Decoder carriers (dec.hex words) and the datapath for statistics.

    writes: (context index, register, value) with register "track", "cov" or
    "loading", taken by the datapath from that carrier on.
    """
    words = receive(streams)
    contexts = Sequencer(words).run()
    datapath = Datapath(track_shift=registers["track"], cov_shift=registers["cov"],
                        loading=registers["loading"])
    fields = {"track": "track_shift", "cov": "cov_shift", "loading": "loading"}
    out = []
    started = False
    for index, ctx in enumerate(contexts):
        for at, register, value in writes:
            if at == index:
                setattr(datapath, fields[register], value)
        word = datapath.carrier(ctx["k"], ctx["symbol"], ctx["x"], ctx["active"],
                                ctx["estimate"], ctx["estimates_only"])
        if ctx.get("cut"):
            datapath.drop_sums()
        if word is None:
            continue
        sos_prs = (word & 3) == 3
        if not started and not sos_prs:
            continue
        started = True
        out.append((word, ctx))
    return out, contexts, datapath
