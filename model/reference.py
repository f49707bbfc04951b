"""Reference model of Sundress-RRE at its ports."""

# CRC32c, reflected Castagnoli polynomial
CRC32C_POLY = 0x82F63B78
_CRC_TABLE = []
for _byte in range(256):
    _value = _byte
    for _ in range(8):
        _value = (_value >> 1) ^ CRC32C_POLY if _value & 1 else _value >> 1
    _CRC_TABLE.append(_value)


# CRC of a whole FPDU, its CRC field included
CRC32C_RESIDUE = 0x48674BC7


def crc32c(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = (crc >> 8) ^ _CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# Opcodes and header sizes
OP_READ_REQUEST = 0x1
OP_READ_RESPONSE = 0x2
TAGGED_HEADER = 14
REQUEST_ULPDU = 46
PAYLOAD_START = 2 + TAGGED_HEADER

# Event codes
EV_CRC = 1
EV_IRD = 2
EV_OPCODE = 3
EV_NO_READ = 4
EV_MISMATCH = 5
EV_STRAY_COMPLETION = 6
EV_QP_STATE = 7
EV_FLUSH = 8

# sq_rel_kind
REL_GRANTED = 0
REL_FENCE = 1
REL_READ_FLUSHED = 2
REL_FENCE_FLUSHED = 3

ORT_ENTRIES = 256
IRQ_ENTRIES = 256
LIMIT_MAX = 16
MULPDU_MIN = 64
MULPDU_MAX = 2048
MULPDU_RESET = 1440


def mem_byte(stag, address):
    """Content of host and peer memory. The testbench computes the same function."""
    x = ((address & 0xFFFFFFFF) * 0x9E3779B1 + stag * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 16
    return (x ^ (x >> 8)) & 0xFF


def mem_bytes(stag, address, length):
    return bytes(mem_byte(stag, address + i) for i in range(length))


def pad_length(length):
    return (-length) % 4


FULL = 0xFFFFFFFF
NO_DETAIL = 0xFFFC0000


def event_word(code, qp=0, detail=0):
    return (code << 28) | ((qp & 0x3FF) << 18) | (detail & 0x3FFFF)


# FPDU build and parse
def control_bytes(tagged, last, opcode, dv=1, rv=1):
    byte0 = (tagged << 7) | (last << 6) | dv
    byte1 = (rv << 6) | opcode
    return bytes([byte0, byte1])


def read_request_fpdu(msn, sink_stag, sink_to, size, src_stag, src_to,
                      opcode=OP_READ_REQUEST, dv=1, rv=1, qn=1, bad_crc=False):
    ulpdu = control_bytes(0, 1, opcode, dv, rv)
    ulpdu += (0).to_bytes(4, "big") + qn.to_bytes(4, "big")
    ulpdu += msn.to_bytes(4, "big") + (0).to_bytes(4, "big")
    ulpdu += sink_stag.to_bytes(4, "big") + sink_to.to_bytes(8, "big")
    ulpdu += size.to_bytes(4, "big")
    ulpdu += src_stag.to_bytes(4, "big") + src_to.to_bytes(8, "big")
    assert len(ulpdu) == REQUEST_ULPDU
    return frame(ulpdu, bad_crc)


def frame(ulpdu, bad_crc=False):
    body = len(ulpdu).to_bytes(2, "big") + ulpdu
    body += bytes(pad_length(len(body)))
    crc = crc32c(body)
    if bad_crc:
        crc ^= 0x00010000
    return body + crc.to_bytes(4, "little")


def read_response_fpdu(stag, to, payload, last, bad_crc=False):
    ulpdu = control_bytes(1, 1 if last else 0, OP_READ_RESPONSE)
    ulpdu += stag.to_bytes(4, "big") + to.to_bytes(8, "big") + payload
    return frame(ulpdu, bad_crc)


def fpdu_crc(fpdu):
    return int.from_bytes(fpdu[-4:], "little")


def crc_step_back(state):
    """Inverse of one shift of the reflected CRC register."""
    if state >> 31:
        return (((state ^ CRC32C_POLY) << 1) | 1) & 0xFFFFFFFF
    return (state << 1) & 0xFFFFFFFF


def spoil_crc(fpdu, bit):
    """The FPDU with a CRC field whose whole-FPDU CRC misses the good residue in one bit only.

    A change e in the field moves the residue by e shifted through 32 zero bits, so we shift
    the wanted residue bit back by 32 to find e.
    """
    error = 1 << bit
    for _ in range(32):
        error = crc_step_back(error)
    return fpdu[:-4] + (fpdu_crc(fpdu) ^ error).to_bytes(4, "little")


def parse_fpdu(fpdu):
    """Split an FPDU into its fields; raises ValueError on a framing or CRC fault."""
    length = int.from_bytes(fpdu[0:2], "big")
    body = 2 + length + pad_length(2 + length)
    if len(fpdu) != body + 4:
        raise ValueError("length field does not match the packet")
    if crc32c(fpdu[:body]) != fpdu_crc(fpdu):
        raise ValueError("CRC32c mismatch")
    control = fpdu[2:4]
    fields = {
        "tagged": control[0] >> 7,
        "last": (control[0] >> 6) & 1,
        "dv": control[0] & 3,
        "rv": control[1] >> 6,
        "opcode": control[1] & 0xF,
    }
    if fields["tagged"]:
        fields["stag"] = int.from_bytes(fpdu[4:8], "big")
        fields["to"] = int.from_bytes(fpdu[8:16], "big")
        fields["payload"] = fpdu[16:2 + length]
    else:
        fields["qn"] = int.from_bytes(fpdu[8:12], "big")
        fields["msn"] = int.from_bytes(fpdu[12:16], "big")
        fields["sink_stag"] = int.from_bytes(fpdu[20:24], "big")
        fields["sink_to"] = int.from_bytes(fpdu[24:32], "big")
        fields["size"] = int.from_bytes(fpdu[32:36], "big")
        fields["src_stag"] = int.from_bytes(fpdu[36:40], "big")
        fields["src_to"] = int.from_bytes(fpdu[40:48], "big")
    return fields


# Segmentation and placement
def segment_read(size, mulpdu):
    """Byte offset and payload length of each FPDU of one Read Response."""
    step = mulpdu - TAGGED_HEADER
    if size == 0:
        return [(0, 0)]
    return [(offset, min(step, size - offset)) for offset in range(0, size, step)]


def placement_beats(to, payload):
    """Beats on pl_: payload starts at lane (to mod 64), keep marks the bytes."""
    lane = to % 64
    if not payload:
        return [(bytes(64), 0)]
    beats = []
    position = -lane
    while position < len(payload):
        data = bytearray(64)
        keep = 0
        for k in range(64):
            index = position + k
            if 0 <= index < len(payload):
                data[k] = payload[index]
                keep |= 1 << k
        beats.append((bytes(data), keep))
        position += 64
    return beats


def fpdu_beats(length):
    return (length + 63) // 64


def staging_blocks(payload_length):
    return (fpdu_beats(PAYLOAD_START + payload_length + pad_length(payload_length) + 4) + 7) // 8


# Ordering state
class Read:
    def __init__(self, post_id, qp, stag, to, length):
        self.post_id = post_id
        self.qp = qp
        self.stag = stag
        self.to = to
        self.length = length
        self.next_to = to
        self.remaining = length
        self.granted = False
        self.kind = None
        self.last_checked = False


class Qp:
    def __init__(self):
        self.valid = False
        self.error = False
        self.ird = 0
        self.ord = 0
        self.inbound = 0
        self.msn = 0
        self.reads = []
        self.match = 0
        self.fence = None
        self.late = 0
        self.flushes = 0

    def granted(self):
        return sum(1 for read in self.reads if read.granted)


class Answer:
    """A sq_rel answer that the model fills in once it is known."""

    def __init__(self, qp, fence):
        self.qp = qp
        self.fence = fence
        self.kind = None


class Model:
    def __init__(self):
        self.qps = [Qp() for _ in range(1024)]
        self.mulpdu = MULPDU_RESET
        self.crc_enable = True
        self.events = []
        self.ort_used = 0

    def reset(self):
        self.__init__()

    def take_events(self):
        events = self.events
        self.events = []
        return events

    # registers
    def ird_sum(self):
        return sum(qp.ird for qp in self.qps if qp.valid)

    def write_mulpdu(self, value):
        if value < MULPDU_MIN or value > MULPDU_MAX:
            return False
        self.mulpdu = value
        return True

    def configure(self, number, valid, ird, ord_limit):
        """QP_CONFIG write; returns False where the block answers reg_err."""
        qp = self.qps[number]
        if ird > LIMIT_MAX or ord_limit > LIMIT_MAX:
            return False
        others = self.ird_sum() - (qp.ird if qp.valid else 0)
        if valid and others + ird > IRQ_ENTRIES:
            return False
        if valid and not qp.valid:
            old = qp
            self.qps[number] = Qp()
            qp = self.qps[number]
            qp.valid = True
            qp.late = old.late
            qp.flushes = old.flushes
        elif not valid and qp.valid:
            self.flush(number)
            qp.valid = False
        elif not valid:
            # A close of a closed QP frees nothing but still acts on the FPDUs taken before it
            qp.flushes += 1
        qp.ird = ird
        qp.ord = ord_limit

        # A raised ORD grants a waiting post as the write takes effect
        if qp.valid:
            self.grant(number)
        return True

    # responder side
    def inbound_request(self, number, flushes=None):
        """Judges a Read Request. flushes is the QP's count when the request was taken on rx_."""
        qp = self.qps[number]
        stale = flushes is not None and flushes != qp.flushes
        if not qp.valid or qp.error or stale:
            self.events.append((event_word(EV_QP_STATE, number), FULL, 0))
            return False
        if qp.inbound >= qp.ird:
            self.events.append((event_word(EV_IRD, number), FULL, 0))
            return False
        qp.inbound += 1
        qp.msn = (qp.msn + 1) & 0xFF
        return True

    def response_sent(self, number):
        self.qps[number].inbound -= 1

    def response_fpdus(self, sink_stag, sink_to, size, src_stag, src_to):
        """Expected FPDUs on tx_ for one accepted Read Request."""
        fpdus = []
        pieces = segment_read(size, self.mulpdu)
        for index, (offset, length) in enumerate(pieces):
            payload = mem_bytes(src_stag, src_to + offset, length)
            last = index == len(pieces) - 1
            fpdus.append({
                "stag": sink_stag,
                "to": sink_to + offset,
                "length": length,
                "last": last,
                "src_stag": src_stag,
                "src_to": src_to + offset,
                "crc": fpdu_crc(read_response_fpdu(sink_stag, sink_to + offset, payload, last)),
            })
        return fpdus

    # requester side
    def post(self, number, read, answer):
        qp = self.qps[number]
        if not qp.valid or qp.error:
            answer.kind = REL_READ_FLUSHED
            return
        read.answer = answer
        qp.reads.append(read)
        self.ort_used += 1
        self.grant(number)

    def grant(self, number):
        qp = self.qps[number]
        for read in qp.reads:
            if read.granted:
                continue
            if qp.granted() < qp.ord:
                read.granted = True
                read.answer.kind = REL_GRANTED
            break

    def fence(self, number, answer):
        qp = self.qps[number]
        if not qp.valid or qp.error:
            answer.kind = REL_FENCE_FLUSHED
        elif not qp.reads:
            answer.kind = REL_FENCE
        else:
            qp.fence = answer

    def match_entry(self, number):
        qp = self.qps[number]
        if qp.match < len(qp.reads) and qp.reads[qp.match].granted:
            return qp.reads[qp.match]
        return None

    def receive_crc(self, number, crc_good):
        """CRC check of an FPDU taken on rx_, whatever its QP; returns True when it passes."""
        if crc_good or not self.crc_enable:
            return True
        self.events.append((event_word(EV_CRC, number), FULL, 0))
        return False

    def response_segment(self, number, stag, to, length, last, crc_good, crc_checked=False):
        """Check one inbound Read Response segment; returns (good, read).

        With crc_checked, receive_crc has already been called for the segment.
        """
        qp = self.qps[number]
        if crc_checked:
            good = crc_good or not self.crc_enable
        else:
            good = self.receive_crc(number, crc_good)
        read = self.match_entry(number) if qp.valid and not qp.error else None
        # Beside a CRC error the table check may or may not report.
        optional = 0 if good else 1
        if read is None:
            self.events.append((event_word(EV_NO_READ, number), FULL, optional))
            return False, None
        mismatch = stag != read.stag or to != read.next_to or length > read.remaining
        mismatch = mismatch or (last and length != read.remaining)
        # The table check does not see the CRC, so a segment that passes it moves the
        # expected TO on even when its CRC fails.
        if mismatch:
            self.events.append((event_word(EV_MISMATCH, number), FULL, optional))
            good = False
        else:
            read.next_to += length
            read.remaining -= length
        if last:
            qp.match += 1
            read.last_checked = True
        return good, read

    def segment_placed(self, number, read, last, good, flushes=None):
        """pl_ handshake of a segment's last beat; read is the one it completes, if any.

        flushes is the QP's count when the segment was taken on rx_.
        """
        qp = self.qps[number]
        # Completions up to the last one owed by a flushed read are dropped
        if qp.late > 0:
            if last and read is not None:
                qp.late -= 1
            return
        # A segment taken on rx_ before a close or flush of its QP changes nothing
        if flushes is not None and flushes != qp.flushes:
            return
        if last and read is not None:
            qp.reads.remove(read)
            qp.match -= 1
            self.ort_used -= 1
        if not good:
            if qp.valid and not qp.error:
                qp.error = True
                self.flush(number, exact=False)
            return
        self.grant(number)
        if not qp.reads and qp.fence is not None:
            qp.fence.kind = REL_FENCE
            qp.fence = None

    def flush(self, number, exact=True):
        qp = self.qps[number]
        for read in qp.reads:
            if not read.granted:
                read.answer.kind = REL_READ_FLUSHED
        freed = len(qp.reads)
        qp.late += sum(1 for read in qp.reads if read.last_checked)
        qp.flushes += 1
        self.ort_used -= freed
        qp.reads = []
        qp.match = 0
        if qp.fence is not None:
            qp.fence.kind = REL_FENCE_FLUSHED
            qp.fence = None
        # The count after a failed read may or may not include the entry it pops, and a
        # flush with nothing to free may raise no event at all.
        optional = 1 if freed == 0 else 0
        self.events.append((event_word(EV_FLUSH, number, freed), FULL if exact else NO_DETAIL, optional))


def selftest():
    assert crc32c(bytes(32)) == 0x8A9136AA
    assert crc32c(bytes([0xFF] * 32)) == 0x62A8AB43
    assert crc32c(b"123456789") == 0xE3069283
    request = read_request_fpdu(1, 0x100, 0x2000, 4096, 0x300, 0x4000)
    assert len(request) == 52
    fields = parse_fpdu(request)
    assert fields["size"] == 4096 and fields["src_to"] == 0x4000
    payload = mem_bytes(7, 0x1003, 1425)
    response = read_response_fpdu(7, 0x1003, payload, True)
    assert len(response) % 4 == 0
    assert crc32c(response) == CRC32C_RESIDUE
    assert parse_fpdu(response)["payload"] == payload
    assert segment_read(0, 1440) == [(0, 0)]
    assert staging_blocks(1426) == 3 and staging_blocks(2034) == 5
    assert crc32c(b"123456789").to_bytes(4, "little") == bytes([0x83, 0x92, 0x06, 0xE3])
    for bit in range(32):
        assert crc32c(spoil_crc(response, bit)) == CRC32C_RESIDUE ^ (1 << bit)

    # the examples of Sundress-RRE ports and registers
    pieces = segment_read(4000, 1440)
    assert [length for _, length in pieces] == [1426, 1426, 1148]
    assert [0x200 + offset for offset, _ in pieces] == [0x200, 0x792, 0xD24]
    lengths = [len(read_response_fpdu(0xABCD, 0x200 + offset, bytes(length), False)) for offset, length in pieces]
    assert lengths == [1448, 1448, 1168]
    beats = placement_beats(0x1003, bytes(100))
    assert [beat[1] for beat in beats] == [((1 << 64) - 1) ^ 0x7, (1 << 39) - 1]
    beats = placement_beats(0x10592, bytes(1426))
    assert len(beats) == 23 and beats[-1][1] == (1 << 36) - 1
