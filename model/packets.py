import ipaddress

TPID_CTAG = 0x8100
TPID_STAG = 0x88A8
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17

MIN_FRAME_BYTES = 60


def ethernet(ethertype, payload, tags=(), destination=b"\x02" * 6, source=b"\x04" * 6):
    header = destination + source
    for tpid, vid in tags:
        header += tpid.to_bytes(2, "big") + (vid & 0xFFF).to_bytes(2, "big")
    frame = header + ethertype.to_bytes(2, "big") + payload
    return frame.ljust(MIN_FRAME_BYTES, b"\x00")


def ports(source_port, destination_port, length=8):
    header = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    return header.ljust(length, b"\x00")


def ipv4(source, destination, protocol, payload=b"", options=b"", more_fragments=False, offset=0):
    if len(options) % 4:
        raise ValueError("IPv4 options must fill whole 32-bit words")
    ihl = 5 + len(options) // 4
    total = ihl * 4 + len(payload)
    flags = (0x2000 if more_fragments else 0) | (offset & 0x1FFF)
    header = bytes([0x40 | ihl, 0]) + total.to_bytes(2, "big") + b"\x00\x01"
    header += flags.to_bytes(2, "big") + bytes([64, protocol]) + b"\x00\x00"
    header += ipaddress.IPv4Address(source).packed + ipaddress.IPv4Address(destination).packed
    return header + options + payload


def ipv6(source, destination, next_header, payload=b""):
    header = b"\x60\x00\x00\x00" + len(payload).to_bytes(2, "big") + bytes([next_header, 64])
    header += ipaddress.IPv6Address(source).packed + ipaddress.IPv6Address(destination).packed
    return header + payload


def tcp4(source, source_port, destination, destination_port, tags=(), options=b""):
    segment = ports(source_port, destination_port, 20)
    return ethernet(ETHERTYPE_IPV4, ipv4(source, destination, PROTOCOL_TCP, segment, options), tags)


def udp4(source, source_port, destination, destination_port, tags=(), payload_bytes=18):
    datagram = ports(source_port, destination_port) + bytes(payload_bytes)
    return ethernet(ETHERTYPE_IPV4, ipv4(source, destination, PROTOCOL_UDP, datagram), tags)


def tcp6(source, source_port, destination, destination_port, tags=()):
    segment = ports(source_port, destination_port, 20)
    return ethernet(ETHERTYPE_IPV6, ipv6(source, destination, PROTOCOL_TCP, segment), tags)


def udp6(source, source_port, destination, destination_port, tags=(), payload_bytes=0):
    datagram = ports(source_port, destination_port) + bytes(payload_bytes)
    return ethernet(ETHERTYPE_IPV6, ipv6(source, destination, PROTOCOL_UDP, datagram), tags)
