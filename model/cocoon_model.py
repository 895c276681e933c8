"""Cocoon-SSP reference model"""

GROUPS = 64
CHANNELS = 256
SNIPPET = 32
PRE = 8
MIN_REFRACTORY = 40
UPDATE_VECTORS = 1024
UNIT_DIAGONAL = 65536

MEM_T0 = 0
MEM_H0 = 8
MEM_COV = 12
MEM_COEF = 13
MEM_WORDS = [512] * 8 + [256] * 4 + [512, 256]
MEM_WIDTH = [64] * 13 + [48]

# Broadcast keeps these address bits and walks the group bits
BROADCAST_KEEP = [0xF] * 8 + [0x7] * 4 + [0x7, 0x3]
BROADCAST_SHIFT = [4] * 8 + [3] * 4 + [3, 2]
BROADCAST_GROUPS = [32] * 12 + [64, 64]

# Ring path
STATUS_BITS = 32
CFG_BITS = 171
MEM_BITS = 80
BIST_BITS = 4
MEMS = 14

STATUS_FIELDS = {
    "cfg_valid": 0, "sweep_done": 1, "port_open": 2, "clamp": 3, "overflow": 4,
    "bist_busy": 5, "bist_done": 6, "bist_fail": 7, "mem_busy": 8, "update_lost": 9,
    "refine_cancel": 10,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


class Config:
    """Configuration register fields, packed as on the ring"""

    LAYOUT = [("thr", 0, 8), ("refractory", 8, 7), ("accept", 15, 16), ("mu_k", 31, 3),
              ("update_en", 34, 1), ("refine_en", 35, 1), ("run", 36, 1), ("clear_flags", 37, 1),
              ("trig_en", 38, 4)]
    LAYOUT += [("trig_unit%d" % t, 42 + 16 * t, 8) for t in range(4)]
    LAYOUT += [("trig_mask%d" % t, 50 + 16 * t, 8) for t in range(4)]
    LAYOUT += [("group_hold", 106, 64), ("bist_start", 170, 1)]
    RESET = {"thr": 64, "refractory": 40, "mu_k": 4}

    def __init__(self, **fields):
        for name, _, _ in self.LAYOUT:
            setattr(self, name, self.RESET.get(name, 0))
        self.set(**fields)

    def set(self, **fields):
        for name, value in fields.items():
            if not any(name == entry[0] for entry in self.LAYOUT):
                raise KeyError(name)
            setattr(self, name, value)
        return self

    def copy(self, **fields):
        other = Config()
        other.__dict__.update(self.__dict__)
        return other.set(**fields)

    def pack(self):
        word = 0
        for name, offset, width in self.LAYOUT:
            value = getattr(self, name)
            if value < 0 or value >> width:
                raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
            word |= value << offset
        return word

    @classmethod
    def unpack(cls, word):
        config = cls()
        for name, offset, width in cls.LAYOUT:
            setattr(config, name, (word >> offset) & ((1 << width) - 1))
        return config

    def triggers(self, code):
        fired = 0
        for t in range(4):
            unit = getattr(self, "trig_unit%d" % t)
            mask = getattr(self, "trig_mask%d" % t)
            if (self.trig_en >> t) & 1 and (code & mask) == (unit & mask):
                fired |= 1 << t
        return fired

    def held(self, group):
        return (self.group_hold >> group) & 1


def mem_segment(op=0, mem=0, addr=0, data=0):
    return (op & 3) | (mem & 15) << 2 | (addr & 0x1FF) << 6 | (data & ((1 << 64) - 1)) << 16


def whiten(weights, samples):
    """weights[i][j] times samples[j], rounded to 8 bits with 3 fraction bits"""
    out = []
    for i in range(4):
        acc = sum(weights[i][j] * samples[j] for j in range(4))
        out.append(clamp((acc + 128) >> 8, -127, 127))
    return out


def coef_update(cov, weights, k):
    """One update step; cov is the 16 stored entries (entry 4 holds the count)"""
    entries = list(cov)
    entries[4] = entries[1]
    clamped = False
    step = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            raw = (entries[4 * i + j] - (UNIT_DIAGONAL if i == j else 0)) >> k
            step[i][j] = clamp(raw, -8192, 8192)
            clamped |= step[i][j] != raw
    new = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            product = sum(step[i][l] * weights[l][j] for l in range(4))
            raw = weights[i][j] - ((product + 32768) >> 16)
            new[i][j] = clamp(raw, -2047, 2047)
            clamped |= new[i][j] != raw
    return new, clamped


def sad(snippet, template):
    return sum(abs(snippet[n][e] - template[n][e]) for n in range(SNIPPET) for e in range(4))


def refine(snippet, template):
    out = []
    for n in range(SNIPPET):
        row = []
        for e in range(4):
            s, t = snippet[n][e], template[n][e]
            row.append(clamp(t + (s > t) - (s < t), -128, 127))
        out.append(row)
    return out


class Chip:
    """Function of the chip, one group vector at a time.

    Options cover choices that the interface leaves to the implementation; the case
    generator runs every case under each of them and keeps only cases whose checked
    results agree.
      update_delay: vectors of the group after the one that completes a block until W' is used
      noise_any: an untaken crossing also keeps vectors out of the covariance
      keep_last_crossing: the refractory count survives a restart
      early_write_refined: a host write to a chunk after the engine read it and before the accept is
        refined with the rest of the template instead of cancelling its refinement
    """

    def __init__(self, update_delay=1, noise_any=False, keep_last_crossing=False, early_write_refined=False):
        self.update_delay = update_delay
        self.early_write_refined = early_write_refined
        self.noise_any = noise_any
        self.keep_last_crossing = keep_last_crossing
        self.mem = [[None] * MEM_WORDS[m] for m in range(MEMS)]
        self.unwritten = {}
        self.cfg = Config()
        self.cfg_valid = False
        self.clamp = False
        self.overflow = False
        self.event_count = 0
        self.refine_cancel = False
        self.events = []
        self.tick = 0
        self.blocked = 0
        self.cancelled = set()
        self.frame = None
        self.last_cross = [None] * GROUPS
        self.any_cross = [None] * GROUPS
        self.pending = [None] * GROUPS
        self.coef_due = [None] * GROUPS
        self.core_reset()

    # Memory images
    def write(self, mem, addr, data):
        addr %= MEM_WORDS[mem]
        self.mem[mem][addr] = data & ((1 << MEM_WIDTH[mem]) - 1)
        self.unwritten.pop((mem, addr), None)

    def broadcast(self, mem, addr, data):
        keep = addr & BROADCAST_KEEP[mem]
        for group in range(BROADCAST_GROUPS[mem]):
            self.write(mem, group << BROADCAST_SHIFT[mem] | keep, data)

    def host_write(self, mem, addr, data, broadcast=False):
        """Host write; one into a template chunk whose refinement is pending cancels that refinement"""
        if broadcast:
            self.broadcast(mem, addr, data)
        else:
            self.write(mem, addr, data)
        if mem >= MEM_H0 or self.frame is None:
            return
        engine = mem // 4
        groups = range(32 * engine, 32 * engine + 32) if broadcast else [32 * engine + ((addr >> 4) & 31)]
        for group in groups:
            start = self.pending[group]
            if start is not None and self.frame == start + SNIPPET - PRE - 1:
                self.cancelled.add((group, (addr >> 2) & 3, addr & 3))

    def read(self, mem, addr):
        value = self.mem[mem][addr % MEM_WORDS[mem]]
        if value is None:
            raise ValueError("read of unloaded word %d/%d" % (mem, addr))
        return value

    def read_written(self, mem, addr):
        """Word and the mask of its bits that were never written since power-up; those read as anything"""
        addr %= MEM_WORDS[mem]
        unwritten = self.unwritten.get((mem, addr), 0)
        return self.read(mem, addr) & ~unwritten, unwritten

    # Coefficients
    def weights(self, group):
        columns = [self.read(MEM_COEF, group * 4 + j) for j in range(4)]
        return [[signed(columns[j] >> (12 * i), 12) for j in range(4)] for i in range(4)]

    def set_weights(self, group, weights):
        for j in range(4):
            word = 0
            for i in range(4):
                word |= (weights[i][j] & 0xFFF) << (12 * i)
            self.write(MEM_COEF, group * 4 + j, word)

    # Templates
    @staticmethod
    def template_word(group, template, chunk):
        engine, local = divmod(group, 32)
        return [(MEM_T0 + 4 * engine + m, local << 4 | template << 2 | chunk) for m in range(4)]

    def template(self, group, template):
        out = [[0] * 4 for _ in range(SNIPPET)]
        for chunk in range(4):
            for m, (mem, addr) in enumerate(self.template_word(group, template, chunk)):
                word = self.read(mem, addr)
                for half in range(2):
                    frame = 8 * chunk + 2 * m + half
                    for e in range(4):
                        out[frame][e] = signed(word >> (32 * half + 8 * e), 8)
        return out

    def set_template(self, group, template, values):
        for chunk, word in enumerate(template_words(values)):
            for m, (mem, addr) in enumerate(self.template_word(group, template, chunk)):
                self.write(mem, addr, word[m])

    # History
    @staticmethod
    def history_place(group, slot):
        engine, local = divmod(group, 32)
        parity = slot & 1
        return MEM_H0 + 2 * engine + parity, local << 3 | slot >> 2, 32 * ((slot >> 1) & 1)

    def history_write(self, group, slot, vector):
        mem, addr, shift = self.history_place(group, slot)
        old = self.mem[mem][addr]
        half = 0xFFFFFFFF << shift
        if old is None:
            old = 0
            self.unwritten[(mem, addr)] = ((1 << 64) - 1) & ~half
        elif (mem, addr) in self.unwritten:
            self.unwritten[(mem, addr)] &= ~half
        packed = sum((v & 0xFF) << (8 * e) for e, v in enumerate(vector))
        self.mem[mem][addr] = (old & ~half) | packed << shift

    def history(self, group, slot):
        mem, addr, shift = self.history_place(group, slot)
        word = (self.read(mem, addr) >> shift) & 0xFFFFFFFF
        return [signed(word >> (8 * e), 8) for e in range(4)]

    # Covariance
    def cov(self, group):
        out = []
        for r in range(8):
            word = self.read(MEM_COV, group * 8 + r)
            out += [signed(word, 32), signed(word >> 32, 32)]
        return out

    def set_cov(self, group, entries):
        for r in range(8):
            low, high = entries[2 * r], entries[2 * r + 1]
            self.write(MEM_COV, group * 8 + r, (low & 0xFFFFFFFF) | (high & 0xFFFFFFFF) << 32)

    # Resets, configuration and the sample port
    def core_reset(self):
        self.cfg = Config()
        self.cfg_valid = False
        self.clamp = False
        self.overflow = False
        self.event_count = 0
        self.refine_cancel = False
        for group in range(GROUPS):
            self.set_cov(group, [0] * 16)
            self.coef_due[group] = None
        self.close()

    def transfer(self, cfg):
        if cfg.clear_flags:
            self.clamp = False
            self.overflow = False
            self.refine_cancel = False
        was_run = self.cfg.run
        self.cfg = cfg.copy(clear_flags=0, bist_start=0)
        self.cfg_valid = True
        if was_run and not cfg.run:
            self.close()

    def close(self):
        """Close the sample port; the next accepted frame restarts the count"""
        self.frame = None
        self.pending = [None] * GROUPS
        self.slot_frame = [[None] * SNIPPET for _ in range(GROUPS)]
        if not self.keep_last_crossing:
            self.last_cross = [None] * GROUPS
            self.any_cross = [None] * GROUPS

    def is_open(self):
        return bool(self.cfg.run and self.cfg_valid and not self.blocked)

    def block(self):
        """Sample reset or BIST session: the port closes until unblock"""
        self.blocked += 1
        self.close()

    def unblock(self):
        self.blocked -= 1

    def begin_frame(self):
        """Returns the frame number of the frame that starts now, or None when it is dropped"""
        self.tick += 1
        if not self.is_open():
            if self.frame is not None:
                self.close()
            return None
        self.frame = 0 if self.frame is None else self.frame + 1
        return self.frame

    def drop_frame(self):
        """The port closed within the frame: the rest of it is lost"""
        self.close()

    # One group vector
    def vector(self, group, samples):
        if self.frame is None:
            return None
        frame = self.frame
        cfg = self.cfg
        due = self.coef_due[group]
        weights = self.weights(group)
        if due is not None:
            if self.tick < due[0]:
                weights = due[1]
            else:
                self.coef_due[group] = None
        y = whiten(weights, samples)
        self.history_write(group, frame % SNIPPET, y)
        self.slot_frame[group][frame % SNIPPET] = frame

        # Detect
        over = any(abs(v) >= cfg.thr for v in y)
        refractory = max(cfg.refractory, MIN_REFRACTORY)
        if over:
            self.any_cross[group] = self.tick
            last = self.last_cross[group]
            if frame >= PRE and self.pending[group] is None and (last is None or self.tick - last >= refractory):
                self.last_cross[group] = self.tick
                self.pending[group] = frame

        # Accumulate noise; vector t-8 is missing when a frame start cut its frame short
        marker = self.any_cross[group] if self.noise_any else self.last_cross[group]
        quiet = marker is None or self.tick - marker > SNIPPET - 1
        written = self.slot_frame[group][(frame - PRE) % SNIPPET] == frame - PRE
        if frame - PRE >= 0 and written and quiet and cfg.update_en and not cfg.held(group):
            self.accumulate(group, self.history(group, (frame - PRE) % SNIPPET), frame)

        # Match
        event = None
        start = self.pending[group]
        if start is not None and frame == start + SNIPPET - PRE - 1:
            self.pending[group] = None
            if cfg.accept == 0:
                return None
            snippet = [self.history(group, (start - PRE + n) % SNIPPET) for n in range(SNIPPET)]
            scores = [sad(snippet, self.template(group, m)) for m in range(4)]
            best = min(range(4), key=lambda m: (scores[m], m))
            if scores[best] < cfg.accept:
                code = group << 2 | best
                event = (code, cfg.triggers(code), scores[best])
                self.events.append(event)
                self.event_count = (self.event_count + 1) & 0xFFFF
                if cfg.refine_en and not cfg.held(group):
                    old = self.template(group, best)
                    new = refine(snippet, old)
                    for chunk in range(4):
                        if (group, best, chunk) in self.cancelled and not self.early_write_refined:
                            self.refine_cancel = True
                            new[8 * chunk:8 * chunk + 8] = old[8 * chunk:8 * chunk + 8]
                    self.set_template(group, best, new)
            self.cancelled = {entry for entry in self.cancelled if entry[0] != group}
        return event

    def accumulate(self, group, y, frame):
        entries = self.cov(group)
        for i in range(4):
            for j in range(4):
                n = 4 * i + j
                if n != 4:
                    entries[n] = signed(entries[n] + y[i] * y[j], 32)
        entries[4] = signed(entries[4] + 1, 32)
        if entries[4] == UPDATE_VECTORS:
            old = self.weights(group)
            new, clamped = coef_update(entries, old, 2 + self.cfg.mu_k)
            self.clamp |= clamped
            self.set_weights(group, new)
            self.coef_due[group] = (self.tick + self.update_delay, old)
            entries = [0] * 16
        self.set_cov(group, entries)

    def status(self):
        word = int(self.cfg_valid) | 1 << 1 | int(self.is_open()) << 2 | int(self.clamp) << 3
        word |= int(self.overflow) << 4 | int(self.refine_cancel) << 10
        return word | self.event_count << 16


def template_words(values):
    """Template (32 frames x 4 elements) as four chunks of four macro words"""
    chunks = []
    for chunk in range(4):
        words = []
        for m in range(4):
            word = 0
            for half in range(2):
                frame = 8 * chunk + 2 * m + half
                for e in range(4):
                    word |= (values[frame][e] & 0xFF) << (32 * half + 8 * e)
            words.append(word)
        chunks.append(words)
    return chunks


def coef_words(weights):
    words = []
    for j in range(4):
        word = 0
        for i in range(4):
            word |= (weights[i][j] & 0xFFF) << (12 * i)
        words.append(word)
    return words


def cov_words(entries):
    return [(entries[2 * r] & 0xFFFFFFFF) | (entries[2 * r + 1] & 0xFFFFFFFF) << 32 for r in range(8)]
