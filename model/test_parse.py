import ipaddress

import pytest

from .packets import (
    ETHERTYPE_IPV4,
    ETHERTYPE_IPV6,
    TPID_CTAG,
    TPID_STAG,
    ethernet,
    ipv4,
    ipv6,
    ports,
    tcp4,
    tcp6,
    udp4,
    udp6,
)
from .parse import STATUS_FRAGMENT, STATUS_IPV4, STATUS_IPV6, STATUS_L4, flow_tuple, frame_hash
from .toeplitz import toeplitz

LOW4 = "10.1.2.3"
HIGH4 = "192.168.7.9"
LOW6 = "2001:db8::1"
HIGH6 = "2001:db8::1:0"


def packed(address):
    return ipaddress.ip_address(address).packed


def port_bytes(first, second):
    return first.to_bytes(2, "big") + second.to_bytes(2, "big")


def test_ipv4_tcp_tuple():
    found = flow_tuple(tcp4(HIGH4, 80, LOW4, 40000))
    assert found.data == packed(LOW4) + packed(HIGH4) + port_bytes(40000, 80)
    assert found.status == STATUS_IPV4 | STATUS_L4


def test_ipv4_udp_tuple():
    found = flow_tuple(udp4(LOW4, 53, HIGH4, 9000))
    assert found.data == packed(LOW4) + packed(HIGH4) + port_bytes(53, 9000)
    assert found.status == STATUS_IPV4 | STATUS_L4


@pytest.mark.parametrize(
    "tags",
    [
        [(TPID_CTAG, 5)],
        [(TPID_STAG, 100), (TPID_CTAG, 5)],
        [(TPID_CTAG, 1), (TPID_CTAG, 2)],
    ],
)
def test_vlan_tags(tags):
    plain = flow_tuple(tcp4(LOW4, 1, HIGH4, 2))
    assert flow_tuple(tcp4(LOW4, 1, HIGH4, 2, tags=tags)) == plain


def test_third_vlan_tag_gives_no_tuple():
    tags = [(TPID_STAG, 1), (TPID_CTAG, 2), (TPID_CTAG, 3)]
    assert flow_tuple(tcp4(LOW4, 1, HIGH4, 2, tags=tags)) is None
    assert frame_hash(tcp4(LOW4, 1, HIGH4, 2, tags=tags)) == (0, 0)


def test_ipv4_options_move_the_ports():
    options = bytes([0x01] * 40)
    found = flow_tuple(tcp4(LOW4, 1111, HIGH4, 2222, options=options))
    assert found.data == packed(LOW4) + packed(HIGH4) + port_bytes(1111, 2222)


@pytest.mark.parametrize("more_fragments, offset", [(True, 0), (False, 185), (True, 7)])
def test_ipv4_fragments_hash_addresses_only(more_fragments, offset):
    packet = ipv4(HIGH4, LOW4, 6, ports(1, 2, 20), more_fragments=more_fragments, offset=offset)
    found = flow_tuple(ethernet(ETHERTYPE_IPV4, packet))
    assert found.data == packed(LOW4) + packed(HIGH4)
    assert found.status == STATUS_IPV4 | STATUS_FRAGMENT


def test_ipv4_other_protocol_hashes_addresses():
    found = flow_tuple(ethernet(ETHERTYPE_IPV4, ipv4(HIGH4, LOW4, 1, bytes(8))))
    assert found.data == packed(LOW4) + packed(HIGH4)
    assert found.status == STATUS_IPV4


def test_ipv6_tuples():
    found = flow_tuple(tcp6(HIGH6, 443, LOW6, 50000))
    assert found.data == packed(LOW6) + packed(HIGH6) + port_bytes(50000, 443)
    assert found.status == STATUS_IPV6 | STATUS_L4
    found = flow_tuple(udp6(LOW6, 7, HIGH6, 8))
    assert found.status == STATUS_IPV6 | STATUS_L4


def test_ipv6_extension_header_hashes_addresses():
    hop_by_hop = 0
    found = flow_tuple(ethernet(ETHERTYPE_IPV6, ipv6(HIGH6, LOW6, hop_by_hop, bytes(8) + ports(1, 2))))
    assert found.data == packed(LOW6) + packed(HIGH6)
    assert found.status == STATUS_IPV6


def test_non_ip_has_no_tuple():
    assert flow_tuple(ethernet(0x0806, bytes(28))) is None


def test_wrong_ip_version_has_no_tuple():
    packet = bytearray(ipv4(LOW4, HIGH4, 6, ports(1, 2, 20)))
    packet[0] = 0x65
    assert flow_tuple(ethernet(ETHERTYPE_IPV4, bytes(packet))) is None


def test_frame_ending_before_ports_has_no_tuple():
    options = bytes([0x01] * 40)
    frame = tcp4(LOW4, 1, HIGH4, 2, options=options)
    ports_end = 14 + 60 + 4
    assert flow_tuple(frame[:ports_end]) is not None
    assert flow_tuple(frame[: ports_end - 1]) is None


def test_frame_ending_before_ipv6_addresses_has_no_tuple():
    frame = ethernet(ETHERTYPE_IPV6, ipv6(LOW6, HIGH6, 59))
    assert flow_tuple(frame[: 14 + 39]) is None
    assert flow_tuple(frame[: 14 + 40]).status == STATUS_IPV6


def test_hash_is_toeplitz_of_tuple():
    frame = udp6(HIGH6, 9, LOW6, 10)
    assert frame_hash(frame)[0] == toeplitz(flow_tuple(frame).data)
