import math

FIELDS = ("freq", "phase", "rate", "set", "shift")
RESET_SHADOW = {"freq": 0, "phase": 0, "rate": 63, "set": 0, "shift": 0}

OP_SET_FREQ = 1
OP_SET_PHASE = 2
OP_APPLY = 3
OP_CLEAR_TIME = 4
OP_MARKER = 5
OP_LOAD_ACC = 6
OP_MEASURE = 7

# the filter bank grants a job at an edge that depends on pipeline depth and
# on the other band's job, so the model only knows a window for it
GRANT_WINDOW = {1: (8, 120), 2: (32, 250)}

TABLE = [math.floor(32767 * math.sin((j + 0.5) * math.pi / 512) + 0.5) for j in range(256)]


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_shift(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high - 1, min(high, value))


def sat14(value):
    return max(-8191, min(8191, value))


def sine_cosine(index):
    quadrant = (index >> 8) & 3
    j = index & 0xFF
    if quadrant == 0:
        return TABLE[j], TABLE[255 - j]
    if quadrant == 1:
        return TABLE[255 - j], -TABLE[j]
    if quadrant == 2:
        return -TABLE[j], -TABLE[255 - j]
    return -TABLE[255 - j], TABLE[j]


def mix(x, phase):
    sine, cosine = sine_cosine((phase >> 22) & 0x3FF)
    return sat14(round_shift(x * cosine, 15)), sat14(round_shift(-x * sine, 15))


def unpack_set(words):
    coefs = []
    for word in words[:36]:
        coefs.append(signed(word, 16))
        coefs.append(signed(word >> 16, 16))
    return coefs[:24], coefs[24:72]


def set_words(h1, h2):
    coefs = list(h1) + list(h2)
    assert len(coefs) == 72
    words = []
    for j in range(36):
        low = coefs[2 * j] & 0xFFFF
        high = coefs[2 * j + 1] & 0xFFFF
        words.append(low | (high << 16))
    return words


def lowpass(taps, cutoff, beta):
    # windowed sinc with a Kaiser window, cutoff in cycles per input sample,
    # rounded to Q15 and trimmed so that the DC gain stays just below one
    centre = (taps - 1) / 2
    ideal = []
    for k in range(taps):
        t = k - centre
        sinc = 2 * cutoff if t == 0 else math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        ratio = 2 * k / (taps - 1) - 1
        ideal.append(sinc * bessel_i0(beta * math.sqrt(max(0.0, 1 - ratio * ratio))) / bessel_i0(beta))
    gain = sum(ideal)
    coefs = [math.floor(32767 * h / gain + 0.5) for h in ideal]
    excess = sum(coefs) - 32767
    mid = taps // 2
    coefs[mid] -= excess
    return coefs


def bessel_i0(x):
    total = 1.0
    term = 1.0
    for k in range(1, 40):
        term *= (x / (2 * k)) ** 2
        total += term
    return total


def coefficient_sets():
    stage1 = [(0.22, 5.0), (0.18, 6.0), (0.25, 4.0), (0.15, 7.0)]
    stage2 = [(0.20, 6.0), (0.24, 5.0), (0.12, 8.0), (0.17, 4.5)]
    sets = []
    for (cut1, beta1), (cut2, beta2) in zip(stage1, stage2):
        sets.append((lowpass(24, cut1, beta1), lowpass(48, cut2, beta2)))
    return sets


def coefficient_memory(selection=(0, 1, 2, 3)):
    sets = coefficient_sets()
    words = [0] * 256
    for s in selection:
        words[36 * s:36 * s + 36] = set_words(*sets[s])
    return words


def sample_word(band8, out):
    word = (out["i"] & 0xFFFFFF) << 40
    word |= (out["q"] & 0xFFFFFF) << 16
    word |= (band8 & 7) << 12
    word |= (out["lost"] & 1) << 11
    word |= (out["ovr"] & 1) << 10
    word |= (out["first"] & 1) << 9
    word |= out["time"] & 0x1FF
    return word


def marker_word(time48, value):
    return ((time48 & ((1 << 48) - 1)) << 16) | (1 << 15) | (value & 0x7FFF)


class Timeline:
    """Step function of edge, taken as the value after the latest change."""

    def __init__(self, initial):
        self.edges = []
        self.values = []
        self.initial = initial

    def add(self, edge, value):
        self.edges.append(edge)
        self.values.append(value)

    def finish(self):
        order = sorted(range(len(self.edges)), key=lambda k: (self.edges[k], k))
        self.edges = [self.edges[k] for k in order]
        self.values = [self.values[k] for k in order]

    def at(self, edge):
        value = self.initial
        for change, new in zip(self.edges, self.values):
            if change > edge:
                break
            value = new
        return value


def shadow_timelines(events, writes, band8):
    # writes on one edge are ordered register first, command second, so the
    # command value remains as the interface requires
    changes = {field: [] for field in FIELDS}
    for t_edge, band, field, value in writes:
        if band != band8:
            continue
        if field == "rate" and (value & 0x3F) < 7:
            continue
        changes[field].append((t_edge, 0, value))
    for t, opcode, mask, value in events:
        if not (mask >> band8) & 1:
            continue
        if opcode == OP_SET_FREQ:
            changes["freq"].append((t + 1, 1, value))
        elif opcode == OP_SET_PHASE:
            changes["phase"].append((t + 1, 1, value))
    timelines = {}
    for field in FIELDS:
        line = Timeline(RESET_SHADOW[field])
        for edge, _, value in sorted(changes[field], key=lambda c: (c[0], c[1])):
            line.add(edge, value)
        timelines[field] = line
    return timelines


def field_value(field, value):
    widths = {"freq": 32, "phase": 32, "rate": 6, "set": 2, "shift": 4}
    return value & ((1 << widths[field]) - 1)


class Band:
    def __init__(self, band8, events, writes, coef_words):
        self.band8 = band8
        shadow = shadow_timelines(events, writes, band8)
        self.freq = Timeline(0)
        self.offset = Timeline(0)
        self.active_set = Timeline(0)
        self.active_shift = Timeline(0)
        self.loads = {}
        self.restarts = {}
        for t, opcode, mask, value in sorted(events, key=lambda e: e[0]):
            if not (mask >> band8) & 1:
                continue
            if opcode == OP_SET_FREQ:
                self.freq.add(t + 4, value & 0xFFFFFFFF)
            elif opcode == OP_SET_PHASE:
                self.offset.add(t + 5, value & 0xFFFFFFFF)
            elif opcode == OP_LOAD_ACC:
                self.loads[t + 5] = value & 0xFFFFFFFF
            elif opcode == OP_APPLY:
                snapshot = {f: field_value(f, shadow[f].at(t + 2)) for f in FIELDS}
                self.freq.add(t + 4, snapshot["freq"])
                self.offset.add(t + 5, snapshot["phase"])
                self.restarts[t + 3] = snapshot["rate"] + 1
                self.active_set.add(t + 4, snapshot["set"])
                self.active_shift.add(t + 4, snapshot["shift"])
        for line in (self.freq, self.offset, self.active_set, self.active_shift):
            line.finish()
        self.sets = [unpack_set(coef_words[36 * s:36 * s + 36]) for s in range(4)]

    def phases(self, n_samples):
        freq = self.freq
        offset = self.offset
        acc = 0
        f_now = 0
        accs = []
        for t in range(n_samples + 2):
            if t > 0:
                acc = (acc + f_now) & 0xFFFFFFFF
            if t in self.loads:
                acc = self.loads[t]
            f_now = freq.at(t)
            accs.append(acc)
        return [(accs[n + 2] + offset.at(n + 2)) & 0xFFFFFFFF for n in range(n_samples)]


def decimation_points(restarts, n_samples):
    # sample numbers that complete a CIC output window
    points = []
    rate = 64
    count = 0
    for n in range(n_samples):
        if n in restarts:
            rate = restarts[n]
            count = 0
        if count == rate - 1:
            points.append(n)
            count = 0
        else:
            count += 1
    return points


def cic(values, points):
    mask = (1 << 38) - 1
    a = [0, 0, 0, 0]
    marks = set(points)
    combs = [0, 0, 0, 0]
    outputs = []
    for n, x in enumerate(values):
        a = [(a[0] + x) & mask, (a[1] + a[0]) & mask, (a[2] + a[1]) & mask, (a[3] + a[2]) & mask]
        if n in marks:
            d = a[3]
            for k in range(4):
                d, combs[k] = (d - combs[k]) & mask, d
            outputs.append(signed(d, 38) >> 6)
    return outputs


def fir(history, newest, coefs):
    total = 0
    for k in range(min(len(coefs), newest + 1)):
        total += coefs[k] * history[newest - k]
    return total


def time_of(n, clears):
    start = 0
    for c in clears:
        if c <= n:
            start = c
    return (n - start) & 0x1FF


def run_channel(samples, events, gates, writes, coef, n_samples, channel=0,
                grant_window=None, report=None):
    """Outputs that the channel sends, per band b, in order.

    Sample n is captured at edge n after edge r. Event, gate and write times
    are top edges: events (t, opcode, mask8, value), gates (t, gate8), writes
    (t_edge, band8, field, value) with t_edge = -1 before the run and 'rate'
    as the register code R - 1. coef maps band8 to its 256 coefficient words.
    A job latches its set and shift at the start of its grant window unless
    grant_window moves it. report, if given, collects (band8, stage, n) for
    each job whose set or shift would differ at the end of that window.
    """
    windows = dict(GRANT_WINDOW)
    if grant_window:
        windows.update(grant_window)
    n_samples = min(n_samples, len(samples))
    clears = sorted(t for t, opcode, _, _ in events if opcode == OP_CLEAR_TIME)
    gate_line = Timeline(0)
    for t, gate8 in gates:
        gate_line.add(t + 3, gate8)
    gate_line.finish()
    gate_bits = []
    edge_index = 0
    gate_now = 0
    for n in range(n_samples):
        while edge_index < len(gate_line.edges) and gate_line.edges[edge_index] <= n:
            gate_now = gate_line.values[edge_index]
            edge_index += 1
        gate_bits.append(gate_now)
    x = [signed(s[0], 14) for s in samples[:n_samples]]
    ovr = [s[1] & 1 for s in samples[:n_samples]]

    result = {}
    for b in (0, 1):
        band8 = 2 * channel + b
        band = Band(band8, events, writes, coef.get(band8, [0] * 256))
        phases = band.phases(n_samples)
        mixed_i = []
        mixed_q = []
        for n in range(n_samples):
            i, q = mix(x[n], phases[n])
            mixed_i.append(i)
            mixed_q.append(q)
        points = decimation_points(band.restarts, n_samples)
        y0_i = cic(mixed_i, points)
        y0_q = cic(mixed_q, points)

        def chosen(line, n, stage):
            low, high = windows[stage]
            value = line.at(n + low)
            if report is not None and line.at(n + high) != value:
                report.setdefault("ambiguous", []).append((band8, stage, n))
            return value

        x2_i = []
        x2_q = []
        outputs = []
        previous_td = -1
        previous_sent = False
        for m in range(1, len(points), 2):
            n1 = points[m]
            set1 = chosen(band.active_set, n1, 1)
            h1 = band.sets[set1][0]
            x2_i.append(saturate(round_shift(fir(y0_i, m, h1), 15), 32))
            x2_q.append(saturate(round_shift(fir(y0_q, m, h1), 15), 32))
            j = len(x2_i) - 1
            if j % 2 == 0:
                continue
            set2 = chosen(band.active_set, n1, 2)
            shift = chosen(band.active_shift, n1, 2)
            h2 = band.sets[set2][1]
            i = saturate(round_shift(fir(x2_i, j, h2), 23 - shift), 24)
            q = saturate(round_shift(fir(x2_q, j, h2), 23 - shift), 24)
            gate = (gate_bits[n1] >> band8) & 1
            seen_ovr = int(any(ovr[previous_td + 1:n1 + 1]))
            if gate:
                outputs.append(dict(i=i, q=q, first=int(not previous_sent), ovr=seen_ovr,
                                    lost=0, time=time_of(n1, clears), n=n1))
            previous_td = n1
            previous_sent = bool(gate)
        result[b] = outputs
    return result
