# ============================================================================
# hdmc_model.py : cycle-exact reference model of HDMC
# ============================================================================

LANES          = 8
COMPONENTS     = 7
WORD_FIELDS    = 14
BINS           = 128
ROWS           = 64
LATENCY        = 9
READBACK_LIMIT = 1024

ADDRESS_CONTROL = 0x00
ADDRESS_WSTEP   = 0x01
ADDRESS_OSTEP   = 0x02
ADDRESS_STATUS  = 0x03
ADDRESS_OFFSET  = 0x11

RESET_FREEZE = 1
RESET_WSTEP  = 10
RESET_OSTEP  = 4

ZERO_WORD = (0,) * WORD_FIELDS

X_HIGH, X_LOW = 2047, -2048
Y_HIGH, Y_LOW = (1 << 18) - 1, -(1 << 18)
W_HIGH, W_LOW = (1 << 17) - 1, -(1 << 17)


# ============================================================================
# Arithmetic helpers
# ============================================================================

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def butterflies_low(values):
    # levels 1 and 2: pairs differing in bit 0, then in bit 1
    a0, a1, a2, a3, a4, a5, a6, a7 = values
    b0, b1, b2, b3 = a0 + a1, a0 - a1, a2 + a3, a2 - a3
    b4, b5, b6, b7 = a4 + a5, a4 - a5, a6 + a7, a6 - a7
    return [b0 + b2, b1 + b3, b0 - b2, b1 - b3, b4 + b6, b5 + b7, b4 - b6, b5 - b7]


def butterflies_high(values):
    # level 3: pairs differing in bit 2
    c0, c1, c2, c3, c4, c5, c6, c7 = values
    return [c0 + c4, c1 + c5, c2 + c6, c3 + c7, c0 - c4, c1 - c5, c2 - c6, c3 - c7]


def forward_transform(lanes):
    return butterflies_high(butterflies_low(lanes))


def amplitude_bin(x0):
    return (x0 + 16384) >> 8


def cancel(components, d0, weights, offsets):
    x0 = components[0]
    y = [x0 * 8]
    for k in range(1, LANES):
        total = (components[k] << 17) - weights[k - 1] * x0 - weights[k + 6] * d0 - (offsets[k - 1] << 9)
        value = total >> 14
        y.append(Y_HIGH if value > Y_HIGH else Y_LOW if value < Y_LOW else value)
    return y


def inverse_transform(y):
    result = []
    for total in forward_transform(y):
        value = (total + 32) >> 6
        result.append(X_HIGH if value > X_HIGH else X_LOW if value < X_LOW else value)
    return result


def update_word(base, negative, gp, gd):
    word = []
    clipped = False
    for k in range(WORD_FIELDS):
        step = gp if k < COMPONENTS else gd
        value = base[k] - step if negative[k % COMPONENTS] else base[k] + step
        if value > W_HIGH:
            value = W_HIGH
            clipped = True
        elif value < W_LOW:
            value = W_LOW
            clipped = True
        word.append(value)
    return tuple(word), clipped


def invert_word(word):
    return tuple(-value - 1 for value in word)


# ============================================================================
# Bus and word packing
# ============================================================================

def pack_lanes(lanes):
    bus = 0
    for m, value in enumerate(lanes):
        bus |= (value & 0xFFF) << (12 * m)
    return bus


def unpack_lanes(bus):
    return [to_signed(bus >> (12 * m), 12) for m in range(LANES)]


def pack_word(word):
    # component k at bits 36(k-1) up, wp in the low 18 bits, wd above
    value = 0
    for k in range(COMPONENTS):
        value |= (word[k] & 0x3FFFF) << (36 * k)
        value |= (word[k + 7] & 0x3FFFF) << (36 * k + 18)
    return value


def unpack_word(value):
    wp = [to_signed(value >> (36 * k), 18) for k in range(COMPONENTS)]
    wd = [to_signed(value >> (36 * k + 18), 18) for k in range(COMPONENTS)]
    return tuple(wp + wd)


# ============================================================================
# Vector in flight
# ============================================================================

class Vector:
    __slots__ = ("lanes", "components", "bin", "d0", "read_data", "forward",
                 "weights", "y", "negative", "gains", "corrected")

    def __init__(self, lanes):
        self.lanes = lanes
        self.components = None
        self.bin = 0
        self.d0 = 0
        self.read_data = None
        self.forward = False
        self.weights = None
        self.y = None
        self.negative = None
        self.gains = None
        self.corrected = None


class StepResult:
    __slots__ = ("valid", "data", "events")

    def __init__(self, valid, data, events):
        self.valid = valid
        self.data = data
        self.events = events


INVALID_ENTRY = (False, 0, ZERO_WORD)


# ============================================================================
# Block model
# ============================================================================

class HdmcModel:
    """One call of step() is one rising edge of core_clk.

    Inputs are the values set up before the edge; the result holds the
    output register after the edge. A command passed to step() executes at
    that edge: a register write takes effect there, a load enters U there,
    and a readback may be served from that edge on.
    """

    def __init__(self):
        self.reset_stage = [1, 1]
        self.memory = [[ZERO_WORD] * ROWS for _ in range(2)]
        self.clear_row = 0
        self.reset_state()

    # ------------------------------------------------------------------------
    # Reset values
    # ------------------------------------------------------------------------

    def reset_state(self):
        self.stage = [None] * LATENCY
        self.out_valid = False
        self.out_data = [0] * LANES

        self.first_vector = True
        self.previous_x0 = 0

        self.update = INVALID_ENTRY
        self.last_write = INVALID_ENTRY
        self.hold1 = INVALID_ENTRY
        self.hold2 = INVALID_ENTRY
        self.load_written = False
        self.weight_clipped = False

        self.freeze = RESET_FREEZE
        self.wstep = RESET_WSTEP
        self.ostep = RESET_OSTEP
        self.status = 0
        self.offsets = [0] * COMPONENTS

        self.readback_pending = None
        self.readback_read = None
        self.readback_capture = None
        self.readback_word = ZERO_WORD

    @property
    def core_reset(self):
        return not self.reset_stage[1]

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def read_register(self, address):
        if address == ADDRESS_CONTROL:
            return self.freeze
        if address == ADDRESS_WSTEP:
            return self.wstep
        if address == ADDRESS_OSTEP:
            return self.ostep
        if address == ADDRESS_STATUS:
            return self.status
        if ADDRESS_OFFSET <= address < ADDRESS_OFFSET + COMPONENTS:
            return self.offsets[address - ADDRESS_OFFSET] & 0xFFFFFFFF
        raise ValueError("bad register address 0x%02x" % address)

    def table_word(self, bin_index):
        return self.memory[bin_index >> 6][bin_index & 63]

    def update_base(self, vector):
        # youngest written word of the same bin, else the vector's own read
        for valid, bin_index, word in (self.update, self.last_write, self.hold1, self.hold2):
            if valid and bin_index == vector.bin:
                return word
        return vector.weights

    # ------------------------------------------------------------------------
    # One core_clk edge
    # ------------------------------------------------------------------------

    def step(self, lanes=None, valid=False, rst_n=1, command=None):
        if isinstance(lanes, int):
            lanes = unpack_lanes(lanes)
        events = {}

        in_reset = self.core_reset
        self.reset_stage = [1 if rst_n else 0, self.reset_stage[0]]

        if in_reset:
            # clear one row of both banks per reset cycle
            self.memory[0][self.clear_row] = ZERO_WORD
            self.memory[1][self.clear_row] = ZERO_WORD
            self.clear_row = (self.clear_row + 1) % ROWS
            if command is not None or self.load_written or self.readback_pending is not None:
                events["abandoned"] = True
            self.reset_state()
            return StepResult(False, list(self.out_data), events)

        stage = self.stage
        write = self.update

        # E9 output register
        if stage[8] is not None:
            self.out_valid = True
            self.out_data = stage[8].corrected
        else:
            self.out_valid = False

        # E8 inverse level 3, rounding, saturation
        vector = stage[7]
        if vector is not None:
            vector.corrected = inverse_transform(vector.y)

        # E7 LMS update and offsets
        vector = stage[6]
        next_update = INVALID_ENTRY
        next_offsets = list(self.offsets)
        weight_clipped = False
        offset_clipped = [False] * COMPONENTS
        if vector is not None and not self.freeze:
            base = self.update_base(vector)
            gp, gd = vector.gains
            word, weight_clipped = update_word(base, vector.negative, gp, gd)
            next_update = (True, vector.bin, word)
            offset_step = 1 << self.ostep
            for k in range(COMPONENTS):
                step = -offset_step if vector.negative[k] else offset_step
                next_offsets[k], offset_clipped[k] = saturate(self.offsets[k] + step, 18)

        # E6 cancel and step magnitudes (WSTEP is read at this edge)
        vector = stage[5]
        if vector is not None:
            vector.y = cancel(vector.components, vector.d0, vector.weights, self.offsets)
            vector.negative = [value < 0 for value in vector.y[1:]]
            vector.gains = (vector.components[0] >> self.wstep, vector.d0 >> self.wstep)

        # E4 bank select and forwarding
        vector = stage[3]
        if vector is not None:
            vector.weights = self.last_write[2] if vector.forward else vector.read_data

        # E3 table read and D0
        vector = stage[2]
        if vector is not None:
            x0 = vector.components[0]
            vector.d0 = 0 if self.first_vector else x0 - self.previous_x0
            self.first_vector = False
            self.previous_x0 = x0
            vector.read_data = self.read_macro(vector.bin, write)
            vector.forward = write[0] and write[1] == vector.bin

        # readback capture, read and serve
        if self.readback_capture is not None:
            bin_index, read_data, forward = self.readback_capture
            self.readback_word = self.last_write[2] if forward else read_data
            events["readback_done"] = (bin_index, self.readback_word)
        self.readback_capture = None
        if self.readback_read is not None:
            bin_index = self.readback_read
            forward = write[0] and write[1] == bin_index
            self.readback_capture = (bin_index, self.read_macro(bin_index, write), forward)
        self.readback_read = None

        # E2 X components and bin
        vector = stage[1]
        if vector is not None:
            vector.components = butterflies_high(vector.components)
            vector.bin = amplitude_bin(vector.components[0])
        self.serve_readback(vector, command, events)

        # E1 butterfly levels 1 and 2
        vector = stage[0]
        if vector is not None:
            vector.components = butterflies_low(vector.lanes)

        # commands
        next_freeze, next_wstep, next_ostep = self.freeze, self.wstep, self.ostep
        status_clear = 0
        if command is not None:
            kind = command[0]
            if kind == "write":
                address, value = command[1], command[2]
                if address == ADDRESS_CONTROL:
                    next_freeze = value & 1
                elif address == ADDRESS_WSTEP:
                    next_wstep = value & 15
                elif address == ADDRESS_OSTEP:
                    next_ostep = value & 15
                elif address == ADDRESS_STATUS:
                    status_clear = value & 7
                elif ADDRESS_OFFSET <= address < ADDRESS_OFFSET + COMPONENTS:
                    # register write wins over the LMS step of the same edge
                    next_offsets[address - ADDRESS_OFFSET] = to_signed(value, 18)
                    offset_clipped[address - ADDRESS_OFFSET] = False
                else:
                    raise ValueError("bad register address 0x%02x" % address)
            elif kind == "read":
                events["read_data"] = self.read_register(command[1])
            elif kind == "load":
                # load replaces the LMS update due at this edge
                weight_clipped = False
                next_update = (True, command[1], tuple(command[2]))
                events["load_taken"] = command[1]
            elif kind != "readback":
                raise ValueError("unknown command %r" % (kind,))

        # the weight-saturated bit is set one edge after the update
        status_set = (1 if self.weight_clipped else 0) | (2 if any(offset_clipped) else 0)
        self.weight_clipped = weight_clipped
        if "timeout" in events:
            status_set |= 4

        # table write of U, history shift
        if self.load_written:
            events["load_done"] = True
        self.load_written = command is not None and command[0] == "load"
        if write[0]:
            self.memory[write[1] >> 6][write[1] & 63] = write[2]
        self.hold2 = self.hold1
        self.hold1 = self.last_write
        self.last_write = write
        self.update = next_update

        self.offsets = next_offsets
        self.freeze, self.wstep, self.ostep = next_freeze, next_wstep, next_ostep
        self.status = (self.status & ~status_clear) | status_set

        # pipeline advance and E0 input register
        for k in range(LATENCY - 1, 0, -1):
            stage[k] = stage[k - 1]
        stage[0] = Vector(list(lanes)) if valid else None

        return StepResult(self.out_valid, list(self.out_data), events)

    # ------------------------------------------------------------------------
    # Table access
    # ------------------------------------------------------------------------

    def read_macro(self, bin_index, write):
        # the macro returns the inverted old word when its row is written at the read edge
        word = self.memory[bin_index >> 6][bin_index & 63]
        if write[0] and write[1] == bin_index:
            return invert_word(word)
        return word

    def serve_readback(self, vector, command, events):
        if command is not None and command[0] == "readback":
            self.readback_pending = [command[1], 0]
        pending = self.readback_pending
        if pending is None:
            return
        bin_index = pending[0]
        if vector is None or (vector.bin >> 6) != (bin_index >> 6) or vector.bin == bin_index:
            self.readback_read = bin_index
            self.readback_pending = None
            events["readback_served"] = bin_index
        elif pending[1] == READBACK_LIMIT - 1:
            self.readback_pending = None
            events["timeout"] = bin_index
        else:
            pending[1] += 1
