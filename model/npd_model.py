import numpy as np

ROWS = 5
COLS = 8
SITES = ROWS * COLS
CHANNELS = 8
GRIDS = 2

TYPE_ROUND = 0x01
TYPE_WEIGHT = 0x02
TYPE_REGISTER = 0x03
TYPE_FLUSH = 0x04
PACKET_LENGTH = {TYPE_ROUND: 2, TYPE_WEIGHT: 16, TYPE_REGISTER: 1, TYPE_FLUSH: 0}

WEIGHT_WORDS = 64
QUARTER_BITS = 256

REG_L1_BIAS = 0x00
REG_L2_BIAS = 0x08
REG_L3_BIAS = 0x10
REG_THRESH = 0x12
REG_L1_SHIFT = 0x14
REG_L2_SHIFT = 0x15
REG_SITE_MASK = 0x16
REG_GRID_STRIDE = 0x20
REG_DECISION_ENABLE = REG_GRID_STRIDE + REG_THRESH + 1

MASK16 = 0xFFFF
MASK40 = (1 << SITES) - 1
MASK64 = (1 << 64) - 1


def layer2_steps(lanes):
    return -(-216 // lanes)


def words_per_grid(lanes):
    return layer2_steps(lanes) + 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def neighbor(grid, site):
    row, col = divmod(site, COLS)
    if grid == 0:
        return site + 1 if col < COLS - 1 else None
    return site + COLS if row < ROWS - 1 else None


def bits_to_array(value):
    return np.array([(value >> s) & 1 for s in range(SITES)], dtype=np.int64)


def array_to_bits(values):
    out = 0
    for s, v in enumerate(values):
        if v:
            out |= 1 << s
    return out


# packet encoding

def header(kind, length, address=0):
    return ((kind & 0xFF) << 56) | ((length & 0xFF) << 48) | ((address & MASK16) << 32)


def round_packet(x_bits, z_bits):
    return [header(TYPE_ROUND, 2), x_bits & MASK64, z_bits & MASK64]


def weight_packet(address, word):
    return [header(TYPE_WEIGHT, 16, address)] + [(word >> (64 * i)) & MASK64 for i in range(16)]


def register_packet(address, value):
    return [header(TYPE_REGISTER, 1, address), value & MASK64]


def flush_packet():
    return [header(TYPE_FLUSH, 0)]


def register_address(grid, offset):
    return REG_GRID_STRIDE * grid + offset


def register_in_map(address):
    return address <= 0x36 and (address & 0x1F) <= REG_SITE_MASK


# weight word packing

def pack_word(weights):
    word = 0
    for k in range(CHANNELS):
        for lane in range(32):
            word |= (int(weights[k][lane]) & 0xF) << (4 * (32 * k + lane))
    return word


def unpack_word(word):
    out = np.zeros((CHANNELS, 32), dtype=np.int64)
    for k in range(CHANNELS):
        for lane in range(32):
            out[k, lane] = signed(word >> (4 * (32 * k + lane)), 4)
    return out


def grid_words(lanes, layer1, layer2, layer3):
    steps = layer2_steps(lanes)
    words = []
    table = np.zeros((CHANNELS, 32), dtype=np.int64)
    table[:, :27] = layer1
    words.append(pack_word(table))
    for s in range(steps):
        table = np.zeros((CHANNELS, 32), dtype=np.int64)
        for lane in range(lanes):
            i = lanes * s + lane
            if i < 216:
                table[:, lane] = layer2[:, i]
        words.append(pack_word(table))
    table = np.zeros((CHANNELS, 32), dtype=np.int64)
    table[:2, :8] = layer3
    words.append(pack_word(table))
    return words


# records

def residual_beats(center, res_x, res_z):
    number = (center & MASK16) << 48
    return [number | (res_x & MASK40), number | (1 << 40) | (res_z & MASK40)]


def correction_beats(center, flip_x, flip_z, fault_x, fault_z):
    vector = flip_x | (flip_z << 40) | (fault_x << 80) | (fault_z << 120)
    return [center & MASK16] + [(vector >> (32 * b)) & 0xFFFFFFFF for b in range(5)]


def round_shift(biased, shift):
    if shift == 0:
        return biased
    return (biased + (1 << (shift - 1))) >> shift


def requantize(sums, bias, shift):
    biased = sums + bias
    assert np.all(np.abs(biased) < (1 << 17)), "biased sum leaves 18 bits"
    return np.clip(round_shift(biased, shift), 0, 15)


class Registers:
    def __init__(self):
        self.l1_bias = np.zeros((GRIDS, CHANNELS), dtype=np.int64)
        self.l2_bias = np.zeros((GRIDS, CHANNELS), dtype=np.int64)
        self.l3_bias = np.zeros((GRIDS, 2), dtype=np.int64)
        self.thresh = np.zeros((GRIDS, 2), dtype=np.int64)
        self.l1_shift = [0, 0]
        self.l2_shift = [0, 0]
        self.site_mask = [0, 0]

    def write(self, address, value):
        grid = address >> 5
        offset = address & 0x1F
        if offset < REG_L2_BIAS:
            self.l1_bias[grid, offset] = signed(value, 16)
        elif offset < REG_L3_BIAS:
            self.l2_bias[grid, offset - REG_L2_BIAS] = signed(value, 16)
        elif offset < REG_THRESH:
            self.l3_bias[grid, offset - REG_L3_BIAS] = signed(value, 16)
        elif offset < REG_L1_SHIFT:
            self.thresh[grid, offset - REG_THRESH] = signed(value, 16)
        elif offset == REG_L1_SHIFT:
            self.l1_shift[grid] = value & 0xF
        elif offset == REG_L2_SHIFT:
            self.l2_shift[grid] = value & 0xF
        else:
            self.site_mask[grid] = value & MASK40


def window_index():
    return [(dr, dc) for dr in range(3) for dc in range(3)]


class NpdModel:
    def __init__(self, lanes=32, trace=False, decision_enable=False):
        # with decision_enable the sites decide only once THRESH1 of grid Z has been written since reset
        assert 28 <= lanes <= 32
        self.lanes = lanes
        self.decision_enable = decision_enable
        self.steps = layer2_steps(lanes)
        self.trace_enabled = trace
        self.memory = [None] * WEIGHT_WORDS
        self.quarters = [[None] * 4 for _ in range(WEIGHT_WORDS)]
        self.res_beats = []
        self.cor_beats = []
        self.records = []
        self.trace = []
        self.reset()

    # reset and stream state

    def reset(self):
        self.regs = Registers()
        self.enabled = not self.decision_enable
        self.packet = None
        self.clear_stream()

    def clear_stream(self):
        self.rounds = 0
        self.syndromes = {}
        self.layer1 = {}
        self.carry = [0, 0]

    # input stream

    def push(self, beats):
        for beat in beats:
            self.push_beat(beat)

    def push_beat(self, beat):
        beat &= MASK64
        if self.packet is None:
            kind = beat >> 56
            length = (beat >> 48) & 0xFF
            address = (beat >> 32) & MASK16
            self.packet = {"kind": kind, "length": length, "address": address, "payload": []}
        else:
            self.packet["payload"].append(beat)
            self.on_payload()
        if len(self.packet["payload"]) == self.packet["length"]:
            packet = self.packet
            self.packet = None
            self.on_packet(packet)

    def packet_valid(self, packet):
        kind = packet["kind"]
        if PACKET_LENGTH.get(kind) != packet["length"]:
            return False
        if kind == TYPE_WEIGHT and packet["address"] >= WEIGHT_WORDS:
            return False
        if kind == TYPE_REGISTER and not register_in_map(packet["address"]):
            return False
        return True

    def on_payload(self):
        # a weight word lands one quarter at a time, so a cut packet leaves part of it written
        packet = self.packet
        count = len(packet["payload"])
        if packet["kind"] != TYPE_WEIGHT or count % 4 or not self.packet_valid(packet):
            return
        quarter = count // 4 - 1
        value = 0
        for i, beat in enumerate(packet["payload"][-4:]):
            value |= beat << (64 * i)
        self.quarters[packet["address"]][quarter] = value
        if all(q is not None for q in self.quarters[packet["address"]]):
            word = 0
            for q, part in enumerate(self.quarters[packet["address"]]):
                word |= part << (QUARTER_BITS * q)
            self.memory[packet["address"]] = word

    def on_packet(self, packet):
        if not self.packet_valid(packet):
            return
        kind = packet["kind"]
        if kind == TYPE_ROUND:
            x_bits, z_bits = (beat & MASK40 for beat in packet["payload"])
            self.accept_round(x_bits, z_bits)
        elif kind == TYPE_REGISTER:
            self.regs.write(packet["address"], packet["payload"][0])
            if packet["address"] == REG_DECISION_ENABLE:
                self.enabled = True
        elif kind == TYPE_FLUSH:
            self.flush()

    def accept_round(self, x_bits, z_bits):
        t = self.rounds
        self.syndromes[t] = (x_bits, z_bits)
        self.rounds += 1
        self.run_pass(t)

    def flush(self):
        for _ in range(2):
            self.accept_round(0, 0)
        self.clear_stream()

    # network

    def weight_tables(self, grid):
        base = grid * words_per_grid(self.lanes)
        words = []
        for address in range(base, base + self.steps + 2):
            if self.memory[address] is None:
                raise RuntimeError(f"weight word {address} read before it was written")
            words.append(unpack_word(self.memory[address]))
        layer1 = words[0][:, :27]
        layer2 = np.zeros((CHANNELS, 216), dtype=np.int64)
        for s in range(self.steps):
            for lane in range(self.lanes):
                i = self.lanes * s + lane
                if i < 216:
                    layer2[:, i] = words[1 + s][:, lane]
        layer3 = words[-1][:2, :8]
        return layer1, layer2, layer3

    def syndrome_plane(self, round_number, grid, mask):
        plane = np.zeros((ROWS + 2, COLS + 2), dtype=np.int64)
        if round_number < 0:
            return plane
        bits = self.syndromes[round_number][grid] & ~mask
        plane[1:-1, 1:-1] = bits_to_array(bits).reshape(ROWS, COLS)
        return plane

    def activation_plane(self, round_number, grid, mask):
        plane = np.zeros((ROWS + 2, COLS + 2, CHANNELS), dtype=np.int64)
        if round_number < 0:
            return plane
        values = self.layer1[round_number][grid].copy()
        values[bits_to_array(mask) == 1] = 0
        plane[1:-1, 1:-1] = values.reshape(ROWS, COLS, CHANNELS)
        return plane

    def layer1_inputs(self, round_number, grid, mask):
        planes = [self.syndrome_plane(round_number - 1 + dt, grid, mask) for dt in range(3)]
        inputs = np.zeros((SITES, 27), dtype=np.int64)
        for site in range(SITES):
            row, col = divmod(site, COLS)
            for dt in range(3):
                for dr, dc in window_index():
                    inputs[site, 9 * dt + 3 * dr + dc] = planes[dt][row + dr, col + dc]
        return inputs

    def layer2_inputs(self, center, grid, mask):
        planes = [self.activation_plane(center - 1 + dt, grid, mask) for dt in range(3)]
        inputs = np.zeros((SITES, 216), dtype=np.int64)
        for site in range(SITES):
            row, col = divmod(site, COLS)
            for dt in range(3):
                for dr, dc in window_index():
                    position = 9 * dt + 3 * dr + dc
                    inputs[site, 8 * position:8 * position + 8] = planes[dt][row + dr, col + dc]
        return inputs

    def run_pass(self, t):
        regs = self.regs
        entry = {"round": t, "center": t - 2}
        tables = [self.weight_tables(g) for g in range(GRIDS)] if t >= 1 else None

        # phase A: layer 1 of round t - 1
        u = t - 1
        if u >= 0:
            outputs = []
            sums_all = []
            for g in range(GRIDS):
                sums = self.layer1_inputs(u, g, regs.site_mask[g]) @ tables[g][0].T
                assert np.all(np.abs(sums) < (1 << 15))
                outputs.append(requantize(sums, regs.l1_bias[g], regs.l1_shift[g]))
                sums_all.append(sums)
            self.layer1[u] = outputs
            entry["layer1_sums"] = sums_all
            entry["layer1_biased"] = [sums_all[g] + regs.l1_bias[g] for g in range(GRIDS)]
            entry["layer1"] = outputs

        # phase B: layers 2 and 3 of center t - 2
        c = t - 2
        if c >= 0:
            record = {"center": c, "residual": [], "flip": [], "fault": []}
            layer2_sums, layer2_out, logits_all = [], [], []
            carry_next = [0, 0]
            for g in range(GRIDS):
                mask = regs.site_mask[g]
                sums = self.layer2_inputs(c, g, mask) @ tables[g][1].T
                assert np.all(np.abs(sums) < (1 << 15))
                acts = requantize(sums, regs.l2_bias[g], regs.l2_shift[g])
                logits = acts @ tables[g][2].T + regs.l3_bias[g]
                assert np.all(np.abs(logits) < (1 << 16)), "logit leaves 17 bits"
                decide = (logits >= regs.thresh[g]) & self.enabled
                active = bits_to_array(mask) == 0
                flip = array_to_bits(decide[:, 0] & active)
                fault = array_to_bits(decide[:, 1] & active)

                # residual update
                # a carried fault toggle is applied even where the mask has since changed
                pending = self.carry[g]
                residual = self.syndromes[c][g] ^ pending
                for s in range(SITES):
                    if flip >> s & 1:
                        residual ^= 1 << s
                        n = neighbor(g, s)
                        if n is not None and not (mask >> n & 1):
                            residual ^= 1 << n
                    if fault >> s & 1:
                        residual ^= 1 << s
                carry_next[g] = fault

                record["residual"].append(residual)
                record["flip"].append(flip)
                record["fault"].append(fault)
                layer2_sums.append(sums)
                layer2_out.append(acts)
                logits_all.append(logits)
            self.carry = carry_next
            self.emit(record)
            entry.update(layer2_sums=layer2_sums, layer2=layer2_out, logits=logits_all, record=record,
                         layer2_biased=[layer2_sums[g] + regs.l2_bias[g] for g in range(GRIDS)])

        if self.trace_enabled:
            self.trace.append(entry)

        # drop history no later pass reads
        self.syndromes.pop(t - 3, None)
        self.layer1.pop(t - 3, None)

    def emit(self, record):
        c = record["center"]
        self.records.append(record)
        self.res_beats += residual_beats(c, *record["residual"])
        self.cor_beats += correction_beats(c, *record["flip"], *record["fault"])


def format_trace(entry):
    lines = [f"pass of round {entry['round']} (center {entry['center']})"]
    names = ("X", "Z")
    if "layer1" in entry:
        for g in range(GRIDS):
            lines.append(f"  layer 1 round {entry['round'] - 1} grid {names[g]}")
            for s in range(SITES):
                sums = " ".join(f"{v:6d}" for v in entry["layer1_sums"][g][s])
                acts = "".join(f"{v:x}" for v in entry["layer1"][g][s])
                lines.append(f"    site {s:2d} sums {sums} out {acts}")
    if "record" in entry:
        record = entry["record"]
        for g in range(GRIDS):
            lines.append(f"  layer 2 and 3 center {entry['center']} grid {names[g]}")
            for s in range(SITES):
                sums = " ".join(f"{v:6d}" for v in entry["layer2_sums"][g][s])
                acts = "".join(f"{v:x}" for v in entry["layer2"][g][s])
                flip, fault = entry["logits"][g][s]
                lines.append(f"    site {s:2d} sums {sums} out {acts} logits {flip:6d} {fault:6d}")
            lines.append(f"    flip {record['flip'][g]:010x} fault {record['fault'][g]:010x}"
                         f" residual {record['residual'][g]:010x}")
    return "\n".join(lines)
