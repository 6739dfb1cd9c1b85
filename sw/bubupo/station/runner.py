"""Station: programs several sockets over one link"""

import random
import time
from dataclasses import dataclass

from . import schedule
from .jobs import Access, Pause, RegisterError
from .program import Stream, program

OPERATIONS_PER_REQUEST = 32
IDLE_WAKE = 0.0005
LONGEST_WAIT = 0.01
LINE_RATE = 125e6
FRAME_BYTES = 1106
BURST_FRAMES = 16


class Pacer:
    """DATA frames the link can take now, at line rate with a short burst."""

    def __init__(self, clock, rate=LINE_RATE / FRAME_BYTES, burst=BURST_FRAMES):
        self.clock = clock
        self.rate = rate
        self.burst = burst
        self.tokens = burst
        self.then = clock()

    def __call__(self):
        now = self.clock()
        self.tokens = min(self.burst, self.tokens + (now - self.then) * self.rate)
        self.then = now
        return int(self.tokens)

    def spend(self, frames):
        self.tokens -= frames


@dataclass
class Outcome:
    status: int
    status_offset: int
    lost: bool


class Job:
    def __init__(self, plan, tag, generator):
        self.plan = plan
        self.tag = tag
        self.generator = generator
        self.request = None
        self.wake = 0.0
        self.streaming = None
        self.report = None
        self.reply = None
        self.error = None

    @property
    def finished(self):
        return self.report is not None


class Station:
    """Programs sockets through a host client.

    The client takes request(operations), open_stream(socket, tag, data),
    close_stream(socket), stream_state(socket), sendable(socket),
    send_next(socket), receive(message) and tick(now). clock gives seconds.
    Call service(link) or step() whenever messages may have arrived or time
    has passed, until done."""

    def __init__(self, client, clock=time.monotonic, log=print, rng=None, tags=None, room=None):
        self.client = client
        self.clock = clock
        self.room = room or Pacer(clock)
        self.log = log
        self.rng = rng or random.Random()
        self.tags = dict(tags or {})
        self.jobs = {}
        self.drains = {}
        self.served = {}
        self.sends = 0
        self.sent = {}

    # Plans

    def next_tag(self, socket):
        tag = (self.tags.get(socket, self.rng.randrange(256)) + 1) & 0xFF
        self.tags[socket] = tag
        return tag

    def add(self, plan):
        if plan.socket in self.jobs and not self.jobs[plan.socket].finished:
            raise ValueError(f"socket {plan.socket} is already being programmed")
        tag = self.next_tag(plan.socket)
        job = Job(plan, tag, program(plan, tag, self.clock, self.log))
        self.jobs[plan.socket] = job
        return job

    @property
    def done(self):
        return all(job.finished for job in self.jobs.values())

    def reports(self):
        return [self.jobs[socket].report for socket in sorted(self.jobs)]

    # Stepping

    def step(self):
        """Do everything that is due now. Returns the time of the next
        action that no message will trigger."""
        now = self.clock()
        wake = self.client.tick(now)
        for job in self.jobs.values():
            if not job.finished:
                self.advance(job, now)
        self.send_data()
        for job in self.jobs.values():
            if not job.finished and job.request is None and job.streaming is None:
                wake = min(wake, job.wake)
        return max(now, min(wake, now + LONGEST_WAIT))

    def service(self, link):
        """Hand every waiting message to the client, then step."""
        while True:
            message = link.receive()
            if message is None:
                break
            self.client.receive(message)
        return self.step()

    def run(self, link, limit=None, idle=IDLE_WAKE):
        """Blocking loop for a real link: receive, step, sleep until due."""
        started = self.clock()
        while not self.done:
            wake = self.service(link)
            if limit is not None and self.clock() - started > limit:
                raise TimeoutError(f"programming took longer than {limit} s")
            time.sleep(max(0.0, min(wake - self.clock(), idle)))
        return self.reports()

    def advance(self, job, now):
        """Resume the job as far as it goes without waiting."""
        while not job.finished:
            if job.request is not None:
                if not job.request.done:
                    return
                job.reply, job.error = self.collect(job.request)
                job.request = None
            elif job.streaming is not None:
                outcome = self.stream_outcome(job)
                if outcome is None:
                    return
                self.client.close_stream(job.plan.socket)
                job.streaming = None
                job.reply, job.error = outcome, None
            elif job.wake > now:
                return

            try:
                if job.error is not None:
                    error, job.error = job.error, None
                    action = job.generator.throw(error)
                else:
                    action = job.generator.send(job.reply)
            except StopIteration as stop:
                job.report = stop.value
                return
            job.reply = None

            if isinstance(action, Access):
                if len(action.operations) > OPERATIONS_PER_REQUEST:
                    raise ValueError("a job asked for more operations than one request holds")
                job.request = self.client.request(action.operations)
            elif isinstance(action, Pause):
                job.wake = now + action.seconds
            elif isinstance(action, Stream):
                self.client.open_stream(action.socket, action.tag, action.data)
                self.drains[action.socket] = schedule.Drain(len(action.data), action.image_bytes)
                job.streaming = action
            else:
                raise TypeError(f"unknown job action {action!r}")

    def collect(self, request):
        if request.error:
            return None, RegisterError(0, 0xFF, request.error)
        for (address, _, _), status in zip(request.operations, request.statuses):
            if status != 0:
                return None, RegisterError(address, status)
        return list(request.values), None

    def stream_outcome(self, job):
        state = self.client.stream_state(job.plan.socket)
        if state.lost:
            return Outcome(state.status, state.status_offset, True)
        if state.finished or state.acknowledged:
            return Outcome(state.status, state.status_offset, False)
        return None

    # Link sharing

    def needs(self, now):
        candidates = []
        for socket, job in self.jobs.items():
            if job.streaming is None or not self.client.sendable(socket):
                continue
            state = self.client.stream_state(socket)
            drain = self.drains[socket]
            drain.update(now, state.release)
            buffered = (state.next - state.release) & 0xFFFF_FFFF
            candidates.append(schedule.Need(socket, buffered, drain.value, self.served.get(socket, -1)))
        return candidates

    def send_data(self):
        room = self.room()
        now = self.clock()
        sent = 0
        while sent < room:
            socket = schedule.choose(self.needs(now))
            if socket is None:
                break
            self.client.send_next(socket)
            self.sent[socket] = self.sent.get(socket, 0) + 1
            self.sends += 1
            self.served[socket] = self.sends
            sent += 1
        if hasattr(self.room, "spend"):
            self.room.spend(sent)
