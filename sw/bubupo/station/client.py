"""Host client for the station runner"""

from dataclasses import dataclass, field

from ..transport.client import StationClient
from ..transport.messages import (FLAG_NEW_SESSION, FLAG_REPLAY, PAYLOAD, Data, MalformedMessage,
                                  MessageType, Operation, RegRequest, RegResponse, parse)

__all__ = ["PAYLOAD", "HostClient", "Request", "data_message", "parse_reply", "reg_request"]


@dataclass
class Request:
    operations: list
    sequence: int = 0
    done: bool = False
    error: str = ""
    flags: int = 0
    twice: bool = False
    statuses: list = field(default_factory=list)
    values: list = field(default_factory=list)


def data_message(socket, tag, offset, payload, end):
    return Data(socket, tag & 0xFF, offset, bytes(payload), end).pack()


def reg_request(sequence, session, operations):
    return RegRequest(session, sequence, tuple(Operation(*operation) for operation in operations)).pack()


def reply_fields(reply):
    flags = (FLAG_NEW_SESSION if reply.new_session else 0) | (FLAG_REPLAY if reply.replay else 0)
    return flags, [result.status for result in reply.results], [result.value for result in reply.results]


def parse_reply(message):
    """(sequence, session, flags, statuses, values) of a REG_RSP, or None."""
    try:
        reply = parse(message)
    except MalformedMessage:
        return None
    if not isinstance(reply, RegResponse):
        return None
    return (reply.sequence, reply.session, *reply_fields(reply))


class HostClient:
    """The transport's station client in the runner's shape. The runner
    picks the socket of every DATA payload itself, and a request waits in
    queue, where it can still be withdrawn, until the one before it is done.
    The quiet time runs from started, which defaults to now."""

    def __init__(self, send, clock, session=None, rng=None, log=print, started=None):
        self.send = send
        self.clock = clock
        self.log = log
        # Send through self.send at call time, so that a caller can swap it
        self.client = StationClient(lambda payload: self.send(payload),
                                    clock() if started is None else started, rng=rng)
        if session is not None:
            self.client.session = session
        self.streams = self.client.streams
        self.queue = []
        self.running = None
        self.twice = 0

    @property
    def session(self):
        return self.client.session

    @property
    def sequence(self):
        return self.client.sequence

    @sequence.setter
    def sequence(self, value):
        self.client.sequence = value

    # Register requests

    def request(self, operations):
        request = Request(list(operations))
        self.queue.append(request)
        self.start()
        return request

    def start(self):
        if self.running is None and self.queue:
            request = self.queue.pop(0)
            self.running = request, self.client.request(Operation(*operation)
                                                        for operation in request.operations)
            self.client.poll(self.clock(), data=False)

    def collect(self):
        """Fill in the running request once the transport client is done with it."""
        if self.running is None or not self.running[1].done:
            return False
        request, sent = self.running
        self.running = None
        request.sequence = sent.sequence
        if sent.failed:
            request.error = f"no reply after {sent.tries} tries"
        else:
            request.flags, request.statuses, request.values = reply_fields(sent.response)
            if sent.possibly_twice:
                request.twice = True
                self.twice += 1
                self.log(f"register request {sent.sequence} opened a new session, it may have run twice")
        request.done = True
        self.start()
        return True

    def reply(self, message):
        self.client.receive(message, self.clock())
        self.collect()

    # Streams

    def open_stream(self, socket, tag, data):
        self.client.add_stream(socket, tag, data)

    def close_stream(self, socket):
        self.streams.pop(socket, None)

    def stream_state(self, socket):
        return self.streams[socket]

    def sendable(self, socket):
        return self.client.sendable(socket, self.clock())

    def send_next(self, socket):
        self.client.send_next(socket, self.clock())

    # Link

    def receive(self, message):
        if message and message[0] == MessageType.REG_RSP:
            self.reply(message)
        else:
            self.client.receive(message, self.clock())

    def tick(self, now):
        """Run the timers. Returns the time of the next one."""
        wake = self.client.poll(now, data=False)
        if self.collect():
            wake = self.client.poll(now, data=False)
        return wake
