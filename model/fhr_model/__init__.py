# Garfish-FHR reference model

from . import boundary
from .config import AnyOf, Command, LatencyReading, config_message, matches, read, write
from .frames import Beat, ethernet_frame, pack_beats, pattern, stream_message
from .lanes import LaneMessage, check_lane, null_transfers
from .parser import parse_frame
from .router import FrameResult, Router, TimingDependent
from .tables import sequence_entry, stream_entry

__all__ = [
    "boundary",
    "AnyOf",
    "Beat",
    "Command",
    "FrameResult",
    "LaneMessage",
    "LatencyReading",
    "Router",
    "TimingDependent",
    "check_lane",
    "config_message",
    "ethernet_frame",
    "matches",
    "null_transfers",
    "pack_beats",
    "parse_frame",
    "pattern",
    "read",
    "sequence_entry",
    "stream_entry",
    "stream_message",
    "write",
]
