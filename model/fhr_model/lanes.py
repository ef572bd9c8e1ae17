# Lane messages and lane checking

from collections import defaultdict
from dataclasses import dataclass, field

from .frames import Beat, pack_beats
from .parser import short_end

CARRIERS = 16


@dataclass
class LaneMessage:
    port: int
    carrier: int
    message: bytes
    sent: bytes = None
    guaranteed: int = 0
    stated: int = 0

    @property
    def cut(self):
        return self.sent is not None

    def beats(self):
        return pack_beats(self.message, tdest=self.carrier)

    def cut_at(self, point):
        return self.sent[:point] + bytes(short_end(point, self.stated) - point)

    def forms(self):
        # Any cut point from the guaranteed bytes to the bytes the MAC sent
        if not self.cut:
            return [self.message]
        return [self.cut_at(point) for point in range(self.guaranteed, len(self.sent) + 1)]

    def accepts(self, observed):
        return any(observed == form for form in self.forms())

    def starts_with(self, partial):
        return any(form.startswith(partial) for form in self.forms())


@dataclass
class Epoch:
    messages: list = field(default_factory=list)
    truncated: bool = False


def null_transfers():
    return [Beat(tdata=0, tkeep=0, tlast=True, tdest=carrier) for carrier in range(CARRIERS)]


def epoch_beats(epoch):
    beats = null_transfers()
    for item in epoch.messages:
        beats.extend(item.beats())
    return beats


def split_epochs(observed):
    epochs = []
    for beat in observed:
        if beat.tkeep == 0 and beat.tdest == 0:
            epochs.append({"nulls": [beat], "beats": []})
        elif not epochs:
            epochs.append({"nulls": [], "beats": [beat]})
        elif beat.tkeep == 0 and not epochs[-1]["beats"]:
            epochs[-1]["nulls"].append(beat)
        else:
            epochs[-1]["beats"].append(beat)
    return epochs


def assemble(beats, lane, carrier, problems):
    messages = []
    current = bytearray()
    for number, beat in enumerate(beats):
        keep = beat.tkeep
        if not beat.tlast and keep != 0xFF:
            problems.append(f"lane {lane} carrier {carrier} beat {number}: tkeep 0x{keep:02x} before the last beat")
        if beat.tlast and (keep == 0 or keep & (keep + 1)):
            problems.append(f"lane {lane} carrier {carrier} beat {number}: last tkeep 0x{keep:02x} is not contiguous from bit 0")
        current += beat.data_bytes()
        if beat.tlast:
            messages.append(bytes(current))
            current = bytearray()
    return messages, bytes(current)


def merge_check(expected, observed, partial, truncated, lane, carrier, problems):
    by_port = defaultdict(list)
    for item in expected:
        by_port[item.port].append(item)
    ports = sorted(by_port)
    states = {tuple(0 for _ in ports)}

    # Follow every port order that explains the observed messages
    for number, message in enumerate(observed):
        advanced = set()
        for state in states:
            for slot, port in enumerate(ports):
                queue = by_port[port]
                if state[slot] < len(queue) and queue[state[slot]].accepts(message):
                    advanced.add(state[:slot] + (state[slot] + 1,) + state[slot + 1:])
        if not advanced:
            problems.append(
                f"lane {lane} carrier {carrier} message {number} ({len(message)} bytes, "
                f"first bytes {message[:8].hex()}) is not the next message of any port"
            )
            return
        states = advanced

    if partial:
        if not truncated:
            problems.append(f"lane {lane} carrier {carrier}: {len(partial)} bytes after the last tlast")
        elif not any(
            state[slot] < len(by_port[port]) and by_port[port][state[slot]].starts_with(partial)
            for state in states
            for slot, port in enumerate(ports)
        ):
            problems.append(f"lane {lane} carrier {carrier}: open message does not start any expected message")

    if not truncated:
        complete = tuple(len(by_port[port]) for port in ports)
        if complete not in states:
            missing = len(expected) - len(observed)
            problems.append(f"lane {lane} carrier {carrier}: {missing} expected messages not seen")


def check_lane(lane, epochs, observed):
    problems = []
    seen = split_epochs(observed)
    if len(seen) != len(epochs):
        problems.append(f"lane {lane}: {len(seen)} reset epochs seen, {len(epochs)} expected")
        return problems

    for number, (expected, actual) in enumerate(zip(epochs, seen)):
        nulls = actual["nulls"]
        wanted = null_transfers()
        complete = len(nulls) == len(wanted) or (expected.truncated and not actual["beats"])
        if not complete or any(n != w for n, w in zip(nulls, wanted)):
            problems.append(f"lane {lane} epoch {number}: null transfers are not carriers 0 to 15 in order")

        by_carrier = defaultdict(list)
        for beat in actual["beats"]:
            by_carrier[beat.tdest].append(beat)
        wanted_by_carrier = defaultdict(list)
        for item in expected.messages:
            wanted_by_carrier[item.carrier].append(item)

        for carrier in range(CARRIERS):
            messages, partial = assemble(by_carrier[carrier], lane, carrier, problems)
            merge_check(wanted_by_carrier[carrier], messages, partial, expected.truncated, lane, carrier, problems)
    return problems
