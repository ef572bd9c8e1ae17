# Case files

import json
import re
import sys
from pathlib import Path

from . import config
from .config import matches
from .router import Router

TOP_NAMES = {"ID", "LAT_MAX", "VENDOR_DROPS", "CMD_ERRORS", "MSG_DISCARDS"}


def number(text):
    return int(text, 0) if isinstance(text, str) else int(text)


def register_address(target, name):
    indexed = re.fullmatch(r"(\w+)\[(\d+)\](?:\[(\d+)\])?", name)
    if target == config.TARGET_TOP:
        if name in TOP_NAMES:
            return config.TOP_ADDRESS[name]
        if indexed and indexed[1] == "CREDIT":
            return config.credit_address(int(indexed[2]), int(indexed[3]))
        if indexed and indexed[1] == "LOCK":
            return config.lock_address(int(indexed[2]), int(indexed[3]))
    elif indexed and indexed[1] == "STREAM":
        return config.STREAM_BASE + int(indexed[2])
    elif indexed and indexed[1] == "SEQUENCE":
        return config.SEQUENCE_BASE + int(indexed[2])
    elif name in config.PORT_ADDRESS:
        return config.PORT_ADDRESS[name]
    raise ValueError(f"no register {name} at target {target}")


def target_number(key):
    return config.TARGET_TOP if key == "top" else int(key)


def apply(router, event):
    if "frame" in event:
        return router.receive(event.get("port", 0), bytes.fromhex(event["frame"]))
    if "core_reset" in event:
        return router.core_reset(mid_traffic=event["core_reset"] == "mid_traffic")
    if "mac_reset" in event:
        frame = bytes.fromhex(event["frame"]) if "frame" in event else None
        return router.mac_reset(event["mac_reset"], frame, event.get("sent", 0), event.get("reached"))
    if "discard" in event:
        return router.discard(event["discard"])
    raise ValueError(f"unknown event {event}")


def run_case(path):
    case = json.loads(Path(path).read_text())
    router = Router()
    problems = []

    # Replay the events
    for event in case["events"]:
        apply(router, event)
    expect = case["expect"]

    # Frame outcomes
    outcomes = [str(result) for result in router.results]
    for position, (wanted, got) in enumerate(zip(expect.get("outcomes", []), outcomes)):
        if wanted != got:
            problems.append(f"frame {position}: expected '{wanted}', model gives '{got}'")
    if "outcomes" in expect and len(expect["outcomes"]) != len(outcomes):
        problems.append(f"{len(expect['outcomes'])} outcomes expected, model gives {len(outcomes)}")

    # Lane beats after the null transfers
    for lane in range(8):
        wanted = expect.get("lanes", {}).get(str(lane), [])
        got = [str(beat) for beat in router.lane_beats(lane) if beat.tkeep]
        for position, (w, g) in enumerate(zip(wanted, got)):
            if w != g:
                problems.append(f"lane {lane} beat {position}: expected {w}, model gives {g}")
        if len(wanted) != len(got):
            problems.append(f"lane {lane}: {len(wanted)} beats expected, model gives {len(got)}")

    # Registers, read without a command
    for key, registers in expect.get("registers", {}).items():
        target = target_number(key)
        for name, wanted in registers.items():
            got = router.register(target, register_address(target, name))
            if not matches(got, number(wanted)):
                problems.append(f"target {key} {name}: expected {wanted}, model gives {got!r}")

    # Status port replies
    wanted_replies = [number(r) for r in expect.get("replies", [])]
    for position, (w, g) in enumerate(zip(wanted_replies, router.replies)):
        if not matches(g, w):
            problems.append(f"reply {position}: expected {w:#010x}, model gives {g!r}")
    if "replies" in expect and len(wanted_replies) != len(router.replies):
        problems.append(f"{len(wanted_replies)} replies expected, model gives {len(router.replies)}")
    return case.get("title", Path(path).stem), problems


def main(paths):
    failed = 0
    for path in paths:
        title, problems = run_case(path)
        print(f"case {Path(path).name}: {title}")
        for problem in problems:
            print(f"  MISMATCH {problem}")
        print(f"  {'FAIL' if problems else 'PASS'} ({len(problems)} mismatches)")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
