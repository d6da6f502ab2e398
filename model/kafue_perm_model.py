# ==============================================================================
# kafue_perm_model.py
# Reference model of the permute unit and its ring
# ==============================================================================

LANES = 64
SLICES = 8
LANES_PER_SLICE = 8
TABLE_BYTES = 128
COUNTER_MASK = (1 << 48) - 1

FRAME_BYTES = 9
NODES = 1 + SLICES

OP_READ = 0
OP_WRITE = 1

STATUS_NONE = 0x00
STATUS_DONE = 0x01
STATUS_NOT_READY = 0x02
STATUS_REFUSED = 0x03

REG_SLICE_CONTROL = 0x00
REG_CONTROL = 0x00
REG_COUNTER_STATUS = 0x01
REG_COUNTER_VALUE = 0x02
REG_COUNTER_CAPTURE = 0x03

# Ring cycles between the acceptance of a counter request and the decision
# byte of a later counter frame. Below BUSY_EDGES the request is certainly
# still pending; from SETTLE_EDGES on it has certainly completed. Between the
# two the outcome depends on synchronizer timing and is not modelled here.
BUSY_EDGES = 3
SETTLE_EDGES = 9


class AmbiguousTiming(Exception):
    pass


# ------------------------------------------------------------------------------
# Permute function
# ------------------------------------------------------------------------------

def old_destination(opcode, table_a, index):
    return bytes(table_a) if opcode else bytes(index)


def permute(table_a, table_b, index, mask, opcode, enables=0xFF):
    table = bytes(table_a) + bytes(table_b)
    old = old_destination(opcode, table_a, index)
    result = bytearray(LANES)
    for lane in range(LANES):
        slice_enabled = (enables >> (lane // LANES_PER_SLICE)) & 1
        if slice_enabled and (mask >> lane) & 1:
            result[lane] = table[index[lane] & 0x7F]
        else:
            result[lane] = old[lane]
    return bytes(result)


# ------------------------------------------------------------------------------
# Frames
# ------------------------------------------------------------------------------

def header(hop, op):
    return ((hop & 0xF) << 4) | ((op & 0x3) << 2)


def frame(hop, op, register, data=0, status=STATUS_NONE):
    body = [(data >> (8 * k)) & 0xFF for k in range(6)]
    return [header(hop, op), register & 0xFF] + body + [status]


def frame_data(chunk):
    value = 0
    for k, byte in enumerate(chunk[2:8]):
        value |= byte << (8 * k)
    return value


# ------------------------------------------------------------------------------
# Register ring
# ------------------------------------------------------------------------------

class CounterInterface:
    def __init__(self):
        self.counter = 0
        self.snapshot = 0
        self.snapshot_valid = False
        self.cancelled = False
        self.request = None
        self.accept_time = 0

    def pending(self, now):
        if self.request is None:
            return False
        age = now - self.accept_time
        if age <= BUSY_EDGES:
            return True
        if age >= SETTLE_EDGES:
            self.settle()
            return False
        raise AmbiguousTiming(f"counter frame {age} ring cycles after a request")

    def accept(self, now, capture, value):
        self.request = ("capture", 0) if capture else ("preset", value)
        self.accept_time = now
        self.snapshot_valid = False
        self.cancelled = False

    def settle(self):
        if self.request is None:
            return
        kind, value = self.request
        if kind == "capture":
            self.snapshot = self.counter
            self.snapshot_valid = True
        else:
            self.counter = value & COUNTER_MASK
        self.request = None

    def count(self, permutes):
        self.settle()
        self.counter = (self.counter + permutes) & COUNTER_MASK

    def core_reset(self, cancel):
        # cancel=True: the request was caught before the core acted
        if self.request is not None:
            if cancel:
                self.request = None
                self.cancelled = True
            else:
                self.settle()
        self.counter = 0

    def status_bits(self, now):
        pending = self.pending(now)
        return (int(pending)
                | (int(self.cancelled) << 2)
                | (int(self.snapshot_valid) << 3))


class Ring:
    def __init__(self):
        self.slice_control = [0x01] * SLICES
        self.global_override = 0
        self.counter = CounterInterface()
        self.now = 0

    def enables(self):
        value = 0
        for index, control in enumerate(self.slice_control):
            value |= (control & 1) << index
        return value

    def ring_reset(self):
        self.slice_control = [0x01] * SLICES
        self.global_override = 0
        self.counter.settle()
        self.counter.snapshot_valid = False
        self.counter.cancelled = False

    def idle(self, cycles):
        self.now += cycles

    def send(self, chunk, gap=0):
        """Pass one chunk (a frame, or the short rest of a run) round the ring.

        Returns the bytes that leave the ring. The chunk is taken as starting
        after `gap` idle ring cycles.
        """
        self.now += gap
        start = self.now
        self.now += len(chunk)
        out = list(chunk)
        hop = chunk[0] >> 4
        op = (chunk[0] >> 2) & 0x3
        out[0] = (((hop - NODES) & 0xF) << 4) | (chunk[0] & 0x0F)
        if hop >= NODES or len(chunk) < FRAME_BYTES:
            if hop < NODES and op == OP_READ and len(chunk) > 2:
                raise AmbiguousTiming("short read frame may carry read data")
            return out
        register = chunk[1]
        data = frame_data(chunk)
        if hop == 0:
            status, read_value = self._top_node(op, register, data, start)
        else:
            status, read_value = self._slice_node(hop - 1, op, register, data)
        if read_value is not None:
            for k in range(6):
                out[2 + k] = (read_value >> (8 * k)) & 0xFF
        out[8] = status
        return out

    def _slice_node(self, index, op, register, data):
        if op not in (OP_READ, OP_WRITE) or register != REG_SLICE_CONTROL:
            return STATUS_REFUSED, None
        if op == OP_READ:
            return STATUS_DONE, self.slice_control[index]
        self.slice_control[index] = data & 0x3
        return STATUS_DONE, None

    def _top_node(self, op, register, data, start):
        counter = self.counter
        if op not in (OP_READ, OP_WRITE):
            return STATUS_REFUSED, None
        if register == REG_CONTROL:
            if op == OP_READ:
                return STATUS_DONE, self.global_override
            self.global_override = data & 0x1
            return STATUS_DONE, None
        if register == REG_COUNTER_STATUS:
            if op == OP_WRITE:
                return STATUS_REFUSED, None
            return STATUS_DONE, counter.status_bits(start + 1)
        if register == REG_COUNTER_VALUE:
            if op == OP_READ:
                if counter.pending(start + 1):
                    return STATUS_NOT_READY, None
                if not counter.snapshot_valid:
                    return STATUS_REFUSED, None
                return STATUS_DONE, counter.snapshot
            if counter.pending(start + 8):
                return STATUS_NOT_READY, None
            counter.accept(start + 8, False, data)
            return STATUS_DONE, None
        if register == REG_COUNTER_CAPTURE:
            if op == OP_READ:
                return STATUS_REFUSED, None
            if counter.pending(start + 8):
                return STATUS_NOT_READY, None
            counter.accept(start + 8, True, 0)
            return STATUS_DONE, None
        return STATUS_REFUSED, None
