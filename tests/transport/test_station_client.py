"""Station client timers and numbering"""

from bubupo.transport.client import StationClient
from bubupo.transport.device_model import DeviceTransport
from bubupo.transport.messages import (PAYLOAD, PROBE_AFTER, QUIET_TIME, REQUEST_TIMEOUT,
                                       REQUEST_TRIES, SEND_LIMIT, STREAM_LOST, Data, Operation,
                                       RegRequest, parse)

SCRATCH = 0x000008


def started_long_ago(sent):
    return StationClient(sent.append, -QUIET_TIME)


def test_a_failed_request_uses_up_its_number():
    """The device executed the request and every reply was lost. The next
    request must be executed, not answered from the cached reply."""
    device = DeviceTransport()
    sent = []
    station = started_long_ago(sent)
    first = station.request([Operation(SCRATCH, True, 5)])
    now = 0.0
    while not first.done:
        station.poll(now)
        for payload in sent:
            device.receive(payload)
        sent.clear()
        device.transmit_all()
        now += REQUEST_TIMEOUT
    print(f"first request failed after {first.tries} tries, {device.counters.replayed} replays")
    assert first.failed and first.tries == REQUEST_TRIES
    assert device.counters.executed == 1 and device.counters.replayed == REQUEST_TRIES - 1

    second = station.request([Operation(SCRATCH)])
    station.poll(now)
    assert [parse(payload).sequence for payload in sent] == [first.sequence + 1]
    for payload in sent:
        device.receive(payload)
    for payload in device.transmit_all():
        station.receive(payload, now)
    assert second.done and not second.response.replay
    assert station.results(second) == [5]
    assert device.counters.executed == 2


def test_stream_that_never_hears_an_ack_is_lost():
    sent = []
    station = started_long_ago(sent)
    stream = station.add_stream(0, 0, bytes(4 * PAYLOAD))
    now = 0.0
    while not stream.lost and now < 2 * STREAM_LOST:
        station.poll(now)
        now += 1e-3
    probes = [message for message in map(parse, sent) if isinstance(message, Data) and message.probe]
    print(f"lost at {now * 1e3:.0f} ms after {len(probes)} probes")
    assert stream.lost and STREAM_LOST <= now <= STREAM_LOST + 2e-3
    assert len(probes) >= STREAM_LOST / PROBE_AFTER / 2

    # Nothing more goes out for a lost stream
    count = len(sent)
    station.poll(now + STREAM_LOST)
    assert len(sent) == count


def test_caller_paces_the_data():
    sent = []
    station = started_long_ago(sent)
    station.add_stream(0, 0, bytes(200 * PAYLOAD))
    station.add_stream(5, 7, bytes(2 * PAYLOAD + 100))
    station.request([Operation(SCRATCH)])
    station.poll(0.0, data=False)
    assert [type(parse(payload)) for payload in sent] == [RegRequest]

    # Send in the caller's order until each stream stops
    order = []
    for socket in (5, 0, 5, 5, 0, 5):
        if station.sendable(socket, 0.0):
            station.send_next(socket, 0.0)
            order.append(socket)
    while station.sendable(0, 0.0):
        station.send_next(0, 0.0)
    data = [parse(payload) for payload in sent[1:]]
    assert order == [5, 0, 5, 5, 0]
    assert [(message.socket, message.offset) for message in data[:5]] == \
        [(5, 0), (0, 0), (5, PAYLOAD), (5, 2 * PAYLOAD), (0, PAYLOAD)]
    assert data[3].end and len(data[3].payload) == 100 and data[3].tag == 7
    assert sum(1 for message in data if message.socket == 0) == SEND_LIMIT // PAYLOAD


def test_nothing_is_sendable_in_the_quiet_time():
    sent = []
    station = StationClient(sent.append, 0.0)
    station.add_stream(1, 0, bytes(PAYLOAD))
    assert station.poll(0.5, data=False) == QUIET_TIME
    assert not station.sendable(1, 0.5) and sent == []
    station.poll(QUIET_TIME, data=False)
    assert station.sendable(1, QUIET_TIME)
