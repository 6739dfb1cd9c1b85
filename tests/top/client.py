"""The station's host client with the testbench's hooks"""

from bubupo.station.client import PAYLOAD, Request, HostClient, data_message, parse_reply, reg_request

TYPE_REG_REQ = 3


class SimClient(HostClient):
    """bubupo.station's host client, unchanged in what it sends and how it
    reacts, with what the scenarios need besides: every stream it opened,
    streams held back or paced, and requests that the scenario sends itself,
    for example held on the link for the end of a reset."""

    def __init__(self, send, clock, rng, log):
        # Start past the 1 s quiet time, which would take hours to simulate.
        # The device has just powered up, so no earlier session can answer.
        super().__init__(send, clock, rng=rng, log=log, started=clock() - 1.0)
        self.history = []
        self.paused = set()
        self.intervals = {}
        self.next_allowed = {}
        self.side = {}

    def open_stream(self, socket, tag, data):
        super().open_stream(socket, tag, data)
        self.history.append(self.streams[socket])

    def latest(self, socket):
        """The socket's most recent stream, open or closed."""
        for stream in reversed(self.history):
            if stream.socket == socket:
                return stream
        return None

    def sendable(self, socket):
        if socket in self.paused or self.clock() < self.next_allowed.get(socket, 0.0):
            return False
        return super().sendable(socket)

    def send_next(self, socket):
        super().send_next(socket)
        if self.intervals.get(socket):
            self.next_allowed[socket] = self.clock() + self.intervals[socket]

    def side_request(self, operations):
        """A request numbered next in the session and sent by the caller. Its
        reply is matched as usual. The caller must get it to the device
        before any later request."""
        request = Request(list(operations), sequence=self.sequence)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.side[request.sequence] = request
        return request, reg_request(request.sequence, self.session, request.operations)

    def reply(self, message):
        parsed = parse_reply(message)
        if parsed is not None and parsed[1] == self.session and parsed[0] in self.side:
            request = self.side.pop(parsed[0])
            request.flags, request.statuses, request.values = parsed[2], parsed[3], parsed[4]
            request.done = True
            return
        super().reply(message)

    def resend_payload(self, socket):
        """A DATA message for the socket's acknowledged offset, sent outside
        the go-back-N bookkeeping, as a station resend would be."""
        stream = self.latest(socket)
        payload = stream.data[stream.base:stream.base + PAYLOAD]
        return data_message(socket, stream.tag, stream.base, payload,
                            stream.base + len(payload) == len(stream.data))

    @staticmethod
    def operations_bytes(operations):
        return reg_request(0, 1, operations)[8:]
