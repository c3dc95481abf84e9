# Umeara-NX reference model

NET_BITS = 256
LANES = 256
OUTPUTS = 512
CLUSTERS = 16
CLUSTER_BITS = 32
PORTS = 16
WORDS = 256
WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1
STAGE_MACROS = 4
SELECT_BITS = 4
WINDOWS = (4, 8, 16)

# Edges from the captured rise of seq_run to the ingress port register
START_OFFSET = 4
# Edges from the ingress port register to the landing port register
LANDING_LATENCY = 5
# Valid/step pipeline positions: 0 counter, 3 ingress port register, 8 landing
PIPE_POSITIONS = 9
INGRESS_POSITION = 3
LANDING_POSITION = 8

ERROR_STRAY_STROBE = 1 << 0
ERROR_START_REFUSED = 1 << 1
ERROR_RATE_DEFERRED = 1 << 2
ERROR_COMMIT_REFUSED = 1 << 3

INGRESS_MACROS = range(0, 4)
MIDDLE_MACROS = range(4, 8)
EGRESS_MACROS = range(8, 12)


def replication_bits(window):
    if window not in WINDOWS:
        raise ValueError(f"REPL_WINDOW must be 4, 8 or 16, not {window}")
    return window.bit_length() - 1


def replication_macros(window):
    return range(12, 12 + 2 * replication_bits(window))


def macro_count(window):
    return 12 + 2 * replication_bits(window)


# ID register: 0x554E58 in bits [31:8], log2(window) - 3 as a signed 4-bit field in [7:4], 1 in [3:0]
ID_BASE = 0x554E5801


def identity(window):
    code = (replication_bits(window) - 3) & 0xF
    return ID_BASE | (code << 4)


def window_from_identity(value):
    if value & 0xFFFFFF0F != ID_BASE:
        raise ValueError(f"ID {value:08x} is not Umeara-NX's")
    code = (value >> 4) & 0xF
    if code >= 8:
        code -= 16
    window = 8 << code if code >= 0 else 8 >> -code
    if window not in WINDOWS:
        raise ValueError(f"ID {value:08x} gives no window the block is built with")
    return window


def empty_schedule(window=8):
    return [[0] * WORDS for _ in range(macro_count(window))]


# Select vector packing

def join_words(words):
    vector = 0
    for index, word in enumerate(words):
        vector |= (word & WORD_MASK) << (WORD_BITS * index)
    return vector


def split_words(vector, count):
    return [(vector >> (WORD_BITS * index)) & WORD_MASK for index in range(count)]


def pack_switch_selects(selects):
    """Pack 256 four-bit output selects of one stage into its four macro words."""
    if len(selects) != LANES:
        raise ValueError("a switch stage has 256 output selects")
    vector = 0
    for output, select in enumerate(selects):
        if not 0 <= select < PORTS:
            raise ValueError(f"select {select} of output {output} is not 4 bits")
        vector |= select << (SELECT_BITS * output)
    return split_words(vector, STAGE_MACROS)


def unpack_switch_selects(words):
    vector = join_words(words)
    return [(vector >> (SELECT_BITS * output)) & 0xF for output in range(LANES)]


def pack_replication_selects(selects, window):
    bits = replication_bits(window)
    if len(selects) != OUTPUTS:
        raise ValueError("replication has 512 output selects")
    vector = 0
    for output, select in enumerate(selects):
        if not 0 <= select < window:
            raise ValueError(f"select {select} of output {output} exceeds the window")
        vector |= select << (bits * output)
    return split_words(vector, 2 * bits)


def unpack_replication_selects(words, window):
    bits = replication_bits(window)
    vector = join_words(words)
    mask = (1 << bits) - 1
    return [(vector >> (bits * output)) & mask for output in range(OUTPUTS)]


# Data path pieces

def switch_stage(data, words):
    """Sixteen 16:1 switches: output 16s+o takes input 16s+select."""
    selects = unpack_switch_selects(words)
    result = 0
    for output, select in enumerate(selects):
        base = output & ~0xF
        if (data >> (base + select)) & 1:
            result |= 1 << output
    return result


def transpose(vector):
    """Clos wiring between stages: next_in[16j+i] = previous_out[16i+j]."""
    result = 0
    for i in range(PORTS):
        for j in range(PORTS):
            if (vector >> (PORTS * i + j)) & 1:
                result |= 1 << (PORTS * j + i)
    return result


def replication_lane(output, select, window):
    return window * (output // (2 * window)) + select


def replicate(lanes, words, window):
    selects = unpack_replication_selects(words, window)
    result = 0
    for output, select in enumerate(selects):
        if (lanes >> replication_lane(output, select, window)) & 1:
            result |= 1 << output
    return result


def step_words(schedule, step):
    return [macro[step] for macro in schedule]


def datapath(net_data, words, window=8):
    """Return (ingress_out, middle_out, egress_out, replication_out) of one step."""
    ingress_out = switch_stage(net_data, words[0:4])
    middle_out = switch_stage(transpose(ingress_out), words[4:8])
    egress_out = switch_stage(transpose(middle_out), words[8:12])
    replication_out = replicate(egress_out, words[12:12 + 2 * replication_bits(window)], window)
    return ingress_out, middle_out, egress_out, replication_out


def cluster_mask(enables):
    mask = 0
    for cluster in range(CLUSTERS):
        if (enables >> cluster) & 1:
            mask |= ((1 << CLUSTER_BITS) - 1) << (CLUSTER_BITS * cluster)
    return mask


def land_enables(strobe, valid, cluster_en):
    return 0xFFFF & cluster_en if (strobe and valid) else 0


# Step-level expectation

def expected_landings(schedule, window, sched_len, cluster_en, inputs):
    """Landing for input i of a continuous run: (land_step, land_we, land_data masked by land_we)."""
    check_sched_len(sched_len)
    results = []
    for index, (strobe, net_data) in enumerate(inputs):
        step = index % sched_len
        enables = land_enables(strobe, True, cluster_en)
        landed = datapath(net_data, step_words(schedule, step), window)[3]
        results.append((step, enables, landed & cluster_mask(enables)))
    return results


def landing_schedule(rise_edge, fall_edge, sched_len):
    """Cycle schedule of one run: [(landing edge, step)], last landing edge, seq_busy fall edge.

    rise_edge captures seq_run_q = 1 and fall_edge is the first edge that captures it low again.
    """
    check_sched_len(sched_len)
    issued = fall_edge - rise_edge
    first = rise_edge + START_OFFSET + LANDING_LATENCY
    landings = [(first + index, index % sched_len) for index in range(issued)]
    last = fall_edge + START_OFFSET - 1 + LANDING_LATENCY

    # Drop seq_busy on the edge after the last landing. The RTL may drop it one edge later.
    return landings, last, last + 1


def check_sched_len(sched_len):
    if not 1 <= sched_len <= WORDS:
        raise ValueError(f"SCHED_LEN must be 1..256, not {sched_len}")


# Cycle-level model of the core domain

class StageRead:
    """Address register, macro output, macro-edge register and select register of one stage."""

    def __init__(self, macros):
        self.macros = list(macros)
        self.address = 0
        self.enable = False
        self.macro_out = [None] * len(self.macros)
        self.edge = [None] * len(self.macros)
        self.select = [None] * len(self.macros)

    def words(self):
        return [0 if word is None else word for word in self.select]


class Landing:
    def __init__(self, edge, data, known, enables, step, busy, errors, running, draining, counter):
        self.edge = edge
        self.data = data
        self.known = known
        self.enables = enables
        self.step = step
        self.busy = busy
        self.errors = errors
        self.running = running
        self.draining = draining
        self.counter = counter

    def cluster(self, cluster):
        if not (self.known >> cluster) & 1:
            return None
        return (self.data >> (CLUSTER_BITS * cluster)) & 0xFFFFFFFF


class UmearaCore:
    """One call of edge() is one rising edge of the core root; state is read after it."""

    def __init__(self, schedule=None, window=8, sched_len=WORDS, cluster_en=0xFFFF):
        replication_bits(window)
        check_sched_len(sched_len)
        self.window = window
        self.schedule = schedule if schedule is not None else empty_schedule(window)
        if len(self.schedule) != macro_count(window):
            raise ValueError("schedule has the wrong number of macros for REPL_WINDOW")
        self.sched_len = sched_len
        self.cluster_en = cluster_en & 0xFFFF
        self.reset()

    def reset(self):
        # Both seq_run samples come out of reset high, so seq_run held high through reset starts nothing
        self.seq_run_q = 1
        self.seq_run_prev = 1
        self.running = False
        self.valid = [False] * PIPE_POSITIONS
        self.step = [0] * PIPE_POSITIONS
        self.strobe = [False] * PIPE_POSITIONS
        self.stages = [StageRead(INGRESS_MACROS), StageRead(MIDDLE_MACROS),
                       StageRead(EGRESS_MACROS), StageRead(replication_macros(self.window))]
        self.port_data = 0
        self.ingress_out = 0
        self.middle_out = 0
        self.egress_out = 0
        self.replication_out = 0
        self.land_data = 0
        self.land_known = 0
        self.land_we = 0
        self.land_step = None
        self.seq_busy = True
        self.errors = 0
        self.edges = 0

    # Combinational state of the current cycle

    def start_detect(self):
        return bool(self.seq_run_q and not self.seq_run_prev)

    def draining(self):
        return not self.running and any(self.valid[:LANDING_POSITION])

    def busy(self):
        return self.running or any(self.valid[:LANDING_POSITION])

    def idle(self):
        return not self.busy() and not self.start_detect()

    # Configuration writes decided in the current cycle

    def write_sram(self, macro, word, data):
        if not self.idle():
            self.errors |= ERROR_COMMIT_REFUSED
            return False
        self.schedule[macro][word] = data & WORD_MASK
        return True

    def write_sched_len(self, value):
        if not self.idle() or not 1 <= value <= WORDS:
            self.errors |= ERROR_COMMIT_REFUSED
            return False
        self.sched_len = value
        return True

    def write_cluster_en(self, value):
        if not self.idle():
            self.errors |= ERROR_COMMIT_REFUSED
            return False
        self.cluster_en = value & 0xFFFF
        return True

    def clear_errors(self):
        self.errors = 0

    def edge(self, seq_run, net_data=0, net_strobe=0):
        self.edges += 1

        # Decide the sequencer
        start = self.start_detect()
        busy = self.busy()
        accept = start and not busy
        if start and busy:
            self.errors |= ERROR_START_REFUSED
        issue = accept or (self.running and bool(self.seq_run_q))
        if accept:
            counter = 0
        elif issue:
            counter = (self.step[0] + 1) % self.sched_len
        else:
            counter = self.step[0]

        # Flag a strobe on an invalid step
        if net_strobe and not self.valid[INGRESS_POSITION - 1]:
            self.errors |= ERROR_STRAY_STROBE

        # Read the macros at each stage address
        next_macro_out = []
        for stage in self.stages:
            if stage.enable:
                next_macro_out.append([self.schedule[m][stage.address] for m in stage.macros])
            else:
                next_macro_out.append(list(stage.macro_out))

        # Compute the data registers from the present selects
        words = [stage.words() for stage in self.stages]
        next_ingress = switch_stage(self.port_data, words[0])
        next_middle = switch_stage(transpose(self.ingress_out), words[1])
        next_egress = switch_stage(transpose(self.middle_out), words[2])
        next_replication = replicate(self.egress_out, words[3], self.window)

        # Land the step at position 7
        tag = LANDING_POSITION - 1
        enables = land_enables(self.strobe[tag], self.valid[tag], self.cluster_en)
        if enables:
            mask = cluster_mask(enables)
            self.land_data = (self.land_data & ~mask) | (self.replication_out & mask)
            self.land_known |= enables
        if self.valid[tag]:
            self.land_step = self.step[tag]
        self.land_we = enables

        # Register seq_busy from the present cycle
        self.seq_busy = busy or start

        # Shift the valid/step pipeline
        self.valid = [issue] + self.valid[:-1]
        self.step = [counter] + self.step[:-1]
        self.strobe = self.strobe[:-1]
        self.strobe.insert(0, False)
        self.strobe[INGRESS_POSITION] = bool(net_strobe)

        # Advance the select chains, then load each stage address from its position
        for index, stage in enumerate(self.stages):
            stage.select = stage.edge
            stage.edge = stage.macro_out
            stage.macro_out = next_macro_out[index]
            stage.address = self.step[index]
            stage.enable = self.valid[index]

        self.port_data = net_data
        self.ingress_out = next_ingress
        self.middle_out = next_middle
        self.egress_out = next_egress
        self.replication_out = next_replication
        self.running = issue
        self.seq_run_prev = self.seq_run_q
        self.seq_run_q = 1 if seq_run else 0
        return self.outputs()

    def outputs(self):
        return Landing(self.edges, self.land_data, self.land_known, self.land_we, self.land_step,
                       self.seq_busy, self.errors, self.running, self.draining(), self.step[0])


def run_case(schedule, window, sched_len, cluster_en, inputs, lead_in=3):
    """Run one continuous schedule through the cycle model.

    Returns the landings after edge t0(i) + 5 for every input i, as in expected_landings, and the trace.
    """
    core = UmearaCore(schedule, window, sched_len, cluster_en)
    count = len(inputs)
    rise = lead_in + 1
    fall = rise + count
    last = rise + START_OFFSET + count + LANDING_LATENCY + 2
    trace = []
    for edge in range(1, last + 1):
        index = edge - rise - START_OFFSET
        strobe, net_data = inputs[index] if 0 <= index < count else (0, 0)
        seq_run = rise <= edge < fall
        trace.append(core.edge(seq_run, net_data, strobe))

    results = []
    for index in range(count):
        landing = trace[rise + START_OFFSET + index + LANDING_LATENCY - 1]
        results.append((landing.step, landing.enables, landing.data & cluster_mask(landing.enables)))
    return results, trace
