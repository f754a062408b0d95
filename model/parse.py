from dataclasses import dataclass

from .packets import (
    ETHERTYPE_IPV4,
    ETHERTYPE_IPV6,
    PROTOCOL_TCP,
    PROTOCOL_UDP,
    TPID_CTAG,
    TPID_STAG,
)
from .toeplitz import RSS_KEY, toeplitz

STATUS_IPV4 = 1 << 3
STATUS_IPV6 = 1 << 4
STATUS_L4 = 1 << 5
STATUS_FRAGMENT = 1 << 6

MAX_VLAN_TAGS = 2


@dataclass(frozen=True)
class FlowTuple:
    data: bytes
    status: int


def _endpoint_order(source, source_port, destination, destination_port):
    if (source, source_port) <= (destination, destination_port):
        return source, destination, source_port, destination_port
    return destination, source, destination_port, source_port


def _build(source, destination, port_bytes, status):
    if port_bytes is None:
        first, second, _, _ = _endpoint_order(source, 0, destination, 0)
        return FlowTuple(first + second, status)
    source_port = int.from_bytes(port_bytes[0:2], "big")
    destination_port = int.from_bytes(port_bytes[2:4], "big")
    first, second, first_port, second_port = _endpoint_order(
        source, source_port, destination, destination_port
    )
    data = first + second + first_port.to_bytes(2, "big") + second_port.to_bytes(2, "big")
    return FlowTuple(data, status | STATUS_L4)


def _ipv4(frame, start):
    if len(frame) < start + 20 or frame[start] >> 4 != 4:
        return None
    header_bytes = (frame[start] & 0xF) * 4
    if header_bytes < 20:
        return None
    flags = int.from_bytes(frame[start + 6 : start + 8], "big")
    fragment = bool(flags & 0x3FFF)
    protocol = frame[start + 9]
    source = frame[start + 12 : start + 16]
    destination = frame[start + 16 : start + 20]
    status = STATUS_IPV4 | (STATUS_FRAGMENT if fragment else 0)
    if protocol in (PROTOCOL_TCP, PROTOCOL_UDP) and not fragment:
        port_start = start + header_bytes
        if len(frame) < port_start + 4:
            return None
        return _build(source, destination, frame[port_start : port_start + 4], status)
    return _build(source, destination, None, status)


def _ipv6(frame, start):
    if len(frame) < start + 40 or frame[start] >> 4 != 6:
        return None
    next_header = frame[start + 6]
    source = frame[start + 8 : start + 24]
    destination = frame[start + 24 : start + 40]
    if next_header in (PROTOCOL_TCP, PROTOCOL_UDP):
        if len(frame) < start + 44:
            return None
        return _build(source, destination, frame[start + 40 : start + 44], STATUS_IPV6)
    return _build(source, destination, None, STATUS_IPV6)


def flow_tuple(frame):
    if len(frame) < 14:
        return None
    ethertype = int.from_bytes(frame[12:14], "big")
    start = 14
    for _ in range(MAX_VLAN_TAGS):
        if ethertype not in (TPID_CTAG, TPID_STAG):
            break
        if len(frame) < start + 4:
            return None
        ethertype = int.from_bytes(frame[start + 2 : start + 4], "big")
        start += 4
    if ethertype == ETHERTYPE_IPV4:
        return _ipv4(frame, start)
    if ethertype == ETHERTYPE_IPV6:
        return _ipv6(frame, start)
    return None


def frame_hash(frame, key=RSS_KEY):
    found = flow_tuple(frame)
    if found is None:
        return 0, 0
    return toeplitz(found.data, key), found.status
