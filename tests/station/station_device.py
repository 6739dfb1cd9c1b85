"""Device model for the station tests"""

import heapq
import random
import struct

from bubupo import regmap
from bubupo.bvx import decode
from bubupo.regmap import BOARD, EMMC, LANE
from bubupo.transport import messages
from bubupo.status import Status

WINDOW = 4 * 1024 * 1024
FIFO_BYTES = 4096
FIFO_COMMANDS = 4
ACK_INTERVAL = 100e-6
RESET_TIME = 5e-6
OP_OK, OP_UNMAPPED, OP_IN_RESET, OP_SKIPPED = 0x00, 0x01, 0x02, 0xFF


class Lane:
    def __init__(self, socket, engine):
        self.socket = socket
        self.engine = engine
        self.tag = 0
        self.epoch = 0
        self.opened = False
        self.ring = bytearray(WINDOW)
        self.reset_until = None
        self.clear()

    def clear(self):
        self.expected = 0
        self.written = 0
        self.release = 0
        self.ended = False
        self.end_offset = None
        self.pending = []
        self.status = Status.IDLE
        self.status_offset = 0
        self.consumed = bytearray()
        self.output = b""
        self.image_bytes = 0
        self.paused = False
        self.budget = 0.0

    @property
    def open(self):
        return self.reset_until is None and self.status in (Status.IDLE, Status.RUNNING)


class Device:
    """Transport side by the transport document's accept, ACK and register
    request rules. Each lane reads its ring at a set rate while its engine's
    bulk write runs, and decodes what it read with the reference decoder
    when the stream ends."""

    def __init__(self, engines, clock, send, drain_rate=12e6, write_time=2.5e-6, rng=None):
        self.clock = clock
        self.send_message = send
        self.drain_rate = drain_rate
        self.write_time = write_time
        self.rng = rng or random.Random(1)
        self.lanes = [Lane(socket, engines[socket]) for socket in range(regmap.LANES)]
        self.ack_pending = set()
        self.next_periodic = clock() + ACK_INTERVAL
        self.station_known = False
        self.session = None
        self.displaced = None
        self.last_sequence = None
        self.cached = None
        self.executed = 0
        self.replays = 0
        self.dropped = {"rule1": 0, "tag": 0, "stopped": 0, "offset": 0, "window": 0, "fifo": 0,
                        "length": 0}
        self.accepted = 0
        self.acks_sent = 0
        self.max_window = 0
        self.window_full = 0
        self.scratch = 0
        self.faults = {}

    # Link

    def receive(self, message):
        if not message:
            return
        if message[0] == messages.MessageType.DATA and len(message) >= 16:
            self.station_known = True
            self.data(message)
        elif message[0] == messages.MessageType.REG_REQ:
            self.station_known = True
            self.registers(message)

    def send(self, message):
        if self.station_known:
            self.send_message(message)

    def ack_message(self, lane):
        flags = messages.FLAG_ENDED if lane.ended else 0
        return struct.pack("!BBBBIIIBB2x", messages.MessageType.ACK, 0, lane.socket, lane.tag,
                           lane.expected & 0xFFFF_FFFF, lane.release & 0xFFFF_FFFF,
                           lane.status_offset, lane.status, flags)

    # DATA

    def data(self, message):
        _, flags, socket, tag, offset, length = struct.unpack_from("!BBBBIH", message)
        payload = message[16:]
        if len(payload) != length or socket >= regmap.LANES:
            return
        lane = self.lanes[socket]
        if lane.reset_until is not None:
            self.dropped["rule1"] += 1
            return
        self.ack_pending.add(socket)
        if length == 0:
            return
        end = bool(flags & messages.FLAG_END)
        fifo = sum(len(item[1]) for item in lane.pending)
        if tag != lane.tag:
            self.dropped["tag"] += 1
        elif lane.status not in (Status.IDLE, Status.RUNNING) or lane.ended:
            self.dropped["stopped"] += 1
        elif offset != lane.expected:
            self.dropped["offset"] += 1
        elif (offset + length - lane.release) & 0xFFFF_FFFF > WINDOW:
            self.dropped["window"] += 1
        elif fifo + length > FIFO_BYTES or len(lane.pending) >= FIFO_COMMANDS:
            self.dropped["fifo"] += 1
        elif length != messages.PAYLOAD and not end:
            self.dropped["length"] += 1
        else:
            start = max(self.clock(), lane.pending[-1][3] if lane.pending else 0.0)
            lane.pending.append((offset, payload, end, start + self.write_time))
            lane.expected = (lane.expected + length) & 0xFFFF_FFFF
            lane.ended = lane.ended or end
            self.accepted += 1
            self.max_window = max(self.max_window, (lane.expected - lane.release) & 0xFFFF_FFFF)
            if (lane.expected - lane.release) & 0xFFFF_FFFF > WINDOW - messages.PAYLOAD:
                self.window_full += 1

    # Registers

    def registers(self, message):
        if len(message) < 8:
            return
        _, count, sequence, session = struct.unpack_from("!BBHI", message)
        if not 1 <= count <= 32 or len(message) != 8 + 8 * count or session == 0:
            return
        flags = 0
        if session == self.session and sequence == self.last_sequence:
            self.replays += 1
            self.send(self.cached[:8] + bytes([self.cached[8] | messages.FLAG_REPLAY]) + self.cached[9:])
            return
        if session == self.session and sequence == (self.last_sequence + 1) & 0xFFFF:
            self.last_sequence = sequence
        elif session != self.session and session != self.displaced:
            self.displaced, self.session, self.last_sequence = self.session, session, sequence
            flags = messages.FLAG_NEW_SESSION
        else:
            return

        reply = struct.pack("!BBHIB3x", messages.MessageType.REG_RSP, count, sequence, session, flags)
        failed = False
        for index in range(count):
            word, value = struct.unpack_from("!II", message, 8 + 8 * index)
            if failed:
                status, data = OP_SKIPPED, 0
            else:
                status, data = self.operation(word & 0xFF_FFFF, bool(word >> 31), value)
                failed = status != OP_OK
            reply += struct.pack("!B3xI", status, data)
        self.executed += 1
        self.cached = reply
        self.send(reply)

    def operation(self, address, write, value):
        if address in self.faults:
            return self.faults[address], 0
        where = regmap.decode(address)
        if where is None:
            return OP_UNMAPPED, 0
        block, socket, register, index = where
        if block is BOARD:
            return OP_OK, self.board(register, write, value)
        lane = self.lanes[socket]
        if lane.reset_until is not None:
            return OP_IN_RESET, 0
        if block is EMMC:
            word = (address - EMMC.address(socket)) // regmap.WORD_BYTES
            return OP_OK, lane.engine.access(word, write, value)
        return OP_OK, self.lane_register(lane, register, write, value)

    def board(self, register, write, value):
        if register is BOARD.LANE_RESET and write:
            lane = self.lanes[BOARD.LANE_RESET.SOCKET.get(value)]
            if lane.reset_until is None:
                lane.reset_until = self.clock() + RESET_TIME
                lane.tag = BOARD.LANE_RESET.TAG.get(value)
                lane.epoch ^= 1
                lane.clear()
                lane.engine.reset()
            return 0
        if register is BOARD.LANE_BUSY:
            return sum(1 << lane.socket for lane in self.lanes if lane.reset_until is not None)
        if register is BOARD.ID:
            return BOARD.ID.reset
        if register is BOARD.SCRATCH:
            if write:
                self.scratch = value
            return self.scratch
        return 0

    def lane_register(self, lane, register, write, value):
        if register is LANE.CTRL:
            if write and LANE.CTRL.START.get(value) and lane.status == Status.IDLE:
                lane.status = Status.RUNNING
            return 0
        if write:
            return 0
        if register is LANE.STATUS:
            return LANE.STATUS.pack(CODE=lane.status, END_KNOWN=int(lane.end_offset is not None))
        values = {LANE.STATUS_OFFSET: lane.status_offset, LANE.BYTES_LOW: lane.image_bytes & 0xFFFF_FFFF,
                  LANE.BYTES_HIGH: lane.image_bytes >> 32, LANE.RELEASE: lane.release,
                  LANE.PUBLISHED: lane.written, LANE.END_OFFSET: lane.end_offset or 0}
        return values.get(register, 0)

    # Time

    def eth_reset(self):
        """Payloads still in the ring-write FIFO are lost and every expected
        offset is reloaded from the write offset, so it can move back."""
        moved = {}
        for lane in self.lanes:
            if lane.pending:
                moved[lane.socket] = (lane.expected - lane.written) & 0xFFFF_FFFF
            lane.pending = []
            lane.expected = lane.written
            lane.ended = lane.end_offset is not None
        self.session = self.displaced = self.last_sequence = self.cached = None
        self.station_known = False
        self.ack_pending.clear()
        return moved

    def advance(self, now, elapsed):
        for lane in self.lanes:
            if lane.reset_until is not None and now >= lane.reset_until:
                lane.reset_until = None
                lane.opened = True
            while lane.pending and lane.pending[0][3] <= now:
                offset, payload, end, _ = lane.pending.pop(0)
                start = offset % WINDOW
                lane.ring[start:start + len(payload)] = payload
                lane.written = (offset + len(payload)) & 0xFFFF_FFFF
                if end:
                    lane.end_offset = lane.written
            self.drain(lane, elapsed)

        if now >= self.next_periodic:
            self.next_periodic = now + ACK_INTERVAL
            self.ack_pending.update(lane.socket for lane in self.lanes if lane.open and lane.opened)
        for socket in sorted(self.ack_pending):
            self.send(self.ack_message(self.lanes[socket]))
            self.acks_sent += 1
        self.ack_pending.clear()

    def drain(self, lane, elapsed):
        engine = lane.engine
        if lane.status != Status.RUNNING or not engine.running or lane.paused:
            lane.budget = 0.0
            return
        lane.budget += elapsed * self.drain_rate
        available = (lane.written - len(lane.consumed)) & 0xFFFF_FFFF
        take = min(int(lane.budget), available)
        if take:
            lane.budget -= take
            position = len(lane.consumed)
            while take:
                start = position % WINDOW
                piece = min(take, WINDOW - start)
                lane.consumed += lane.ring[start:start + piece]
                position += piece
                take -= piece
            lane.release = len(lane.consumed) & ~63 & 0xFFFF_FFFF
        if lane.end_offset is not None and len(lane.consumed) == lane.end_offset:
            sectors = engine.words[EMMC.SECTOR_COUNT.offset]
            result = decode(bytes(lane.consumed), sectors)
            lane.image_bytes = len(result.output)
            lane.output = result.output
            lane.status = result.status
            lane.status_offset = result.offset
            lane.release = lane.end_offset
            engine.running = False
            engine.done = result.status == Status.DONE



class Wire:
    """One direction of the link: line rate, a fixed delay, optional loss
    and jitter. Jitter reorders frames."""

    def __init__(self, clock, deliver, delay=20e-6, loss=0.0, jitter=0.0, rng=None,
                 rate=125e6, overhead=66):
        self.clock = clock
        self.deliver = deliver
        self.delay = delay
        self.rate = rate
        self.overhead = overhead
        self.free_at = 0.0
        self.loss = loss
        self.jitter = jitter
        self.rng = rng or random.Random(2)
        self.queue = []
        self.count = 0
        self.lost = 0
        self.sent = 0
        self.drop_next = None

    def send(self, message):
        self.sent += 1
        self.free_at = max(self.clock(), self.free_at) + (max(len(message), 18) + self.overhead) / self.rate
        if self.drop_next is not None and self.drop_next(message):
            self.lost += 1
            return
        if self.loss and self.rng.random() < self.loss:
            self.lost += 1
            return
        when = self.free_at + self.delay + (self.rng.random() * self.jitter if self.jitter else 0.0)
        self.count += 1
        heapq.heappush(self.queue, (when, self.count, bytes(message)))

    def flush(self, now):
        while self.queue and self.queue[0][0] <= now:
            self.deliver(heapq.heappop(self.queue)[2])

    def next_time(self):
        return self.queue[0][0] if self.queue else None
