import ipaddress
import random

import pytest

from .packets import tcp4, tcp6, udp4, udp6
from .parse import frame_hash
from .toeplitz import RSS_KEY, toeplitz

# rows of the IPv4 and IPv6 tables in Microsoft, "Verifying the RSS Hash Calculation",
# as destination, destination port, source, source port, hash of the addresses only and
# hash with the ports. The published input is source address, destination address,
# source port, destination port.
IPV4_ROWS = [
    ("161.142.100.80", 1766, "66.9.149.187", 2794, 0x323E8FC2, 0x51CCC178),
    ("65.69.140.83", 4739, "199.92.111.2", 14230, 0xD718262A, 0xC626B0EA),
    ("202.188.127.2", 1303, "153.39.163.191", 44251, 0x5D1809C5, 0x10E828A2),
]
IPV6_ROWS = [
    ("3ffe:2501:200:3::1", 1766, "3ffe:2501:200:1fff::7", 2794, 0x2CC18CD5, 0x40207D3D),
    ("ff02::1", 4739, "3ffe:501:8::260:97ff:fe40:efab", 14230, 0x0F0C461C, 0xDDE51BBF),
    ("fe80::200:f8ff:fe21:67cf", 38024, "3ffe:1900:4545:3:200:f8ff:fe21:67cf", 44251, 0x4B61E985, 0x02D1FEEF),
]


def published_input(destination, destination_port, source, source_port):
    addresses = ipaddress.ip_address(source).packed + ipaddress.ip_address(destination).packed
    return addresses, addresses + source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")


@pytest.mark.parametrize("row", IPV4_ROWS + IPV6_ROWS)
def test_published_vectors(row):
    addresses, four_tuple = published_input(*row[:4])
    assert toeplitz(addresses) == row[4]
    assert toeplitz(four_tuple) == row[5]


def test_key_reset_value():
    registers = "6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb ae7b30b4 77cb2da3 8030f20c 6a42b73b beac01fa"
    assert RSS_KEY == bytes.fromhex(registers.replace(" ", ""))


def test_input_longer_than_key_is_refused():
    with pytest.raises(ValueError):
        toeplitz(bytes(37))


# these rows have the lower address as source, so the fixed endpoint order
# leaves the published input unchanged in both directions
@pytest.mark.parametrize(
    "build, row",
    [(tcp4, IPV4_ROWS[0]), (tcp6, IPV6_ROWS[1]), (tcp6, IPV6_ROWS[2])],
)
def test_frames_in_fixed_order_give_published_hash(build, row):
    destination, destination_port, source, source_port, _, expected = row
    forward = build(source, source_port, destination, destination_port)
    reverse = build(destination, destination_port, source, source_port)
    assert frame_hash(forward)[0] == expected
    assert frame_hash(reverse)[0] == expected


def random_endpoints(generator, version):
    bits = 32 if version == 4 else 128
    address = ipaddress.IPv4Address if version == 4 else ipaddress.IPv6Address
    return (
        str(address(generator.getrandbits(bits))),
        generator.getrandbits(16),
        str(address(generator.getrandbits(bits))),
        generator.getrandbits(16),
    )


@pytest.mark.parametrize("build, version", [(tcp4, 4), (udp4, 4), (tcp6, 6), (udp6, 6)])
def test_both_directions_hash_alike(build, version):
    generator = random.Random(7)
    for _ in range(50):
        key = generator.randbytes(40)
        source, source_port, destination, destination_port = random_endpoints(generator, version)
        forward = build(source, source_port, destination, destination_port)
        reverse = build(destination, destination_port, source, source_port)
        assert frame_hash(forward, key) == frame_hash(reverse, key)


def test_equal_addresses_order_by_port():
    forward = tcp4("10.0.0.1", 5000, "10.0.0.1", 80)
    reverse = tcp4("10.0.0.1", 80, "10.0.0.1", 5000)
    expected = toeplitz(bytes([10, 0, 0, 1] * 2) + (80).to_bytes(2, "big") + (5000).to_bytes(2, "big"))
    assert frame_hash(forward)[0] == frame_hash(reverse)[0] == expected
