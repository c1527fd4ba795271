MASK32 = 0xFFFFFFFF
ODD_PRIMES = (3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43, 47, 53, 59, 61)
LEGAL_LENGTHS = tuple(range(1024, 8192 + 1, 128))

DETECTOR_TO_DECODER = 0
DECODER_TO_DETECTOR = 1

# direction field of the message hash
FROM_DETECTOR = 0
FROM_DECODER = 1

# refusal codes of CORE_STATUS.LAST_REFUSAL
REFUSAL_PENDING = 1
REFUSAL_MISSING = 2
REFUSAL_INVALID = 3
REFUSAL_PHASE = 4

# release 1.3: a write of 1 to CONTROL.CLEAR also clears LAST_REFUSAL; release 1.2 clears it by rst_n alone
CLEAR_CLEARS_REFUSAL = {"1.2": False, "1.3": True}


class Parameters:
    def __init__(self, length, f1, f2, r0, r1, iterations):
        self.length = length
        self.f1 = f1
        self.f2 = f2
        self.r0 = r0
        self.r1 = r1
        self.iterations = iterations

    @property
    def groups(self):
        return self.length // 8

    def __repr__(self):
        return (f"Parameters(N={self.length}, f1={self.f1}, f2={self.f2}, "
                f"r0={self.r0}, r1={self.r1}, iterations={self.iterations})")


# interleave

def permutation(i, f1, f2, groups):
    return (f1 * i + f2 * i * i) % groups


def rotation(i, r0, r1):
    return (r0 + r1 * i) % 8


def permutation_table(groups, f1, f2):
    # second-order difference form, two groups per step, as the decoder port generates it
    table = [0] * groups
    starts = (0, (f1 + f2) % groups)
    for parity in (0, 1):
        if parity >= groups:
            continue
        value = starts[parity]
        step = (2 * f1 + 4 * f2 + 4 * f2 * parity) % groups
        for i in range(parity, groups, 2):
            table[i] = value
            value = (value + step) % groups
            step = (step + 8 * f2) % groups
    return table


def rotation_table(groups, r0, r1):
    table = [0] * groups
    value = r0 % 8
    for i in range(groups):
        table[i] = value
        value = (value + r1) % 8
    return table


def is_permutation(groups, f1, f2):
    return len({permutation(i, f1, f2, groups) for i in range(groups)}) == groups


# memory map: eight banks of 512 words, or four of 1,024 in the derivative

BANK_COUNTS = (8, 4)


def bank_bits(banks):
    return banks.bit_length() - 1


def bank_of(group, banks=8):
    return group % banks


def bank_address(group, slot, region, banks=8):
    # {slot, region, group bits 9 to log2(banks)}
    rest = 10 - bank_bits(banks)
    return (slot << (rest + 1)) | (region << rest) | (group >> bank_bits(banks))


# configuration check

def check_configuration(length, f1, f2, iterations):
    length_bad = (length & 0x7F) != 0 or length < 1024 or length > 8192
    f1_bad = False
    f2_bad = False
    if not length_bad:
        groups = length // 8
        f1_bad = f1 >= groups or f1 % 2 == 0
        f2_bad = f2 >= groups or f2 % 2 == 1
        for prime in ODD_PRIMES:
            if groups % prime == 0:
                if f1 % prime == 0:
                    f1_bad = True
                if f2 % prime != 0:
                    f2_bad = True
    iterations_bad = iterations < 1 or iterations > 15
    valid = not (length_bad or f1_bad or f2_bad or iterations_bad)
    return {"valid": valid, "length_bad": length_bad, "f1_bad": f1_bad,
            "f2_bad": f2_bad, "iterations_bad": iterations_bad}


def config_status_bits(result):
    # CONFIG_STATUS after a commit whose check has finished
    bits = 1
    bits |= int(result["valid"]) << 2
    bits |= int(result["length_bad"]) << 3
    bits |= int(result["f1_bad"]) << 4
    bits |= int(result["f2_bad"]) << 5
    bits |= int(result["iterations_bad"]) << 6
    return bits


def config_status_mask(result):
    # F1_BAD and F2_BAD are left open when the length itself is bad, because M is then undefined
    mask = 0x7D
    if result["length_bad"]:
        mask &= ~((1 << 4) | (1 << 5))
    return mask


# message contents

def message(codeword, half, direction, group, lane):
    x = ((codeword & 0xFF) << 18) | ((direction & 1) << 17) | ((half & 0xF) << 13) \
        | ((group & 0x3FF) << 3) | (lane & 7)
    x = (x * 0x9E3779B1) & MASK32
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & MASK32
    x ^= x >> 13
    return (x >> 8) & 0xFF


def pack_lanes(lanes):
    word = 0
    for k, value in enumerate(lanes):
        word |= (value & 0xFF) << (8 * k)
    return word


def unpack_lanes(word):
    return [(word >> (8 * k)) & 0xFF for k in range(8)]


def natural_messages(codeword, half, direction, groups):
    return [[message(codeword, half, direction, g, k) for k in range(8)] for g in range(groups)]


def interleave(natural, params):
    # natural: list of M groups of 8 lanes; returns M/2 decoder beats
    groups = params.groups
    pi = permutation_table(groups, params.f1, params.f2)
    turns = rotation_table(groups, params.r0, params.r1)
    beats = []
    for j in range(groups // 2):
        beat = 0
        for half in (0, 1):
            i = 2 * j + half
            lanes = [natural[pi[i]][(k + turns[i]) % 8] for k in range(8)]
            beat |= pack_lanes(lanes) << (64 * half)
        beats.append(beat)
    return beats


def deinterleave(beats, params):
    groups = params.groups
    pi = permutation_table(groups, params.f1, params.f2)
    turns = rotation_table(groups, params.r0, params.r1)
    natural = [[None] * 8 for _ in range(groups)]
    for j, beat in enumerate(beats):
        for half in (0, 1):
            i = 2 * j + half
            lanes = unpack_lanes(beat >> (64 * half))
            for k in range(8):
                natural[pi[i]][(k + turns[i]) % 8] = lanes[k]
    return natural


def detector_writes(codeword, half, params):
    natural = natural_messages(codeword, half, FROM_DETECTOR, params.groups)
    return [pack_lanes(lanes) for lanes in natural]


def decoder_writes(codeword, half, params):
    natural = natural_messages(codeword, half, FROM_DECODER, params.groups)
    return interleave(natural, params)


def detector_reads(codeword, half, params):
    # det_out of the codeword's detector half-iteration number `half`
    if half == 0:
        return [0] * params.groups
    natural = deinterleave(decoder_writes(codeword, half - 1, params), params)
    return [pack_lanes(lanes) for lanes in natural]


def decoder_reads(codeword, half, params):
    # dec_out of the codeword's decoder half-iteration number `half`
    natural = [unpack_lanes(word) for word in detector_writes(codeword, half, params)]
    return interleave(natural, params)


# LAST_REFUSAL at clk_s edge granularity

def last_refusal_at_edge(value, refusal=None, clear=False, release="1.3"):
    # LAST_REFUSAL after one clk_s edge at which `refusal` (a code, or None) is decided and a CLEAR may take effect.
    # The CLEAR acts first, so a refusal or phase fault decided at the clearing edge is kept.
    if clear and CLEAR_CLEARS_REFUSAL[release]:
        value = 0
    if refusal is not None:
        value = refusal
    return value


def last_refusal_trace(refusals, clears, edges, release="1.3"):
    # LAST_REFUSAL after each edge 0 to edges-1, from a start of 0: `refusals` maps an edge to the code decided there,
    # `clears` holds the edges at which a CLEAR takes effect
    value = 0
    trace = []
    for edge in range(edges):
        value = last_refusal_at_edge(value, refusals.get(edge), edge in clears, release)
        trace.append(value)
    return trace


# sector and swap rules at half-iteration granularity

class SectorModel:
    def __init__(self, release="1.3"):
        self.release = release
        self.last_refusal = 0
        self.detector = None
        self.decoder = None
        self.pending = None
        self.halves = {}
        self.iterations = {}
        self.answers = []
        self.schedule = []

    def in_flight(self):
        return self.detector is not None or self.decoder is not None

    def refuse(self, codeword, reason):
        self.answers.append((codeword, reason))
        self.last_refusal = last_refusal_at_edge(self.last_refusal, reason, release=self.release)
        return reason

    def clear(self):
        # CONTROL.CLEAR with no refusal at its edge; one decided at that edge is applied after it, by refuse()
        self.last_refusal = last_refusal_at_edge(self.last_refusal, clear=True, release=self.release)

    def start(self, codeword, params, committed=True):
        if self.pending is not None:
            return self.refuse(codeword, REFUSAL_PENDING)
        if not committed:
            return self.refuse(codeword, REFUSAL_MISSING)
        if not check_configuration(params.length, params.f1, params.f2, params.iterations)["valid"]:
            return self.refuse(codeword, REFUSAL_INVALID)
        self.pending = codeword
        self.iterations[codeword] = params.iterations
        self.halves[codeword] = [0, 0]
        if not self.in_flight():
            self.detector = self.pending
            self.pending = None
        return None

    def record(self):
        def entry(codeword, engine):
            if codeword is None:
                return (None, 0)
            return (codeword, self.halves[codeword][engine])
        self.schedule.append(entry(self.detector, 0) + entry(self.decoder, 1))

    def swap(self):
        if self.detector is not None:
            self.halves[self.detector][0] += 1
        finished = None
        next_detector = None
        if self.decoder is not None:
            self.halves[self.decoder][1] += 1
            if self.halves[self.decoder][1] >= self.iterations[self.decoder]:
                finished = self.decoder
                self.answers.append((finished, 0))
            else:
                next_detector = self.decoder
        self.decoder = self.detector
        self.detector = next_detector
        if self.detector is None and self.pending is not None:
            self.detector = self.pending
            self.pending = None
        return finished

    def phase_fault(self):
        dropped = [c for c in (self.detector, self.decoder, self.pending) if c is not None]
        for codeword in dropped:
            self.answers.append((codeword, REFUSAL_PHASE))
        if dropped:
            self.last_refusal = last_refusal_at_edge(self.last_refusal, REFUSAL_PHASE, release=self.release)
        self.detector = self.decoder = self.pending = None
        return dropped

    def core_reset(self):
        self.detector = self.decoder = self.pending = None
        self.last_refusal = 0

    def test_mode(self):
        # scan_mode changes only inside both resets, and the store then starts as after power-up
        self.core_reset()

    def run(self, starts):
        # starts: {half-iteration index: [(codeword, params), ...]}, issued during that half-iteration
        index = 0
        for codeword, params in starts.get(-1, []):
            self.start(codeword, params)
        while self.in_flight() or self.pending is not None or any(k >= index for k in starts):
            for codeword, params in starts.get(index, []):
                self.start(codeword, params)
            if not self.in_flight():
                if not any(k > index for k in starts):
                    break
                index += 1
                continue
            self.record()
            self.swap()
            index += 1
        return self.schedule


# bank schedule at the stated rate

def bank_schedule(params, decoder_offset=0, stage_depth=4, banks=8):
    # one half-iteration with both engines at full rate: detector edges every 2 clk_s cycles,
    # decoder edges every 4; fixed priority detector read, decoder read, detector write, decoder write
    groups = params.groups
    pi = permutation_table(groups, params.f1, params.f2)
    requests = {}

    def add(cycle, bank, kind):
        requests.setdefault(cycle, []).append((bank, kind))

    for k in range(groups):
        add(2 + 2 * k, bank_of(k, banks), 0)
        add(2 + 2 * k + 4, bank_of(k, banks), 2)
    for j in range(groups // 2):
        edge = 2 + decoder_offset + 4 * j
        for i in (2 * j, 2 * j + 1):
            add(edge, bank_of(pi[i], banks), 1)
            add(edge + 6, bank_of(pi[i], banks), 3)

    reads = [[] for _ in range(banks)]
    writes = [[[], []] for _ in range(banks)]
    deepest = 0
    worst_read_wait = 0
    collisions = [0] * banks
    last = max(requests) + 64
    for cycle in range(last):
        for bank, kind in requests.get(cycle, []):
            if kind in (0, 1):
                reads[bank].append((kind, cycle))
            else:
                writes[bank][kind - 2].append(cycle)
                deepest = max(deepest, len(writes[bank][kind - 2]))
        for bank in range(banks):
            waiting = len(reads[bank]) + len(writes[bank][0]) + len(writes[bank][1])
            if waiting >= 2:
                collisions[bank] += 1
            if reads[bank]:
                reads[bank].sort()
                kind, issued = reads[bank].pop(0)
                worst_read_wait = max(worst_read_wait, cycle - issued)
            elif writes[bank][0]:
                writes[bank][0].pop(0)
            elif writes[bank][1]:
                writes[bank][1].pop(0)
    return {"deepest_fifo": deepest, "worst_read_wait": worst_read_wait,
            "collisions": collisions, "fits": deepest <= stage_depth}


def priority_schedule(params, banks, det_out_low, decoder_offset=5):
    # the half-iteration of the priority case, reads alone because both in-streams are held: detector edge e is clk_s
    # edge 2e and decoder edge j is detector edge decoder_offset + 2j. det_out_ready is low at the detector edges in
    # det_out_low, and dec_out_ready is always high. A read waits from the clk_s cycle after its engine edge.
    groups = params.groups
    beats = groups // 2
    pi = permutation_table(groups, params.f1, params.f2)
    waiting = {}

    def book(cycle, bank, engine, beat):
        waiting.setdefault((bank, cycle), {})[engine] = beat

    # detector: a read per edge while fewer than 8 are outstanding, a beat loaded 3 edges after its read at the
    # earliest and only into an empty or moving output register
    issued = loaded = outstanding = 0
    issue_edges = []
    out_valid = False
    edge = 0
    while loaded < groups:
        ready = edge not in det_out_low
        issue = issued < groups and outstanding != 8
        load = loaded < issued and issue_edges[loaded] <= edge - 3 and (not out_valid or ready)
        if issue:
            book(2 * edge + 1, bank_of(issued, banks), "detector", issued)
            issue_edges.append(edge)
            issued += 1
        out_valid = load or (out_valid and not ready)
        outstanding += int(issue) - int(load)
        loaded += int(load)
        edge += 1

    # decoder: a read per edge while its window is within 16 / banks - 1 windows of the one being delivered
    window = banks // 2
    ahead = 16 // banks - 1
    issued = loaded = 0
    issue_edges = []
    edge = 0
    while loaded < beats:
        issue = issued < beats and issued // window <= loaded // window + ahead
        load = loaded < issued and issue_edges[loaded] <= edge - 2
        if issue:
            for i in (2 * issued, 2 * issued + 1):
                book(2 * decoder_offset + 4 * edge + 1, bank_of(pi[i], banks), "decoder", issued)
            issue_edges.append(edge)
            issued += 1
        loaded += int(load)
        edge += 1

    # fixed priority: a decoder read that meets a detector read waits one cycle
    collisions = [0] * banks
    meetings = []
    for bank in range(banks):
        pending = None
        for cycle in range(max(c for _, c in waiting) + 4):
            now = waiting.get((bank, cycle), {})
            if "decoder" in now:
                if pending is not None:
                    raise ValueError(f"bank {bank}: decoder read of beat {now['decoder']} while one still waits")
                pending = now["decoder"]
            if "detector" in now and pending is not None:
                collisions[bank] += 1
                meetings.append((cycle, bank, now["detector"], pending))
            elif pending is not None:
                pending = None
    return {"collisions": collisions, "meetings": sorted(meetings)}


def priority_case(params, banks):
    # the fewest det_out stall edges, as one window and at most one more edge after it, that make the high half of a
    # decoder beat (bank (f1 + f2) mod banks) meet a detector read and leave that meeting the only one
    target = (params.f1 + params.f2) % banks
    best = None
    for first in range(3, 16):
        for last in range(first, 24):
            for extra in [None] + list(range(last + 2, last + 6)):
                low = set(range(first, last + 1)) | (set() if extra is None else {extra})
                result = priority_schedule(params, banks, low)
                if sum(result["collisions"]) != 1 or result["collisions"][target] != 1:
                    continue
                key = (result["meetings"][0][0], len(low))
                if best is None or key < best[0]:
                    best = (key, sorted(low), result)
    if best is None:
        return None
    _, low, result = best
    cycle, bank, detector_beat, decoder_beat = result["meetings"][0]
    return {"det_out_low": low, "bank": bank, "detector_beat": detector_beat, "decoder_beat": decoder_beat,
            "cycle": cycle, "collisions": result["collisions"]}


def staging_search(seed=2, offsets=8, banks=8):
    # deepest staging FIFO over every legal N, one valid set for each class of f1 modulo 4, and decoder offsets
    rng = __import__("random").Random(seed)
    deepest = 0
    schedules = 0
    for length in LEGAL_LENGTHS:
        groups = length // 8
        for kind in (1, 3):
            for _ in range(200):
                f1 = rng.randrange(1, groups, 2)
                f2 = rng.randrange(0, groups, 2)
                if f1 % 4 == kind and check_configuration(length, f1, f2, 1)["valid"]:
                    break
            else:
                continue
            for offset in range(offsets):
                result = bank_schedule(Parameters(length, f1, f2, 0, 1, 1), offset, banks=banks)
                deepest = max(deepest, result["deepest_fifo"])
                schedules += 1
    return deepest, schedules


# self-check

def self_check(samples_per_length=40, seed=1, banks=8):
    import random
    rng = random.Random(seed)
    failures = []

    for length in LEGAL_LENGTHS:
        groups = length // 8
        trials = [(rng.randrange(groups), rng.randrange(groups)) for _ in range(samples_per_length)]
        trials += [(31, 64), (1 + 2 * rng.randrange(groups // 2), 0)]
        for f1, f2 in trials:
            if f1 >= groups or f2 >= groups:
                continue
            rule = check_configuration(length, f1, f2, 1)["valid"]
            if rule != is_permutation(groups, f1, f2):
                failures.append(f"rule and permutation disagree at N={length} f1={f1} f2={f2}")
            if rule:
                table = permutation_table(groups, f1, f2)
                if table != [permutation(i, f1, f2, groups) for i in range(groups)]:
                    failures.append(f"incremental generator differs at N={length} f1={f1} f2={f2}")
                for i in range(groups):
                    if table[i] % 2 != i % 2:
                        failures.append(f"parity of pi({i}) at N={length} f1={f1} f2={f2}")
                        break
                for w in range(groups // banks):
                    if sorted(bank_of(table[banks * w + k], banks) for k in range(banks)) != list(range(banks)):
                        failures.append(f"window {w} repeats a bank at N={length} f1={f1} f2={f2}")
                        break
                if banks != 8:
                    # pi(i) mod banks follows i mod banks alone, and two consecutive decoder beats share no bank
                    for i in range(groups):
                        if table[i] % banks != table[i % banks] % banks:
                            failures.append(f"pi({i}) mod {banks} differs from pi({i % banks}) mod {banks} at "
                                            f"N={length} f1={f1} f2={f2}")
                            break
                    for j in range(groups // 2 - 1):
                        if {table[2 * j] % banks, table[2 * j + 1] % banks} & \
                                {table[2 * j + 2] % banks, table[2 * j + 3] % banks}:
                            failures.append(f"decoder beats {j} and {j + 1} share a bank at N={length} f1={f1} "
                                            f"f2={f2}")
                            break

    params = Parameters(1152, 5, 12, 3, 5, 2)
    natural = natural_messages(7, 1, FROM_DECODER, params.groups)
    if deinterleave(interleave(natural, params), params) != natural:
        failures.append("deinterleave does not undo interleave")

    worked = Parameters(1024, 1, 0, 1, 0, 1)
    beat = decoder_reads(3, 0, worked)[0]
    natural_lanes = unpack_lanes(detector_writes(3, 0, worked)[0])
    decoder_lanes = unpack_lanes(beat)
    if decoder_lanes[0] != natural_lanes[1] or decoder_lanes[7] != natural_lanes[0]:
        failures.append("rotation direction differs from the worked example")

    # LAST_REFUSAL and CLEAR: a refusal decided the edge before the clearing edge is cleared, one decided at it or
    # after it is kept; release 1.2 keeps all three
    for release, expected in (("1.3", (0, REFUSAL_PENDING, REFUSAL_PENDING)), ("1.2", (REFUSAL_PENDING,) * 3)):
        for offset, value in zip((-1, 0, 1), expected):
            trace = last_refusal_trace({0: REFUSAL_INVALID, 4 + offset: REFUSAL_PENDING}, {4}, 8, release)
            if trace[-1] != value:
                failures.append(f"release {release}: refusal {offset} edge(s) after the CLEAR leaves LAST_REFUSAL "
                                f"{trace[-1]}, expected {value}")
    for release, cleared in (("1.3", 0), ("1.2", REFUSAL_PHASE)):
        sector = SectorModel(release)
        sector.start(1, Parameters(1024, 15, 32, 0, 1, 1))
        sector.phase_fault()
        sector.clear()
        if sector.last_refusal != cleared:
            failures.append(f"release {release}: LAST_REFUSAL {sector.last_refusal} after a phase fault and CLEAR")
        sector.start(2, Parameters(1024, 30, 32, 0, 1, 1))
        if sector.last_refusal != REFUSAL_INVALID:
            failures.append(f"release {release}: LAST_REFUSAL {sector.last_refusal} after an invalid start")

    addresses = set()
    for slot in (0, 1):
        for region in (DETECTOR_TO_DECODER, DECODER_TO_DETECTOR):
            for g in range(1024):
                addresses.add((bank_of(g, banks), bank_address(g, slot, region, banks)))
    words = 4096 // banks
    if len(addresses) != 4096 or any(not 0 <= address < words for _, address in addresses):
        failures.append(f"memory map does not fill the {banks} banks of {words} words exactly")

    # the priority case of the released block: detector beat 5 and decoder beat 0 meet in bank 5 alone
    if banks == 8:
        released = priority_schedule(Parameters(1024, 35, 42, 5, 3, 1), 8, set(range(4, 10)))
        if released["meetings"] != [(11, 5, 5, 0)] or released["collisions"] != [0, 0, 0, 0, 0, 1, 0, 0]:
            failures.append(f"priority case of the released block: {released}")

    return failures


def report(banks):
    problems = self_check(banks=banks)
    for line in problems:
        print(line)
    for params in (Parameters(8192, 31, 64, 0, 1, 4), Parameters(1152, 5, 12, 0, 1, 2),
                   Parameters(2048, 45, 14, 6, 7, 2)):
        for offset in range(4):
            result = bank_schedule(params, offset, banks=banks)
            print(f"{banks} banks, {params} decoder offset {offset}: deepest staging FIFO {result['deepest_fifo']}, "
                  f"worst read wait {result['worst_read_wait']}, collision cycles by bank {result['collisions']}")
            if not result["fits"]:
                problems.append("staging FIFO overflow")
    deepest, schedules = staging_search(banks=banks)
    print(f"{banks} banks: deepest staging FIFO over {schedules} half-iterations of every legal N: {deepest}")
    if deepest > 1:
        problems.append(f"{banks} banks: a staging FIFO holds more than one entry at the stated rate")
    return problems


if __name__ == "__main__":
    import sys
    problems = []
    for banks in BANK_COUNTS:
        problems += report(banks)
    print("model self-check " + ("failed" if problems else "passed"))
    sys.exit(1 if problems else 0)
