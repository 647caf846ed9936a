from collections import deque, namedtuple

from vdfe_port_model import NUM_TAPS, NO_SET

SYNC = 0xA
TOP_TARGET = 8
MAX_LENGTH = 8

OK = 0
BUSY = 1
ADDR = 2
RESET = 3
HEADER = 4
CRC = 5
TIMEOUT = 6

# marks cfg_rx idle for longer than the timeout in a word stream
GAP = None

Header = namedtuple("Header", "target write length address")
Response = namedtuple("Response", "target write status data")


def crc8(value, width=24, crc=0):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc16_update(crc, value, width=32):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16(words, width=32):
    crc = 0xFFFF
    for word in words:
        crc = crc16_update(crc, word, width)
    return crc


def header_word(target, write, length, address):
    upper = (SYNC << 20) | ((target & 0xF) << 16) | ((write & 1) << 15)
    upper |= ((length & 0xF) << 11) | (address & 0x7FF)
    return (upper << 8) | crc8(upper)


def parse_header(word):
    upper = word >> 8
    if upper >> 20 != SYNC or crc8(upper) != word & 0xFF:
        return None
    target = (word >> 24) & 0xF
    length = (word >> 19) & 0xF
    if target > TOP_TARGET or not 1 <= length <= MAX_LENGTH:
        return None
    return Header(target, (word >> 23) & 1, length, (word >> 8) & 0x7FF)


def request(target, write, address, data=(), length=None):
    if length is None:
        length = len(data) if write else 1
    words = [header_word(target, write, length, address)] + [value & 0xFFFFFFFF for value in data]
    return words + [crc16(words)]


def read_request(target, address, length=1):
    return request(target, 0, address, length=length)


def write_request(target, address, data):
    return request(target, 1, address, data)


def response(target, write, status, data=()):
    upper = (SYNC << 20) | ((target & 0xF) << 16) | ((write & 1) << 15)
    upper |= ((len(data) & 0xF) << 11) | ((status & 7) << 8)
    words = [(upper << 8) | crc8(upper)] + list(data)
    return words + [crc16(words)]


def parse_response(words):
    if len(words) < 2:
        raise ValueError("a response has at least two words")
    head = words[0]
    upper = head >> 8
    if upper >> 20 != SYNC or crc8(upper) != head & 0xFF or (head >> 8) & 0xFF:
        raise ValueError("bad response header %08x" % head)
    count = (head >> 19) & 0xF
    if len(words) != count + 2:
        raise ValueError("response header says %d data words, got %d" % (count, len(words) - 2))
    if words[-1] != crc16(words[:-1]):
        raise ValueError("bad response CRC word %08x" % words[-1])
    return Response((head >> 24) & 0xF, (head >> 23) & 1, (head >> 16) & 7, list(words[1:-1]))


def mse(residuals, window_log2):
    if len(residuals) != 1 << window_log2:
        raise ValueError("a window holds %d residuals" % (1 << window_log2))
    return (sum(r * r for r in residuals) >> window_log2) & 0xFFFFFF


class PortRegisters:
    def __init__(self, num_taps=NUM_TAPS):
        self.num_taps = num_taps
        self.active_set = NO_SET
        self.switch_pending = False
        self.switch_count = 0
        self.capture_status = 0x8
        self.symbol_count = 0
        self.holding = 0
        self.coef = {}

    def access(self, write, address, wdata):
        if address == 0x000 and not write:
            return OK, 0xD5 | (self.num_taps << 8)
        if address == 0x001 and write:
            if wdata & 7 > 5:
                return ADDR, 0
            if self.switch_pending:
                return BUSY, 0
            self.switch_pending = True
            return OK, 0
        if address == 0x002 and not write:
            value = self.active_set | (self.switch_pending << 3) | (self.switch_count << 16)
            return OK, value
        if address == 0x004 and not write:
            return OK, self.capture_status
        if address == 0x005 and not write:
            return OK, self.symbol_count
        if 0x200 <= address <= 0x2FF:
            word = (address - 0x200) >> 1
            high = address & 1
            if write and not high:
                self.holding = wdata
                return OK, 0
            if write:
                self.coef[word] = (wdata << 32) | self.holding
                return OK, 0
            if word not in self.coef:
                raise KeyError("coefficient word %d is read before it is written" % word)
            return OK, (self.coef[word] >> (32 * high)) & 0xFFFFFFFF
        return ADDR, 0


class TopRegisters:
    def __init__(self):
        self.window_log2 = 8
        self.enable = 1
        self.lpi_status = 0
        self.drop_count = [0] * 8
        self.results = [0] * 32

    def access(self, write, address, wdata):
        if address == 0x000 and not write:
            return OK, 0xD7
        if address == 0x001 and not write:
            return OK, self.lpi_status
        if 0x008 <= address <= 0x00F and not write:
            return OK, self.drop_count[address - 0x008]
        if address == 0x010:
            if not write:
                return OK, self.window_log2 | (self.enable << 8)
            if not 4 <= wdata & 0xF <= 12:
                return ADDR, 0
            self.window_log2 = wdata & 0xF
            self.enable = (wdata >> 8) & 1
            return OK, 0
        if 0x020 <= address <= 0x03F and not write:
            return OK, self.results[address - 0x020]
        return ADDR, 0


class PacketEngine:
    def __init__(self, num_taps=NUM_TAPS):
        self.targets = [PortRegisters(num_taps) for _ in range(8)] + [TopRegisters()]
        self.dsp_in_reset = False
        self.hunting = False

    def execute(self, header, data):
        target = self.targets[header.target]
        read_data = []
        for i in range(header.length):
            address = (header.address + i) & 0x7FF
            if self.dsp_in_reset:
                status, value = RESET, 0
            else:
                status, value = target.access(header.write, address, data[i] if header.write else 0)
            if status != OK:
                return response(header.target, header.write, status, read_data)
            if not header.write:
                read_data.append(value)
        return response(header.target, header.write, OK, read_data)

    # the end of a stream counts as a gap, as cfg_rx would then time out
    def run(self, stream):
        pending = deque(stream)
        responses = []
        while pending:
            word = pending.popleft()
            if word is GAP:
                continue

            header = parse_header(word)
            if header is None:
                if not self.hunting:
                    responses.append(response(0, 0, HEADER))
                    self.hunting = True
                continue
            self.hunting = False

            needed = (header.length if header.write else 0) + 1
            body = []
            while len(body) < needed and pending and pending[0] is not GAP:
                body.append(pending.popleft())

            if len(body) < needed:
                status = TIMEOUT
            elif body[-1] != crc16([word] + body[:-1]):
                status = CRC
            else:
                responses.append(self.execute(header, body[:-1]))
                continue

            # the words after the failed header are hunted through again
            responses.append(response(header.target, header.write, status))
            self.hunting = True
            pending.extendleft(reversed(body))
        return responses
