# Test helpers

from fhr_model import config_message, ethernet_frame, pattern, stream_entry, stream_message


def route(router, port, eaxc_id, lane, carrier):
    router.ports[port].stream.entries[eaxc_id & 0xFF] = stream_entry(lane, carrier, eaxc_id >> 8)


def stream_frame(eaxc_id, sequence, message_length, vlan=None, msg_type=0, seed=0):
    body = pattern(message_length - 8, seed)
    return ethernet_frame(stream_message(eaxc_id, sequence, body, msg_type=msg_type), vlan=vlan)


def config_frame(commands, vlan=None):
    return ethernet_frame(config_message(commands), vlan=vlan)


def message_of(router, lane, index=-1):
    return router.lane_messages(lane)[index].message
