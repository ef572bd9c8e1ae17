# Router reference model

from dataclasses import dataclass, field

from . import config
from .config import AnyOf, Command, LatencyReading, PORT_ADDRESS, PORT_COUNTERS
from .boundary import INGRESS_SLICE_BEATS
from .figures import STAGING_DEPTH
from .frames import BEAT_BYTES
from .lanes import Epoch, LaneMessage, check_lane, epoch_beats
from .parser import DROP_UNKNOWN, FORWARD, parse_frame
from .tables import SequenceTable, StreamTable

PORTS = 8
LANES = 8
CARRIERS = 16
QUEUE_CREDITS = 64
COUNTER_MASK = 0xFFFFFFFF

DISCARDED = "discarded"


class TimingDependent(Exception):
    """The outcome depends on timing inside the partition that the caller did not give."""


@dataclass
class FrameResult:
    port: int
    outcome: str
    lane: int = None
    carrier: int = None
    message: bytes = b""
    short: bool = False
    cut: bool = False
    sequence_error: bool = False
    replies: list = field(default_factory=list)

    @property
    def forwarded(self):
        return self.outcome == FORWARD

    def __str__(self):
        if self.lane is not None:
            where = f"lane {self.lane} carrier {self.carrier}"
        elif self.forwarded:
            where = "configuration decoder"
        else:
            where = ""
        return f"port {self.port}: {self.outcome} {where}".rstrip()


def bump(value, step=1):
    if isinstance(value, AnyOf):
        return AnyOf((v + step) & COUNTER_MASK for v in value)
    return (value + step) & COUNTER_MASK


class Port:
    def __init__(self, index):
        self.index = index
        self.stream = StreamTable()
        self.sequence = SequenceTable()
        self.counters = dict.fromkeys(PORT_COUNTERS, 0)

    def count(self, name):
        self.counters[name] = bump(self.counters[name])


class Router:
    def __init__(self):
        self.ports = [Port(p) for p in range(PORTS)]
        self.lanes = [[] for _ in range(LANES)]
        self.results = []
        self.replies = []
        self.core_reset()

    # Resets

    def core_reset(self, mid_traffic=False):
        for lane in self.lanes:
            if lane:
                lane[-1].truncated = mid_traffic
            lane.append(Epoch())
        for port in self.ports:
            port.stream.clear()
            port.sequence.clear()
            port.counters = dict.fromkeys(PORT_COUNTERS, 0)
        self.vendor_drops = 0
        self.command_errors = 0
        self.message_discards = 0
        self.lane_beats_since_clear = False

    def mac_reset(self, port, frame=None, sent=0, reached=None):
        if frame is None or sent == 0:
            return None
        frame = bytes(frame)[:sent]

        # Beats still in the ingress slice and the staging FIFO are lost
        if reached is None:
            most = INGRESS_SLICE_BEATS + STAGING_DEPTH
            counts = sorted({max(0, sent - BEAT_BYTES * lost) for lost in range(most + 1)})
        else:
            counts = [reached]

        # The reset ends the frame as tlast would, at the bytes that reached the parser
        outcomes = {}
        for count in counts:
            if count == 0:
                outcomes[count] = None
                continue
            parsed, route = self._classify(port, frame[:count])
            vendor = parsed.outcome == FORWARD and not parsed.is_stream and port != 0
            vendor_beats = -(-len(parsed.message) // BEAT_BYTES) if vendor else None
            outcomes[count] = (parsed.outcome, route, parsed.short, vendor_beats)
        if len(set(outcomes.values())) > 1:
            raise TimingDependent(
                f"MAC reset after {sent} bytes: the outcome depends on the beats lost in the ingress slice and the staging FIFO, "
                f"give the bytes that reached the parser ({sorted(set(map(str, outcomes.values())))})"
            )

        if outcomes[counts[-1]] is None:
            return None
        parsed, route = self._classify(port, frame[:counts[-1]])
        if parsed.outcome != FORWARD:
            return self._drop(port, parsed.outcome)
        if not parsed.short:
            return self._forward(port, parsed, route)

        # Cut message, which ends in the beat of the last byte that reached the parser
        present = frame[parsed.start:counts[-1]]
        guaranteed = counts[0] - parsed.start
        parsed.short = False
        return self._forward(port, parsed, route, sent=present, guaranteed=guaranteed)

    def discard(self, port):
        result = FrameResult(port=port, outcome=DISCARDED)
        self.results.append(result)
        return result

    # Ingress

    def receive(self, port, frame):
        parsed, route = self._classify(port, frame)
        if parsed.outcome != FORWARD:
            return self._drop(port, parsed.outcome)
        return self._forward(port, parsed, route)

    def _classify(self, port, frame):
        parsed = parse_frame(frame)
        route = None
        if parsed.outcome == FORWARD and parsed.is_stream:
            route = self.ports[port].stream.lookup(parsed.eaxc_id)
            if route is None:
                parsed.outcome = DROP_UNKNOWN
        return parsed, route

    def _drop(self, port, outcome):
        state = self.ports[port]
        state.count("RX_FRAMES")
        state.count(outcome)
        result = FrameResult(port=port, outcome=outcome)
        self.results.append(result)
        return result

    def _forward(self, port, parsed, route, sent=None, guaranteed=0):
        state = self.ports[port]
        result = FrameResult(port=port, outcome=FORWARD, message=parsed.message, short=parsed.short, cut=sent is not None)
        own = ["RX_FRAMES", "FWD_FRAMES"]
        if parsed.short:
            own.append("SHORT_FRAMES")
        if result.cut:
            own.append("MAC_RESET_CUTS")

        if parsed.is_stream:
            for name in own:
                state.count(name)
            result.sequence_error = state.sequence.check(parsed.eaxc_id, parsed.sequence)
            if result.sequence_error:
                state.count("SEQ_ERRORS")
            result.lane, result.carrier = route
            self.lanes[result.lane][-1].messages.append(
                LaneMessage(port, result.carrier, parsed.message, sent=sent, guaranteed=guaranteed,
                            stated=4 + parsed.payload_size)
            )
            self.lane_beats_since_clear = True
        elif port == 0 and (parsed.short or result.cut or 4 + parsed.payload_size > config.MESSAGE_LIMIT):
            # The decoder discards a cut message, and one too long to hold, whole
            for name in own:
                state.count(name)
            self.message_discards = bump(self.message_discards)
        elif port == 0:
            commands = config.message_commands(parsed.message)
            result.replies = self._execute(commands, own)
            self.replies.extend(result.replies)
        else:
            for name in own:
                state.count(name)
            beats = -(-len(parsed.message) // BEAT_BYTES)
            self.vendor_drops = bump(self.vendor_drops, beats)

        self.results.append(result)
        return result

    # Configuration decoder

    def _execute(self, commands, own):
        # The message's own counts of port 0 may land before or after any of its commands
        counters = self.ports[0].counters
        floating = {PORT_ADDRESS[name]: {(counters[name], False)} for name in own}
        replies = []
        for command in commands:
            address = command.address
            if command.target == 0 and address in floating:
                states = self._settle(floating[address])
                if command.opcode == config.OP_READ:
                    replies.append(AnyOf(v for v, _ in states) if len(states) > 1 else next(iter(states))[0])
                    floating[address] = states
                    continue
                if command.opcode == config.OP_WRITE:
                    floating[address] = {(0, applied) for _, applied in states}
                    replies.append(config.REPLY_WRITE)
                    continue
            reply = self._access(command)
            replies.append(self._error() if reply is None else reply)

        for name in own:
            final = {v for v, applied in self._settle(floating[PORT_ADDRESS[name]]) if applied}
            counters[name] = AnyOf(final) if len(final) > 1 else final.pop()
        return replies

    @staticmethod
    def _settle(states):
        flat = set()
        for value, applied in states:
            for v in value if isinstance(value, AnyOf) else (value,):
                flat.add((v, applied))
                if not applied:
                    flat.add(((v + 1) & COUNTER_MASK, True))
        return flat

    def _access(self, command):
        if command.opcode not in (config.OP_READ, config.OP_WRITE) or command.target > config.TARGET_TOP:
            return None
        if command.target == config.TARGET_TOP:
            return self._top_access(command)
        return self._port_access(self.ports[command.target], command)

    def _error(self):
        self.command_errors = bump(self.command_errors)
        return config.REPLY_ERROR

    def _port_access(self, port, command):
        address = command.address
        writing = command.opcode == config.OP_WRITE
        if address < config.SEQUENCE_BASE:
            table, index = port.stream, address
        elif address < config.COUNTER_BASE:
            table, index = port.sequence, address - config.SEQUENCE_BASE
        elif address < config.COUNTER_BASE + len(PORT_COUNTERS):
            name = PORT_COUNTERS[address - config.COUNTER_BASE]
            if writing:
                port.counters[name] = 0
                return config.REPLY_WRITE
            return port.counters[name]
        else:
            return None

        if writing:
            table.entries[index] = command.data & 0xFFFFFFFF
            return config.REPLY_WRITE
        return table.entries[index]

    def _top_access(self, command):
        address = command.address
        writing = command.opcode == config.OP_WRITE
        if address == config.TOP_ADDRESS["ID"]:
            return config.REPLY_WRITE if writing else config.TOP_ID
        if address == config.TOP_ADDRESS["LAT_MAX"]:
            if writing:
                self.lane_beats_since_clear = False
                return config.REPLY_WRITE
            return LatencyReading() if self.lane_beats_since_clear else 0
        if address == config.TOP_ADDRESS["VENDOR_DROPS"]:
            if writing:
                self.vendor_drops = 0
                return config.REPLY_WRITE
            return self.vendor_drops
        if address == config.TOP_ADDRESS["CMD_ERRORS"]:
            if writing:
                self.command_errors = 0
                return config.REPLY_WRITE
            return self.command_errors
        if address == config.TOP_ADDRESS["MSG_DISCARDS"]:
            if writing:
                self.message_discards = 0
                return config.REPLY_WRITE
            return self.message_discards
        if config.CREDIT_BASE <= address < config.CREDIT_BASE + LANES * CARRIERS:
            return config.REPLY_WRITE if writing else QUEUE_CREDITS
        if config.LOCK_BASE <= address < config.LOCK_BASE + LANES * CARRIERS:
            return config.REPLY_WRITE if writing else 0
        return None

    # Views for checking

    def register(self, target, address):
        return self._access(Command(config.OP_READ, target, address))

    def counters(self, port):
        return dict(self.ports[port].counters)

    def lane_messages(self, lane):
        return [item for epoch in self.lanes[lane] for item in epoch.messages]

    def lane_beats(self, lane):
        beats = []
        for epoch in self.lanes[lane]:
            beats.extend(epoch_beats(epoch))
        return beats

    def check_lane(self, lane, observed):
        return check_lane(lane, self.lanes[lane], observed)
