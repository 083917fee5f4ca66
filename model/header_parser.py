# Header parser and condition keys

from dataclasses import dataclass

WINDOW_BYTES = 128
VLAN_TYPES = (0x8100, 0x88A8)
TYPE_IPV4 = 0x0800
TYPE_IPV6 = 0x86DD
PROTO_TCP = 6
PROTO_UDP = 17
VXLAN_PORT = 4789

# Key widths of conditions 0 to 9
KEY_WIDTHS = (97, 27, 258, 51, 110, 130, 130, 26, 26, 23)
MAX_CONDITIONS = len(KEY_WIDTHS)


@dataclass
class IpHeader:
    version6: bool
    source: int
    destination: int
    protocol: int
    dscp: int
    payload_at: int
    first_fragment: bool


@dataclass
class Fields:
    outer_ethernet: bool = False
    destination_mac: int = 0
    source_mac: int = 0
    tag_count: int = 0
    first_vlan: int = 0
    second_vlan: int = 0
    outer_ip: IpHeader | None = None
    outer_udp: bool = False
    udp_destination_port: int = 0
    vxlan: bool = False
    vni: int = 0
    inner_ethernet: bool = False
    inner_destination_mac: int = 0
    inner_source_mac: int = 0
    inner_tag: bool = False
    inner_vlan: int = 0
    inner_ip: IpHeader | None = None
    inner_tcp: bool = False
    inner_udp: bool = False
    source_port: int = 0
    destination_port: int = 0
    tcp_flags: int = 0


class Window:
    def __init__(self, data: bytes, length: int):
        if len(data) != WINDOW_BYTES:
            raise ValueError(f"header window must be {WINDOW_BYTES} bytes, got {len(data)}")
        self.data = data
        self.available = min(WINDOW_BYTES, length)

    def fits(self, offset, size):
        return offset + size <= self.available

    def u8(self, offset):
        return self.data[offset] if offset < WINDOW_BYTES else 0

    def u16(self, offset):
        return self.u8(offset) << 8 | self.u8(offset + 1)

    def number(self, offset, size):
        return int.from_bytes(self.data[offset:offset + size], "big")


def parse_ip(window, at, ether_type):
    if ether_type == TYPE_IPV4:
        if not window.fits(at, 20):
            return None
        version, ihl = window.u8(at) >> 4, window.u8(at) & 0xF
        if version != 4 or ihl < 5:
            return None
        return IpHeader(
            version6=False,
            source=window.number(at + 12, 4),
            destination=window.number(at + 16, 4),
            protocol=window.u8(at + 9),
            dscp=window.u8(at + 1) >> 2,
            payload_at=at + 4 * ihl,
            first_fragment=(window.u16(at + 6) & 0x1FFF) == 0,
        )
    if ether_type == TYPE_IPV6:
        if not window.fits(at, 40) or window.u8(at) >> 4 != 6:
            return None
        traffic_class = (window.u8(at) & 0xF) << 4 | window.u8(at + 1) >> 4
        return IpHeader(
            version6=True,
            source=window.number(at + 8, 16),
            destination=window.number(at + 24, 16),
            protocol=window.u8(at + 6),
            dscp=traffic_class >> 2,
            payload_at=at + 40,
            first_fragment=True,
        )
    return None


def parse_header(data: bytes, length: int) -> Fields:
    window = Window(data, length)
    fields = Fields()

    # Outer Ethernet and up to two tags
    type_at = 12
    vlans = []
    while len(vlans) < 2 and window.u16(type_at) in VLAN_TYPES:
        vlans.append(window.u16(type_at + 2) & 0xFFF)
        type_at += 4
    if not window.fits(0, type_at + 2):
        return fields
    fields.outer_ethernet = True
    fields.destination_mac = window.number(0, 6)
    fields.source_mac = window.number(6, 6)
    fields.tag_count = len(vlans)
    vlans += [0, 0]
    fields.first_vlan, fields.second_vlan = vlans[0], vlans[1]

    # Outer IP, UDP and VXLAN
    outer = parse_ip(window, type_at + 2, window.u16(type_at))
    fields.outer_ip = outer
    if outer is None:
        return fields
    udp_at = outer.payload_at
    if outer.protocol != PROTO_UDP or not outer.first_fragment or not window.fits(udp_at, 8):
        return fields
    fields.outer_udp = True
    fields.udp_destination_port = window.u16(udp_at + 2)
    vxlan_at = udp_at + 8
    if fields.udp_destination_port != VXLAN_PORT or not window.fits(vxlan_at, 8):
        return fields
    if not window.u8(vxlan_at) & 0x08:
        return fields
    fields.vxlan = True
    fields.vni = window.number(vxlan_at + 4, 3)

    # Inner Ethernet with one optional tag
    inner_at = vxlan_at + 8
    type_at = inner_at + 12
    inner_tag = window.u16(type_at) in VLAN_TYPES
    if inner_tag:
        type_at += 4
    if not window.fits(inner_at, type_at + 2 - inner_at):
        return fields
    fields.inner_ethernet = True
    fields.inner_destination_mac = window.number(inner_at, 6)
    fields.inner_source_mac = window.number(inner_at + 6, 6)
    fields.inner_tag = inner_tag
    fields.inner_vlan = window.u16(inner_at + 14) & 0xFFF if inner_tag else 0

    # Inner IP and transport
    inner = parse_ip(window, type_at + 2, window.u16(type_at))
    fields.inner_ip = inner
    if inner is None or not inner.first_fragment:
        return fields
    l4_at = inner.payload_at
    if inner.protocol == PROTO_TCP and window.fits(l4_at, 20):
        fields.inner_tcp = True
        fields.tcp_flags = window.u8(l4_at + 13)
    elif inner.protocol == PROTO_UDP and window.fits(l4_at, 8):
        fields.inner_udp = True
    else:
        return fields
    fields.source_port = window.u16(l4_at)
    fields.destination_port = window.u16(l4_at + 2)
    return fields


def pack(*parts):
    """Concatenate (value, width) pairs, first pair in the most significant bits."""
    key = 0
    for value, width in parts:
        if value < 0 or value >> width:
            raise ValueError(f"value {value:#x} does not fit in {width} bits")
        key = key << width | value
    return key


def ip_parts(ip, address):
    if ip is None:
        return [(0, 1), (0, 1), (0, 128)]
    return [(1, 1), (int(ip.version6), 1), (address(ip), 128)]


def condition_keys(fields: Fields, num_conditions=8):
    f = fields
    outer = f.outer_ip
    inner = f.inner_ip
    inner_l4 = f.inner_tcp or f.inner_udp
    keys = [
        pack((int(f.outer_ethernet), 1), (f.destination_mac, 48), (f.source_mac, 48)),
        pack((int(f.outer_ethernet), 1), (f.tag_count, 2), (f.first_vlan, 12), (f.second_vlan, 12)),
        pack(*ip_parts(outer, lambda ip: ip.source), (outer.destination if outer else 0, 128)),
        pack((int(outer is not None), 1), (outer.protocol if outer else 0, 8),
             (int(f.outer_udp), 1), (f.udp_destination_port, 16),
             (int(f.vxlan), 1), (f.vni, 24)),
        pack((int(f.inner_ethernet), 1), (f.inner_destination_mac, 48), (f.inner_source_mac, 48),
             (int(f.inner_tag), 1), (f.inner_vlan, 12)),
        pack(*ip_parts(inner, lambda ip: ip.source)),
        pack(*ip_parts(inner, lambda ip: ip.destination)),
        pack((int(inner is not None), 1), (inner.protocol if inner else 0, 8),
             (int(inner_l4), 1), (f.destination_port, 16)),
        pack((int(inner is not None), 1), (inner.protocol if inner else 0, 8),
             (int(inner_l4), 1), (f.source_port, 16)),
        pack((int(outer is not None), 1), (outer.dscp if outer else 0, 6),
             (int(inner is not None), 1), (inner.dscp if inner else 0, 6),
             (int(f.inner_tcp), 1), (f.tcp_flags, 8)),
    ]
    return keys[:num_conditions]


def header_keys(data: bytes, length: int, num_conditions=8):
    return condition_keys(parse_header(data, length), num_conditions)
