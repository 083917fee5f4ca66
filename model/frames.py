# Test frame builder

from dataclasses import dataclass, field, replace

from header_parser import WINDOW_BYTES

ETH_IPV4 = 0x0800
ETH_IPV6 = 0x86DD
ETH_ARP = 0x0806
TPID_CTAG = 0x8100
TCP_FLAGS_ACK = 0x10
TCP_FLAGS_PSH_ACK = 0x18
TCP_FLAGS_SYN = 0x02


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(int.from_bytes(data[i:i + 2], "big") for i in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(destination, source, tags, ether_type):
    header = destination.to_bytes(6, "big") + source.to_bytes(6, "big")
    for tpid, tci in tags:
        header += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    return header + ether_type.to_bytes(2, "big")


def ipv4(source, destination, protocol, payload_length, dscp=0, options=b"",
         fragment=0, ttl=64, identification=0, version=4, ihl=None):
    if len(options) % 4:
        raise ValueError("IPv4 options must fill whole words")
    if ihl is None:
        ihl = 5 + len(options) // 4
    total = 20 + len(options) + payload_length
    header = bytes([version << 4 | ihl, dscp << 2]) + (total & 0xFFFF).to_bytes(2, "big")
    header += identification.to_bytes(2, "big") + fragment.to_bytes(2, "big")
    header += bytes([ttl, protocol, 0, 0])
    header += source.to_bytes(4, "big") + destination.to_bytes(4, "big") + options
    sum_field = checksum(header)
    return header[:10] + sum_field.to_bytes(2, "big") + header[12:]


def ipv6(source, destination, next_header, payload_length, dscp=0, flow_label=0,
         hop_limit=64, version=6):
    word = version << 28 | dscp << 22 | flow_label
    header = word.to_bytes(4, "big") + payload_length.to_bytes(2, "big")
    header += bytes([next_header, hop_limit])
    return header + source.to_bytes(16, "big") + destination.to_bytes(16, "big")


def udp(source_port, destination_port, payload_length):
    return (source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
            + (8 + payload_length).to_bytes(2, "big") + b"\0\0")


def tcp(source_port, destination_port, flags, sequence=0):
    header = source_port.to_bytes(2, "big") + destination_port.to_bytes(2, "big")
    header += sequence.to_bytes(4, "big") + bytes(4)
    return header + bytes([0x50, flags]) + (0xFFFF).to_bytes(2, "big") + bytes(4)


def vxlan(vni, flags=0x08):
    return bytes([flags, 0, 0, 0]) + vni.to_bytes(3, "big") + b"\0"


@dataclass
class Ip:
    version: int = 4
    source: int = 0x0A000001
    destination: int = 0x0A000002
    protocol: int = 17
    dscp: int = 0
    options: bytes = b""
    fragment: int = 0
    ihl: int | None = None
    version_field: int | None = None


@dataclass
class FrameSpec:
    """Fields of a VXLAN or plain frame. A None layer is left out."""
    destination_mac: int = 0x02000000AA01
    source_mac: int = 0x02000000BB01
    tags: list = field(default_factory=list)
    ether_type: int | None = None
    outer_ip: Ip | None = field(default_factory=Ip)
    udp_source: int = 49152
    udp_destination: int = 4789
    tcp_flags_outer: int = TCP_FLAGS_ACK
    vxlan_flags: int = 0x08
    vni: int | None = 5000
    inner_destination_mac: int = 0x02000000CC01
    inner_source_mac: int = 0x02000000DD01
    inner_tags: list = field(default_factory=list)
    inner_ether_type: int | None = None
    inner_ip: Ip | None = field(default_factory=lambda: Ip(source=0xC0A80001,
                                                           destination=0xC0A80002,
                                                           protocol=6))
    source_port: int = 40000
    destination_port: int = 443
    tcp_flags: int = TCP_FLAGS_PSH_ACK
    payload: int = 64
    length: int | None = None


def ip_layer(ip, protocol_payload):
    if ip.version == 4:
        header = ipv4(ip.source, ip.destination, ip.protocol, len(protocol_payload),
                      dscp=ip.dscp, options=ip.options, fragment=ip.fragment, ihl=ip.ihl,
                      version=ip.version_field or 4)
    else:
        header = ipv6(ip.source, ip.destination, ip.protocol, len(protocol_payload),
                      dscp=ip.dscp, version=ip.version_field or 6)
    return header + protocol_payload


def transport(protocol, source_port, destination_port, flags, payload):
    if protocol == 6:
        return tcp(source_port, destination_port, flags) + payload
    if protocol == 17:
        return udp(source_port, destination_port, len(payload)) + payload
    return payload


def ip_type(ip):
    return ETH_IPV4 if ip.version == 4 else ETH_IPV6


def build(spec: FrameSpec, fill=0x5A):
    """Return (frame bytes, frame length)."""
    payload = bytes((fill + i) & 0xFF for i in range(spec.payload))

    # Inner frame
    inner = b""
    if spec.vni is not None:
        inner_ip = spec.inner_ip
        if inner_ip is not None:
            body = transport(inner_ip.protocol, spec.source_port, spec.destination_port,
                             spec.tcp_flags, payload)
            body = ip_layer(inner_ip, body)
            inner_type = spec.inner_ether_type or ip_type(inner_ip)
        else:
            body = payload
            inner_type = spec.inner_ether_type or ETH_ARP
        inner = ethernet(spec.inner_destination_mac, spec.inner_source_mac, spec.inner_tags,
                         inner_type) + body
        inner = vxlan(spec.vni, spec.vxlan_flags) + inner
    else:
        inner = payload

    # Outer layers
    outer_ip = spec.outer_ip
    if outer_ip is not None:
        if outer_ip.protocol == 17:
            body = udp(spec.udp_source, spec.udp_destination, len(inner)) + inner
        elif outer_ip.protocol == 6:
            body = tcp(spec.udp_source, spec.udp_destination, spec.tcp_flags_outer) + inner
        else:
            body = inner
        body = ip_layer(outer_ip, body)
        outer_type = spec.ether_type or ip_type(outer_ip)
    else:
        body = inner
        outer_type = spec.ether_type or ETH_ARP
    frame = ethernet(spec.destination_mac, spec.source_mac, spec.tags, outer_type) + body
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    length = len(frame) if spec.length is None else spec.length
    return frame, length


def window(frame):
    """The header window: the first 128 bytes, padded with zeros."""
    head = frame[:WINDOW_BYTES]
    return head + bytes(WINDOW_BYTES - len(head))


def variant(spec, **changes):
    return replace(spec, **changes)
