import numpy as np

SR = 0x1C
ACT = 0x5C
BS = 0xBC
BE = 0xFB
FS = 0xFE
FE = 0xF7

SLOTS_PER_MTP = 64
CYCLES_PER_MTP = 32

# link start: two MTPs with SR, one with ACT, streams from the fourth
SR_MTPS = 2
ACT_MTP = 2
FIRST_STREAM_MTP = 3
SR_EVERY = 16


def opportunities(slot_table, stream):
    """Cycle offsets within an MTP at which the stream owns a slot, in slot order."""
    return [slot // 2 for slot in range(1, SLOTS_PER_MTP) if slot_table[slot] == stream]


def largest_gap(slot_table, stream):
    """Largest distance in lclk cycles between two successive slots of a stream."""
    cycles = opportunities(slot_table, stream)
    wrapped = cycles + [cycles[0] + CYCLES_PER_MTP]
    return max(b - a for a, b in zip(wrapped, wrapped[1:]))


def line_groups(pixels):
    """Data groups of one line: R, G and B of four pixels at a time, padded with zeros."""
    padded = np.zeros(-(-pixels.size // 4) * 4, dtype=np.int64)
    padded[:pixels.size] = pixels
    units = padded.reshape(-1, 4)
    groups = []
    for unit in units:
        for shift in (16, 8, 0):
            groups.append([(int(p) >> shift) & 0xFF for p in unit])
    return groups


class StreamSource:
    """Symbol groups of one stream, handed out at each of its slot opportunities."""

    def __init__(self, stream, frames, timing, start_cycle):
        self.stream = stream
        self.frames = frames
        self.line_cycles = timing["src_line"]
        self.active_cycles = timing["src_active"]
        self.lines_per_frame = timing["src_lines"]
        self.height = frames.shape[1]
        self.blank_lines = self.lines_per_frame - self.height
        self.start_cycle = start_cycle
        self.total_lines = len(frames) * self.lines_per_frame + self.blank_lines + 2

        self.line = 0
        self.state = "wait"
        self.vblank_flag = 1
        self.groups = []
        self.group = 0
        self.record = []
        self.lateness = []

    def line_start(self, line):
        return self.start_cycle + line * self.line_cycles

    def line_kind(self, line):
        frame, row = divmod(line, self.lines_per_frame)
        if frame >= len(self.frames) or row < self.blank_lines:
            return None, None
        return frame, row - self.blank_lines

    def finished(self):
        return self.line >= self.total_lines

    def due(self):
        count = len(self.groups)
        return self.line_start(self.line) + (self.group * self.active_cycles) // count

    def next_group(self, cycle, following):
        """Group for the slot in this cycle; following is the cycle of the stream's next slot."""
        if self.finished():
            return [0, 0, 0, 0], 0

        if self.state == "wait":
            if cycle < self.line_start(self.line):
                return [0, 0, 0, 0], 0
            frame, row = self.line_kind(self.line)
            if frame is None:
                self.state = "vbid"
                self.vblank_flag = 1
                return [BS] * 4, 0xF
            self.groups = line_groups(self.frames[frame][row])
            self.group = 0
            self.state = "data"
            self.record.append({"frame": frame, "row": row, "be": cycle})
            return [BE] * 4, 0xF

        if self.state == "vbid":
            self.state = "wait"
            self.line += 1
            flag = self.vblank_flag
            return [flag] * 4, 0

        if self.group == len(self.groups):
            self.state = "vbid"
            frame, row = self.line_kind(self.line)
            self.vblank_flag = 1 if row == self.height - 1 else 0
            return [BS] * 4, 0xF

        due = self.due()
        if self.state == "fill":
            if following >= due:
                self.state = "data"
                return [FE] * 4, 0xF
            return [0, 0, 0, 0], 0
        if cycle < due and following < due:
            self.state = "fill"
            return [FS] * 4, 0xF

        self.lateness.append(cycle - due)
        group = self.groups[self.group]
        self.group += 1
        return group, 0


def make_link(frames_by_stream, timings, slot_table):
    """Link symbols of a case: one row of eight symbols and eight K flags per lclk cycle."""
    start_cycle = FIRST_STREAM_MTP * CYCLES_PER_MTP
    sources = {stream: StreamSource(stream, frames_by_stream[stream], timings[stream], start_cycle)
               for stream in frames_by_stream}
    stream_slots = {stream: [s for s in range(1, SLOTS_PER_MTP) if slot_table[s] == stream]
                    for stream in sources}

    def following(stream, cycle, slot):
        later = [s for s in stream_slots[stream] if s > slot]
        base = cycle - slot // 2
        if later:
            return base + later[0] // 2
        return base + CYCLES_PER_MTP + stream_slots[stream][0] // 2

    symbols = []
    k_flags = []
    cycle = 0
    while True:
        mtp, half = divmod(cycle, CYCLES_PER_MTP)
        row_symbols = []
        row_k = []
        for slot in (2 * half, 2 * half + 1):
            if slot == 0:
                if mtp < SR_MTPS or mtp % SR_EVERY == 0:
                    group, k = [SR] * 4, 0xF
                elif mtp == ACT_MTP:
                    group, k = [ACT] * 4, 0xF
                else:
                    group, k = [0] * 4, 0
            elif mtp >= FIRST_STREAM_MTP and slot_table[slot] in sources:
                stream = slot_table[slot]
                group, k = sources[stream].next_group(cycle, following(stream, cycle, slot))
            else:
                group, k = [0] * 4, 0
            row_symbols.extend(group)
            row_k.extend((k >> lane) & 1 for lane in range(4))
        symbols.append(row_symbols)
        k_flags.append(row_k)
        cycle += 1
        if all(source.finished() for source in sources.values()) and half == CYCLES_PER_MTP - 1:
            break

    return np.array(symbols, dtype=np.int64), np.array(k_flags, dtype=np.int64), sources


def link_rows(symbols, k_flags):
    """Rows of link.hex: {link_valid, link_k[7:0], link_data[63:0]}."""
    rows = []
    for row_symbols, row_k in zip(symbols, k_flags):
        data = 0
        k = 0
        for j in range(8):
            data |= int(row_symbols[j]) << (8 * j)
            k |= int(row_k[j]) << j
        rows.append((1 << 72) | (k << 64) | data)
    return rows


class Unpacker:
    """One stream's unpacker: groups to five-pixel words with their flags."""

    def __init__(self, stream):
        self.stream = stream
        self.state = "blank"
        self.frame_pending = False
        self.words = []
        self.pixels = []
        self.components = []
        self.start_of_frame = False
        self.start_of_line = False

    def emit(self, pixels, cycle, end_of_line):
        word = {"pixels": list(pixels), "sof": self.start_of_frame, "sol": self.start_of_line,
                "eol": end_of_line, "cycle": cycle, "stream": self.stream}
        self.start_of_frame = False
        self.start_of_line = False
        self.words.append(word)

    def take(self, group, k, cycle):
        special = k == 0xF
        code = group[0] if special else None

        if self.state == "vbid":
            self.frame_pending = bool(group[0] & 1)
            self.state = "blank"
            return

        if special and code == BS:
            if self.state in ("active", "fill"):
                self.finish_line(cycle)
            self.state = "vbid"
            return

        if self.state == "blank":
            if special and code == BE:
                self.state = "active"
                self.start_of_frame = self.frame_pending
                self.frame_pending = False
                self.start_of_line = True
                self.pixels = []
                self.components = []
            return

        if self.state == "fill":
            if special and code == FE:
                self.state = "active"
            return

        if special and code == FS:
            self.state = "fill"
            return
        if special:
            return

        self.components.append(group)
        if len(self.components) == 3:
            red, green, blue = self.components
            self.components = []
            for lane in range(4):
                self.pixels.append((red[lane] << 16) | (green[lane] << 8) | blue[lane])
            # a full word waits for the next pixels, because only then is it known not to end the line
            while len(self.pixels) > 5:
                self.emit(self.pixels[:5], cycle, False)
                self.pixels = self.pixels[5:]

    def finish_line(self, cycle):
        if self.pixels:
            self.emit(self.pixels, cycle, True)
        self.pixels = []
        self.components = []


def decode_link(symbols, k_flags, slot_table):
    """Framer, slot map and unpackers: link symbols to each stream's words."""
    unpackers = {}
    aligned = False
    slot_count = 0
    pending = list(slot_table)
    armed = True
    active = [None] * SLOTS_PER_MTP
    apply_next = False

    for cycle in range(len(symbols)):
        for half in range(2):
            group = [int(v) for v in symbols[cycle][4 * half:4 * half + 4]]
            k = sum(int(k_flags[cycle][4 * half + lane]) << lane for lane in range(4))
            is_sr = k == 0xF and all(v == SR for v in group)
            if is_sr:
                aligned = True
                slot_count = 0
            if not aligned:
                continue
            slot = slot_count % SLOTS_PER_MTP
            slot_count += 1
            if slot == 0:
                if apply_next:
                    active = list(pending)
                    apply_next = False
                if k == 0xF and all(v == ACT for v in group) and armed:
                    armed = False
                    apply_next = True
                continue
            owner = active[slot]
            if owner is None:
                continue
            unpacker = unpackers.setdefault(owner, Unpacker(owner))
            unpacker.take(group, k, cycle)

    return {stream: unpacker.words for stream, unpacker in unpackers.items()}


def word_value(word):
    value = 0
    for i, pixel in enumerate(word["pixels"]):
        value |= pixel << (24 * i)
    value |= len(word["pixels"]) << 120
    value |= int(word["sof"]) << 123
    value |= int(word["sol"]) << 124
    value |= int(word["eol"]) << 125
    value |= word["stream"] << 126
    return value


def assemble_frames(words, width):
    """Partition front end: words to source frames, pixels beyond the width dropped."""
    frames = []
    line = None
    for word in words:
        if word["sof"]:
            frames.append([])
        if word["sol"]:
            line = []
            if frames:
                frames[-1].append(line)
        if line is not None:
            line.extend(word["pixels"])
    result = []
    for frame in frames:
        rows = []
        for row in frame:
            if len(row) < width:
                raise ValueError("short source line, its scaled pixels are not defined")
            rows.append(row[:width])
        result.append(np.array(rows, dtype=np.int64))
    return result
